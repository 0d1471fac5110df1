// Overlap-save input buffers: band sample writes, window close detection and window reads
`default_nettype none

module ols_input #(
  parameter int TRANSFORM_LENGTH = 512,
  parameter int WINDOW_BITS      = 3
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         band_valid,
  input  wire         band_first,
  input  wire  [31:0] band_a_data,
  input  wire  [31:0] band_b_data,

  output logic        close_a,
  output logic        close_b,
  output logic        close_lead,
  output logic [WINDOW_BITS-1:0] close_window,

  input  wire         window_read,
  input  wire         window_band,
  input  wire  [8:0]  window_index,
  output logic [31:0] window_data,

  output logic        inbuf_write_enable,
  output logic [8:0]  inbuf_write_address,
  output logic [31:0] inbuf_a_write_data,
  output logic [31:0] inbuf_b_write_data,
  output logic        inbuf_a_read_enable,
  output logic        inbuf_b_read_enable,
  output logic [8:0]  inbuf_read_address,
  input  wire  [31:0] inbuf_a_read_data,
  input  wire  [31:0] inbuf_b_read_data
);

  localparam int BITS          = $clog2(TRANSFORM_LENGTH);
  localparam int STRIDE        = 3 * TRANSFORM_LENGTH / 4;
  localparam int BAND_B_OFFSET = TRANSFORM_LENGTH / 8;
  localparam int WINDOWS       = 2304 / STRIDE;

  // Write side
  // Sample t goes to word t mod 512 at either length, and phase counts t mod STRIDE.
  logic [8:0]             write_pointer;
  logic [BITS-1:0]        phase;
  logic [BITS-1:0]        write_phase;
  logic                   lead_span;
  logic [WINDOW_BITS-1:0] window_count;

  assign inbuf_write_enable  = band_valid;
  assign inbuf_write_address = band_first ? 9'd0 : write_pointer;
  assign inbuf_a_write_data  = band_a_data;
  assign inbuf_b_write_data  = band_b_data;
  assign write_phase         = band_first ? '0 : phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      phase         <= '0;
      lead_span     <= 1'b0;
      window_count  <= '0;
    end else if (band_valid) begin
      write_pointer <= inbuf_write_address + 9'd1;
      phase         <= write_phase == BITS'(STRIDE - 1) ? '0 : write_phase + 1'b1;
      if (band_first) begin
        lead_span    <= 1'b1;
        window_count <= '0;
      end else if (write_phase == BITS'(STRIDE - 1)) begin
        lead_span <= 1'b0;
      end
      if (close_a && !close_lead) begin
        window_count <= window_count == WINDOW_BITS'(WINDOWS - 1) ? '0 : window_count + 1'b1;
      end
    end
  end

  // Window closes
  // Band A closes at t = STRIDE j + TRANSFORM_LENGTH - 1 and band B BAND_B_OFFSET samples
  // later. The closes with t below STRIDE belong to window -1.
  localparam int CLOSE_A_PHASE = (TRANSFORM_LENGTH - 1) % STRIDE;
  localparam int CLOSE_B_PHASE = (TRANSFORM_LENGTH - 1 + BAND_B_OFFSET) % STRIDE;

  assign close_a      = band_valid && write_phase == BITS'(CLOSE_A_PHASE);
  assign close_b      = band_valid && write_phase == BITS'(CLOSE_B_PHASE);
  assign close_lead   = band_first || lead_span;
  assign close_window = window_count;

  // Window bases
  // A window starts TRANSFORM_LENGTH - 1 words before its closing sample.
  logic [8:0] base_a;
  logic [8:0] base_b;
  logic       zero_a;
  logic       zero_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_a <= 9'd0;
      base_b <= 9'd0;
      zero_a <= 1'b0;
      zero_b <= 1'b0;
    end else begin
      if (close_a) begin
        base_a <= inbuf_write_address + 9'(1 - TRANSFORM_LENGTH);
        zero_a <= close_lead;
      end
      if (close_b) begin
        base_b <= inbuf_write_address + 9'(1 - TRANSFORM_LENGTH);
        zero_b <= close_lead;
      end
    end
  end

  // Read side
  // Words of window -1 with negative t read as zero: the first STRIDE of band A and the
  // first STRIDE - BAND_B_OFFSET of band B.
  assign inbuf_a_read_enable = window_read && !window_band;
  assign inbuf_b_read_enable = window_read && window_band;
  assign inbuf_read_address  = (window_band ? base_b : base_a) + window_index;

  // Read pipeline, as long as the memory read
  localparam int READ_LATENCY = 3;

  logic [READ_LATENCY-1:0] read_band;
  logic [READ_LATENCY-1:0] read_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_band <= '0;
      read_zero <= '0;
    end else begin
      read_band <= {read_band[READ_LATENCY-2:0], window_band};
      read_zero <= {read_zero[READ_LATENCY-2:0],
                    window_band ? zero_b && window_index < 9'(STRIDE - BAND_B_OFFSET)
                                : zero_a && window_index < 9'(STRIDE)};
    end
  end

  assign window_data = read_zero[READ_LATENCY-1] ? 32'd0
                     : read_band[READ_LATENCY-1] ? inbuf_b_read_data : inbuf_a_read_data;

endmodule

`default_nettype wire
