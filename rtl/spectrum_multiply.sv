// Products with the conjugate reference spectrum, reference conjugation and inverse-pass magnitudes
`default_nettype none

// Every transform result passes through one seven-stage pipeline and is written seven cycles
// after it leaves the transform, at the natural address k, which is the position bit-reversed
// over log2(TRANSFORM_LENGTH) bits. A forward result of a window is multiplied by the stored
// conj(H[k]) of its band and written to the product buffer. A forward result of the reference
// pass is conjugated and written back to the reference memory. An inverse result of a lag below
// the stride (3/4 of the transform length) becomes a magnitude in that word of the product buffer.

module spectrum_multiply #(
  parameter int TRANSFORM_LENGTH = 512
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         fft_out_valid,
  input  wire  [8:0]  fft_out_position,
  input  wire         fft_out_inverse,
  input  wire  [1:0]  fft_out_tag,
  input  wire  [15:0] fft_out_real,
  input  wire  [15:0] fft_out_imag,

  output logic        spectrum_read_enable_a,
  output logic        spectrum_read_enable_b,
  output logic [8:0]  spectrum_read_address,
  input  wire  [31:0] ref_a_read_data,
  input  wire  [31:0] ref_b_read_data,

  output logic        prod_a_write_enable,
  output logic        prod_b_write_enable,
  output logic        spectrum_write_enable_a,
  output logic        spectrum_write_enable_b,
  output logic        result_product,
  output logic [8:0]  result_write_address,
  output logic [31:0] result_write_data
);

  localparam int STAGES = 6;
  localparam int BITS   = $clog2(TRANSFORM_LENGTH);
  localparam int LAGS   = 3 * TRANSFORM_LENGTH / 4;

  // Product shift, one bit more at 256 because a full reference has half the samples
  localparam int PRODUCT_SHIFT = 15 + $clog2(512 / TRANSFORM_LENGTH);
  localparam logic signed [32:0] ROUNDING = 33'sd1 <<< (PRODUCT_SHIFT - 1);

  typedef enum logic [1:0] {
    KIND_PRODUCT,
    KIND_CONJUGATE,
    KIND_MAGNITUDE
  } kind_t;

  // Result kind and bin
  logic [8:0] bin;
  kind_t      kind;
  logic       keep;

  always_comb begin
    bin = '0;
    for (int b = 0; b < BITS; b++) begin
      bin[b] = fft_out_position[BITS-1-b];
    end
    if (fft_out_inverse) begin
      kind = KIND_MAGNITUDE;
    end else if (fft_out_tag[1]) begin
      kind = KIND_CONJUGATE;
    end else begin
      kind = KIND_PRODUCT;
    end
    keep = fft_out_valid && (!fft_out_inverse || bin < 9'(LAGS));
  end

  assign spectrum_read_enable_a = fft_out_valid && kind == KIND_PRODUCT && !fft_out_tag[0];
  assign spectrum_read_enable_b = fft_out_valid && kind == KIND_PRODUCT && fft_out_tag[0];
  assign spectrum_read_address  = bin;

  // Control pipeline
  logic  [STAGES-1:0] stage_valid;
  logic  [STAGES-1:0] stage_band;
  kind_t              stage_kind [STAGES];
  logic  [8:0]        stage_bin  [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], keep};
    end
  end

  always_ff @(posedge clk) begin
    stage_band    <= {stage_band[STAGES-2:0], fft_out_tag[0]};
    stage_kind[0] <= kind;
    stage_bin[0]  <= bin;
    for (int s = 1; s < STAGES; s++) begin
      stage_kind[s] <= stage_kind[s-1];
      stage_bin[s]  <= stage_bin[s-1];
    end
  end

  // Transform result, held until the spectrum word arrives
  logic signed [15:0] x_real [4];
  logic signed [15:0] x_imag [4];
  logic signed [16:0] x_sum;

  always_ff @(posedge clk) begin
    x_real[0] <= fft_out_real;
    x_imag[0] <= fft_out_imag;
    for (int s = 1; s < 4; s++) begin
      x_real[s] <= x_real[s-1];
      x_imag[s] <= x_imag[s-1];
    end
    x_sum <= 17'(x_real[2]) + 17'(x_imag[2]);
  end

  // Spectrum word
  logic signed [15:0] h_real;
  logic signed [15:0] h_imag;
  logic signed [16:0] h_sum;
  logic signed [16:0] h_difference;

  assign h_real = stage_band[2] ? ref_b_read_data[15:0] : ref_a_read_data[15:0];
  assign h_imag = stage_band[2] ? ref_b_read_data[31:16] : ref_a_read_data[31:16];

  logic signed [15:0] h_real_held;

  always_ff @(posedge clk) begin
    h_real_held  <= h_real;
    h_sum        <= 17'(h_real) + 17'(h_imag);
    h_difference <= 17'(h_imag) - 17'(h_real);
  end

  // Products
  // Three products give the complex product exactly, as Hr (Xr + Xi) - Xi (Hr + Hi) and
  // Hr (Xr + Xi) + Xr (Hi - Hr).
  logic signed [32:0] shared;
  logic signed [32:0] real_part;
  logic signed [32:0] imag_part;

  always_ff @(posedge clk) begin
    shared    <= x_sum * h_real_held;
    real_part <= x_imag[3] * h_sum;
    imag_part <= x_real[3] * h_difference;
  end

  // Sums with the rounding offset
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;

  always_ff @(posedge clk) begin
    sum_real <= shared - real_part + ROUNDING;
    sum_imag <= shared + imag_part + ROUNDING;
  end

  // Magnitude of an inverse result
  logic [15:0] abs_real;
  logic [15:0] abs_imag;
  logic [15:0] larger;
  logic [15:0] smaller;
  logic [15:0] magnitude;

  always_ff @(posedge clk) begin
    abs_real <= x_real[3][15] ? 16'(-x_real[3]) : 16'(x_real[3]);
    abs_imag <= x_imag[3][15] ? 16'(-x_imag[3]) : 16'(x_imag[3]);
    larger   <= abs_real > abs_imag ? abs_real : abs_imag;
    smaller  <= abs_real > abs_imag ? abs_imag : abs_real;
  end

  assign magnitude = larger + {2'b00, smaller[15:2]} + {3'b000, smaller[15:3]};

  // Conjugate of a reference result
  logic signed [15:0] conjugate_real;
  logic signed [15:0] conjugate_imag;

  always_ff @(posedge clk) begin
    conjugate_real <= x_real[3];
    conjugate_imag <= x_imag[3] == -16'sd32768 ? 16'sd32767 : -x_imag[3];
  end

  logic signed [15:0] conjugate_real_held;
  logic signed [15:0] conjugate_imag_held;

  always_ff @(posedge clk) begin
    conjugate_real_held <= conjugate_real;
    conjugate_imag_held <= conjugate_imag;
  end

  // Rounding, saturation and write
  function automatic logic [15:0] saturate(input logic signed [32:0] value);
    logic signed [32:0] scaled;
    scaled = value >>> PRODUCT_SHIFT;
    if (scaled > 33'sd32767) begin
      return 16'h7FFF;
    end else if (scaled < -33'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  logic  last_valid;
  logic  last_band;
  kind_t last_kind;

  assign last_valid = stage_valid[STAGES-1];
  assign last_band  = stage_band[STAGES-1];
  assign last_kind  = stage_kind[STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_a_write_enable     <= 1'b0;
      prod_b_write_enable     <= 1'b0;
      spectrum_write_enable_a <= 1'b0;
      spectrum_write_enable_b <= 1'b0;
      result_product          <= 1'b0;
    end else begin
      prod_a_write_enable     <= last_valid && last_kind != KIND_CONJUGATE && !last_band;
      prod_b_write_enable     <= last_valid && last_kind != KIND_CONJUGATE && last_band;
      spectrum_write_enable_a <= last_valid && last_kind == KIND_CONJUGATE && !last_band;
      spectrum_write_enable_b <= last_valid && last_kind == KIND_CONJUGATE && last_band;
      result_product          <= last_valid && last_kind == KIND_PRODUCT;
    end
  end

  always_ff @(posedge clk) begin
    result_write_address <= stage_bin[STAGES-1];
    case (last_kind)
      KIND_CONJUGATE: result_write_data <= {conjugate_imag_held, conjugate_real_held};
      KIND_MAGNITUDE: result_write_data <= {16'd0, magnitude};
      default:        result_write_data <= {saturate(sum_imag), saturate(sum_real)};
    endcase
  end

endmodule

`default_nettype wire
