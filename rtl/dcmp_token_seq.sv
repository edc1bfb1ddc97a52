// ============================================================================
// dcmp_token_seq.sv : tokens into literal and match-piece operations
// ============================================================================

module dcmp_token_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Literal FIFOs
  input  logic        lit_a_valid,
  input  logic [7:0]  lit_a_data,
  input  logic        lit_a_over,
  output logic        lit_a_pop,
  input  logic        lit_b_valid,
  input  logic [7:0]  lit_b_data,
  input  logic        lit_b_over,
  output logic        lit_b_pop,

  // Token FIFO
  input  logic        tok_valid,
  input  logic [7:0]  tok_sym,
  input  logic [5:0]  tok_total,
  input  logic [41:0] tok_bits,
  input  logic        tok_over,
  output logic        tok_pop,

  // Chunk control
  input  logic        chunk_start,
  input  logic [15:0] chunk_len,
  input  logic        chunk_first,
  input  logic        chunk_last,
  output logic        chunk_done,
  output logic        copy_err,
  output logic [2:0]  copy_err_code,
  input  logic        halt,
  input  logic        abort,

  // Operations to the copy engine
  output logic        issue_valid,
  output logic        issue_match,
  output logic [7:0]  issue_literal,
  output logic [4:0]  issue_len,
  output logic [3:0]  issue_byte,
  output logic [15:0] issue_src,
  output logic        issue_line_end,
  output logic        issue_page_end,
  input  logic        issue_hold,

  // Line budget
  output logic        line_reserve,
  input  logic        line_room
);

  localparam int TOKEN_QUEUE_DEPTH = 8;
  localparam int LITERAL_QUEUE_DEPTH = 3;

  localparam logic [2:0] STATUS_OVERRUN      = 3'd3;
  localparam logic [2:0] STATUS_BAD_OFFSET   = 3'd4;
  localparam logic [2:0] STATUS_LEN_MISMATCH = 3'd5;

  // Clock gate
  logic gated_clk;
  logic gate_enable;

  dcmp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Chunk state
  logic chunk_active;
  logic chunk_is_last;
  logic error_hold;
  logic chunk_end;
  logic raise_error;
  logic flush;

  // The chunk's queues are empty at its end, so the stages behind them are
  // cleared a cycle later, in the cycle of chunk_done. A halt comes from the
  // decode half in the cycle after it decides to abort the page, one cycle
  // before its symbol FIFOs empty: the pops that it blocks would meet those
  // FIFOs empty, and the pop already registered still finds its entry.
  assign flush = abort || halt || raise_error || chunk_done;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || abort) begin
      chunk_active <= 1'b0;
      error_hold   <= 1'b0;
    end else if (chunk_start) begin
      chunk_active <= 1'b1;
      error_hold   <= 1'b0;
    end else if (raise_error) begin
      chunk_active <= 1'b0;
      error_hold   <= 1'b1;
    end else if (halt) begin
      chunk_active <= 1'b0;
    end else if (chunk_end) begin
      chunk_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chunk_start) begin
      chunk_is_last <= chunk_last;
    end
  end

  // Token pop
  // A pop is registered, so the FIFO is popped at most every other cycle:
  // only then is it known to hold an entry in the cycle of the pop.
  logic [3:0] token_queue_count;
  logic       captured_valid;
  logic       aligned_valid;
  logic       decoded_valid;
  logic       decode_stop;
  logic       decode_stop_set;
  logic [3:0] tokens_held;

  assign tokens_held = token_queue_count
                     + {3'b000, tok_pop}
                     + {3'b000, captured_valid}
                     + {3'b000, aligned_valid}
                     + {3'b000, decoded_valid};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tok_pop <= 1'b0;
    end else begin
      tok_pop <= chunk_active
              && !flush
              && !decode_stop
              && !decode_stop_set
              && tok_valid
              && !tok_pop
              && tokens_held < 4'(TOKEN_QUEUE_DEPTH);
    end
  end

  // Token capture
  logic [7:0]  captured_sym;
  logic [5:0]  captured_total;
  logic [41:0] captured_bits;
  logic        captured_over;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= tok_pop && chunk_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tok_pop) begin
      captured_sym   <= tok_sym;
      captured_total <= tok_total;
      captured_bits  <= tok_bits;
      captured_over  <= tok_over;
    end
  end

  // Extra bits to the right
  // The token's T bits start at bit 41, and its extra bits are the last of
  // them, so shifting right by 42 - T puts the last extra bit at bit 0.
  logic [5:0]  captured_shift;
  logic [31:0] captured_extra;
  logic [31:0] aligned_extra;
  logic [7:0]  aligned_sym;
  logic        aligned_over;

  assign captured_shift = 6'd42 - captured_total;
  assign captured_extra = 32'(captured_bits >> captured_shift);

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= captured_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (captured_valid) begin
      aligned_extra <= captured_extra;
      aligned_sym   <= captured_sym;
      aligned_over  <= captured_over;
    end
  end

  // Token fields
  logic [3:0]  aligned_offset_class;
  logic [1:0]  aligned_run_class;
  logic [1:0]  aligned_match_class;
  logic [3:0]  aligned_match_bits;
  logic [3:0]  aligned_run_bits;
  logic [4:0]  aligned_offset_shift;
  logic [7:0]  aligned_run_field;
  logic [13:0] aligned_offset_field;
  logic [13:0] aligned_offset_mask;
  logic [13:0] aligned_offset_extra;
  logic [8:0]  aligned_run;
  logic [10:0] aligned_match_len;
  logic [14:0] aligned_offset;

  assign aligned_offset_class = aligned_sym[7:4];
  assign aligned_run_class    = aligned_sym[3:2];
  assign aligned_match_class  = aligned_sym[1:0];

  always_comb begin
    case (aligned_match_class)
      2'd0:    aligned_match_bits = 4'd0;
      2'd1:    aligned_match_bits = 4'd2;
      2'd2:    aligned_match_bits = 4'd4;
      default: aligned_match_bits = 4'd10;
    endcase
    case (aligned_run_class)
      2'd2:    aligned_run_bits = 4'd2;
      2'd3:    aligned_run_bits = 4'd8;
      default: aligned_run_bits = 4'd0;
    endcase
  end

  assign aligned_offset_shift = {1'b0, aligned_match_bits} + {1'b0, aligned_run_bits};
  assign aligned_run_field    = 8'(aligned_extra >> aligned_match_bits);
  assign aligned_offset_field = 14'(aligned_extra >> aligned_offset_shift);
  assign aligned_offset_mask  = ~(14'h3fff << aligned_offset_class);
  assign aligned_offset_extra = aligned_offset_field & aligned_offset_mask;

  always_comb begin
    case (aligned_run_class)
      2'd0:    aligned_run = 9'd0;
      2'd1:    aligned_run = 9'd1;
      2'd2:    aligned_run = 9'd2 + {7'd0, aligned_run_field[1:0]};
      default: aligned_run = 9'd6 + {1'b0, aligned_run_field[7:0]};
    endcase
    case (aligned_match_class)
      2'd0:    aligned_match_len = 11'd0;
      2'd1:    aligned_match_len = {9'd1, aligned_extra[1:0]};
      2'd2:    aligned_match_len = 11'd8 + {7'd0, aligned_extra[3:0]};
      default: aligned_match_len = 11'd24 + {1'b0, aligned_extra[9:0]};
    endcase
  end

  assign aligned_offset = (15'd1 << aligned_offset_class) | {1'b0, aligned_offset_extra};

  logic [8:0]  decoded_run;
  logic [10:0] decoded_match_len;
  logic [14:0] decoded_offset;
  logic        decoded_has_match;
  logic        decoded_class_bad;
  logic        decoded_offset_big;
  logic        decoded_over;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= aligned_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (aligned_valid) begin
      decoded_run        <= aligned_run;
      decoded_match_len  <= aligned_match_len;
      decoded_offset     <= aligned_offset;
      decoded_has_match  <= aligned_match_class != 2'd0;
      decoded_class_bad  <= aligned_match_class != 2'd0 && aligned_offset_class == 4'd15;
      decoded_offset_big <= aligned_match_class != 2'd0 && aligned_offset > 15'd16384;
      decoded_over       <= aligned_over;
    end
  end

  // Chunk and page accounting
  // The checks follow the decoding order of the format: the token's own
  // bits, offset class 15, the chunk length, the offset, then each literal
  // of the run as it is used.
  logic [16:0] decode_pos;
  logic [15:0] decode_left;
  logic [11:0] decoded_total;
  logic [16:0] decoded_match_pos;
  logic        decoded_before_start;
  logic        decoded_passing;
  logic        decoded_final;
  logic        decoded_error;
  logic [2:0]  decoded_code;
  logic        decoded_accept;
  logic        token_queue_offer;
  logic        token_queue_push;
  logic        queue_empty;
  logic        current_load;

  assign decoded_total        = {3'b000, decoded_run} + {1'b0, decoded_match_len};
  assign decoded_match_pos    = decode_pos + {8'd0, decoded_run};
  assign decoded_before_start = decoded_has_match && {2'b00, decoded_offset} > decoded_match_pos;
  assign decoded_passing      = {4'd0, decoded_total} > decode_left;
  assign decoded_final        = {4'd0, decoded_total} == decode_left;
  assign decoded_error        = decoded_over
                              || decoded_class_bad
                              || decoded_passing
                              || decoded_offset_big
                              || decoded_before_start;

  always_comb begin
    if (decoded_over) begin
      decoded_code = STATUS_OVERRUN;
    end else if (decoded_class_bad) begin
      decoded_code = STATUS_BAD_OFFSET;
    end else if (decoded_passing) begin
      decoded_code = STATUS_LEN_MISMATCH;
    end else begin
      decoded_code = STATUS_BAD_OFFSET;
    end
  end

  assign decoded_accept   = decoded_valid && chunk_active && !decode_stop && !flush;
  assign token_queue_offer = decoded_accept && (decoded_error || decoded_total != 12'd0);
  assign token_queue_push  = token_queue_offer && !(current_load && queue_empty);
  assign decode_stop_set  = decoded_accept && (decoded_error || decoded_final);

  always_ff @(posedge gated_clk) begin
    if (!rst_n || chunk_start) begin
      decode_stop <= 1'b0;
    end else if (decode_stop_set) begin
      decode_stop <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chunk_start) begin
      decode_left <= chunk_len;
    end else if (decoded_accept && !decoded_error) begin
      decode_left <= decode_left - {4'd0, decoded_total};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chunk_start && chunk_first) begin
      decode_pos <= 17'd0;
    end else if (decoded_accept && !decoded_error) begin
      decode_pos <= decode_pos + {5'd0, decoded_total};
    end
  end

  // Token queue
  logic [8:0]  token_queue_run    [TOKEN_QUEUE_DEPTH];
  logic [10:0] token_queue_match  [TOKEN_QUEUE_DEPTH];
  logic [14:0] token_queue_offset [TOKEN_QUEUE_DEPTH];
  logic        token_queue_final  [TOKEN_QUEUE_DEPTH];
  logic        token_queue_error  [TOKEN_QUEUE_DEPTH];
  logic [2:0]  token_queue_code   [TOKEN_QUEUE_DEPTH];
  logic [2:0]  token_queue_read_ptr;
  logic [2:0]  token_queue_write_ptr;
  logic        token_queue_pop;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      token_queue_count     <= 4'd0;
      token_queue_read_ptr  <= 3'd0;
      token_queue_write_ptr <= 3'd0;
    end else begin
      token_queue_count <= token_queue_count
                         + {3'b000, token_queue_push}
                         - {3'b000, token_queue_pop};
      if (token_queue_push) begin
        token_queue_write_ptr <= token_queue_write_ptr + 3'd1;
      end
      if (token_queue_pop) begin
        token_queue_read_ptr <= token_queue_read_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (token_queue_push) begin
      token_queue_run[token_queue_write_ptr]    <= decoded_run;
      token_queue_match[token_queue_write_ptr]  <= decoded_match_len;
      token_queue_offset[token_queue_write_ptr] <= decoded_offset;
      token_queue_final[token_queue_write_ptr]  <= decoded_final;
      token_queue_error[token_queue_write_ptr]  <= decoded_error;
      token_queue_code[token_queue_write_ptr]   <= decoded_code;
    end
  end

  // Literal pops, A and B alternately
  logic        lit_use_b;
  logic [11:0] literals_to_pop;
  logic [1:0]  literal_queue_count;
  logic        literal_want;
  logic        literal_offer;
  logic        lit_a_pop_next;
  logic        lit_b_pop_next;
  logic [2:0]  literals_held;

  assign literals_held = {1'b0, literal_queue_count} + {2'b00, lit_a_pop} + {2'b00, lit_b_pop};
  assign literal_offer = token_queue_offer && !decoded_error && decoded_run != 9'd0;
  assign literal_want  = chunk_active
                      && !flush
                      && (literals_to_pop != 12'd0 || literal_offer)
                      && literals_held < 3'(LITERAL_QUEUE_DEPTH);
  assign lit_a_pop_next = literal_want && !lit_use_b && lit_a_valid && !lit_a_pop;
  assign lit_b_pop_next = literal_want && lit_use_b && lit_b_valid && !lit_b_pop;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      lit_a_pop <= 1'b0;
      lit_b_pop <= 1'b0;
    end else begin
      lit_a_pop <= lit_a_pop_next;
      lit_b_pop <= lit_b_pop_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || chunk_start) begin
      lit_use_b <= 1'b0;
    end else if (lit_a_pop_next || lit_b_pop_next) begin
      lit_use_b <= !lit_use_b;
    end
  end

  // The queue and the current token can owe 261 literals each, 2,349 in
  // all, so the count takes 12 bits
  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      literals_to_pop <= 12'd0;
    end else begin
      literals_to_pop <= literals_to_pop
                       + ((token_queue_offer && !decoded_error) ? {3'b000, decoded_run} : 12'd0)
                       - {11'd0, lit_a_pop_next || lit_b_pop_next};
    end
  end

  // Literal queue
  logic [7:0] literal_queue_data [LITERAL_QUEUE_DEPTH];
  logic       literal_queue_over [LITERAL_QUEUE_DEPTH];
  logic [1:0] literal_queue_read_ptr;
  logic [1:0] literal_queue_write_ptr;
  logic       literal_queue_push;
  logic       literal_queue_pop;
  logic [7:0] literal_head_data;
  logic       literal_head_over;
  logic       literal_ready;

  // A literal popped into an empty queue is used in the cycle that it arrives
  logic literal_queue_empty;
  logic literal_arriving;

  assign literal_queue_empty = (literal_queue_count == 2'd0);
  assign literal_arriving    = (lit_a_pop || lit_b_pop) && chunk_active;
  assign literal_queue_push  = literal_arriving && !(literal_queue_empty && literal_queue_pop);
  assign literal_head_data   = !literal_queue_empty ? literal_queue_data[literal_queue_read_ptr]
                             : lit_a_pop ? lit_a_data : lit_b_data;
  assign literal_head_over   = !literal_queue_empty ? literal_queue_over[literal_queue_read_ptr]
                             : lit_a_pop ? lit_a_over : lit_b_over;
  assign literal_ready       = !literal_queue_empty || literal_arriving;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      literal_queue_count     <= 2'd0;
      literal_queue_read_ptr  <= 2'd0;
      literal_queue_write_ptr <= 2'd0;
    end else begin
      literal_queue_count <= literal_queue_count
                           + {1'b0, literal_queue_push}
                           - {1'b0, literal_queue_pop && !literal_queue_empty};
      if (literal_queue_push) begin
        literal_queue_write_ptr <= (literal_queue_write_ptr == 2'd2) ? 2'd0 : literal_queue_write_ptr + 2'd1;
      end
      if (literal_queue_pop && !literal_queue_empty) begin
        literal_queue_read_ptr <= (literal_queue_read_ptr == 2'd2) ? 2'd0 : literal_queue_read_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (literal_queue_push) begin
      literal_queue_data[literal_queue_write_ptr] <= lit_a_pop ? lit_a_data : lit_b_data;
      literal_queue_over[literal_queue_write_ptr] <= lit_a_pop ? lit_a_over : lit_b_over;
    end
  end

  // Current token
  logic        current_valid;
  logic [8:0]  current_run;
  logic [10:0] current_match;
  logic [14:0] current_offset;
  logic [4:0]  current_step;
  logic        current_final;
  logic        current_error;
  logic [2:0]  current_code;
  logic        token_end;
  logic [14:0] head_offset;

  // An empty queue passes the offered token straight to the current token
  logic        head_final;
  logic        head_error;
  logic [2:0]  head_code;
  logic [8:0]  head_run;
  logic [10:0] head_match;

  assign queue_empty     = (token_queue_count == 4'd0);
  assign head_offset     = queue_empty ? decoded_offset : token_queue_offset[token_queue_read_ptr];
  assign head_final      = queue_empty ? decoded_final : token_queue_final[token_queue_read_ptr];
  assign head_error      = queue_empty ? decoded_error : token_queue_error[token_queue_read_ptr];
  assign head_code       = queue_empty ? decoded_code : token_queue_code[token_queue_read_ptr];
  assign head_run        = queue_empty ? decoded_run : token_queue_run[token_queue_read_ptr];
  assign head_match      = queue_empty ? decoded_match_len : token_queue_match[token_queue_read_ptr];
  assign current_load    = (!current_valid || token_end) && (!queue_empty || token_queue_offer) && !flush;
  assign token_queue_pop = current_load && !queue_empty;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      current_valid <= 1'b0;
    end else if (current_load) begin
      current_valid <= 1'b1;
    end else if (token_end) begin
      current_valid <= 1'b0;
    end
  end

  // Piece step, min(16, offset)
  always_ff @(posedge gated_clk) begin
    if (current_load) begin
      current_offset <= head_offset;
      current_step   <= (head_offset[14:4] != 11'd0) ? 5'd16 : {1'b0, head_offset[3:0]};
      current_final  <= head_final;
      current_error  <= head_error;
      current_code   <= head_code;
    end
  end

  // Issue
  logic        literal_turn;
  logic        piece_turn;
  logic        match_beyond_step;
  logic [4:0]  piece_len;
  logic [4:0]  operation_len;
  logic        operation_line_end;
  logic        slot_free;
  logic        issue_go;
  logic        issue_literal_now;
  logic        issue_piece_now;
  logic        issue_now;
  logic [15:0] position;

  assign literal_turn       = current_valid && !current_error && current_run != 9'd0;
  assign piece_turn         = current_valid && !current_error && current_run == 9'd0;
  assign match_beyond_step  = current_match > {6'd0, current_step};
  assign piece_len          = match_beyond_step ? current_step : current_match[4:0];
  assign operation_len      = literal_turn ? 5'd1 : piece_len;
  assign operation_line_end = {1'b0, position[3:0]} + operation_len >= 5'd16;

  assign slot_free         = !issue_valid || !issue_hold;
  assign issue_go          = slot_free && chunk_active && !abort && (!operation_line_end || line_room);
  assign issue_literal_now = issue_go && literal_turn && literal_ready && !literal_head_over;
  assign issue_piece_now   = issue_go && piece_turn;
  assign issue_now         = issue_literal_now || issue_piece_now;
  assign literal_queue_pop = issue_literal_now;

  assign raise_error = chunk_active
                    && !abort
                    && current_valid
                    && (current_error || (literal_turn && literal_ready && literal_head_over));

  assign token_end = (issue_literal_now && current_run == 9'd1 && current_match == 11'd0)
                  || (issue_piece_now && !match_beyond_step);
  assign chunk_end = token_end && current_final;

  always_ff @(posedge gated_clk) begin
    if (current_load) begin
      current_run   <= head_run;
      current_match <= head_match;
    end else if (issue_literal_now) begin
      current_run <= current_run - 9'd1;
    end else if (issue_piece_now) begin
      current_match <= current_match - {6'd0, piece_len};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chunk_start && chunk_first) begin
      position <= 16'd0;
    end else if (issue_now) begin
      position <= position + {11'd0, operation_len};
    end
  end

  // Operation register
  always_ff @(posedge gated_clk) begin
    if (!rst_n || abort) begin
      issue_valid  <= 1'b0;
      line_reserve <= 1'b0;
    end else begin
      line_reserve <= issue_now && operation_line_end;
      if (issue_now) begin
        issue_valid <= 1'b1;
      end else if (slot_free) begin
        issue_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_now) begin
      issue_match    <= piece_turn;
      issue_literal  <= literal_head_data;
      issue_len      <= operation_len;
      issue_byte     <= position[3:0];
      issue_src      <= position - {1'b0, current_offset};
      issue_line_end <= operation_line_end;
      issue_page_end <= operation_line_end && position[15:4] == 12'hfff && chunk_is_last;
    end
  end

  // Chunk end and errors
  always_ff @(posedge gated_clk) begin
    if (!rst_n || abort) begin
      chunk_done <= 1'b0;
      copy_err   <= 1'b0;
    end else begin
      chunk_done <= chunk_end;
      copy_err   <= raise_error;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      copy_err_code <= 3'd0;
    end else if (raise_error) begin
      copy_err_code <= current_error ? current_code : STATUS_OVERRUN;
    end
  end

  assign gate_enable = chunk_start
                    || abort
                    || chunk_active
                    || issue_valid
                    || line_reserve
                    || chunk_done
                    || copy_err
                    || tok_pop
                    || lit_a_pop
                    || lit_b_pop;

  // Checks
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!(token_queue_push && token_queue_count == 4'(TOKEN_QUEUE_DEPTH) && !token_queue_pop));
      assert (!(literal_queue_push && literal_queue_count == 2'(LITERAL_QUEUE_DEPTH) && !literal_queue_pop));
      assert (!(tok_pop && !tok_valid && !abort));
      assert (!(lit_a_pop && !lit_a_valid && !abort));
      assert (!(lit_b_pop && !lit_b_valid && !abort));
      assert (!(chunk_start && (chunk_active || error_hold)));
    end
  end

endmodule
