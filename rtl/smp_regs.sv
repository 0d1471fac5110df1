// smp_clk ends of the APB crossings, on the gated clock.
// The committed bank is loaded into the shadow registers as soon as its request arrives. APB
// accesses arrive by a four-phase handshake, and REF_CTRL and reference accesses are checked
// against the datapath status before they are passed on. The drop and sweep error counts go back
// to pclk as held values behind a toggle.
`default_nettype none

module smp_regs (
  input  wire        clk,
  input  wire        rst_n,
  // pclk reset from its reset_sync, which clears only the capture flop here
  input  wire        pclk_rst_n,

  // Committed configuration from apb_regs
  input  wire        commit_request,
  input  wire        cfg_enable_hold,
  input  wire [9:0]  cfg_gain_a_hold,
  input  wire [9:0]  cfg_gain_b_hold,
  input  wire [5:0]  cfg_delay_b_hold,
  input  wire [2:0]  cfg_weight_hold,
  output wire        commit_acknowledge,

  // Shadow configuration to the datapath
  output wire        cfg_enable,
  output wire [9:0]  cfg_gain_a,
  output wire [9:0]  cfg_gain_b,
  output wire [5:0]  cfg_delay_b,
  output wire [2:0]  cfg_weight,
  output wire        cfg_load,

  // smp-side accesses from apb_regs
  input  wire        access_request,
  input  wire        access_write_hold,
  input  wire [1:0]  access_target_hold,
  input  wire [6:0]  access_index_hold,
  input  wire [31:0] access_data_hold,
  output wire        access_acknowledge,
  output wire [31:0] response_data_hold,
  output wire        response_error_hold,

  // Datapath status and reference memory access
  input  wire        status_in_force,
  input  wire        status_ref_valid,
  input  wire        status_ref_busy,
  input  wire [7:0]  status_sweep_count,
  output wire        ref_start,
  output wire        ref_request,
  output wire        ref_write,
  output wire        ref_band,
  output wire [6:0]  ref_address,
  output wire [31:0] ref_write_data,
  input  wire        ref_done,
  input  wire [31:0] ref_read_data,

  // Counts to apb_regs
  input  wire        sweep_error,
  input  wire [15:0] drop_count,
  input  wire        drop_pulse,
  output wire        count_toggle,
  output wire [15:0] drop_count_hold,
  output wire [15:0] sweep_errors_hold,
  input  wire        count_seen,

  // Both handshakes closed while pclk is in reset, to clock_stop
  output wire        pclk_reset_idle
);

  localparam logic [1:0] TARGET_STATUS   = 2'd0;
  localparam logic [1:0] TARGET_REF_CTRL = 2'd1;
  localparam logic [1:0] TARGET_REF_B    = 2'd3;

  typedef enum logic [1:0] {
    ACCESS_RELEASE,
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_RESPOND
  } access_state_t;

  // Synchronizers
  // The access request synchronizer resets to 1, so that after an smp reset a request
  // left open by apb_regs is seen and waited out instead of being executed again.
  logic commit_request_sync;
  logic access_request_sync;
  logic count_seen_sync;
  logic pclk_running_sync;
  logic pclk_reset_capture_q;

  sync_cell #(
    .STAGES (2)
  ) u_commit_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_request),
    .q     (commit_request_sync)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_access_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (access_request_sync)
  );

  sync_cell #(
    .STAGES (2)
  ) u_count_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_seen),
    .q     (count_seen_sync)
  );

  // pclk reset capture
  always_ff @(posedge clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      pclk_reset_capture_q <= 1'b0;
    end else begin
      pclk_reset_capture_q <= 1'b1;
    end
  end

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_pclk_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pclk_reset_capture_q),
    .q     (pclk_running_sync)
  );

  // Shadow configuration
  logic       commit_acknowledge_q;
  logic       cfg_load_q;
  logic       cfg_enable_q;
  logic [9:0] cfg_gain_a_q;
  logic [9:0] cfg_gain_b_q;
  logic [5:0] cfg_delay_b_q;
  logic [2:0] cfg_weight_q;
  logic       load_shadow;

  assign load_shadow = commit_request_sync && !commit_acknowledge_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_acknowledge_q <= 1'b0;
      cfg_load_q           <= 1'b0;
      cfg_enable_q         <= 1'b0;
      cfg_gain_a_q         <= 10'd256;
      cfg_gain_b_q         <= 10'd256;
      cfg_delay_b_q        <= 6'd0;
      cfg_weight_q         <= 3'd3;
    end else begin
      cfg_load_q <= load_shadow;
      if (load_shadow) begin
        commit_acknowledge_q <= 1'b1;
        cfg_enable_q         <= cfg_enable_hold;
        cfg_gain_a_q         <= cfg_gain_a_hold;
        cfg_gain_b_q         <= cfg_gain_b_hold;
        cfg_delay_b_q        <= cfg_delay_b_hold;
        cfg_weight_q         <= cfg_weight_hold;
      end else if (!commit_request_sync) begin
        commit_acknowledge_q <= 1'b0;
      end
    end
  end

  // Held bank check
  logic [29:0] bank_hold;
  logic [29:0] bank_hold_previous;

  assign bank_hold = {cfg_enable_hold, cfg_gain_a_hold, cfg_gain_b_hold, cfg_delay_b_hold, cfg_weight_hold};

  always_ff @(posedge clk) begin
    bank_hold_previous <= bank_hold;
    if (rst_n && load_shadow) begin
      assert (bank_hold == bank_hold_previous)
        else $error("smp_regs: committed bank changed while its request was open");
    end
  end

  // Access endpoint
  access_state_t access_state_q;
  logic          access_acknowledge_q;
  logic          abandoned_q;
  logic          ref_start_q;
  logic          ref_request_q;
  logic          ref_write_q;
  logic          ref_band_q;
  logic [6:0]    ref_address_q;
  logic [31:0]   ref_write_data_q;
  logic [31:0]   response_data_hold_q;
  logic          response_error_hold_q;
  logic          reference_locked;
  logic          take_request;
  logic          pass_reference;
  logic [31:0]   status_word;

  // A committed enable with valid references arms the stream and locks the references
  // as well, so that no reference write can meet the sweep start of a new stream.
  assign reference_locked = (cfg_enable_q && status_ref_valid) || status_in_force || status_ref_busy;
  assign take_request = access_state_q == ACCESS_IDLE && access_request_sync;
  assign pass_reference = take_request && !reference_locked &&
                          access_target_hold != TARGET_STATUS &&
                          access_target_hold != TARGET_REF_CTRL;

  assign status_word = {16'd0, status_sweep_count, 5'd0,
                        status_ref_busy, status_ref_valid, status_in_force};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state_q       <= ACCESS_RELEASE;
      access_acknowledge_q <= 1'b0;
      abandoned_q          <= 1'b0;
      ref_start_q          <= 1'b0;
      ref_request_q        <= 1'b0;
    end else begin
      ref_start_q   <= 1'b0;
      ref_request_q <= 1'b0;

      case (access_state_q)
        ACCESS_RELEASE: begin
          if (!access_request_sync) begin
            access_state_q <= ACCESS_IDLE;
          end
        end

        ACCESS_IDLE: begin
          if (take_request) begin
            abandoned_q <= 1'b0;
            if (pass_reference) begin
              access_state_q <= ACCESS_EXECUTE;
              ref_request_q  <= 1'b1;
            end else begin
              access_state_q       <= ACCESS_RESPOND;
              access_acknowledge_q <= 1'b1;
              if (access_target_hold == TARGET_REF_CTRL && !reference_locked) begin
                ref_start_q <= access_data_hold[0];
              end
            end
          end
        end

        // A request withdrawn by a pclk reset still completes here, but gets no answer.
        ACCESS_EXECUTE: begin
          if (!access_request_sync) begin
            abandoned_q <= 1'b1;
          end
          if (ref_done) begin
            if (abandoned_q || !access_request_sync) begin
              access_state_q <= ACCESS_IDLE;
            end else begin
              access_state_q       <= ACCESS_RESPOND;
              access_acknowledge_q <= 1'b1;
            end
          end
        end

        ACCESS_RESPOND: begin
          if (!access_request_sync) begin
            access_state_q       <= ACCESS_IDLE;
            access_acknowledge_q <= 1'b0;
          end
        end

        default: begin
          access_state_q <= ACCESS_RELEASE;
        end
      endcase
    end
  end

  // Reference access and response registers
  always_ff @(posedge clk) begin
    if (pass_reference) begin
      ref_write_q      <= access_write_hold;
      ref_band_q       <= access_target_hold == TARGET_REF_B;
      ref_address_q    <= access_index_hold;
      ref_write_data_q <= access_data_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (take_request && !pass_reference) begin
      response_data_hold_q  <= access_target_hold == TARGET_STATUS ? status_word : '0;
      response_error_hold_q <= access_target_hold != TARGET_STATUS && reference_locked;
    end else if (access_state_q == ACCESS_EXECUTE && ref_done) begin
      response_data_hold_q  <= ref_write_q ? '0 : ref_read_data;
      response_error_hold_q <= 1'b0;
    end
  end

  // Counts and their toggle
  // A change or a pclk reset marks the counts for sending, and a send starts once the
  // previous toggle has come back.
  logic        count_toggle_q;
  logic        count_dirty_q;
  logic [15:0] sweep_error_count_q;
  logic [15:0] drop_count_hold_q;
  logic [15:0] sweep_errors_hold_q;
  logic        pclk_in_reset;
  logic        send_counts;

  assign pclk_in_reset = !pclk_running_sync;
  assign send_counts = count_dirty_q && !pclk_in_reset && count_seen_sync == count_toggle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_error_count_q <= '0;
      count_dirty_q       <= 1'b0;
      count_toggle_q      <= 1'b0;
    end else begin
      if (sweep_error) begin
        sweep_error_count_q <= sweep_error_count_q + 1'b1;
      end
      count_dirty_q <= (count_dirty_q && !send_counts) || sweep_error || drop_pulse || pclk_in_reset;
      if (send_counts) begin
        count_toggle_q <= !count_toggle_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_counts) begin
      drop_count_hold_q   <= drop_count;
      sweep_errors_hold_q <= sweep_error_count_q;
    end
  end

  // Outputs
  assign commit_acknowledge = commit_acknowledge_q;
  assign cfg_enable         = cfg_enable_q;
  assign cfg_gain_a         = cfg_gain_a_q;
  assign cfg_gain_b         = cfg_gain_b_q;
  assign cfg_delay_b        = cfg_delay_b_q;
  assign cfg_weight         = cfg_weight_q;
  assign cfg_load           = cfg_load_q;

  assign access_acknowledge  = access_acknowledge_q;
  assign response_data_hold  = response_data_hold_q;
  assign response_error_hold = response_error_hold_q;

  assign ref_start      = ref_start_q;
  assign ref_request    = ref_request_q;
  assign ref_write      = ref_write_q;
  assign ref_band       = ref_band_q;
  assign ref_address    = ref_address_q;
  assign ref_write_data = ref_write_data_q;

  assign count_toggle      = count_toggle_q;
  assign drop_count_hold   = drop_count_hold_q;
  assign sweep_errors_hold = sweep_errors_hold_q;

  // An access abandoned by presetn still completes here before the gate may close.
  assign pclk_reset_idle = pclk_in_reset && access_state_q == ACCESS_IDLE && !access_request_sync
                           && !commit_request_sync && !commit_acknowledge_q;

endmodule

`default_nettype wire
