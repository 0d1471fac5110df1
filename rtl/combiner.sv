// Band combiner: gains, band B alignment with a history of band B bins, one combined bin a cycle
`default_nettype none

// A run has STRIDE + HISTORY steps (448 at a transform length of 512, 224 at 256). Step s
// reads band B lag s - HISTORY and band A lag s - d, so that every step pairs band A bin n
// with band B lag n + d - HISTORY. Steps below HISTORY take band B from the history, a shift
// register that advances once per step, and therefore holds the last HISTORY lags of the
// previous window in order whatever the delay. The lead window only fills the history. The
// window that holds bin 2,047 of the sweep gives its first 128 bins, any window after it none,
// and the others STRIDE.

module combiner #(
  parameter int TRANSFORM_LENGTH = 512,
  parameter int WINDOW_BITS      = 3
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         combine_start,
  input  wire         combine_lead,
  input  wire  [WINDOW_BITS-1:0] combine_window,
  input  wire  [9:0]  gain_a,
  input  wire  [9:0]  gain_b,
  input  wire  [5:0]  delay_b,

  output logic        read_enable_a,
  output logic [8:0]  read_address_a,
  output logic        read_enable_b,
  output logic [8:0]  read_address_b,
  input  wire  [31:0] prod_a_read_data,
  input  wire  [31:0] prod_b_read_data,

  output logic        bin_valid,
  output logic [15:0] bin_value,
  output logic        bin_sweep_first,
  output logic        bin_sweep_last
);

  localparam int STRIDE      = 3 * TRANSFORM_LENGTH / 4;
  localparam int HISTORY     = TRANSFORM_LENGTH / 8;
  localparam int STEPS       = STRIDE + HISTORY;
  localparam int WINDOWS     = 2304 / STRIDE;
  localparam int LAST_WINDOW = 2048 / STRIDE;
  localparam int LAST_BINS   = 2048 - LAST_WINDOW * STRIDE;

  // Steps
  logic       running;
  logic [8:0] step;
  logic [9:0] lag_a;
  logic [8:0] bin_count;

  assign lag_a = {1'b0, step} - {4'd0, delay_b};

  // Bins of the window
  if (LAST_WINDOW == WINDOWS - 1) begin : g_last_partial
    assign bin_count = combine_window == WINDOW_BITS'(LAST_WINDOW) ? 9'(LAST_BINS) : 9'(STRIDE);
  end else begin : g_last_empty
    assign bin_count = combine_window < WINDOW_BITS'(LAST_WINDOW) ? 9'(STRIDE)
                     : combine_window == WINDOW_BITS'(LAST_WINDOW) ? 9'(LAST_BINS) : 9'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 9'd0;
    end else if (combine_start) begin
      running <= 1'b1;
      step    <= 9'd0;
    end else if (running) begin
      step    <= step + 9'd1;
      running <= step != 9'(STEPS - 1);
    end
  end

  assign read_enable_a  = running && !combine_lead && !lag_a[9] && lag_a[8:0] < bin_count;
  assign read_address_a = lag_a[8:0];
  assign read_enable_b  = running && step >= 9'(HISTORY);
  assign read_address_b = step - 9'(HISTORY);

  // Read pipeline, as long as the memory read
  localparam int READ_LATENCY = 3;
  localparam int READ_LAST    = READ_LATENCY - 1;

  logic [READ_LAST:0] pending_step;
  logic [READ_LAST:0] pending_bin;
  logic [READ_LAST:0] pending_history;
  logic [READ_LAST:0] pending_first;
  logic [READ_LAST:0] pending_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_step    <= '0;
      pending_bin     <= '0;
      pending_history <= '0;
      pending_first   <= '0;
      pending_last    <= '0;
    end else begin
      pending_step    <= {pending_step[READ_LAST-1:0], running};
      pending_bin     <= {pending_bin[READ_LAST-1:0], read_enable_a};
      pending_history <= {pending_history[READ_LAST-1:0], step < 9'(HISTORY)};
      pending_first   <= {pending_first[READ_LAST-1:0], combine_window == '0 && lag_a == 10'd0};
      pending_last    <= {pending_last[READ_LAST-1:0],
                          combine_window == WINDOW_BITS'(LAST_WINDOW) && lag_a == 10'(LAST_BINS - 1)};
    end
  end

  // Band B history
  logic [15:0] history [HISTORY];
  logic [15:0] magnitude_a;
  logic [15:0] magnitude_b;

  assign magnitude_a = prod_a_read_data[15:0];
  assign magnitude_b = pending_history[READ_LAST] ? history[HISTORY-1] : prod_b_read_data[15:0];

  always_ff @(posedge clk) begin
    if (pending_step[READ_LAST]) begin
      history[0] <= magnitude_b;
      for (int k = 1; k < HISTORY; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // Gains
  logic        weighted_valid;
  logic        weighted_first;
  logic        weighted_last;
  logic [25:0] weighted_a;
  logic [25:0] weighted_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_valid <= 1'b0;
      weighted_first <= 1'b0;
      weighted_last  <= 1'b0;
    end else begin
      weighted_valid <= pending_bin[READ_LAST];
      weighted_first <= pending_bin[READ_LAST] && pending_first[READ_LAST];
      weighted_last  <= pending_bin[READ_LAST] && pending_last[READ_LAST];
    end
  end

  always_ff @(posedge clk) begin
    weighted_a <= magnitude_a * gain_a;
    weighted_b <= magnitude_b * gain_b;
  end

  // Sum, rounding and limit
  logic [26:0] total;

  assign total = {1'b0, weighted_a} + {1'b0, weighted_b} + 27'd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid       <= 1'b0;
      bin_sweep_first <= 1'b0;
      bin_sweep_last  <= 1'b0;
    end else begin
      bin_valid       <= weighted_valid;
      bin_sweep_first <= weighted_first;
      bin_sweep_last  <= weighted_last;
    end
  end

  always_ff @(posedge clk) begin
    bin_value <= total[26:25] != 2'b00 ? 16'hFFFF : total[24:9];
  end

endmodule

`default_nettype wire
