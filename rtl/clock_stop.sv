// Stop handshake with the power manager and the enable of the smp_clk stop gate.
// A synchronized stop_req raises stop_pending, and the gate closes once the datapath has
// drained and the APB bridge reports that it refuses new smp-side accesses and has no
// handshake open, or, while pclk is in reset, once smp_regs has both handshakes closed.
// stop_ack follows the closed gate, and stop_req falling reopens it.
`default_nettype none

module clock_stop (
  input  wire clk,
  input  wire rst_n,
  input  wire stop_req,
  input  wire datapath_idle,
  input  wire bridge_idle,
  // smp_regs on the gated branch, so it reads as it was when the gate closed
  input  wire pclk_reset_idle,
  input  wire test_mode,
  output wire gate_enable,
  // stop_pending falls at the third free clock edge after stop_req falls and the gate
  // passes the fourth edge, so rx_ready rises at the first gated edge that sees it low.
  // It reads 1 during reset, and datapath_idle must be high within four cycles of the
  // reset release so that a stop_req still held stops the block again within eight.
  output wire stop_pending,
  output wire stopped,
  output wire stop_ack
);

  logic stop_req_sync;
  logic bridge_idle_sync;
  logic stop_pending_q;
  logic gate_enable_q;
  logic stop_ack_q;
  logic stopped_q;
  logic close_gate;

  // Request and bridge levels
  // The request synchronizer resets to 1 so that stop_pending does not drop for the
  // two cycles after a reset while stop_req is still high.
  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_stop_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_req),
    .q     (stop_req_sync)
  );

  sync_cell #(
    .STAGES (2)
  ) u_bridge_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_idle),
    .q     (bridge_idle_sync)
  );

  // bridge_idle stays low while presetn holds apb_regs, and nothing can start there then.
  assign close_gate = stop_req_sync && stop_pending_q && datapath_idle
                      && (bridge_idle_sync || pclk_reset_idle);

  // Stop state
  // stop_pending rises only while the bridge level is low, so a bridge_idle left high
  // by the previous stop cannot close the gate before the bridge has seen the new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_pending_q <= 1'b1;
      gate_enable_q  <= 1'b1;
      stop_ack_q     <= 1'b0;
      stopped_q      <= 1'b1;
    end else if (!stop_req_sync) begin
      stop_pending_q <= 1'b0;
      gate_enable_q  <= 1'b1;
      stop_ack_q     <= 1'b0;
      stopped_q      <= 1'b0;
    end else begin
      if (!bridge_idle_sync) begin
        stop_pending_q <= 1'b1;
      end
      if (close_gate) begin
        gate_enable_q <= 1'b0;
        stop_ack_q    <= 1'b1;
        stopped_q     <= 1'b1;
      end
    end
  end

  assign gate_enable  = gate_enable_q;
  assign stop_pending = stop_pending_q;
  assign stopped      = stopped_q;
  assign stop_ack     = stop_ack_q;

  // test_mode holds the gate open at the gating cell itself, so no logic here uses it.
  logic unused_test_mode;
  assign unused_test_mode = test_mode;

endmodule

`default_nettype wire
