// Input register, sweep tracking, quarter-rate mixing and half-band decimation for both bands
`default_nettype none

// The two decimators share one filter on the raw samples. Its even taps are h[2m] (-1)^m in
// both bands and are antisymmetric, so six differences of sample pairs times six constants
// give the shared part, and the center tap adds 2^14 (-j) x or 2^14 (+j) x for band A or B.
// Each band sum is then rotated by the mixing phase of its newest sample and rounded. The six
// products of I and Q run on two multipliers in the six cycles after every odd-phase sample.

module rx_frontend #(
  parameter int TRANSFORM_LENGTH = 512
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire  [11:0] rx_i,
  input  wire  [11:0] rx_q,
  input  wire         rx_valid,
  input  wire         rx_sweep,
  input  wire         rx_ready,

  input  wire         stream_arm,
  input  wire         stream_stop,
  output logic        stream_running,
  output logic        stream_start,
  output logic        closing_next,
  output logic        late_b_close,
  output logic        sweep_error,

  output logic        band_valid,
  output logic        band_first,
  output logic [31:0] band_a_data,
  output logic [31:0] band_b_data
);

  localparam int TAPS = 23;

  // Stride geometry in input samples
  // Band sample t is produced by input sample 2 t + 11, so band A window j closes at input
  // sample 2 (STRIDE j + TRANSFORM_LENGTH - 1) + 11 and band B's 2 BAND_B_OFFSET later.
  localparam int STRIDE          = 3 * TRANSFORM_LENGTH / 4;
  localparam int BAND_B_OFFSET   = TRANSFORM_LENGTH / 8;
  localparam int STRIDE_SAMPLES  = 2 * STRIDE;
  localparam int SWEEP_STRIDES   = 4608 / STRIDE_SAMPLES;
  localparam int FINE_BITS       = $clog2(STRIDE_SAMPLES);
  localparam int COARSE_BITS     = $clog2(SWEEP_STRIDES);
  localparam int CLOSE_A_FINE    = (2 * (TRANSFORM_LENGTH - 1) + 11) % STRIDE_SAMPLES;
  localparam int CLOSE_B_FINE    = CLOSE_A_FINE + 2 * BAND_B_OFFSET;

  // Input register
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_accepted;
  logic        sample_sweep;

  always_ff @(posedge clk) begin
    sample_i <= rx_i;
    sample_q <= rx_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_accepted <= 1'b0;
      sample_sweep    <= 1'b0;
    end else begin
      sample_accepted <= rx_valid && rx_ready;
      sample_sweep    <= rx_sweep;
    end
  end

  // Sweep tracking
  // The sample count within a sweep is kept as STRIDE_SAMPLES j + fine, so that the mixing
  // phase and the band A window closes come straight from the low field.
  logic [FINE_BITS-1:0]   count_fine;
  logic [COARSE_BITS-1:0] count_coarse;
  logic                   leading;
  logic                   start_now;
  logic                   sweep_end;
  logic [FINE_BITS-1:0]   next_fine;
  logic [COARSE_BITS-1:0] next_coarse;
  logic                   emit_now;

  assign start_now = sample_accepted && sample_sweep && stream_arm && !stream_running;
  assign sweep_end = count_coarse == COARSE_BITS'(SWEEP_STRIDES - 1)
                     && count_fine == FINE_BITS'(STRIDE_SAMPLES - 1);

  always_comb begin
    next_fine   = count_fine + 1'b1;
    next_coarse = count_coarse;
    if (start_now || sweep_end) begin
      next_fine   = '0;
      next_coarse = '0;
    end else if (count_fine == FINE_BITS'(STRIDE_SAMPLES - 1)) begin
      next_fine   = '0;
      next_coarse = count_coarse + 1'b1;
    end
  end

  assign emit_now = sample_accepted && stream_running && !stream_stop && next_fine[0]
                    && !(leading && next_coarse == '0 && next_fine < FINE_BITS'(11));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_running <= 1'b0;
      stream_start   <= 1'b0;
      leading        <= 1'b0;
      count_fine     <= '0;
      count_coarse   <= '0;
      sweep_error    <= 1'b0;
      closing_next   <= 1'b0;
    end else begin
      stream_start <= start_now;
      sweep_error  <= sample_accepted && stream_running && !stream_stop && sample_sweep != sweep_end;
      closing_next <= stream_running && count_fine == FINE_BITS'(CLOSE_A_FINE - 1);
      if (stream_stop) begin
        stream_running <= 1'b0;
      end else if (start_now) begin
        stream_running <= 1'b1;
        leading        <= 1'b1;
        count_fine     <= '0;
        count_coarse   <= '0;
      end else if (sample_accepted && stream_running) begin
        count_fine   <= next_fine;
        count_coarse <= next_coarse;
        if (emit_now) begin
          leading <= 1'b0;
        end
      end
    end
  end

  // Input rate between the window closes
  // Forward B can follow forward A back to back only when band B closes exactly one pass
  // (TRANSFORM_LENGTH cycles) after band A, which needs every sample in between at the full
  // rate. A later close is flagged so that the input is held until forward B has started.
  logic [2:0] since_accept;
  logic       on_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_accept <= 3'd7;
      on_time      <= 1'b0;
      late_b_close <= 1'b0;
    end else begin
      if (sample_accepted) begin
        since_accept <= 3'd1;
      end else if (since_accept != 3'd7) begin
        since_accept <= since_accept + 3'd1;
      end
      if (sample_accepted && next_fine == FINE_BITS'(CLOSE_A_FINE)) begin
        on_time <= 1'b1;
      end else if (sample_accepted && since_accept != 3'd4) begin
        on_time <= 1'b0;
      end
      late_b_close <= sample_accepted && stream_running && !stream_stop
                      && next_fine == FINE_BITS'(CLOSE_B_FINE) && !(on_time && since_accept == 3'd4);
    end
  end

  // Filter history
  logic [23:0] history [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        history[k] <= 24'd0;
      end
    end else if (sample_accepted) begin
      history[0] <= {sample_q, sample_i};
      for (int k = 1; k < TAPS; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // Product sequence
  // A following even-phase sample can shift the history from step 4 on, so those steps
  // read one tap further along once a shift has been seen.
  logic       step_active;
  logic [2:0] step;
  logic       shifted;
  logic       trigger_phase;
  logic       trigger_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active   <= 1'b0;
      step          <= 3'd0;
      shifted       <= 1'b0;
      trigger_phase <= 1'b0;
      trigger_first <= 1'b0;
    end else begin
      if (emit_now) begin
        step_active   <= 1'b1;
        step          <= 3'd0;
        shifted       <= 1'b0;
        trigger_phase <= next_fine[1];
        trigger_first <= leading;
      end else begin
        if (sample_accepted) begin
          shifted <= 1'b1;
        end
        if (step_active) begin
          step        <= step + 3'd1;
          step_active <= step != 3'd5;
        end
      end
    end
  end

  // Pair selection
  logic [23:0] newer;
  logic [23:0] older;
  logic [13:0] coefficient;

  always_comb begin
    newer       = history[0];
    older       = history[22];
    coefficient = 14'd14;
    case ({step, shifted})
      4'b000_0, 4'b000_1: begin
        newer       = history[0];
        older       = history[22];
        coefficient = 14'd14;
      end
      4'b001_0, 4'b001_1: begin
        newer       = history[2];
        older       = history[20];
        coefficient = 14'd122;
      end
      4'b010_0, 4'b010_1: begin
        newer       = history[4];
        older       = history[18];
        coefficient = 14'd434;
      end
      4'b011_0, 4'b011_1: begin
        newer       = history[6];
        older       = history[16];
        coefficient = 14'd1151;
      end
      4'b100_0: begin
        newer       = history[8];
        older       = history[14];
        coefficient = 14'd2826;
      end
      4'b100_1: begin
        newer       = history[9];
        older       = history[15];
        coefficient = 14'd2826;
      end
      4'b101_0: begin
        newer       = history[10];
        older       = history[12];
        coefficient = 14'd10193;
      end
      4'b101_1: begin
        newer       = history[11];
        older       = history[13];
        coefficient = 14'd10193;
      end
      default: ;
    endcase
  end

  // Differences
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;
  logic        [13:0] operand_coefficient;
  logic signed [11:0] center_i;
  logic signed [11:0] center_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
    end else begin
      operand_valid <= step_active;
      operand_first <= step_active && step == 3'd0;
      operand_last  <= step_active && step == 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    difference_i        <= $signed({older[11], older[11:0]}) - $signed({newer[11], newer[11:0]});
    difference_q        <= $signed({older[23], older[23:12]}) - $signed({newer[23], newer[23:12]});
    operand_coefficient <= coefficient;
    if (step_active && step == 3'd0) begin
      center_i <= history[11][11:0];
      center_q <= history[11][23:12];
    end
  end

  // Products
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last  <= operand_last;
    end
  end

  always_ff @(posedge clk) begin
    product_i <= difference_i * $signed({1'b0, operand_coefficient});
    product_q <= difference_q * $signed({1'b0, operand_coefficient});
  end

  // Accumulation of the shared even-tap sum
  logic               sum_done;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic               sum_phase;
  logic               sum_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done  <= 1'b0;
      sum_phase <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_done <= product_valid && product_last;
      if (product_valid && product_last) begin
        sum_phase <= trigger_phase;
        sum_first <= trigger_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_i <= product_first ? product_i : sum_i + product_i;
      sum_q <= product_first ? product_q : sum_q + product_q;
    end
  end

  // Center tap, rotation and rounding
  // The phase of the newest sample is 1 or 3. Band A turns by (-j)^p and band B by j^p,
  // which for p = 3 is the opposite quarter turn of p = 1. A negated value is rounded as
  // (~v + 2049) >> 12, which equals (-v + 2048) >> 12.
  logic signed [27:0] center_i_scaled;
  logic signed [27:0] center_q_scaled;
  logic signed [27:0] filter_a_i;
  logic signed [27:0] filter_a_q;
  logic signed [27:0] filter_b_i;
  logic signed [27:0] filter_b_q;

  assign center_i_scaled = {{2{center_i[11]}}, center_i, 14'd0};
  assign center_q_scaled = {{2{center_q[11]}}, center_q, 14'd0};
  assign filter_a_i = sum_i + center_q_scaled;
  assign filter_a_q = sum_q - center_i_scaled;
  assign filter_b_i = sum_i - center_q_scaled;
  assign filter_b_q = sum_q + center_i_scaled;

  function automatic logic [15:0] round_band(input logic signed [27:0] value, input logic negate);
    logic [27:0] biased;
    biased = negate ? ~value + 28'd2049 : value + 28'd2048;
    return biased[27:12];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
      band_first <= 1'b0;
    end else begin
      band_valid <= sum_done && stream_running && !stream_stop;
      band_first <= sum_first;
    end
  end

  always_ff @(posedge clk) begin
    band_a_data <= {round_band(filter_a_i, !sum_phase), round_band(filter_a_q, sum_phase)};
    band_b_data <= {round_band(filter_b_i, sum_phase), round_band(filter_b_q, !sum_phase)};
  end

endmodule

`default_nettype wire
