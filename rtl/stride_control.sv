// Pass schedule, reference pass, configuration in force, stop handling and memory port ownership
`default_nettype none

// Each band A window close starts a stride: forward A from the input buffer, forward B at
// band B's close, then inverse A and inverse B from the product buffers. Forward B follows
// forward A back to back when band B closes on time, and otherwise waits until forward A
// has left the transform while the input is held. A stride waiting for a late band B close
// is parked once forward A's products are written: a pending stop then closes the gate
// there, and a cleared enable drops the stride. The combiner is started a fixed time after
// the first inverse B result, so that every band B magnitude it reads has been written.
// The reference pass runs forward passes of the stored time samples of both bands, band A
// first. The unit also decides the configuration in force, starts and stops the sample
// stream, and holds rx_ready low for a pending stop.

module stride_control #(
  parameter int TRANSFORM_LENGTH = 512,
  parameter int WINDOW_BITS      = 3
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         cfg_enable,
  input  wire  [9:0]  cfg_gain_a,
  input  wire  [9:0]  cfg_gain_b,
  input  wire  [5:0]  cfg_delay_b,
  input  wire  [2:0]  cfg_weight,
  input  wire         ref_start,
  input  wire         ref_request,
  input  wire         ref_write,
  input  wire         ref_band,
  input  wire  [6:0]  ref_address,
  input  wire  [31:0] ref_write_data,
  output logic        status_in_force,
  output logic        status_ref_valid,
  output logic        status_ref_busy,
  output logic [7:0]  status_sweep_count,
  output logic        ref_done,
  output logic [31:0] ref_read_data,

  input  wire         stop_pending,
  output logic        datapath_idle,
  output logic        rx_ready,

  output logic        stream_arm,
  output logic        stream_stop,
  input  wire         stream_running,
  input  wire         stream_start,
  input  wire         closing_next,
  input  wire         late_b_close,

  input  wire         close_a,
  input  wire         close_b,
  input  wire         close_lead,
  input  wire  [WINDOW_BITS-1:0] close_window,
  output logic        window_read,
  output logic        window_band,
  output logic [8:0]  window_index,
  input  wire  [31:0] window_data,

  output logic        fft_in_valid,
  output logic        fft_in_first,
  output logic        fft_in_inverse,
  output logic [1:0]  fft_in_tag,
  output logic [15:0] fft_in_real,
  output logic [15:0] fft_in_imag,
  input  wire         fft_out_valid,
  input  wire         fft_out_first,
  input  wire  [8:0]  fft_out_position,
  input  wire         fft_out_inverse,
  input  wire  [1:0]  fft_out_tag,

  input  wire         spectrum_read_enable_a,
  input  wire         spectrum_read_enable_b,
  input  wire  [8:0]  spectrum_read_address,
  input  wire         spectrum_write_enable_a,
  input  wire         spectrum_write_enable_b,
  input  wire         prod_a_write_enable,
  input  wire         prod_b_write_enable,
  input  wire         result_product,
  input  wire  [8:0]  result_write_address,
  input  wire  [31:0] result_write_data,
  output logic        ref_a_write_enable,
  output logic        ref_b_write_enable,
  output logic [8:0]  ref_mem_write_address,
  output logic [31:0] ref_mem_write_data,
  output logic        ref_a_read_enable,
  output logic        ref_b_read_enable,
  output logic [8:0]  ref_mem_read_address,
  input  wire  [31:0] ref_a_read_data,
  input  wire  [31:0] ref_b_read_data,

  input  wire         combiner_read_enable_a,
  input  wire  [8:0]  combiner_read_address_a,
  input  wire         combiner_read_enable_b,
  input  wire  [8:0]  combiner_read_address_b,
  output logic        prod_a_read_enable,
  output logic [8:0]  prod_a_read_address,
  output logic        prod_b_read_enable,
  output logic [8:0]  prod_b_read_address,
  input  wire  [31:0] prod_a_read_data,
  input  wire  [31:0] prod_b_read_data,

  output logic        combine_start,
  output logic        combine_lead,
  output logic [WINDOW_BITS-1:0] combine_window,
  output logic [9:0]  gain_a,
  output logic [9:0]  gain_b,
  output logic [5:0]  delay_b,
  output logic [2:0]  weight,
  output logic        first_sweep,
  input  wire         sweep_delivered
);

  localparam int BITS            = $clog2(TRANSFORM_LENGTH);
  localparam int STRIDE          = 3 * TRANSFORM_LENGTH / 4;
  localparam int HISTORY         = TRANSFORM_LENGTH / 8;
  localparam int REFERENCE_WORDS = TRANSFORM_LENGTH / 4;

  // Memory read and spectrum_multiply latencies
  localparam int READ_LATENCY       = 3;
  localparam int MULTIPLIER_LATENCY = 7;

  // Largest lead of a bit-reversed lag over the lag, bitrev(m) - m for m below STRIDE
  function automatic int reversal_lead();
    int lead;
    int reversed;
    lead = 0;
    for (int m = 0; m < STRIDE; m++) begin
      reversed = 0;
      for (int b = 0; b < BITS; b++) begin
        reversed |= ((m >> b) & 1) << (BITS - 1 - b);
      end
      if (reversed - m > lead) begin
        lead = reversed - m;
      end
    end
    return lead;
  endfunction

  // Schedule constants
  // The combiner reads band B lag m COMBINE_DELAY + 2 + HISTORY + m cycles after the first
  // inverse B result, and the magnitude of lag m is written MULTIPLIER_LATENCY cycles after
  // result bitrev(m), so the delay must exceed the largest lead + MULTIPLIER_LATENCY - 2 -
  // HISTORY (406 at a length of 512, 198 at 256). 411 is kept from before the pin registers
  // and 205 is taken at 256, which leave 5 and 7 cycles.
  localparam int COMBINE_DELAY  = TRANSFORM_LENGTH == 512 ? 411 : 205;

  if (COMBINE_DELAY <= reversal_lead() + MULTIPLIER_LATENCY - 2 - HISTORY) begin : g_delay_check
    $error("stride_control: COMBINE_DELAY %0d reads band B before it is written", COMBINE_DELAY);
  end

  // The combiner's steps and the pipelines behind it end inside this slot, which a stop and a
  // cleared enable wait for.
  localparam int COMBINE_CYCLES = STRIDE + HISTORY + 24;

  typedef enum logic [3:0] {
    IDLE,
    FORWARD_A,
    WAIT_B,
    FORWARD_B,
    INVERSE_A,
    INVERSE_B,
    SETTLE,
    COMBINE,
    REFERENCE_A,
    REFERENCE_B,
    REFERENCE_DRAIN
  } state_t;

  state_t      state;
  logic [BITS-1:0] index;
  logic [9:0]  timer;
  logic        counting;
  logic        b_pending;
  logic        forward_a_drained;
  logic        forward_a_stored;
  logic        parked;
  logic        hold_b;
  logic        last_index;
  logic        ref_valid;
  logic        spectrum_b_seen;
  logic        start_window;
  logic        inverse_b_result;

  assign last_index       = index == BITS'(TRANSFORM_LENGTH - 1);
  assign parked           = state == WAIT_B && forward_a_stored;
  assign start_window     = state == IDLE && close_a && stream_running;
  assign inverse_b_result = fft_out_valid && fft_out_first && fft_out_inverse && fft_out_tag == 2'b01;

  // Pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      index         <= '0;
      timer         <= 10'd0;
      counting        <= 1'b0;
      b_pending     <= 1'b0;
      combine_start <= 1'b0;
      spectrum_b_seen   <= 1'b0;
    end else begin
      combine_start <= 1'b0;
      if (close_b) begin
        b_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          index <= '0;
          if (start_window) begin
            state <= FORWARD_A;
          end else if (ref_start) begin
            state <= REFERENCE_A;
          end
        end
        FORWARD_A: begin
          index <= index + 1'b1;
          if (last_index) begin
            if (b_pending || close_b) begin
              state     <= FORWARD_B;
              b_pending <= 1'b0;
            end else begin
              state <= WAIT_B;
            end
          end
        end
        // A pending stop keeps forward B for after the restart, so that the gate can close
        // without waiting for input. A cleared enable with band B still open drops the
        // stride, and the stream stops from IDLE.
        WAIT_B: begin
          if (forward_a_drained && b_pending && !stop_pending) begin
            state     <= FORWARD_B;
            b_pending <= 1'b0;
          end else if (parked && !cfg_enable && !b_pending && !close_b) begin
            state <= IDLE;
          end
        end
        FORWARD_B: begin
          index <= index + 1'b1;
          if (last_index) begin
            state <= INVERSE_A;
          end
        end
        INVERSE_A: begin
          index <= index + 1'b1;
          if (last_index) begin
            state <= INVERSE_B;
          end
        end
        INVERSE_B: begin
          index <= index + 1'b1;
          timer <= 10'd0;
          if (last_index) begin
            state  <= SETTLE;
            counting <= 1'b0;
          end
        end
        SETTLE: begin
          if (inverse_b_result) begin
            counting <= 1'b1;
          end
          if (counting || inverse_b_result) begin
            timer <= timer + 10'd1;
          end
          if (timer == COMBINE_DELAY[9:0]) begin
            state         <= COMBINE;
            timer         <= 10'd0;
            combine_start <= 1'b1;
          end
        end
        COMBINE: begin
          timer <= timer + 10'd1;
          if (timer == COMBINE_CYCLES[9:0]) begin
            state <= IDLE;
          end
        end
        REFERENCE_A: begin
          index <= index + 1'b1;
          if (last_index) begin
            state <= REFERENCE_B;
          end
        end
        REFERENCE_B: begin
          index       <= index + 1'b1;
          spectrum_b_seen <= 1'b0;
          if (last_index) begin
            state <= REFERENCE_DRAIN;
          end
        end
        REFERENCE_DRAIN: begin
          if (spectrum_write_enable_b) begin
            spectrum_b_seen <= 1'b1;
          end else if (spectrum_b_seen) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
      if (stream_stop) begin
        b_pending <= 1'b0;
      end
    end
  end

  // Transform flush after forward A
  // A pass that does not follow the previous one back to back may start only once the
  // last result of the previous pass has left the transform.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_a_drained <= 1'b0;
    end else if (start_window) begin
      forward_a_drained <= 1'b0;
    end else if (fft_out_valid && !fft_out_inverse && fft_out_tag == 2'b00
                 && fft_out_position == 9'(TRANSFORM_LENGTH - 1)) begin
      forward_a_drained <= 1'b1;
    end
  end

  // Last forward A product written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_a_stored <= 1'b0;
    end else if (start_window) begin
      forward_a_stored <= 1'b0;
    end else if (prod_a_write_enable && result_product
                 && result_write_address == 9'(TRANSFORM_LENGTH - 1)) begin
      forward_a_stored <= 1'b1;
    end
  end

  // Window of the stride
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_lead   <= 1'b1;
      combine_window <= '0;
      gain_a         <= 10'd256;
      gain_b         <= 10'd256;
      delay_b        <= 6'd0;
      weight         <= 3'd3;
    end else if (start_window) begin
      combine_lead   <= close_lead;
      combine_window <= close_window;
      if (close_lead || close_window == '0) begin
        gain_a  <= cfg_gain_a;
        gain_b  <= cfg_gain_b;
        delay_b <= cfg_delay_b;
        weight  <= cfg_weight;
      end
    end
  end

  // Transform feed
  // Reads are issued in the pass state, the memory word arrives READ_LATENCY cycles later,
  // and the selected word is registered into the transform input.
  typedef enum logic [1:0] {
    SOURCE_WINDOW,
    SOURCE_PRODUCT,
    SOURCE_REFERENCE
  } source_t;

  logic       issue_valid;
  logic       issue_inverse;
  logic       issue_band;
  logic       issue_reference;
  source_t    issue_source;
  logic       issue_zero;

  always_comb begin
    issue_valid     = 1'b1;
    issue_inverse   = 1'b0;
    issue_band      = 1'b0;
    issue_reference = 1'b0;
    issue_source    = SOURCE_WINDOW;
    issue_zero      = 1'b0;
    case (state)
      FORWARD_A: ;
      FORWARD_B: issue_band = 1'b1;
      INVERSE_A: begin
        issue_inverse = 1'b1;
        issue_source  = SOURCE_PRODUCT;
      end
      INVERSE_B: begin
        issue_inverse = 1'b1;
        issue_band    = 1'b1;
        issue_source  = SOURCE_PRODUCT;
      end
      REFERENCE_A: begin
        issue_reference = 1'b1;
        issue_source    = SOURCE_REFERENCE;
        issue_zero      = index >= BITS'(REFERENCE_WORDS);
      end
      REFERENCE_B: begin
        issue_reference = 1'b1;
        issue_band      = 1'b1;
        issue_source    = SOURCE_REFERENCE;
        issue_zero      = index >= BITS'(REFERENCE_WORDS);
      end
      default: issue_valid = 1'b0;
    endcase
  end

  assign window_read  = issue_valid && issue_source == SOURCE_WINDOW;
  assign window_band  = issue_band;
  assign window_index = 9'(index);

  localparam int READ_LAST = READ_LATENCY - 1;

  logic [READ_LAST:0] feed_valid;
  logic [READ_LAST:0] feed_first;
  logic [READ_LAST:0] feed_inverse;
  logic [READ_LAST:0] feed_band;
  logic [READ_LAST:0] feed_reference;
  logic [READ_LAST:0] feed_zero;
  source_t       feed_source [READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid     <= '0;
      feed_first     <= '0;
      feed_inverse   <= '0;
      feed_band      <= '0;
      feed_reference <= '0;
      feed_zero      <= '0;
      for (int s = 0; s < READ_LATENCY; s++) begin
        feed_source[s] <= SOURCE_WINDOW;
      end
    end else begin
      feed_valid     <= {feed_valid[READ_LAST-1:0], issue_valid};
      feed_first     <= {feed_first[READ_LAST-1:0], issue_valid && index == '0};
      feed_inverse   <= {feed_inverse[READ_LAST-1:0], issue_inverse};
      feed_band      <= {feed_band[READ_LAST-1:0], issue_band};
      feed_reference <= {feed_reference[READ_LAST-1:0], issue_reference};
      feed_zero      <= {feed_zero[READ_LAST-1:0], issue_zero};
      feed_source[0] <= issue_source;
      for (int s = 1; s < READ_LATENCY; s++) begin
        feed_source[s] <= feed_source[s-1];
      end
    end
  end

  logic [31:0] feed_word;

  always_comb begin
    case (feed_source[READ_LAST])
      SOURCE_PRODUCT:   feed_word = feed_band[READ_LAST] ? prod_b_read_data : prod_a_read_data;
      SOURCE_REFERENCE: feed_word = feed_band[READ_LAST] ? ref_b_read_data : ref_a_read_data;
      default:          feed_word = window_data;
    endcase
    if (feed_zero[READ_LAST] || !feed_valid[READ_LAST]) begin
      feed_word = 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_in_valid   <= 1'b0;
      fft_in_first   <= 1'b0;
      fft_in_inverse <= 1'b0;
      fft_in_tag     <= 2'b00;
    end else begin
      fft_in_valid   <= feed_valid[READ_LAST];
      fft_in_first   <= feed_first[READ_LAST];
      fft_in_inverse <= feed_inverse[READ_LAST];
      fft_in_tag     <= {feed_reference[READ_LAST], feed_band[READ_LAST]};
    end
  end

  always_ff @(posedge clk) begin
    fft_in_real <= feed_word[15:0];
    fft_in_imag <= feed_word[31:16];
  end

  // Product buffer reads
  assign prod_a_read_enable  = state == INVERSE_A || combiner_read_enable_a;
  assign prod_a_read_address = state == INVERSE_A ? 9'(index) : combiner_read_address_a;
  assign prod_b_read_enable  = state == INVERSE_B || combiner_read_enable_b;
  assign prod_b_read_address = state == INVERSE_B ? 9'(index) : combiner_read_address_b;

  // Reference memory ports
  // The register bridge reaches the reference memories only while processing is neither
  // armed nor in force and no reference pass runs, so its accesses never meet the datapath's.
  logic apb_write_a;
  logic apb_write_b;
  logic apb_read_a;
  logic apb_read_b;
  logic pass_read_a;
  logic pass_read_b;

  assign apb_write_a = ref_request && ref_write && !ref_band;
  assign apb_write_b = ref_request && ref_write && ref_band;
  assign apb_read_a  = ref_request && !ref_write && !ref_band;
  assign apb_read_b  = ref_request && !ref_write && ref_band;
  assign pass_read_a = state == REFERENCE_A && !issue_zero;
  assign pass_read_b = state == REFERENCE_B && !issue_zero;

  always_comb begin
    ref_a_write_enable    = spectrum_write_enable_a || apb_write_a;
    ref_b_write_enable    = spectrum_write_enable_b || apb_write_b;
    ref_mem_write_address = {2'b00, ref_address};
    ref_mem_write_data    = ref_write_data;
    if (spectrum_write_enable_a || spectrum_write_enable_b) begin
      ref_mem_write_address = result_write_address;
      ref_mem_write_data    = result_write_data;
    end

    ref_a_read_enable    = pass_read_a || spectrum_read_enable_a || apb_read_a;
    ref_b_read_enable    = pass_read_b || spectrum_read_enable_b || apb_read_b;
    ref_mem_read_address = {2'b00, ref_address};
    if (pass_read_a || pass_read_b) begin
      ref_mem_read_address = 9'(index);
    end else if (spectrum_read_enable_a || spectrum_read_enable_b) begin
      ref_mem_read_address = spectrum_read_address;
    end
  end

  // Register bridge answers
  logic [READ_LAST:0] apb_reading;
  logic          apb_read_band;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_reading   <= '0;
      apb_read_band <= 1'b0;
      ref_done      <= 1'b0;
      ref_read_data <= 32'd0;
    end else begin
      apb_reading <= {apb_reading[READ_LAST-1:0], ref_request && !ref_write};
      if (ref_request) begin
        apb_read_band <= ref_band;
      end
      ref_done <= (ref_request && ref_write) || apb_reading[READ_LAST];
      if (apb_reading[READ_LAST]) begin
        ref_read_data <= apb_read_band ? ref_b_read_data : ref_a_read_data;
      end
    end
  end

  // Reference status
  // Any reference write clears the valid flag, and a completed pass sets it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
    end else if (apb_write_a || apb_write_b || ref_start) begin
      ref_valid <= 1'b0;
    end else if (state == REFERENCE_DRAIN && spectrum_b_seen && !spectrum_write_enable_b) begin
      ref_valid <= 1'b1;
    end
  end

  assign status_ref_valid = ref_valid;
  assign status_ref_busy  = state == REFERENCE_A || state == REFERENCE_B || state == REFERENCE_DRAIN;

  // Processing in force
  // Processing is in force from the sweep start that begins the stream. A cleared enable
  // stops the stream only between strides, so the window in progress drains first unless
  // it is parked. No stream starts in the cycle of a reference access or a reference pass
  // start.
  assign stream_arm      = cfg_enable && ref_valid && !ref_request && !ref_start;
  assign stream_stop     = stream_running && !cfg_enable && state == IDLE && !close_a;
  assign status_in_force = stream_running;

  // Sweeps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sweep_count <= 8'd0;
      first_sweep        <= 1'b0;
    end else begin
      if (sweep_delivered) begin
        status_sweep_count <= status_sweep_count + 8'd1;
        first_sweep        <= 1'b0;
      end
      if (stream_start) begin
        first_sweep <= 1'b1;
      end
    end
  end

  // Input hold for a late band B close
  // Samples after band B's close would overwrite its window, so they wait until forward B
  // reads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_b <= 1'b0;
    end else if (state == FORWARD_B || stream_stop) begin
      hold_b <= 1'b0;
    end else if (late_b_close) begin
      hold_b <= 1'b1;
    end
  end

  // Stop handling
  // With a stop pending, rx_ready falls before the sample that would close the next band A
  // window, at once while no stream runs, and also once stride control is idle or forward A
  // has left the transform in WAIT_B, so that a paused input cannot hold the stop off. It
  // stays up while a closing sample is on its way through the front end, since the new
  // stride needs the samples that close band B. The datapath reports idle once stride
  // control is idle or parked and rx_ready has been low for INPUT_SETTLE cycles, more than
  // the 11 cycles from a sample to its window close.
  localparam int INPUT_SETTLE = 15;

  logic       closing_seen;
  logic       closing_taken;
  logic       close_in_flight;
  logic [3:0] input_quiet;

  assign closing_taken = closing_seen && !closing_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_seen    <= 1'b0;
      close_in_flight <= 1'b0;
    end else begin
      closing_seen <= closing_next;
      if (close_a || stream_stop || !stream_running) begin
        close_in_flight <= 1'b0;
      end else if (closing_taken) begin
        close_in_flight <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready      <= 1'b0;
      input_quiet   <= 4'(INPUT_SETTLE);
      datapath_idle <= 1'b0;
    end else begin
      rx_ready <= !(stop_pending && (!stream_running || closing_next
                                     || (state == IDLE && !close_in_flight && !closing_taken)
                                     || (state == WAIT_B && forward_a_drained)))
                  && !hold_b && !late_b_close;
      if (rx_ready) begin
        input_quiet <= 4'd0;
      end else if (input_quiet != 4'(INPUT_SETTLE)) begin
        input_quiet <= input_quiet + 4'd1;
      end
      // Only a pending stop raises it, so the first cycle of a stop never sees a value
      // taken before rx_ready fell, even where the bridge answers at once.
      datapath_idle <= stop_pending
                       && ((state == IDLE && !ref_start && !close_a) || parked)
                       && !close_in_flight && !rx_ready && input_quiet == 4'(INPUT_SETTLE);
    end
  end

  // Schedule checks
  // A product must be written before the inverse pass of its band reads that address.
  always_ff @(posedge clk) begin
    if (prod_a_write_enable && result_product) begin
      assert (state == WAIT_B || state == FORWARD_B
              || (state == INVERSE_A && 9'(index) < result_write_address))
        else $error("stride_control: band A product %0d written after inverse A read it", result_write_address);
    end
    if (prod_b_write_enable && result_product) begin
      assert (state == INVERSE_A || (state == INVERSE_B && 9'(index) < result_write_address))
        else $error("stride_control: band B product %0d written after inverse B read it", result_write_address);
    end
    if (close_a && stream_running) begin
      assert (state == IDLE)
        else $error("stride_control: band A window closed before the previous stride ended");
    end
  end

endmodule

`default_nettype wire
