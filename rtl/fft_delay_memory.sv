// Feedback delay of a transform stage in a 256 x 32 memory
//
// The memory is written and read every cycle. A word from the butterfly is written at the
// pointer, and read again when the pointer has come within three addresses of it, so that
// with the pin and read registers of the wrapper it returns exactly DEPTH cycles after it
// entered. The read address is never the write address.
`default_nettype none

module fft_delay_memory #(
  parameter int DEPTH         = 256,
  parameter int ADDRESS_WIDTH = 8
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire  [31:0]              data_in,
  output logic [31:0]              data_out,
  output logic                     write_enable,
  output logic [ADDRESS_WIDTH-1:0] write_address,
  output logic [31:0]              write_data,
  output logic                     read_enable,
  output logic [ADDRESS_WIDTH-1:0] read_address,
  input  wire  [31:0]              read_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int READ_AHEAD = 3;

  logic [POINTER_WIDTH-1:0] pointer;

  // Address pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  assign write_data = data_in;
  assign write_enable = 1'b1;
  assign write_address = ADDRESS_WIDTH'(pointer);
  assign read_enable = 1'b1;
  assign read_address = ADDRESS_WIDTH'(POINTER_WIDTH'(pointer + READ_AHEAD));
  assign data_out = read_data;

endmodule

`default_nettype wire
