// ============================================================================
// dcmp_match_copy.sv : history window, hazard compare, rotator, write queue
// ============================================================================

module dcmp_match_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Page control
  input  logic         chunk_start,
  input  logic         chunk_first,
  input  logic         abort,

  // Operations from the sequencer
  input  logic         issue_valid,
  input  logic         issue_match,
  input  logic [7:0]   issue_literal,
  input  logic [4:0]   issue_len,
  input  logic [3:0]   issue_byte,
  input  logic [15:0]  issue_src,
  input  logic         issue_line_end,
  input  logic         issue_page_end,
  output logic         issue_hold,
  output logic         pipeline_busy,

  // Bytes to the line assembler
  output logic         merge_valid,
  output logic [127:0] merge_data,
  output logic [15:0]  merge_mask,
  output logic         merge_line_end,
  output logic         merge_page_end,
  input  logic [127:0] partial_data,
  input  logic [127:0] line_data
);

  localparam int QUEUE_DEPTH = 3;
  localparam int BANKS = 4;

  // Clock gate
  logic gated_clk;
  logic gate_enable;

  dcmp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic page_start;

  assign page_start = chunk_start && chunk_first;

  // Oldest unwritten line and partial line
  // Lines are written in order, so every line below the oldest unwritten
  // one is in the window, and the write queue holds the lines from it up to
  // the partial line.
  logic [11:0] oldest_line;
  logic [11:0] oldest_prev;
  logic [11:0] oldest_next;
  logic [11:0] partial_line;
  logic [11:0] partial_line_next;
  logic        queue_push;
  logic        queue_pop;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || page_start) begin
      oldest_line <= 12'd0;
      oldest_prev <= 12'hfff;
      oldest_next <= 12'd1;
    end else if (queue_pop) begin
      oldest_line <= oldest_next;
      oldest_prev <= oldest_line;
      oldest_next <= oldest_next + 12'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || page_start) begin
      partial_line      <= 12'd0;
      partial_line_next <= 12'd1;
    end else if (queue_push) begin
      partial_line      <= partial_line_next;
      partial_line_next <= partial_line_next + 12'd1;
    end
  end

  // Source stage
  logic [11:0] source_line;
  logic [11:0] source_line_next;
  logic [3:0]  source_byte;
  logic [4:0]  source_sum;
  logic        source_spans;
  logic        flop_first;
  logic        flop_second;
  logic        read_first;
  logic        read_second;
  logic        marks_oldest;
  logic        marks_following;
  logic        reads_oldest_bank;

  assign source_line      = issue_src[15:4];
  assign source_line_next = source_line + 12'd1;
  assign source_byte      = issue_src[3:0];
  assign source_sum       = {1'b0, source_byte} + issue_len;
  assign source_spans     = issue_match && source_sum > 5'd16;

  assign flop_first  = source_line >= oldest_line;
  assign flop_second = flop_first || source_line == oldest_prev;
  assign read_first  = issue_valid && issue_match && !flop_first;
  assign read_second = issue_valid && source_spans && !flop_second;

  assign marks_oldest    = issue_valid
                        && issue_match
                        && (source_line == oldest_line || (source_spans && source_line == oldest_prev));
  assign marks_following = issue_valid
                        && issue_match
                        && (source_line == oldest_next || (source_spans && source_line == oldest_line));

  assign reads_oldest_bank = (read_first && source_line[1:0] == oldest_line[1:0])
                          || (read_second && source_line_next[1:0] == oldest_line[1:0]);

  // Write queue state
  logic [127:0] queue_data  [QUEUE_DEPTH];
  logic [11:0]  queue_line  [QUEUE_DEPTH];
  logic [2:0]   queue_valid;
  logic [1:0]   queue_read_ptr;
  logic [1:0]   queue_write_ptr;
  logic [1:0]   queue_count;
  logic         queue_full;

  assign queue_full = queue_count == 2'd3;

  // Pipeline registers, read stage
  logic        read_valid;
  logic        read_match;
  logic [7:0]  read_literal;
  logic [11:0] read_line;
  logic [11:0] read_line_next;
  logic [3:0]  read_byte;
  logic [3:0]  read_rotate;
  logic        read_spans;
  logic        read_flop_first;
  logic        read_flop_second;
  logic [3:0]  read_pos_byte;
  logic [4:0]  read_len;
  logic        read_line_end;
  logic        read_page_end;

  // Source stage hold
  // The queue must drop its oldest line in a cycle in which it is full and
  // takes a line. The source stage holds when its piece would read that
  // line's bank or mark it. It also holds a piece that would mark the oldest
  // line of the next cycle while that cycle may find the queue full with a
  // line arriving, because a piece marks a line for two cycles.
  logic read_marks_oldest;
  logic source_conflict;
  logic queue_must_drain;
  logic hold_full;
  logic hold_ahead;
  logic source_advance;

  assign read_marks_oldest = read_valid
                          && read_match
                          && (read_line == oldest_line || (read_spans && read_line == oldest_prev));

  assign source_conflict  = reads_oldest_bank || marks_oldest;
  assign queue_must_drain = queue_full && queue_push;

  assign hold_full  = queue_must_drain && source_conflict;
  assign hold_ahead = read_valid
                   && read_line_end
                   && (queue_full || (queue_count == 2'd2 && queue_push))
                   && (marks_oldest || marks_following);

  assign issue_hold     = issue_valid && (hold_full || hold_ahead);
  assign source_advance = issue_valid && !issue_hold && !abort;

  // The write does not wait for the hold: a piece in the source stage that
  // conflicts blocks it unless the queue must drain, and then the piece
  // holds and its read gives way to the write on the shared port.
  assign queue_pop = queue_count != 2'd0
                  && !read_marks_oldest
                  && (!source_conflict || queue_must_drain);

  // Window banks
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_addr  [BANKS];
  logic [127:0]     bank_rdata [BANKS];
  logic [127:0]     write_data;

  assign write_data = queue_data[queue_read_ptr];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic first_here;

    assign first_here       = read_first && source_line[1:0] == bank;
    assign bank_read[bank]  = first_here || (read_second && source_line_next[1:0] == bank);
    assign bank_write[bank] = queue_pop && oldest_line[1:0] == bank;

    always_comb begin
      if (bank_write[bank]) begin
        bank_addr[bank] = oldest_line[9:2];
      end else if (first_here) begin
        bank_addr[bank] = source_line[9:2];
      end else begin
        bank_addr[bank] = source_line_next[9:2];
      end
    end

    dcmp_sram_256x128 u_window (
      .clk   (gated_clk),
      .ce    (bank_read[bank] | bank_write[bank]),
      .we    (bank_write[bank]),
      .addr  (bank_addr[bank]),
      .wdata (write_data),
      .rdata (bank_rdata[bank])
    );
  end

  // Write queue
  always_ff @(posedge gated_clk) begin
    if (!rst_n || abort || page_start) begin
      queue_valid     <= 3'b000;
      queue_read_ptr  <= 2'd0;
      queue_write_ptr <= 2'd0;
      queue_count     <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_pop) begin
        queue_valid[queue_read_ptr] <= 1'b0;
        queue_read_ptr              <= (queue_read_ptr == 2'd2) ? 2'd0 : queue_read_ptr + 2'd1;
      end
      if (queue_push) begin
        queue_valid[queue_write_ptr] <= 1'b1;
        queue_write_ptr              <= (queue_write_ptr == 2'd2) ? 2'd0 : queue_write_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_push) begin
      queue_data[queue_write_ptr] <= line_data;
      queue_line[queue_write_ptr] <= partial_line;
    end
  end

  // Read stage
  always_ff @(posedge gated_clk) begin
    if (!rst_n || abort) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= source_advance;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (source_advance) begin
      read_match       <= issue_match;
      read_literal     <= issue_literal;
      read_line        <= source_line;
      read_line_next   <= source_line_next;
      read_byte        <= source_byte;
      read_rotate      <= issue_byte - source_byte;
      read_spans       <= source_spans;
      read_flop_first  <= flop_first;
      read_flop_second <= flop_second;
      read_pos_byte    <= issue_byte;
      read_len         <= issue_len;
      read_line_end    <= issue_line_end;
      read_page_end    <= issue_page_end;
    end
  end

  // Source copies at the merge stage
  // Where each flop line will be in the next cycle is found here by line
  // number: a queue slot, the slot that takes the line completing now, or
  // the partial line.
  logic [11:0] partial_at_merge;
  logic [4:0]  select_first;
  logic [4:0]  select_second;

  assign partial_at_merge = queue_push ? partial_line_next : partial_line;

  always_comb begin
    select_first  = 5'b10000;
    select_second = 5'b10000;
    if (read_flop_first) begin
      select_first[4] = 1'b0;
      select_first[3] = read_line == partial_at_merge;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        select_first[slot] = (queue_valid[slot] && queue_line[slot] == read_line)
                          || (queue_push && queue_write_ptr == 2'(slot) && read_line == partial_line);
      end
    end
    if (read_spans && read_flop_second) begin
      select_second[4] = 1'b0;
      select_second[3] = read_line_next == partial_at_merge;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        select_second[slot] = (queue_valid[slot] && queue_line[slot] == read_line_next)
                           || (queue_push && queue_write_ptr == 2'(slot) && read_line_next == partial_line);
      end
    end
  end

  // Byte masks
  logic [15:0] first_bytes;
  logic [15:0] output_bytes;
  logic [4:0]  read_end;

  assign read_end = {1'b0, read_pos_byte} + read_len;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      first_bytes[lane]  = lane >= read_byte;
      output_bytes[lane] = lane >= read_pos_byte && (read_line_end || lane < read_end);
    end
  end

  // Merge stage registers
  logic         merge_stage_valid;
  logic         merge_match;
  logic [7:0]   merge_literal;
  logic [127:0] merge_sram_first;
  logic [127:0] merge_sram_second;
  logic [4:0]   merge_select_first;
  logic [4:0]   merge_select_second;
  logic [15:0]  merge_first_bytes;
  logic [3:0]   merge_rotate;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || abort) begin
      merge_stage_valid <= 1'b0;
    end else begin
      merge_stage_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      merge_match         <= read_match;
      merge_literal       <= read_literal;
      merge_sram_first    <= bank_rdata[read_line[1:0]];
      merge_sram_second   <= bank_rdata[read_line_next[1:0]];
      merge_select_first  <= select_first;
      merge_select_second <= select_second;
      merge_first_bytes   <= first_bytes;
      merge_rotate        <= read_rotate;
      merge_mask          <= output_bytes;
      merge_line_end      <= read_line_end;
      merge_page_end      <= read_page_end;
    end
  end

  assign queue_push  = merge_stage_valid && merge_line_end && !abort;
  assign merge_valid = merge_stage_valid && !abort;

  // Merge stage
  logic [127:0] source_first;
  logic [127:0] source_second;
  logic [127:0] window_bytes;
  logic [255:0] window_twice;
  logic [127:0] rotated;

  always_comb begin
    source_first  = ({128{merge_select_first[3]}} & partial_data)
                  | ({128{merge_select_first[4]}} & merge_sram_first);
    source_second = ({128{merge_select_second[3]}} & partial_data)
                  | ({128{merge_select_second[4]}} & merge_sram_second);
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      source_first  = source_first | ({128{merge_select_first[slot]}} & queue_data[slot]);
      source_second = source_second | ({128{merge_select_second[slot]}} & queue_data[slot]);
    end
    for (int lane = 0; lane < 16; lane++) begin
      window_bytes[lane*8 +: 8] = merge_first_bytes[lane] ? source_first[lane*8 +: 8] : source_second[lane*8 +: 8];
    end
  end

  // Byte j of the output takes byte (j - offset) mod 16 of the window
  assign window_twice = {window_bytes, window_bytes};
  assign rotated      = window_twice[(7'd16 - {3'd0, merge_rotate}) * 8 +: 128];
  assign merge_data   = merge_match ? rotated : {16{merge_literal}};

  assign pipeline_busy = read_valid || merge_stage_valid;

  assign gate_enable = chunk_start
                    || abort
                    || issue_valid
                    || read_valid
                    || merge_stage_valid
                    || queue_count != 2'd0;

  // Checks
  always_ff @(posedge gated_clk) begin
    if (rst_n && !abort) begin
      assert (!(queue_push && queue_full && !queue_pop));
      assert (!(source_advance && (bank_read & bank_write) != 4'b0000));
      assert (queue_count == 2'd0 || queue_line[queue_read_ptr] == oldest_line);
      if (merge_stage_valid && merge_match) begin
        assert ($onehot(merge_select_first));
        assert ($onehot(merge_select_second));
        assert ((merge_select_first[2:0] & ~queue_valid) == 3'b000);
        assert ((merge_select_second[2:0] & ~queue_valid) == 3'b000);
      end
    end
  end

endmodule
