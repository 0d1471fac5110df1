// APB3 slave on pclk with the pclk ends of every crossing to the smp_clk side.
// Configuration is written to staging registers and copied by COMMIT into a committed
// bank, which is held while a four-phase request carries it to smp_regs. Accesses to
// SMP_STATUS, REF_CTRL and the reference memories hold pready low while a second
// four-phase handshake runs, unless a stop or an smp reset refuses them with PSLVERR.
`default_nettype none

module apb_regs #(
  parameter int TRANSFORM_LENGTH = 512
) (
  input  wire        pclk,
  input  wire        rst_n,
  // smp and vclk resets from their reset_syncs, which clear only capture flops here
  input  wire        smp_rst_n,
  input  wire        vclk_rst_n,

  // APB3
  input  wire [11:0] paddr,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [31:0] pwdata,
  output wire [31:0] prdata,
  output wire        pready,
  output wire        pslverr,

  // Committed configuration to smp_regs
  output wire        commit_request,
  output wire        cfg_enable_hold,
  output wire [9:0]  cfg_gain_a_hold,
  output wire [9:0]  cfg_gain_b_hold,
  output wire [5:0]  cfg_delay_b_hold,
  output wire [2:0]  cfg_weight_hold,
  input  wire        commit_acknowledge,

  // smp-side accesses to smp_regs
  output wire        access_request,
  output wire        access_write_hold,
  output wire [1:0]  access_target_hold,
  output wire [6:0]  access_index_hold,
  output wire [31:0] access_data_hold,
  input  wire        access_acknowledge,
  input  wire [31:0] response_data_hold,
  input  wire        response_error_hold,

  // Counts from smp_regs
  input  wire        count_toggle,
  input  wire [15:0] drop_count_hold,
  input  wire [15:0] sweep_errors_hold,
  output wire        count_seen,

  // Sweeps cut by an smp reset, from and to video_out
  input  wire        writer_open,
  input  wire        tail_stored,
  input  wire        tail_moved,
  input  wire        tail_dropped,
  input  wire        reset_cut_request,
  output wire        reset_cut_one,
  output wire        reset_cut_two,
  output wire        reset_cut_valid,

  // Stop levels from and to clock_stop
  input  wire        stop_pending,
  input  wire        stopped,
  output wire        bridge_idle
);

  localparam logic [1:0] TARGET_STATUS   = 2'd0;
  localparam logic [1:0] TARGET_REF_CTRL = 2'd1;
  localparam logic [1:0] TARGET_REF_A    = 2'd2;
  localparam logic [1:0] TARGET_REF_B    = 2'd3;

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_PENDING,
    BRIDGE_WAIT
  } bridge_state_t;

  // Synchronized levels
  // The stop levels reset to 1 so that no smp-side access starts after presetn before
  // the real levels have arrived.
  logic stop_pending_sync;
  logic stopped_sync;
  logic smp_running_sync;
  logic commit_acknowledge_sync;
  logic access_acknowledge_sync;
  logic count_toggle_sync;
  logic smp_reset_capture_q;

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_stop_pending_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (stop_pending),
    .q     (stop_pending_sync)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_stopped_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (stopped),
    .q     (stopped_sync)
  );

  sync_cell #(
    .STAGES (2)
  ) u_commit_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (commit_acknowledge),
    .q     (commit_acknowledge_sync)
  );

  sync_cell #(
    .STAGES (2)
  ) u_access_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (access_acknowledge),
    .q     (access_acknowledge_sync)
  );

  sync_cell #(
    .STAGES (2)
  ) u_count_toggle_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (count_toggle),
    .q     (count_toggle_sync)
  );

  // smp reset capture
  always_ff @(posedge pclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_reset_capture_q <= 1'b0;
    end else begin
      smp_reset_capture_q <= 1'b1;
    end
  end

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_smp_running_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (smp_reset_capture_q),
    .q     (smp_running_sync)
  );

  // Sweeps cut by an smp reset
  // The record counts the open sweep and a finished sweep whose last word is still in the FIFO,
  // which an smp reset empties. A last word in the reader's output register is delivered after
  // the reset, since only vclk_rst_n clears that register. The open level is read from the two
  // samples before the reset. Its synchronizer has one stage more than the smp reset capture, so
  // together they hold the last sample taken before the reset, even when the capture resolves a
  // cycle late. The unread tail is set by the writer's written-last toggle and cleared by the
  // reader's move of that word into the output register or by the writer's drop, which pclk
  // sees also while smp_clk is switched off. A move less than about three pclk cycles before the
  // reset may still be counted. The first cycle that sees the reset loads the record, which also
  // drops a cut left from an earlier reset, since the reset restarts the count. The offer stands
  // only while the writer's request is seen and the reset is not, so the writer, which raises
  // the request once it has seen the offer withdrawn, can never take a record from before its
  // reset.
  // The record and the tail tracking have no reset of their own and keep running through presetn
  // or vclk_rst_n alone. They clear when pclk sees both asserted, as at power-up, since no side
  // that could keep the record is running then. Only the offer restarts with presetn. The record
  // is one-hot, so a clear during the offer can only read as no cut.
  logic       vclk_reset_capture_q;
  logic       vclk_running_sync;
  logic       smp_reset_record_capture_q;
  logic       smp_running_record_sync;
  logic       writer_open_sync;
  logic       writer_open_earlier_q;
  logic       tail_stored_sync;
  logic       tail_moved_sync;
  logic       tail_dropped_sync;
  logic       tail_stored_seen_q;
  logic       tail_moved_seen_q;
  logic       tail_dropped_seen_q;
  logic       tail_unread_q;
  logic       smp_reset_seen_q;
  logic       smp_reset_seen_later_q;
  logic [3:0] record_settle_q;
  logic       reset_cut_one_q;
  logic       reset_cut_two_q;
  logic       reset_cut_request_sync;
  logic       reset_cut_valid_q;

  always_ff @(posedge pclk or negedge vclk_rst_n) begin
    if (!vclk_rst_n) begin
      vclk_reset_capture_q <= 1'b0;
    end else begin
      vclk_reset_capture_q <= 1'b1;
    end
  end

  sync_cell #(
    .STAGES (2)
  ) u_vclk_running_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (vclk_reset_capture_q),
    .q     (vclk_running_sync)
  );

  always_ff @(posedge pclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_reset_record_capture_q <= 1'b0;
    end else begin
      smp_reset_record_capture_q <= 1'b1;
    end
  end

  sync_cell #(
    .STAGES (2)
  ) u_smp_running_record_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (smp_reset_record_capture_q),
    .q     (smp_running_record_sync)
  );

  sync_cell #(
    .STAGES (3)
  ) u_writer_open_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (writer_open),
    .q     (writer_open_sync)
  );

  sync_cell #(
    .STAGES (3)
  ) u_tail_stored_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (tail_stored),
    .q     (tail_stored_sync)
  );

  sync_cell #(
    .STAGES (3)
  ) u_tail_moved_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (tail_moved),
    .q     (tail_moved_sync)
  );

  sync_cell #(
    .STAGES (3)
  ) u_tail_dropped_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (tail_dropped),
    .q     (tail_dropped_sync)
  );

  sync_cell #(
    .STAGES (2)
  ) u_reset_cut_request_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (reset_cut_request),
    .q     (reset_cut_request_sync)
  );

  // Toggles ignored while their synchronizers settle after the clear and around an smp reset,
  // which returns the written-last and dropped toggles to 0 and later the moved one
  logic       record_clear;
  logic       tail_mask;
  logic       tail_written;
  logic       tail_ended;
  logic [1:0] record_count;

  assign record_clear = !rst_n && !vclk_running_sync;
  assign tail_mask = !smp_running_record_sync || smp_reset_seen_q || smp_reset_seen_later_q ||
                     !record_settle_q[3];
  assign tail_written = tail_stored_sync != tail_stored_seen_q;
  assign tail_ended = tail_moved_sync != tail_moved_seen_q ||
                      tail_dropped_sync != tail_dropped_seen_q;
  assign record_count = 2'(writer_open_sync || writer_open_earlier_q) + 2'(tail_unread_q);

  always_ff @(posedge pclk) begin
    writer_open_earlier_q  <= writer_open_sync;
    tail_stored_seen_q     <= tail_stored_sync;
    tail_moved_seen_q      <= tail_moved_sync;
    tail_dropped_seen_q    <= tail_dropped_sync;
    smp_reset_seen_q       <= !smp_running_record_sync;
    smp_reset_seen_later_q <= smp_reset_seen_q;

    if (record_clear) begin
      record_settle_q <= 4'b0000;
      tail_unread_q   <= 1'b0;
      reset_cut_one_q <= 1'b0;
      reset_cut_two_q <= 1'b0;
    end else begin
      record_settle_q <= {record_settle_q[2:0], 1'b1};
      tail_unread_q   <= !tail_mask && (tail_unread_q || tail_written) && !tail_ended;
      if (!smp_running_record_sync && !smp_reset_seen_q) begin
        reset_cut_one_q <= record_settle_q[3] && record_count == 2'd1;
        reset_cut_two_q <= record_settle_q[3] && record_count == 2'd2;
      end
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      reset_cut_valid_q <= 1'b0;
    end else begin
      reset_cut_valid_q <= smp_running_sync && reset_cut_request_sync;
    end
  end

  assign reset_cut_one = reset_cut_one_q;
  assign reset_cut_two = reset_cut_two_q;
  assign reset_cut_valid = reset_cut_valid_q;

  // Settling after reset
  // The synchronizers show reset values for two cycles after presetn, so no handshake
  // starts and no idle level is reported until they carry real samples.
  logic [1:0] settle_q;
  logic       settled;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // Address decode
  // Only the first quarter of the transform length takes reference writes. The words above it
  // refuse writes as unlisted addresses and stay readable.
  localparam int REFERENCE_WORDS = TRANSFORM_LENGTH / 4;

  logic       setup;
  logic       aligned;
  logic       select_enable;
  logic       select_gain_a;
  logic       select_gain_b;
  logic       select_delay_b;
  logic       select_weight;
  logic       select_commit;
  logic       select_ref_ctrl;
  logic       select_status;
  logic       select_smp_status;
  logic       select_drop_count;
  logic       select_sweep_errors;
  logic       select_reference;
  logic       reference_refused;
  logic       smp_access;
  logic       local_read_only;
  logic       local_known;
  logic       smp_in_reset;
  logic       refuse_smp_access;
  logic       commit_in_flight;
  logic       delay_too_large;
  logic       local_error;
  logic [1:0] target;

  assign setup = psel && !penable;
  assign aligned = paddr[1:0] == 2'b00;

  assign select_enable       = paddr == 12'h000;
  assign select_gain_a       = paddr == 12'h004;
  assign select_gain_b       = paddr == 12'h008;
  assign select_delay_b      = paddr == 12'h00C;
  assign select_weight       = paddr == 12'h010;
  assign select_commit       = paddr == 12'h014;
  assign select_ref_ctrl     = paddr == 12'h018;
  assign select_status       = paddr == 12'h01C;
  assign select_smp_status   = paddr == 12'h020;
  assign select_drop_count   = paddr == 12'h024;
  assign select_sweep_errors = paddr == 12'h028;
  assign select_reference    = aligned && paddr[11:10] == 2'b01;
  assign reference_refused   = pwrite && {1'b0, paddr[8:2]} >= 8'(REFERENCE_WORDS);

  assign smp_access = (select_smp_status && !pwrite) ||
                      (select_ref_ctrl && pwrite) ||
                      (select_reference && !reference_refused);
  assign local_read_only = select_status || select_smp_status ||
                           select_drop_count || select_sweep_errors;
  assign local_known = select_enable || select_gain_a || select_gain_b ||
                       select_delay_b || select_weight || select_commit ||
                       select_ref_ctrl || local_read_only;

  assign smp_in_reset = !smp_running_sync;
  assign refuse_smp_access = stop_pending_sync || stopped_sync || smp_in_reset;

  assign delay_too_large = pwdata[5:0] > 6'd32;
  assign local_error = !local_known ||
                       (pwrite && local_read_only) ||
                       (pwrite && select_delay_b && delay_too_large) ||
                       (pwrite && select_commit && commit_in_flight);

  always_comb begin
    if (select_smp_status) begin
      target = TARGET_STATUS;
    end else if (select_ref_ctrl) begin
      target = TARGET_REF_CTRL;
    end else if (paddr[9]) begin
      target = TARGET_REF_B;
    end else begin
      target = TARGET_REF_A;
    end
  end

  // Staging registers
  logic       staging_enable_q;
  logic [9:0] staging_gain_a_q;
  logic [9:0] staging_gain_b_q;
  logic [5:0] staging_delay_b_q;
  logic [2:0] staging_weight_q;
  logic       local_write;

  assign local_write = setup && pwrite && !smp_access && !local_error;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      staging_enable_q  <= 1'b0;
      staging_gain_a_q  <= 10'd256;
      staging_gain_b_q  <= 10'd256;
      staging_delay_b_q <= 6'd0;
      staging_weight_q  <= 3'd3;
    end else if (local_write) begin
      if (select_enable) begin
        staging_enable_q <= pwdata[0];
      end
      if (select_gain_a) begin
        staging_gain_a_q <= pwdata[9:0];
      end
      if (select_gain_b) begin
        staging_gain_b_q <= pwdata[9:0];
      end
      if (select_delay_b) begin
        staging_delay_b_q <= pwdata[5:0];
      end
      if (select_weight) begin
        staging_weight_q <= pwdata[2:0];
      end
    end
  end

  // Committed bank and its request
  // The bank changes only while no request is open, and it is sent again whenever this
  // side or the smp side leaves reset. It has no reset, because smp_clk may be loading it
  // when presetn asserts. Its reset values are loaded after presetn once this side has
  // settled and no acknowledge is open, one edge before the resend at the earliest.
  logic       commit_request_q;
  logic       commit_send_pending_q;
  logic       commit_bank_loaded_q;
  logic       commit_hold_enable_q;
  logic [9:0] commit_hold_gain_a_q;
  logic [9:0] commit_hold_gain_b_q;
  logic [5:0] commit_hold_delay_b_q;
  logic [2:0] commit_hold_weight_q;
  logic       commit_accept;
  logic       commit_bank_clear;

  assign commit_in_flight  = commit_request_q || commit_acknowledge_sync;
  assign commit_accept     = local_write && select_commit;
  assign commit_bank_clear = !commit_bank_loaded_q && settled && !commit_in_flight;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_bank_loaded_q <= 1'b0;
    end else if (commit_accept || commit_bank_clear) begin
      commit_bank_loaded_q <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (commit_accept) begin
      commit_hold_enable_q  <= staging_enable_q;
      commit_hold_gain_a_q  <= staging_gain_a_q;
      commit_hold_gain_b_q  <= staging_gain_b_q;
      commit_hold_delay_b_q <= staging_delay_b_q;
      commit_hold_weight_q  <= staging_weight_q;
    end else if (commit_bank_clear) begin
      commit_hold_enable_q  <= 1'b0;
      commit_hold_gain_a_q  <= 10'd256;
      commit_hold_gain_b_q  <= 10'd256;
      commit_hold_delay_b_q <= 6'd0;
      commit_hold_weight_q  <= 3'd3;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request_q      <= 1'b0;
      commit_send_pending_q <= 1'b1;
    end else begin
      if (smp_in_reset) begin
        commit_request_q      <= 1'b0;
        commit_send_pending_q <= 1'b1;
      end else if (commit_request_q) begin
        if (commit_acknowledge_sync) begin
          commit_request_q <= 1'b0;
        end
      end else if (commit_send_pending_q && commit_bank_loaded_q && settled
                   && !commit_acknowledge_sync) begin
        commit_request_q      <= 1'b1;
        commit_send_pending_q <= 1'b0;
      end

      if (commit_accept) begin
        commit_send_pending_q <= 1'b1;
      end
    end
  end

  // Counts
  // An smp reset clears the smp counters, so the copies clear with it, and the toggle in
  // flight is taken over without a load.
  logic        count_seen_q;
  logic [15:0] drop_count_q;
  logic [15:0] sweep_errors_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      count_seen_q   <= 1'b0;
      drop_count_q   <= '0;
      sweep_errors_q <= '0;
    end else if (smp_in_reset) begin
      count_seen_q   <= count_toggle_sync;
      drop_count_q   <= '0;
      sweep_errors_q <= '0;
    end else if (settled && count_toggle_sync != count_seen_q) begin
      count_seen_q   <= count_toggle_sync;
      drop_count_q   <= drop_count_hold;
      sweep_errors_q <= sweep_errors_hold;
    end
  end

  // Local read data
  logic [31:0] local_read_data;
  logic [3:0]  status;

  assign status = {smp_in_reset, stopped_sync, stop_pending_sync, commit_in_flight};

  always_comb begin
    local_read_data = '0;
    if (select_enable) begin
      local_read_data[0] = staging_enable_q;
    end
    if (select_gain_a) begin
      local_read_data[9:0] = staging_gain_a_q;
    end
    if (select_gain_b) begin
      local_read_data[9:0] = staging_gain_b_q;
    end
    if (select_delay_b) begin
      local_read_data[5:0] = staging_delay_b_q;
    end
    if (select_weight) begin
      local_read_data[2:0] = staging_weight_q;
    end
    if (select_status) begin
      local_read_data[3:0] = status;
    end
    if (select_drop_count) begin
      local_read_data[15:0] = drop_count_q;
    end
    if (select_sweep_errors) begin
      local_read_data[15:0] = sweep_errors_q;
    end
  end

  // Transfer control
  // Every decision is taken in the setup cycle, so pready, prdata and pslverr leave
  // registers and a pclk-side transfer completes in its first access cycle. pslverr
  // resets to 1 so that a transfer made while this side is still in reset is refused.
  bridge_state_t bridge_state_q;
  logic          access_request_q;
  logic          access_write_hold_q;
  logic [1:0]    access_target_hold_q;
  logic [6:0]    access_index_hold_q;
  logic [31:0]   access_data_hold_q;
  logic          pready_q;
  logic          pslverr_q;
  logic [31:0]   prdata_q;
  logic          start_smp_access;

  assign start_smp_access = setup && smp_access && !refuse_smp_access &&
                            bridge_state_q == BRIDGE_IDLE;

  always_ff @(posedge pclk) begin
    if (start_smp_access) begin
      access_write_hold_q  <= pwrite;
      access_target_hold_q <= target;
      access_index_hold_q  <= paddr[8:2];
      access_data_hold_q   <= pwdata;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_state_q   <= BRIDGE_IDLE;
      access_request_q <= 1'b0;
      pready_q         <= 1'b1;
      pslverr_q        <= 1'b1;
      prdata_q         <= '0;
    end else begin
      case (bridge_state_q)
        BRIDGE_IDLE: begin
          if (start_smp_access) begin
            bridge_state_q <= BRIDGE_PENDING;
            pready_q       <= 1'b0;
            pslverr_q      <= 1'b0;
            prdata_q       <= '0;
          end else if (setup) begin
            pready_q  <= 1'b1;
            pslverr_q <= smp_access || local_error;
            prdata_q  <= (smp_access || local_error || pwrite) ? '0 : local_read_data;
          end
        end

        BRIDGE_PENDING: begin
          if (smp_in_reset) begin
            bridge_state_q <= BRIDGE_IDLE;
            pready_q       <= 1'b1;
            pslverr_q      <= 1'b1;
          end else if (!access_acknowledge_sync) begin
            bridge_state_q   <= BRIDGE_WAIT;
            access_request_q <= 1'b1;
          end
        end

        BRIDGE_WAIT: begin
          if (smp_in_reset) begin
            bridge_state_q   <= BRIDGE_IDLE;
            access_request_q <= 1'b0;
            pready_q         <= 1'b1;
            pslverr_q        <= 1'b1;
          end else if (access_acknowledge_sync) begin
            bridge_state_q   <= BRIDGE_IDLE;
            access_request_q <= 1'b0;
            pready_q         <= 1'b1;
            pslverr_q        <= response_error_hold;
            prdata_q         <= response_data_hold;
          end
        end

        default: begin
          bridge_state_q <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // Bridge idle level
  // It is raised only after the stop level has been seen here, because from then on no
  // new smp-side access starts.
  logic bridge_idle_q;
  logic bridge_busy;

  assign bridge_busy = bridge_state_q != BRIDGE_IDLE || access_request_q ||
                       access_acknowledge_sync || commit_in_flight;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_idle_q <= 1'b0;
    end else begin
      bridge_idle_q <= settled && stop_pending_sync && !bridge_busy;
    end
  end

  // Outputs
  assign prdata  = prdata_q;
  assign pready  = pready_q;
  assign pslverr = pslverr_q;

  assign commit_request   = commit_request_q;
  assign cfg_enable_hold  = commit_hold_enable_q;
  assign cfg_gain_a_hold  = commit_hold_gain_a_q;
  assign cfg_gain_b_hold  = commit_hold_gain_b_q;
  assign cfg_delay_b_hold = commit_hold_delay_b_q;
  assign cfg_weight_hold  = commit_hold_weight_q;

  assign access_request     = access_request_q;
  assign access_write_hold  = access_write_hold_q;
  assign access_target_hold = access_target_hold_q;
  assign access_index_hold  = access_index_hold_q;
  assign access_data_hold   = access_data_hold_q;

  assign count_seen  = count_seen_q;
  assign bridge_idle = bridge_idle_q;

endmodule

`default_nettype wire
