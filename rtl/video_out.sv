// Output FIFO of 32 words in flip-flops from the gated smp_clk to vclk.
// Pointers are 12 bits and cross in Gray code, so a lag of one sweep plus the depth stays unambiguous.
// A sweep that loses a word is cut, and the writer publishes the position of its first word behind a
// Gray cut count. The reader discards from there up to the next first word, and the writer starts no
// new sweep before the reader has returned the count. After its own reset the reader waits until the
// writer has confirmed that its pointers are clear, and the tail of a finished sweep is tracked on
// the free smp_clk branch, so both work while the stop gate is closed. The display's take of a last
// word is kept through a vclk reset, so the writer judges the tail on what was taken before it.
// Sweeps cut by an smp reset (one open, and one whose last word is still in the FIFO) are
// recorded on the pclk side from the open level and the toggles of each last word written,
// moved into the output register and dropped, and the writer counts them when it leaves reset.
`default_nettype none

module video_out (
  // Write side, gated smp_clk and its free branch
  input  wire        clk,
  input  wire        free_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        write_valid,
  input  wire [31:0] write_data,
  input  wire        write_first,
  input  wire        write_last,
  input  wire        sweep_abort,
  output wire [15:0] drop_count,
  output wire        drop_pulse,

  // Sweeps cut by an smp reset, recorded on the pclk side
  output wire        writer_open,
  output wire        tail_stored,
  output wire        tail_moved,
  output wire        tail_dropped,
  input  wire        reset_cut_one,
  input  wire        reset_cut_two,
  input  wire        reset_cut_valid,
  output wire        reset_cut_request,

  // Read side, vclk
  input  wire        vclk,
  input  wire        vclk_rst_n,
  output wire [31:0] vid_data,
  output wire        vid_valid,
  output wire        vid_first,
  output wire        vid_last,
  input  wire        vid_ready
);

  localparam int DEPTH = 32;
  localparam int INDEX_WIDTH = 5;
  localparam int POINTER_WIDTH = 12;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(input pointer_t value);
    pointer_t result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [1:0] gray_increment(input logic [1:0] value);
    return {value[0], ~value[1]};
  endfunction

  // Entries as {first, last, data}
  wire [33:0] entry_word [DEPTH];

  // Write side state
  pointer_t    write_pointer_q;
  pointer_t    write_gray_q;
  pointer_t    sweep_start_q;
  logic        sweep_open_q;
  logic [1:0]  cut_count_q;
  pointer_t    cut_position_hold_q;
  logic        reader_request_seen_q;
  logic        reader_cleared_q;
  logic        tail_stored_q;
  logic [15:0] drop_count_q;
  logic        drop_pulse_q;
  logic        reset_cut_request_q;
  logic        reset_cut_taken_q;
  logic        lost_tail_counted_q;

  // Free branch state
  logic        vclk_reset_capture_q;
  logic        tail_unread_q;
  logic        tail_stored_seen_q;
  logic        tail_taken_seen_q;
  logic        lost_tail_q;
  logic        tail_dropped_q;

  // Read side state
  pointer_t    read_pointer_q;
  pointer_t    read_gray_q;
  logic [1:0]  cut_seen_q;
  logic        reader_request_q;
  logic        discard_q;
  pointer_t    discard_start_q;
  logic        skip_first_q;
  pointer_t    skip_end_q;
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        out_first_q;
  logic        out_last_q;
  logic        tail_taken_q;
  logic        tail_moved_q;
  logic        smp_reset_capture_q;
  // Synchronized values
  pointer_t    read_gray_sync;
  pointer_t    write_gray_sync;
  logic [1:0]  cut_seen_sync;
  logic [1:0]  cut_count_sync;
  logic        reset_cut_one_sync;
  logic        reset_cut_two_sync;
  logic        reset_cut_valid_sync;
  logic        reader_request_sync;
  logic        reader_cleared_sync;
  logic        tail_taken_sync;
  logic        vclk_running_sync;
  logic        smp_running_sync;

  // Pointer and cut count synchronizers
  // Three stages, one more than the reset captures below, so that a pointer cleared by
  // the other side's reset arrives after the clear that it belongs to.
  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_pointer_sync
    sync_cell #(
      .STAGES (3)
    ) u_read_gray_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_gray_q[bit_index]),
      .q     (read_gray_sync[bit_index])
    );

    sync_cell #(
      .STAGES (3)
    ) u_write_gray_sync (
      .clk   (vclk),
      .rst_n (vclk_rst_n),
      .d     (write_gray_q[bit_index]),
      .q     (write_gray_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_cut_sync
    sync_cell #(
      .STAGES (3)
    ) u_cut_seen_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (cut_seen_q[bit_index]),
      .q     (cut_seen_sync[bit_index])
    );

    sync_cell #(
      .STAGES (3)
    ) u_cut_count_sync (
      .clk   (vclk),
      .rst_n (vclk_rst_n),
      .d     (cut_count_q[bit_index]),
      .q     (cut_count_sync[bit_index])
    );
  end

  // Sweeps cut by an smp reset
  // The pclk side keeps the record through presetn or vclk_rst_n alone and offers it after every
  // smp reset. The writer asks for the offer only once it has seen it withdrawn, so that it never
  // takes one left from an earlier reset, and counts the record once.
  sync_cell #(
    .STAGES (2)
  ) u_reset_cut_one_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_cut_one),
    .q     (reset_cut_one_sync)
  );

  sync_cell #(
    .STAGES (2)
  ) u_reset_cut_two_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_cut_two),
    .q     (reset_cut_two_sync)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_reset_cut_valid_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_cut_valid),
    .q     (reset_cut_valid_sync)
  );

  // Clear handshake after a reader reset
  // The reader requests from its reset until the writer confirms, and the writer holds its
  // pointers clear while the request or its confirmation is up. The confirmation rises a cycle
  // after the clear and has as many stages as the pointers, so it never overtakes them.
  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_reader_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reader_request_q),
    .q     (reader_request_sync)
  );

  sync_cell #(
    .STAGES (3)
  ) u_reader_cleared_sync (
    .clk   (vclk),
    .rst_n (vclk_rst_n),
    .d     (reader_cleared_q),
    .q     (reader_cleared_sync)
  );

  // Last word taken by the display
  // As many stages as the vclk reset capture behind it, so that a take made before a vclk reset
  // is seen no later than the reset, even when both wait for smp_clk to start again.
  sync_cell #(
    .STAGES (2)
  ) u_tail_taken_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (tail_taken_q),
    .q     (tail_taken_sync)
  );

  // Foreign reset captures
  // Each side sees the other side's reset only through a capture flop that the reset
  // clears, followed by a synchronizer whose output clears this side's crossing state.
  // The vclk reset is captured on the free branch, so that a reset during a stop is judged
  // on what the display had taken by then, as long as smp_clk itself runs.
  always_ff @(posedge free_clk or negedge vclk_rst_n) begin
    if (!vclk_rst_n) begin
      vclk_reset_capture_q <= 1'b0;
    end else begin
      vclk_reset_capture_q <= 1'b1;
    end
  end

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_vclk_running_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (vclk_reset_capture_q),
    .q     (vclk_running_sync)
  );

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      smp_reset_capture_q <= 1'b0;
    end else begin
      smp_reset_capture_q <= 1'b1;
    end
  end

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_smp_running_sync (
    .clk   (vclk),
    .rst_n (vclk_rst_n),
    .d     (smp_reset_capture_q),
    .q     (smp_running_sync)
  );

  // Writer decisions
  pointer_t write_used;
  logic     write_full;
  logic     word_fits;
  logic     first_fits;
  logic     reader_absent;
  logic     store;
  logic     cut_open_sweep;
  logic     lose_first;
  logic     publish_cut;
  logic     count_reset_cut;
  logic [1:0] reset_cut_count;
  logic     count_lost_tail;
  logic     drop_increment;

  assign reader_absent = !vclk_running_sync || reader_request_sync || reader_cleared_q;
  assign write_used = write_pointer_q - gray_to_binary(read_gray_sync);
  assign write_full = write_used >= pointer_t'(DEPTH);
  assign word_fits = !write_full && !reader_absent;
  assign first_fits = word_fits && (cut_seen_sync == cut_count_q);

  assign store = write_valid && (write_first ? first_fits : (sweep_open_q && word_fits));
  assign lose_first = write_valid && write_first && !first_fits;
  assign cut_open_sweep = sweep_open_q &&
                          (sweep_abort || reader_absent ||
                           (write_valid && !write_first && !word_fits));
  assign publish_cut = cut_open_sweep && !reader_absent;
  assign count_reset_cut = reset_cut_request_q && reset_cut_valid_sync && !reset_cut_taken_q;
  assign reset_cut_count = count_reset_cut ? {reset_cut_two_sync, reset_cut_one_sync} : 2'd0;
  assign count_lost_tail = lost_tail_q && !lost_tail_counted_q;
  assign drop_increment = cut_open_sweep || lose_first;

  // Entry writes
  // Each entry has a clock gate of its own, which costs far fewer cells than a hold
  // multiplexer on each of its 34 flops.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [33:0] word_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store && write_pointer_q[INDEX_WIDTH-1:0] == entry),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= {write_first, write_last, write_data};
    end

    assign entry_word[entry] = word_q;
  end

  // Write pointer and sweep framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
      sweep_start_q   <= '0;
      sweep_open_q    <= 1'b0;
      cut_count_q     <= 2'b00;
    end else begin
      if (reader_absent) begin
        write_pointer_q <= '0;
        write_gray_q    <= '0;
        cut_count_q     <= 2'b00;
      end else if (store) begin
        write_pointer_q <= write_pointer_q + 1'b1;
        write_gray_q    <= binary_to_gray(write_pointer_q + 1'b1);
      end

      if (publish_cut) begin
        cut_count_q <= gray_increment(cut_count_q);
      end

      if (store && write_first) begin
        sweep_start_q <= write_pointer_q;
      end

      if (cut_open_sweep) begin
        sweep_open_q <= 1'b0;
      end else if (store) begin
        sweep_open_q <= !write_last;
      end
    end
  end

  // Cut position, held until the reader returns the cut count
  always_ff @(posedge clk) begin
    if (publish_cut) begin
      cut_position_hold_q <= sweep_start_q;
    end
  end

  // Writer side of the clear handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_request_seen_q <= 1'b1;
      reader_cleared_q      <= 1'b0;
    end else begin
      reader_request_seen_q <= reader_request_sync;
      reader_cleared_q      <= reader_request_sync && reader_request_seen_q;
    end
  end

  // Finished sweep with its last word unread
  // The flag is set by a toggle of the writer and cleared only when the display takes the
  // word. A vclk reset, or a writer clear while the flag is up, counts the sweep as lost unless
  // the take is seen in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_stored_q <= 1'b0;
    end else if (store && write_last) begin
      tail_stored_q <= !tail_stored_q;
    end
  end

  logic tail_stored_now;
  logic tail_taken_now;
  logic tail_lost;

  assign tail_stored_now = tail_stored_q != tail_stored_seen_q;
  assign tail_taken_now = tail_taken_sync != tail_taken_seen_q;
  assign tail_lost = reader_absent && ((tail_unread_q && !tail_taken_now) || tail_stored_now);

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_stored_seen_q <= 1'b0;
      tail_taken_seen_q  <= 1'b0;
      tail_unread_q      <= 1'b0;
      lost_tail_q        <= 1'b0;
      tail_dropped_q     <= 1'b0;
    end else begin
      tail_stored_seen_q <= tail_stored_q;
      tail_taken_seen_q  <= tail_taken_sync;

      if (reader_absent) begin
        tail_unread_q <= 1'b0;
      end else if (tail_stored_now) begin
        tail_unread_q <= 1'b1;
      end else if (tail_taken_now) begin
        tail_unread_q <= 1'b0;
      end

      if (tail_lost) begin
        lost_tail_q    <= 1'b1;
        tail_dropped_q <= !tail_dropped_q;
      end else if (lost_tail_counted_q) begin
        lost_tail_q <= 1'b0;
      end
    end
  end

  // Drop count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q        <= '0;
      drop_pulse_q        <= 1'b0;
      reset_cut_request_q <= 1'b0;
      reset_cut_taken_q   <= 1'b0;
      lost_tail_counted_q <= 1'b0;
    end else begin
      drop_pulse_q        <= drop_increment || count_lost_tail || reset_cut_count != 2'd0;
      lost_tail_counted_q <= lost_tail_q;
      if (!reset_cut_valid_sync) begin
        reset_cut_request_q <= 1'b1;
      end
      if (count_reset_cut) begin
        reset_cut_taken_q <= 1'b1;
      end
      if (drop_increment || count_lost_tail || reset_cut_count != 2'd0) begin
        drop_count_q <= drop_count_q + 16'(drop_increment) + 16'(count_lost_tail) +
                        16'(reset_cut_count);
      end
    end
  end

  assign drop_count = drop_count_q;
  assign drop_pulse = drop_pulse_q;
  assign writer_open = sweep_open_q;
  assign tail_stored = tail_stored_q;
  assign tail_moved = tail_moved_q;
  assign tail_dropped = tail_dropped_q;
  assign reset_cut_request = reset_cut_request_q;

  // Reader decisions
  pointer_t    read_offset;
  pointer_t    cut_offset;
  logic        discarding;
  logic        smp_in_reset;
  logic        new_cut;
  logic        word_available;
  logic        head_first;
  logic        head_last;
  logic [31:0] head_data;
  logic        drop_head;
  logic        output_free;
  logic        pop;

  assign smp_in_reset = !smp_running_sync;
  assign new_cut = cut_count_sync != cut_seen_q;
  assign word_available = read_pointer_q != gray_to_binary(write_gray_sync);

  assign {head_first, head_last, head_data} = entry_word[read_pointer_q[INDEX_WIDTH-1:0]];

  assign read_offset = read_pointer_q - discard_start_q;
  assign cut_offset = cut_position_hold_q - read_pointer_q;
  assign discarding = discard_q && !read_offset[POINTER_WIDTH-1];

  // From the discard start every word is dropped up to the last cut sweep's first word, and
  // after it every word up to the next first word.
  assign drop_head = discarding && (!head_first || skip_first_q);
  assign output_free = !out_valid_q || vid_ready;
  assign pop = word_available && !smp_in_reset && !reader_request_q && !new_cut &&
               (drop_head || output_free);

  // Reader side of the clear handshake
  always_ff @(posedge vclk or negedge vclk_rst_n) begin
    if (!vclk_rst_n) begin
      reader_request_q <= 1'b1;
    end else if (reader_cleared_sync) begin
      reader_request_q <= 1'b0;
    end
  end

  // Read pointer and discard state
  // A cut that arrives during a discard keeps the discard and moves only the end of the
  // skip. The start is moved up to the read pointer, so that the offset stays in range.
  always_ff @(posedge vclk or negedge vclk_rst_n) begin
    if (!vclk_rst_n) begin
      read_pointer_q  <= '0;
      read_gray_q     <= '0;
      cut_seen_q      <= 2'b00;
      discard_q       <= 1'b1;
      discard_start_q <= '0;
      skip_first_q    <= 1'b0;
      skip_end_q      <= '0;
    end else if (smp_in_reset || reader_request_q) begin
      read_pointer_q  <= '0;
      read_gray_q     <= '0;
      cut_seen_q      <= 2'b00;
      discard_q       <= 1'b1;
      discard_start_q <= '0;
      skip_first_q    <= 1'b0;
      skip_end_q      <= '0;
    end else if (new_cut) begin
      cut_seen_q <= cut_count_sync;
      discard_q  <= 1'b1;
      if (cut_offset[POINTER_WIDTH-1]) begin
        discard_start_q <= read_pointer_q;
        skip_first_q    <= 1'b0;
      end else begin
        if (discarding) begin
          discard_start_q <= read_pointer_q;
        end else if (!discard_q) begin
          discard_start_q <= cut_position_hold_q;
        end
        skip_first_q <= 1'b1;
        skip_end_q   <= cut_position_hold_q;
      end
    end else if (pop) begin
      read_pointer_q <= read_pointer_q + 1'b1;
      read_gray_q    <= binary_to_gray(read_pointer_q + 1'b1);
      if (discarding && !drop_head) begin
        discard_q <= 1'b0;
      end
      if (discarding && read_pointer_q == skip_end_q) begin
        skip_first_q <= 1'b0;
      end
    end
  end

  // Output register
  always_ff @(posedge vclk or negedge vclk_rst_n) begin
    if (!vclk_rst_n) begin
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
      out_last_q  <= 1'b0;
    end else if (pop && !drop_head) begin
      out_valid_q <= 1'b1;
      out_first_q <= head_first;
      out_last_q  <= head_last;
    end else if (vid_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge vclk) begin
    if (pop && !drop_head) begin
      out_data_q <= head_data;
    end
  end

  // Take of a last word
  // The toggle has no vclk reset, so that a take made during a stop with smp_clk switched off
  // survives a vclk reset until the free branch has seen it. It clears while the reader sees
  // the smp side in reset, which also gives it a value at power-up. A random start reads as
  // one take with no tail unread, which changes nothing. The free branch judges a vclk reset by
  // the take, since that reset clears the output register.
  always_ff @(posedge vclk) begin
    if (smp_in_reset) begin
      tail_taken_q <= 1'b0;
    end else if (out_valid_q && out_last_q && vid_ready) begin
      tail_taken_q <= !tail_taken_q;
    end
  end

  // Move of a last word into the output register
  // From here on no smp reset can remove the word, since only vclk_rst_n clears the output
  // register, so the pclk record of sweeps cut by an smp reset ends the tail at this toggle. It
  // has no vclk reset and clears while the reader sees the smp side in reset, as the take's
  // toggle does.
  always_ff @(posedge vclk) begin
    if (smp_in_reset) begin
      tail_moved_q <= 1'b0;
    end else if (pop && !drop_head && head_last) begin
      tail_moved_q <= !tail_moved_q;
    end
  end

  assign vid_data  = out_data_q;
  assign vid_valid = out_valid_q;
  assign vid_first = out_first_q;
  assign vid_last  = out_last_q;

endmodule

`default_nettype wire
