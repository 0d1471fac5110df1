// Recursive clutter average over the sweep positions, output words to the FIFO writer
`default_nettype none

// Bins arrive in sweep order, one a cycle. Word w of each bank holds the averages of bins
// 4w to 4w + 3, so both banks are read when bin 4w arrives and written back once the two
// bins of each bank are done. The first sweep after a start writes the combined values
// without reading. Each pair of bins leaves as one output word.

module clutter_average (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         bin_valid,
  input  wire  [15:0] bin_value,
  input  wire         bin_sweep_first,
  input  wire         bin_sweep_last,
  input  wire         first_sweep,
  input  wire  [2:0]  weight,
  input  wire         stream_stop,

  output logic        even_write_enable,
  output logic        odd_write_enable,
  output logic [8:0]  bank_write_address,
  output logic [31:0] even_write_data,
  output logic [31:0] odd_write_data,
  output logic        bank_read_enable,
  output logic [8:0]  bank_read_address,
  input  wire  [31:0] even_read_data,
  input  wire  [31:0] odd_read_data,

  output logic        write_valid,
  output logic [31:0] write_data,
  output logic        write_first,
  output logic        write_last,
  output logic        sweep_abort
);

  // Sweep position
  logic [10:0] next_position;
  logic [10:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= 11'd0;
    end else if (bin_valid) begin
      next_position <= position + 11'd1;
    end
  end

  assign position = bin_sweep_first ? 11'd0 : next_position;

  assign bank_read_enable  = bin_valid && position[1:0] == 2'd0 && !first_sweep;
  assign bank_read_address = position[10:2];

  // Pipeline control
  localparam int STAGES = 5;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first_sweep;
  logic [STAGES-1:0] stage_last;
  logic [10:0]       stage_position [1:STAGES-1];
  logic [15:0]       stage_value    [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], bin_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first_sweep <= {stage_first_sweep[STAGES-2:0], first_sweep};
    stage_last        <= {stage_last[STAGES-2:0], bin_sweep_last};
    stage_value[0]    <= bin_value;
    for (int s = 1; s < 4; s++) begin
      stage_value[s] <= stage_value[s-1];
    end
  end

  // The first position register is kept, because synthesis would otherwise merge it with the
  // bank address registers beside the macros, which hold the same bits.
  logic [10:0] entry_position;

  (* keep *)
  always_ff @(posedge clk) begin
    entry_position <= position;
  end

  always_ff @(posedge clk) begin
    stage_position[1] <= entry_position;
    for (int s = 2; s < STAGES; s++) begin
      stage_position[s] <= stage_position[s-1];
    end
  end

  // Stored averages of the current four bins
  // The bank word of bin 4w arrives three cycles after its read, with the bin at stage 2.
  logic [31:0] even_word;
  logic [31:0] odd_word;

  always_ff @(posedge clk) begin
    if (stage_valid[2] && stage_position[2][1:0] == 2'd0) begin
      even_word <= even_read_data;
      odd_word  <= odd_read_data;
    end
  end

  // Difference
  logic [1:0]         select;
  logic [15:0]        average;
  logic signed [16:0] difference;
  logic [15:0]        held_average;
  logic [15:0]        combined;

  assign select = stage_position[3][1:0];

  always_comb begin
    case (select)
      2'd0:    average = even_word[15:0];
      2'd1:    average = odd_word[15:0];
      2'd2:    average = even_word[31:16];
      default: average = odd_word[31:16];
    endcase
  end

  always_ff @(posedge clk) begin
    difference   <= $signed({1'b0, stage_value[3]}) - $signed({1'b0, average});
    held_average <= average;
    combined     <= stage_value[3];
  end

  // Output value and new average
  logic [15:0] out_value;
  logic [15:0] new_average;
  logic signed [16:0] step_toward;

  assign step_toward = difference >>> weight;

  always_ff @(posedge clk) begin
    if (stage_first_sweep[4]) begin
      out_value   <= combined;
      new_average <= combined;
    end else begin
      out_value   <= difference[16] ? 16'd0 : difference[15:0];
      new_average <= held_average + step_toward[15:0];
    end
  end

  logic        result_valid;
  logic        result_last;
  logic [10:0] result_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    result_last     <= stage_last[4];
    result_position <= stage_position[4];
  end

  // Bank write-back and output words
  logic [15:0] even_low;
  logic [15:0] odd_low;
  logic [15:0] out_low;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      case (result_position[1:0])
        2'd0: even_low <= new_average;
        2'd1: odd_low  <= new_average;
        default: ;
      endcase
      if (!result_position[0]) begin
        out_low <= out_value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_write_enable <= 1'b0;
      odd_write_enable  <= 1'b0;
      write_valid       <= 1'b0;
      write_first       <= 1'b0;
      write_last        <= 1'b0;
    end else begin
      even_write_enable <= result_valid && result_position[1:0] == 2'd2;
      odd_write_enable  <= result_valid && result_position[1:0] == 2'd3;
      write_valid       <= result_valid && result_position[0];
      write_first       <= result_valid && result_position == 11'd1;
      write_last        <= result_valid && result_last;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_address <= result_position[10:2];
    even_write_data    <= {new_average, even_low};
    odd_write_data     <= {new_average, odd_low};
    write_data         <= {out_value, out_low};
  end

  // Sweep cut by a disable
  logic sweep_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_open  <= 1'b0;
      sweep_abort <= 1'b0;
    end else begin
      sweep_abort <= stream_stop && sweep_open;
      if (stream_stop) begin
        sweep_open <= 1'b0;
      end else if (write_valid) begin
        sweep_open <= !write_last;
      end
    end
  end

endmodule

`default_nettype wire
