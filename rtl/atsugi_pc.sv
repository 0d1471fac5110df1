// Atsugi-PC dual-band pulse compressor
`default_nettype none

module atsugi_pc #(
  parameter int TRANSFORM_LENGTH = 256
) (
  input  wire         smp_clk,
  input  wire         smp_rst_n,
  input  wire  [11:0] rx_i,
  input  wire  [11:0] rx_q,
  input  wire         rx_valid,
  input  wire         rx_sweep,
  output wire         rx_ready,

  input  wire         dac_clk,
  input  wire         dac_rst_n,
  input  wire  [71:0] dac_in,
  output wire  [71:0] dac_out,

  input  wire         vclk,
  input  wire         vclk_rst_n,
  output wire  [31:0] vid_data,
  output wire         vid_valid,
  output wire         vid_first,
  output wire         vid_last,
  input  wire         vid_ready,

  input  wire         pclk,
  input  wire         presetn,
  input  wire  [11:0] paddr,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire  [31:0] pwdata,
  output wire  [31:0] prdata,
  output wire         pready,
  output wire         pslverr,

  input  wire         stop_req,
  output wire         stop_ack,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire  [10:0] scan_in,
  output wire  [10:0] scan_out
);

  // Windows of a sweep, 2,304 band samples in strides of 3/4 of the transform
  localparam int WINDOW_BITS = $clog2(4 * 2304 / (3 * TRANSFORM_LENGTH));

  if (TRANSFORM_LENGTH != 256 && TRANSFORM_LENGTH != 512) begin : g_length_check
    $error("atsugi_pc: TRANSFORM_LENGTH %0d is not supported", TRANSFORM_LENGTH);
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // smp_clk branches
  wire free_clk;
  wire gated_clk;
  wire gate_enable;

  clock_gate u_free_gate (
    .clk         (smp_clk),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gated_clk   (free_clk)
  );

  clock_gate u_stop_gate (
    .clk         (smp_clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Reset synchronizers
  wire smp_rst_sync_n;
  wire pclk_rst_sync_n;
  wire vclk_rst_sync_n;
  wire dac_rst_sync_n;

  reset_sync u_smp_reset_sync (
    .clk       (free_clk),
    .rst_in_n  (smp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_sync_n)
  );

  reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (pclk_rst_sync_n)
  );

  reset_sync u_vclk_reset_sync (
    .clk       (vclk),
    .rst_in_n  (vclk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (vclk_rst_sync_n)
  );

  reset_sync u_dac_reset_sync (
    .clk       (dac_clk),
    .rst_in_n  (dac_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dac_rst_sync_n)
  );

  // Front end
  wire        stream_arm;
  wire        stream_stop;
  wire        stream_running;
  wire        stream_start;
  wire        closing_next;
  wire        late_b_close;
  wire        sweep_error;
  wire        band_valid;
  wire        band_first;
  wire [31:0] band_a_data;
  wire [31:0] band_b_data;

  rx_frontend #(
    .TRANSFORM_LENGTH (TRANSFORM_LENGTH)
  ) u_rx_frontend (
    .clk            (gated_clk),
    .rst_n          (smp_rst_sync_n),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .rx_valid       (rx_valid),
    .rx_sweep       (rx_sweep),
    .rx_ready       (rx_ready),
    .stream_arm     (stream_arm),
    .stream_stop    (stream_stop),
    .stream_running (stream_running),
    .stream_start   (stream_start),
    .closing_next   (closing_next),
    .late_b_close   (late_b_close),
    .sweep_error    (sweep_error),
    .band_valid     (band_valid),
    .band_first     (band_first),
    .band_a_data    (band_a_data),
    .band_b_data    (band_b_data)
  );

  // Input buffers
  wire        close_a;
  wire        close_b;
  wire        close_lead;
  wire [WINDOW_BITS-1:0] close_window;
  wire        window_read;
  wire        window_band;
  wire [8:0]  window_index;
  wire [31:0] window_data;
  wire        inbuf_write_enable;
  wire [8:0]  inbuf_write_address;
  wire [31:0] inbuf_a_write_data;
  wire [31:0] inbuf_b_write_data;
  wire        inbuf_a_read_enable;
  wire        inbuf_b_read_enable;
  wire [8:0]  inbuf_read_address;
  wire [31:0] inbuf_a_read_data;
  wire [31:0] inbuf_b_read_data;

  ols_input #(
    .TRANSFORM_LENGTH (TRANSFORM_LENGTH),
    .WINDOW_BITS      (WINDOW_BITS)
  ) u_ols_input (
    .clk                 (gated_clk),
    .rst_n               (smp_rst_sync_n),
    .band_valid          (band_valid),
    .band_first          (band_first),
    .band_a_data         (band_a_data),
    .band_b_data         (band_b_data),
    .close_a             (close_a),
    .close_b             (close_b),
    .close_lead          (close_lead),
    .close_window        (close_window),
    .window_read         (window_read),
    .window_band         (window_band),
    .window_index        (window_index),
    .window_data         (window_data),
    .inbuf_write_enable  (inbuf_write_enable),
    .inbuf_write_address (inbuf_write_address),
    .inbuf_a_write_data  (inbuf_a_write_data),
    .inbuf_b_write_data  (inbuf_b_write_data),
    .inbuf_a_read_enable (inbuf_a_read_enable),
    .inbuf_b_read_enable (inbuf_b_read_enable),
    .inbuf_read_address  (inbuf_read_address),
    .inbuf_a_read_data   (inbuf_a_read_data),
    .inbuf_b_read_data   (inbuf_b_read_data)
  );

  sram_512x32 u_inbuf_a (
    .clk           (gated_clk),
    .rst_n         (smp_rst_sync_n),
    .write_enable  (inbuf_write_enable),
    .write_address (inbuf_write_address),
    .write_data    (inbuf_a_write_data),
    .read_enable   (inbuf_a_read_enable),
    .read_address  (inbuf_read_address),
    .read_data     (inbuf_a_read_data)
  );

  sram_512x32 u_inbuf_b (
    .clk           (gated_clk),
    .rst_n         (smp_rst_sync_n),
    .write_enable  (inbuf_write_enable),
    .write_address (inbuf_write_address),
    .write_data    (inbuf_b_write_data),
    .read_enable   (inbuf_b_read_enable),
    .read_address  (inbuf_read_address),
    .read_data     (inbuf_b_read_data)
  );

  // Transform
  wire        fft_in_valid;
  wire        fft_in_first;
  wire        fft_in_inverse;
  wire [1:0]  fft_in_tag;
  wire [15:0] fft_in_real;
  wire [15:0] fft_in_imag;
  wire        fft_out_valid;
  wire        fft_out_first;
  wire [8:0]  fft_out_position;
  wire        fft_out_inverse;
  wire [1:0]  fft_out_tag;
  wire [15:0] fft_out_real;
  wire [15:0] fft_out_imag;
  wire        delay0_write_enable;
  wire [7:0]  delay0_write_address;
  wire [31:0] delay0_write_data;
  wire        delay0_read_enable;
  wire [7:0]  delay0_read_address;
  wire [31:0] delay0_read_data;
  wire        delay1_write_enable;
  wire [7:0]  delay1_write_address;
  wire [31:0] delay1_write_data;
  wire        delay1_read_enable;
  wire [7:0]  delay1_read_address;
  wire [31:0] delay1_read_data;

  fft_pipeline #(
    .LENGTH (TRANSFORM_LENGTH)
  ) u_fft_pipeline (
    .clk                  (gated_clk),
    .rst_n                (smp_rst_sync_n),
    .in_valid             (fft_in_valid),
    .in_first             (fft_in_first),
    .in_inverse           (fft_in_inverse),
    .in_tag               (fft_in_tag),
    .in_real              (fft_in_real),
    .in_imag              (fft_in_imag),
    .out_valid            (fft_out_valid),
    .out_first            (fft_out_first),
    .out_position         (fft_out_position),
    .out_inverse          (fft_out_inverse),
    .out_tag              (fft_out_tag),
    .out_real             (fft_out_real),
    .out_imag             (fft_out_imag),
    .delay0_write_enable  (delay0_write_enable),
    .delay0_write_address (delay0_write_address),
    .delay0_write_data    (delay0_write_data),
    .delay0_read_enable   (delay0_read_enable),
    .delay0_read_address  (delay0_read_address),
    .delay0_read_data     (delay0_read_data),
    .delay1_write_enable  (delay1_write_enable),
    .delay1_write_address (delay1_write_address),
    .delay1_write_data    (delay1_write_data),
    .delay1_read_enable   (delay1_read_enable),
    .delay1_read_address  (delay1_read_address),
    .delay1_read_data     (delay1_read_data)
  );

  sram_256x32 u_delay_0 (
    .clk           (gated_clk),
    .rst_n         (smp_rst_sync_n),
    .write_enable  (delay0_write_enable),
    .write_address (delay0_write_address),
    .write_data    (delay0_write_data),
    .read_enable   (delay0_read_enable),
    .read_address  (delay0_read_address),
    .read_data     (delay0_read_data)
  );

  sram_256x32 u_delay_1 (
    .clk           (gated_clk),
    .rst_n         (smp_rst_sync_n),
    .write_enable  (delay1_write_enable),
    .write_address (delay1_write_address),
    .write_data    (delay1_write_data),
    .read_enable   (delay1_read_enable),
    .read_address  (delay1_read_address),
    .read_data     (delay1_read_data)
  );

  // Products, reference spectrum and magnitudes
  wire        spectrum_read_enable_a;
  wire        spectrum_read_enable_b;
  wire [8:0]  spectrum_read_address;
  wire        prod_a_write_enable;
  wire        prod_b_write_enable;
  wire        spectrum_write_enable_a;
  wire        spectrum_write_enable_b;
  wire        result_product;
  wire [8:0]  result_write_address;
  wire [31:0] result_write_data;
  wire        ref_a_write_enable;
  wire        ref_b_write_enable;
  wire [8:0]  ref_mem_write_address;
  wire [31:0] ref_mem_write_data;
  wire        ref_a_read_enable;
  wire        ref_b_read_enable;
  wire [8:0]  ref_mem_read_address;
  wire [31:0] ref_a_read_data;
  wire [31:0] ref_b_read_data;

  spectrum_multiply #(
    .TRANSFORM_LENGTH (TRANSFORM_LENGTH)
  ) u_spectrum_multiply (
    .clk                     (gated_clk),
    .rst_n                   (smp_rst_sync_n),
    .fft_out_valid           (fft_out_valid),
    .fft_out_position        (fft_out_position),
    .fft_out_inverse         (fft_out_inverse),
    .fft_out_tag             (fft_out_tag),
    .fft_out_real            (fft_out_real),
    .fft_out_imag            (fft_out_imag),
    .spectrum_read_enable_a  (spectrum_read_enable_a),
    .spectrum_read_enable_b  (spectrum_read_enable_b),
    .spectrum_read_address   (spectrum_read_address),
    .ref_a_read_data         (ref_a_read_data),
    .ref_b_read_data         (ref_b_read_data),
    .prod_a_write_enable     (prod_a_write_enable),
    .prod_b_write_enable     (prod_b_write_enable),
    .spectrum_write_enable_a (spectrum_write_enable_a),
    .spectrum_write_enable_b (spectrum_write_enable_b),
    .result_product          (result_product),
    .result_write_address    (result_write_address),
    .result_write_data       (result_write_data)
  );

  sram_512x32 u_ref_a (
    .clk           (gated_clk),
    .rst_n         (smp_rst_sync_n),
    .write_enable  (ref_a_write_enable),
    .write_address (ref_mem_write_address),
    .write_data    (ref_mem_write_data),
    .read_enable   (ref_a_read_enable),
    .read_address  (ref_mem_read_address),
    .read_data     (ref_a_read_data)
  );

  sram_512x32 u_ref_b (
    .clk           (gated_clk),
    .rst_n         (smp_rst_sync_n),
    .write_enable  (ref_b_write_enable),
    .write_address (ref_mem_write_address),
    .write_data    (ref_mem_write_data),
    .read_enable   (ref_b_read_enable),
    .read_address  (ref_mem_read_address),
    .read_data     (ref_b_read_data)
  );

  wire        prod_a_read_enable;
  wire [8:0]  prod_a_read_address;
  wire [31:0] prod_a_read_data;
  wire        prod_b_read_enable;
  wire [8:0]  prod_b_read_address;
  wire [31:0] prod_b_read_data;

  sram_512x32 u_prod_a (
    .clk           (gated_clk),
    .rst_n         (smp_rst_sync_n),
    .write_enable  (prod_a_write_enable),
    .write_address (result_write_address),
    .write_data    (result_write_data),
    .read_enable   (prod_a_read_enable),
    .read_address  (prod_a_read_address),
    .read_data     (prod_a_read_data)
  );

  sram_512x32 u_prod_b (
    .clk           (gated_clk),
    .rst_n         (smp_rst_sync_n),
    .write_enable  (prod_b_write_enable),
    .write_address (result_write_address),
    .write_data    (result_write_data),
    .read_enable   (prod_b_read_enable),
    .read_address  (prod_b_read_address),
    .read_data     (prod_b_read_data)
  );

  // Schedule and configuration in force
  wire        cfg_enable;
  wire [9:0]  cfg_gain_a;
  wire [9:0]  cfg_gain_b;
  wire [5:0]  cfg_delay_b;
  wire [2:0]  cfg_weight;
  wire        ref_start;
  wire        ref_request;
  wire        ref_write;
  wire        ref_band;
  wire [6:0]  ref_address;
  wire [31:0] ref_write_data;
  wire        status_in_force;
  wire        status_ref_valid;
  wire        status_ref_busy;
  wire [7:0]  status_sweep_count;
  wire        ref_done;
  wire [31:0] ref_read_data;
  wire        stop_pending;
  wire        datapath_idle;
  wire        combiner_read_enable_a;
  wire [8:0]  combiner_read_address_a;
  wire        combiner_read_enable_b;
  wire [8:0]  combiner_read_address_b;
  wire        combine_start;
  wire        combine_lead;
  wire [WINDOW_BITS-1:0] combine_window;
  wire [9:0]  gain_a;
  wire [9:0]  gain_b;
  wire [5:0]  delay_b;
  wire [2:0]  weight;
  wire        first_sweep;
  wire        video_write_valid;
  wire [31:0] video_write_data;
  wire        video_write_first;
  wire        video_write_last;
  wire        sweep_abort;

  stride_control #(
    .TRANSFORM_LENGTH (TRANSFORM_LENGTH),
    .WINDOW_BITS      (WINDOW_BITS)
  ) u_stride_control (
    .clk                     (gated_clk),
    .rst_n                   (smp_rst_sync_n),
    .cfg_enable              (cfg_enable),
    .cfg_gain_a              (cfg_gain_a),
    .cfg_gain_b              (cfg_gain_b),
    .cfg_delay_b             (cfg_delay_b),
    .cfg_weight              (cfg_weight),
    .ref_start               (ref_start),
    .ref_request             (ref_request),
    .ref_write               (ref_write),
    .ref_band                (ref_band),
    .ref_address             (ref_address),
    .ref_write_data          (ref_write_data),
    .status_in_force         (status_in_force),
    .status_ref_valid        (status_ref_valid),
    .status_ref_busy         (status_ref_busy),
    .status_sweep_count      (status_sweep_count),
    .ref_done                (ref_done),
    .ref_read_data           (ref_read_data),
    .stop_pending            (stop_pending),
    .datapath_idle           (datapath_idle),
    .rx_ready                (rx_ready),
    .stream_arm              (stream_arm),
    .stream_stop             (stream_stop),
    .stream_running          (stream_running),
    .stream_start            (stream_start),
    .closing_next            (closing_next),
    .late_b_close            (late_b_close),
    .close_a                 (close_a),
    .close_b                 (close_b),
    .close_lead              (close_lead),
    .close_window            (close_window),
    .window_read             (window_read),
    .window_band             (window_band),
    .window_index            (window_index),
    .window_data             (window_data),
    .fft_in_valid            (fft_in_valid),
    .fft_in_first            (fft_in_first),
    .fft_in_inverse          (fft_in_inverse),
    .fft_in_tag              (fft_in_tag),
    .fft_in_real             (fft_in_real),
    .fft_in_imag             (fft_in_imag),
    .fft_out_valid           (fft_out_valid),
    .fft_out_first           (fft_out_first),
    .fft_out_position        (fft_out_position),
    .fft_out_inverse         (fft_out_inverse),
    .fft_out_tag             (fft_out_tag),
    .spectrum_read_enable_a  (spectrum_read_enable_a),
    .spectrum_read_enable_b  (spectrum_read_enable_b),
    .spectrum_read_address   (spectrum_read_address),
    .spectrum_write_enable_a (spectrum_write_enable_a),
    .spectrum_write_enable_b (spectrum_write_enable_b),
    .prod_a_write_enable     (prod_a_write_enable),
    .prod_b_write_enable     (prod_b_write_enable),
    .result_product          (result_product),
    .result_write_address    (result_write_address),
    .result_write_data       (result_write_data),
    .ref_a_write_enable      (ref_a_write_enable),
    .ref_b_write_enable      (ref_b_write_enable),
    .ref_mem_write_address   (ref_mem_write_address),
    .ref_mem_write_data      (ref_mem_write_data),
    .ref_a_read_enable       (ref_a_read_enable),
    .ref_b_read_enable       (ref_b_read_enable),
    .ref_mem_read_address    (ref_mem_read_address),
    .ref_a_read_data         (ref_a_read_data),
    .ref_b_read_data         (ref_b_read_data),
    .combiner_read_enable_a  (combiner_read_enable_a),
    .combiner_read_address_a (combiner_read_address_a),
    .combiner_read_enable_b  (combiner_read_enable_b),
    .combiner_read_address_b (combiner_read_address_b),
    .prod_a_read_enable      (prod_a_read_enable),
    .prod_a_read_address     (prod_a_read_address),
    .prod_b_read_enable      (prod_b_read_enable),
    .prod_b_read_address     (prod_b_read_address),
    .prod_a_read_data        (prod_a_read_data),
    .prod_b_read_data        (prod_b_read_data),
    .combine_start           (combine_start),
    .combine_lead            (combine_lead),
    .combine_window          (combine_window),
    .gain_a                  (gain_a),
    .gain_b                  (gain_b),
    .delay_b                 (delay_b),
    .weight                  (weight),
    .first_sweep             (first_sweep),
    .sweep_delivered         (video_write_valid && video_write_last)
  );

  // Combiner and clutter average
  wire        bin_valid;
  wire [15:0] bin_value;
  wire        bin_sweep_first;
  wire        bin_sweep_last;

  combiner #(
    .TRANSFORM_LENGTH (TRANSFORM_LENGTH),
    .WINDOW_BITS      (WINDOW_BITS)
  ) u_combiner (
    .clk              (gated_clk),
    .rst_n            (smp_rst_sync_n),
    .combine_start    (combine_start),
    .combine_lead     (combine_lead),
    .combine_window   (combine_window),
    .gain_a           (gain_a),
    .gain_b           (gain_b),
    .delay_b          (delay_b),
    .read_enable_a    (combiner_read_enable_a),
    .read_address_a   (combiner_read_address_a),
    .read_enable_b    (combiner_read_enable_b),
    .read_address_b   (combiner_read_address_b),
    .prod_a_read_data (prod_a_read_data),
    .prod_b_read_data (prod_b_read_data),
    .bin_valid        (bin_valid),
    .bin_value        (bin_value),
    .bin_sweep_first  (bin_sweep_first),
    .bin_sweep_last   (bin_sweep_last)
  );

  wire        clutter_even_write_enable;
  wire        clutter_odd_write_enable;
  wire [8:0]  clutter_write_address;
  wire [31:0] clutter_even_write_data;
  wire [31:0] clutter_odd_write_data;
  wire        clutter_read_enable;
  wire [8:0]  clutter_read_address;
  wire [31:0] clutter_even_read_data;
  wire [31:0] clutter_odd_read_data;

  clutter_average u_clutter_average (
    .clk                (gated_clk),
    .rst_n              (smp_rst_sync_n),
    .bin_valid          (bin_valid),
    .bin_value          (bin_value),
    .bin_sweep_first    (bin_sweep_first),
    .bin_sweep_last     (bin_sweep_last),
    .first_sweep        (first_sweep),
    .weight             (weight),
    .stream_stop        (stream_stop),
    .even_write_enable  (clutter_even_write_enable),
    .odd_write_enable   (clutter_odd_write_enable),
    .bank_write_address (clutter_write_address),
    .even_write_data    (clutter_even_write_data),
    .odd_write_data     (clutter_odd_write_data),
    .bank_read_enable   (clutter_read_enable),
    .bank_read_address  (clutter_read_address),
    .even_read_data     (clutter_even_read_data),
    .odd_read_data      (clutter_odd_read_data),
    .write_valid        (video_write_valid),
    .write_data         (video_write_data),
    .write_first        (video_write_first),
    .write_last         (video_write_last),
    .sweep_abort        (sweep_abort)
  );

  sram_512x32 u_clutter_even (
    .clk           (gated_clk),
    .rst_n         (smp_rst_sync_n),
    .write_enable  (clutter_even_write_enable),
    .write_address (clutter_write_address),
    .write_data    (clutter_even_write_data),
    .read_enable   (clutter_read_enable),
    .read_address  (clutter_read_address),
    .read_data     (clutter_even_read_data)
  );

  sram_512x32 u_clutter_odd (
    .clk           (gated_clk),
    .rst_n         (smp_rst_sync_n),
    .write_enable  (clutter_odd_write_enable),
    .write_address (clutter_write_address),
    .write_data    (clutter_odd_write_data),
    .read_enable   (clutter_read_enable),
    .read_address  (clutter_read_address),
    .read_data     (clutter_odd_read_data)
  );

  // Output FIFO
  wire [15:0] drop_count;
  wire        drop_pulse;
  wire        writer_open;
  wire        tail_stored;
  wire        tail_moved;
  wire        tail_dropped;
  wire        reset_cut_one;
  wire        reset_cut_two;
  wire        reset_cut_valid;
  wire        reset_cut_request;

  video_out u_video_out (
    .clk               (gated_clk),
    .free_clk          (free_clk),
    .rst_n             (smp_rst_sync_n),
    .test_mode         (test_mode),
    .write_valid       (video_write_valid),
    .write_data        (video_write_data),
    .write_first       (video_write_first),
    .write_last        (video_write_last),
    .sweep_abort       (sweep_abort),
    .drop_count        (drop_count),
    .drop_pulse        (drop_pulse),
    .writer_open       (writer_open),
    .tail_stored       (tail_stored),
    .tail_moved        (tail_moved),
    .tail_dropped      (tail_dropped),
    .reset_cut_one     (reset_cut_one),
    .reset_cut_two     (reset_cut_two),
    .reset_cut_valid   (reset_cut_valid),
    .reset_cut_request (reset_cut_request),
    .vclk              (vclk),
    .vclk_rst_n        (vclk_rst_sync_n),
    .vid_data          (vid_data),
    .vid_valid         (vid_valid),
    .vid_first         (vid_first),
    .vid_last          (vid_last),
    .vid_ready         (vid_ready)
  );

  // Stop handshake
  wire bridge_idle;
  wire pclk_reset_idle;
  wire stopped;

  clock_stop u_clock_stop (
    .clk             (free_clk),
    .rst_n           (smp_rst_sync_n),
    .stop_req        (stop_req),
    .datapath_idle   (datapath_idle),
    .bridge_idle     (bridge_idle),
    .pclk_reset_idle (pclk_reset_idle),
    .test_mode       (test_mode),
    .gate_enable     (gate_enable),
    .stop_pending    (stop_pending),
    .stopped         (stopped),
    .stop_ack        (stop_ack)
  );

  // Register bridge
  wire        commit_request;
  wire        cfg_enable_hold;
  wire [9:0]  cfg_gain_a_hold;
  wire [9:0]  cfg_gain_b_hold;
  wire [5:0]  cfg_delay_b_hold;
  wire [2:0]  cfg_weight_hold;
  wire        commit_acknowledge;
  wire        access_request;
  wire        access_write_hold;
  wire [1:0]  access_target_hold;
  wire [6:0]  access_index_hold;
  wire [31:0] access_data_hold;
  wire        access_acknowledge;
  wire [31:0] response_data_hold;
  wire        response_error_hold;
  wire        count_toggle;
  wire [15:0] drop_count_hold;
  wire [15:0] sweep_errors_hold;
  wire        count_seen;

  apb_regs #(
    .TRANSFORM_LENGTH (TRANSFORM_LENGTH)
  ) u_apb_regs (
    .pclk                (pclk),
    .rst_n               (pclk_rst_sync_n),
    .smp_rst_n           (smp_rst_sync_n),
    .vclk_rst_n          (vclk_rst_sync_n),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .commit_request      (commit_request),
    .cfg_enable_hold     (cfg_enable_hold),
    .cfg_gain_a_hold     (cfg_gain_a_hold),
    .cfg_gain_b_hold     (cfg_gain_b_hold),
    .cfg_delay_b_hold    (cfg_delay_b_hold),
    .cfg_weight_hold     (cfg_weight_hold),
    .commit_acknowledge  (commit_acknowledge),
    .access_request      (access_request),
    .access_write_hold   (access_write_hold),
    .access_target_hold  (access_target_hold),
    .access_index_hold   (access_index_hold),
    .access_data_hold    (access_data_hold),
    .access_acknowledge  (access_acknowledge),
    .response_data_hold  (response_data_hold),
    .response_error_hold (response_error_hold),
    .count_toggle        (count_toggle),
    .drop_count_hold     (drop_count_hold),
    .sweep_errors_hold   (sweep_errors_hold),
    .count_seen          (count_seen),
    .writer_open         (writer_open),
    .reset_cut_request   (reset_cut_request),
    .tail_stored         (tail_stored),
    .tail_moved          (tail_moved),
    .tail_dropped        (tail_dropped),
    .reset_cut_one       (reset_cut_one),
    .reset_cut_two       (reset_cut_two),
    .reset_cut_valid     (reset_cut_valid),
    .stop_pending        (stop_pending),
    .stopped             (stopped),
    .bridge_idle         (bridge_idle)
  );

  smp_regs u_smp_regs (
    .clk                 (gated_clk),
    .rst_n               (smp_rst_sync_n),
    .pclk_rst_n          (pclk_rst_sync_n),
    .commit_request      (commit_request),
    .cfg_enable_hold     (cfg_enable_hold),
    .cfg_gain_a_hold     (cfg_gain_a_hold),
    .cfg_gain_b_hold     (cfg_gain_b_hold),
    .cfg_delay_b_hold    (cfg_delay_b_hold),
    .cfg_weight_hold     (cfg_weight_hold),
    .commit_acknowledge  (commit_acknowledge),
    .cfg_enable          (cfg_enable),
    .cfg_gain_a          (cfg_gain_a),
    .cfg_gain_b          (cfg_gain_b),
    .cfg_delay_b         (cfg_delay_b),
    .cfg_weight          (cfg_weight),
    .cfg_load            (),
    .access_request      (access_request),
    .access_write_hold   (access_write_hold),
    .access_target_hold  (access_target_hold),
    .access_index_hold   (access_index_hold),
    .access_data_hold    (access_data_hold),
    .access_acknowledge  (access_acknowledge),
    .response_data_hold  (response_data_hold),
    .response_error_hold (response_error_hold),
    .status_in_force     (status_in_force),
    .status_ref_valid    (status_ref_valid),
    .status_ref_busy     (status_ref_busy),
    .status_sweep_count  (status_sweep_count),
    .ref_start           (ref_start),
    .ref_request         (ref_request),
    .ref_write           (ref_write),
    .ref_band            (ref_band),
    .ref_address         (ref_address),
    .ref_write_data      (ref_write_data),
    .ref_done            (ref_done),
    .ref_read_data       (ref_read_data),
    .sweep_error         (sweep_error),
    .drop_count          (drop_count),
    .drop_pulse          (drop_pulse),
    .count_toggle        (count_toggle),
    .drop_count_hold     (drop_count_hold),
    .sweep_errors_hold   (sweep_errors_hold),
    .count_seen          (count_seen),
    .pclk_reset_idle     (pclk_reset_idle)
  );

  // DAC bus
  dac_passthrough u_dac_passthrough (
    .clk     (dac_clk),
    .rst_n   (dac_rst_sync_n),
    .dac_in  (dac_in),
    .dac_out (dac_out)
  );

endmodule

`default_nettype wire
