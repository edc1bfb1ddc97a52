// ============================================================================
// dcmp_aligner.sv : 64-bit bit window over one stream segment
// ============================================================================

module dcmp_aligner (
  input  logic        clk,
  input  logic        rst_n,

  // Segment control
  input  logic        flush,
  input  logic        seg_start,
  input  logic [19:0] seg_len,
  input  logic [14:0] seg_bursts,
  input  logic        seg_drop,
  input  logic [14:0] seg_cut,
  output logic        idle,

  // Stream buffer
  input  logic        buf_valid,
  input  logic [63:0] buf_word,
  output logic        buf_pop,

  // Window
  output logic        ready,
  output logic [63:0] window,
  output logic [11:0] avail,
  input  logic        adv_valid,
  input  logic [6:0]  adv_bits
);

  // Three words are held: the window spans the first two, and the third is
  // loaded ahead, so that a load never waits for the advance of the same
  // cycle and the buffer's pop does not depend on the symbol loop.
  logic        active;
  logic [1:0]  held;
  logic [63:0] slot_word [3];
  logic [5:0]  ptr;
  logic [17:0] words_left;
  logic [17:0] drop_left;
  logic [19:0] load_bytes;
  logic [22:0] rem_bits;
  logic [6:0]  rem_pending;
  logic [11:0] avail_q;

  // Word to load
  // Words past the segment read as zero without a pop, and bytes past the
  // stated length are cleared, so that padding never reaches a decoder.
  logic        seg_has_word;
  logic        word_avail;
  logic [3:0]  keep_bytes;
  logic [63:0] keep_mask;
  logic [63:0] load_word;

  assign seg_has_word = (words_left != 18'd0);
  assign word_avail   = !seg_has_word || (buf_valid && (drop_left == 18'd0));
  assign keep_bytes   = (load_bytes >= 20'd8) ? 4'd8 : {1'b0, load_bytes[2:0]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      keep_mask[63 - 8*b -: 8] = (4'(b) < keep_bytes) ? 8'hFF : 8'h00;
    end
  end

  assign load_word = seg_has_word ? (buf_word & keep_mask) : 64'd0;

  // Load and pop from the held count alone
  logic do_load;
  logic do_drop;

  assign do_load = active && !seg_drop && !flush && (held != 2'd3) && word_avail;
  assign do_drop = (drop_left != 18'd0) && buf_valid && !flush;
  assign buf_pop = (do_load && seg_has_word) || do_drop;

  // Advance
  logic [6:0] ptr_sum;
  logic       word_cross;
  logic [1:0] load_index;

  assign ptr_sum    = {1'b0, ptr} + adv_bits;
  assign word_cross = adv_valid && ptr_sum[6];
  assign load_index = held - 2'(word_cross);

  // Segment rest to drop
  // At a chunk's end the words of the segment that were requested but not
  // loaded are still to come, ahead of the next segment's, and are dropped
  // while the next segment may already have started. Bursts that were never
  // requested (seg_cut) never arrive.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      drop_left <= 18'd0;
    end else if (seg_drop) begin
      drop_left <= drop_left - 18'(do_drop) + words_left - {seg_cut, 3'b000};
    end else if (do_drop) begin
      drop_left <= drop_left - 18'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active     <= 1'b0;
      held       <= 2'd0;
      ptr        <= 6'd0;
      words_left <= 18'd0;
    end else if (seg_drop) begin
      active     <= 1'b0;
      held       <= 2'd0;
      ptr        <= 6'd0;
      words_left <= 18'd0;
    end else if (seg_start) begin
      active     <= 1'b1;
      held       <= 2'd0;
      ptr        <= 6'd0;
      words_left <= {seg_bursts, 3'b000};
    end else begin
      if (do_load && seg_has_word) begin
        words_left <= words_left - 18'd1;
      end
      if (adv_valid) begin
        ptr <= ptr_sum[5:0];
      end
      held <= held - 2'(word_cross) + 2'(do_load);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (do_load && (load_index == 2'(i))) begin
        slot_word[i] <= load_word;
      end else if (word_cross && (i < 2)) begin
        slot_word[i] <= slot_word[(i < 2) ? i + 1 : i];
      end
    end
  end

  // Stated length
  // An advance reaches the remaining length one cycle late, which keeps the
  // length arithmetic off the symbol loop. A decoder advances at most every
  // other cycle, and the table builder reads the length only after a cycle
  // without an advance.
  logic [22:0] rem_now;

  assign rem_now = (rem_bits >= 23'(rem_pending)) ? (rem_bits - 23'(rem_pending)) : 23'd0;

  always_ff @(posedge clk) begin
    if (seg_start) begin
      load_bytes  <= seg_len;
      rem_bits    <= {seg_len, 3'b000};
      rem_pending <= 7'd0;
      avail_q     <= (seg_len[19:9] != 11'd0) ? 12'hFFF : {seg_len[8:0], 3'b000};
    end else begin
      if (do_load && seg_has_word) begin
        load_bytes <= (load_bytes >= 20'd8) ? (load_bytes - 20'd8) : 20'd0;
      end
      rem_bits    <= rem_now;
      rem_pending <= adv_valid ? adv_bits : 7'd0;
      avail_q     <= (rem_now[22:12] != 11'd0) ? 12'hFFF : rem_now[11:0];
    end
  end

  // Outputs
  assign window = 64'(({slot_word[0], slot_word[1]} << ptr) >> 64);
  assign ready  = active && (held >= 2'd2);
  assign avail  = avail_q;
  assign idle   = !active;

endmodule
