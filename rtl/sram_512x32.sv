// 512 x 32 two-port memory around sky130_sram_2kbyte_1rw1r_32x512_8
`default_nettype none

module sram_512x32 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write_enable,
  input  wire [8:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read_enable,
  input  wire [8:0]  read_address,
  output wire [31:0] read_data
);

  // Pin registers
  // Every input pin is driven straight from a register, so a write reaches the array one cycle
  // late and a read returns its word three cycles after the address. The chip selects reset to
  // deselected, so that no access is made before the first enable. The blocks are kept, since
  // synthesis would otherwise merge equal registers of two macros that share an address or an
  // enable. Address bits that a length leaves constant are still tied.
  logic        pin_csb0_q;
  logic [8:0]  pin_addr0_q;
  logic [31:0] pin_din0_q;
  logic        pin_csb1_q;
  logic [8:0]  pin_addr1_q;
  logic [31:0] read_data1_q;
  wire  [31:0] port1_data;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_csb0_q <= 1'b1;
      pin_csb1_q <= 1'b1;
    end else begin
      pin_csb0_q <= !write_enable;
      pin_csb1_q <= !read_enable;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    pin_addr0_q <= write_address;
    pin_din0_q  <= write_data;
    pin_addr1_q <= read_address;
  end

  // Port 0 only writes, so web0 and wmask0 are tied and dout0 is left open.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (pin_csb0_q),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (pin_addr0_q),
    .din0   (pin_din0_q),
    .dout0  (),
    .clk1   (clk),
    .csb1   (pin_csb1_q),
    .addr1  (pin_addr1_q),
    .dout1  (port1_data)
  );

  // Port 1 data settles after the falling edge, so take it at the next rising edge.
  always_ff @(posedge clk) begin
    read_data1_q <= port1_data;
  end

  assign read_data = read_data1_q;

  // Same-address collision check
  // It starts after reset, since a simulator may begin with both chip selects low.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(!pin_csb0_q && !pin_csb1_q && pin_addr0_q == pin_addr1_q))
        else $error("sram_512x32: read and write of the same address at one edge");
    end
  end

endmodule

`default_nettype wire
