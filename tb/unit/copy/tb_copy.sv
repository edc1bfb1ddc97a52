// ============================================================================
// tb_copy.sv : unit test of the lane's copy half
// ============================================================================

module tb_copy #(
  parameter int LINE_CREDITS
) ();

  // ==========================================================================
  // Clock, reset and device under test
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic         lit_a_valid = 1'b0;
  logic [7:0]   lit_a_data = 8'd0;
  logic         lit_a_over = 1'b0;
  logic         lit_a_pop;
  logic         lit_b_valid = 1'b0;
  logic [7:0]   lit_b_data = 8'd0;
  logic         lit_b_over = 1'b0;
  logic         lit_b_pop;
  logic         tok_valid = 1'b0;
  logic [7:0]   tok_sym = 8'd0;
  logic [5:0]   tok_total = 6'd0;
  logic [41:0]  tok_bits = 42'd0;
  logic         tok_over = 1'b0;
  logic         tok_pop;
  logic         chunk_start = 1'b0;
  logic [15:0]  chunk_len = 16'd0;
  logic         chunk_first = 1'b0;
  logic         chunk_last = 1'b0;
  logic [39:0]  page_dst = 40'd0;
  logic         page_port = 1'b0;
  logic         chunk_done;
  logic         copy_err;
  logic [2:0]   copy_err_code;
  logic         abort = 1'b0;
  logic [2:0]   abort_status = 3'd0;
  logic         page_end;
  logic         ln_valid;
  logic [127:0] ln_data;
  logic [35:0]  ln_addr;
  logic         ln_port;
  logic         ln_last;
  logic [2:0]   ln_status;
  logic         ln_credit = 1'b0;
  logic         scan_en = 1'b0;

  logic         issue_valid;
  logic         issue_match;
  logic [7:0]   issue_literal;
  logic [4:0]   issue_len;
  logic [3:0]   issue_byte;
  logic [15:0]  issue_src;
  logic         issue_line_end;
  logic         issue_page_end;
  logic         issue_hold;
  logic         line_reserve;
  logic         line_room;
  logic         copy_busy;
  logic         copy_idle;
  logic         merge_valid;
  logic [127:0] merge_data;
  logic [15:0]  merge_mask;
  logic         merge_line_end;
  logic         merge_page_end;
  logic [127:0] partial_data;
  logic [127:0] line_data;

  dcmp_token_seq u_token_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lit_a_valid    (lit_a_valid),
    .lit_a_data     (lit_a_data),
    .lit_a_over     (lit_a_over),
    .lit_a_pop      (lit_a_pop),
    .lit_b_valid    (lit_b_valid),
    .lit_b_data     (lit_b_data),
    .lit_b_over     (lit_b_over),
    .lit_b_pop      (lit_b_pop),
    .tok_valid      (tok_valid),
    .tok_sym        (tok_sym),
    .tok_total      (tok_total),
    .tok_bits       (tok_bits),
    .tok_over       (tok_over),
    .tok_pop        (tok_pop),
    .chunk_start    (chunk_start),
    .chunk_len      (chunk_len),
    .chunk_first    (chunk_first),
    .chunk_last     (chunk_last),
    .chunk_done     (chunk_done),
    .copy_err       (copy_err),
    .copy_err_code  (copy_err_code),
    .halt           (1'b0),
    .abort          (abort),
    .issue_valid    (issue_valid),
    .issue_match    (issue_match),
    .issue_literal  (issue_literal),
    .issue_len      (issue_len),
    .issue_byte     (issue_byte),
    .issue_src      (issue_src),
    .issue_line_end (issue_line_end),
    .issue_page_end (issue_page_end),
    .issue_hold     (issue_hold),
    .line_reserve   (line_reserve),
    .line_room      (line_room)
  );

  dcmp_match_copy u_match_copy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .chunk_start    (chunk_start),
    .chunk_first    (chunk_first),
    .abort          (abort),
    .issue_valid    (issue_valid),
    .issue_match    (issue_match),
    .issue_literal  (issue_literal),
    .issue_len      (issue_len),
    .issue_byte     (issue_byte),
    .issue_src      (issue_src),
    .issue_line_end (issue_line_end),
    .issue_page_end (issue_page_end),
    .issue_hold     (issue_hold),
    .pipeline_busy  (copy_busy),
    .merge_valid    (merge_valid),
    .merge_data     (merge_data),
    .merge_mask     (merge_mask),
    .merge_line_end (merge_line_end),
    .merge_page_end (merge_page_end),
    .partial_data   (partial_data),
    .line_data      (line_data)
  );

  // No operation is issued or in the copy pipeline
  assign copy_idle = !issue_valid && !copy_busy;

  dcmp_line_asm #(
    .LINE_CREDITS (LINE_CREDITS)
  ) u_line_asm (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .chunk_start    (chunk_start),
    .chunk_first    (chunk_first),
    .page_dst       (page_dst),
    .page_port      (page_port),
    .abort          (abort),
    .abort_status   (abort_status),
    .page_end       (page_end),
    .merge_valid    (merge_valid),
    .merge_data     (merge_data),
    .merge_mask     (merge_mask),
    .merge_line_end (merge_line_end),
    .merge_page_end (merge_page_end),
    .partial_data   (partial_data),
    .line_data      (line_data),
    .line_reserve   (line_reserve),
    .line_room      (line_room),
    .copy_idle      (copy_idle),
    .ln_valid       (ln_valid),
    .ln_data        (ln_data),
    .ln_addr        (ln_addr),
    .ln_port        (ln_port),
    .ln_last        (ln_last),
    .ln_status      (ln_status),
    .ln_credit      (ln_credit)
  );

  // ==========================================================================
  // Page plan
  // ==========================================================================

  localparam int PAGE_SIZE = 65536;

  // Faults, a token may carry several
  localparam int FAULT_TOKEN_OVER   = 1;
  localparam int FAULT_CLASS_15     = 2;
  localparam int FAULT_OFFSET_BIG   = 4;
  localparam int FAULT_BEFORE_START = 8;
  localparam int FAULT_PASSING      = 16;
  localparam int FAULT_LITERAL_OVER = 32;

  // Literal-run and match-length classes, format section 5
  localparam int RUN_BASE [4]   = '{0, 1, 2, 6};
  localparam int RUN_BITS [4]   = '{0, 0, 2, 8};
  localparam int MATCH_BASE [4] = '{0, 4, 8, 24};
  localparam int MATCH_BITS [4] = '{0, 2, 4, 10};

  typedef struct {
    int run;
    int match_len;
    int offset;
    int fault;
    int bad_literal;
  } token_t;

  typedef struct {
    logic [7:0]  sym;
    logic [5:0]  total;
    logic [41:0] bits;
    logic        over;
  } token_entry_t;

  typedef struct {
    logic [7:0] data;
    logic       over;
  } literal_entry_t;

  byte unsigned page_ref [PAGE_SIZE];
  int           page_pos;
  token_t       tokens [$];
  int           token_start [$];
  byte unsigned literals [$];
  int           chunk_first_token [$];
  int           chunk_token_count [$];
  int           chunk_length [$];

  // Page expectation, read by the line checker
  string        page_name;
  logic [39:0]  expect_dst;
  logic         expect_port;
  int           expect_limit;
  int           expect_status;
  bit           expect_lines_all;
  bit           page_aborted;
  int           next_line;
  bit           status_seen;
  int           page_count_ok;
  int           page_count_abort;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t page %s: %s", $time, page_name, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  function automatic void page_reset();
    page_pos = 0;
    tokens.delete();
    token_start.delete();
    literals.delete();
    chunk_first_token.delete();
    chunk_token_count.delete();
    chunk_length.delete();
  endfunction

  // One token: its literals, then its match copied from the reference
  function automatic void add_token(input int run, input int match_len, input int offset,
                                    input int fault = 0, input int bad_literal = 0);
    token_t token;
    token.run         = run;
    token.match_len   = match_len;
    token.offset      = offset;
    token.fault       = fault;
    token.bad_literal = bad_literal;
    tokens.push_back(token);
    token_start.push_back(page_pos);
    for (int i = 0; i < run; i++) begin
      byte unsigned value = byte'($urandom);
      literals.push_back(value);
      if (page_pos < PAGE_SIZE) begin
        page_ref[page_pos] = value;
      end
      page_pos++;
    end
    for (int i = 0; i < match_len; i++) begin
      if (page_pos < PAGE_SIZE && page_pos - offset >= 0 && fault == 0) begin
        page_ref[page_pos] = page_ref[page_pos - offset];
      end
      page_pos++;
    end
  endfunction

  // Random match of a legal offset, or a literal run if the page is too new
  function automatic void add_random_token(input int limit, input int max_offset);
    int run;
    int match_len;
    int offset;
    int room;
    room = limit - page_pos;
    case ($urandom_range(0, 9))
      0, 1:    run = 0;
      2, 3, 4: run = $urandom_range(1, 5);
      5, 6:    run = $urandom_range(6, 20);
      7:       run = $urandom_range(21, 261);
      default: run = $urandom_range(1, 3);
    endcase
    case ($urandom_range(0, 9))
      0:       match_len = 0;
      1, 2, 3: match_len = $urandom_range(4, 7);
      4, 5, 6: match_len = $urandom_range(8, 23);
      7, 8:    match_len = $urandom_range(24, 100);
      default: match_len = $urandom_range(101, 1047);
    endcase
    if (run + match_len == 0) begin
      run = 1;
    end
    if (run + match_len > room) begin
      run = (room < 261) ? room : 261;
      match_len = 0;
    end
    if (match_len != 0) begin
      int reach = page_pos + run;
      if (reach > max_offset) begin
        reach = max_offset;
      end
      if (reach == 0) begin
        run = run + match_len;
        match_len = 0;
        if (run > 261) begin
          run = 261;
        end
      end else begin
        case ($urandom_range(0, 5))
          0:       offset = $urandom_range(1, (reach < 16) ? reach : 16);
          1:       offset = $urandom_range(1, (reach < 80) ? reach : 80);
          2:       offset = reach;
          default: offset = $urandom_range(1, reach);
        endcase
      end
    end
    add_token(run, match_len, offset);
  endfunction

  // Literal-only tokens up to an exact position
  function automatic void fill_literals(input int target);
    while (page_pos < target) begin
      int run = target - page_pos;
      if (run > 261) begin
        run = $urandom_range(200, 261);
      end
      add_token(run, 0, 0);
    end
  endfunction

  function automatic void fill_random(input int target);
    while (page_pos < target - 1400) begin
      add_random_token(target, 16384);
    end
    fill_literals(target);
  endfunction

  // Chunks at token boundaries, at most 32 KB each
  function automatic void split_chunks(input int smallest, input int largest);
    int target;
    int length;
    int count;
    target = $urandom_range(smallest, largest);
    length = 0;
    count = 0;
    chunk_first_token.push_back(0);
    for (int index = 0; index < tokens.size(); index++) begin
      int size = tokens[index].run + tokens[index].match_len;
      if (count != 0 && length + size > target) begin
        chunk_token_count.push_back(count);
        chunk_length.push_back(length);
        chunk_first_token.push_back(index);
        target = $urandom_range(smallest, largest);
        length = 0;
        count = 0;
      end
      length += size;
      count++;
    end
    chunk_token_count.push_back(count);
    chunk_length.push_back(length);
  endfunction

  // ==========================================================================
  // Token and literal encoding
  // ==========================================================================

  function automatic token_entry_t encode_token(input token_t token);
    token_entry_t entry;
    int run_class;
    int run_extra;
    int run_bits;
    int match_class;
    int match_extra;
    int match_bits;
    int offset_class;
    int offset_extra;
    int offset_bits;
    int extra_bits;
    int code_len;
    int total;
    logic [63:0] extra;
    logic [63:0] window;

    if (token.run == 0) begin
      run_class = 0;
    end else if (token.run == 1) begin
      run_class = 1;
    end else if (token.run <= 5) begin
      run_class = 2;
    end else begin
      run_class = 3;
    end
    run_extra = token.run - RUN_BASE[run_class];
    run_bits = RUN_BITS[run_class];

    if (token.match_len == 0) begin
      match_class = 0;
    end else if (token.match_len <= 7) begin
      match_class = 1;
    end else if (token.match_len <= 23) begin
      match_class = 2;
    end else begin
      match_class = 3;
    end
    match_extra = token.match_len - MATCH_BASE[match_class];
    match_bits = MATCH_BITS[match_class];

    // Offset class: any value without a match, else the offset's top bit
    offset_class = 0;
    offset_extra = 0;
    offset_bits = 0;
    if (match_class == 0) begin
      offset_class = $urandom_range(0, 15);
    end else if ((token.fault & FAULT_CLASS_15) != 0) begin
      offset_class = 15;
      offset_extra = $urandom_range(0, 32767);
      offset_bits = 15;
    end else begin
      while ((2 << offset_class) <= token.offset) begin
        offset_class++;
      end
      offset_extra = token.offset - (1 << offset_class);
      offset_bits = offset_class;
    end

    extra_bits = offset_bits + run_bits + match_bits;
    code_len = $urandom_range(1, (42 - extra_bits < 10) ? 42 - extra_bits : 10);
    total = code_len + extra_bits;
    extra = (64'(offset_extra) << (run_bits + match_bits)) | (64'(run_extra) << match_bits) | 64'(match_extra);
    window = {$urandom, $urandom};
    for (int i = 0; i < extra_bits; i++) begin
      window[42 - total + i] = extra[i];
    end

    entry.sym   = {4'(offset_class), 2'(run_class), 2'(match_class)};
    entry.total = 6'(total);
    entry.bits  = window[41:0];
    entry.over  = (token.fault & FAULT_TOKEN_OVER) != 0;
    return entry;
  endfunction

  function automatic token_entry_t garbage_token();
    token_entry_t entry;
    entry.sym   = 8'($urandom);
    entry.total = 6'($urandom_range(1, 42));
    entry.bits  = {10'($urandom), 32'($urandom)};
    entry.over  = 1'b1;
    return entry;
  endfunction

  // ==========================================================================
  // Decode-side models: FIFOs of four, refilled every two cycles or slower
  // ==========================================================================

  token_entry_t   token_source [$];
  token_entry_t   token_fifo [$];
  literal_entry_t literal_a_source [$];
  literal_entry_t literal_a_fifo [$];
  literal_entry_t literal_b_source [$];
  literal_entry_t literal_b_fifo [$];
  bit             decoders_run = 1'b0;
  bit             fifo_flush = 1'b0;
  int             token_wait = 0;
  int             literal_a_wait = 0;
  int             literal_b_wait = 0;
  int             supply_slow = 0;

  function automatic int supply_delay();
    if (supply_slow != 0 && $urandom_range(0, 3) == 0) begin
      return 1 + $urandom_range(0, 6);
    end
    return 1;
  endfunction

  always @(posedge clk) begin
    if (rst_n && tok_pop) begin
      if (token_fifo.size() != 0) begin
        void'(token_fifo.pop_front());
      end else if (!abort) begin
        fail("token pop with no token");
      end
    end
    if (rst_n && lit_a_pop) begin
      if (literal_a_fifo.size() != 0) begin
        void'(literal_a_fifo.pop_front());
      end else if (!abort) begin
        fail("literal A pop with no literal");
      end
    end
    if (rst_n && lit_b_pop) begin
      if (literal_b_fifo.size() != 0) begin
        void'(literal_b_fifo.pop_front());
      end else if (!abort) begin
        fail("literal B pop with no literal");
      end
    end

    if (fifo_flush) begin
      token_fifo.delete();
      literal_a_fifo.delete();
      literal_b_fifo.delete();
    end else if (decoders_run) begin
      if (token_wait != 0) begin
        token_wait--;
      end else if (token_fifo.size() < 4) begin
        token_fifo.push_back((token_source.size() != 0) ? token_source.pop_front() : garbage_token());
        token_wait = supply_delay();
      end
      if (literal_a_wait != 0) begin
        literal_a_wait--;
      end else if (literal_a_fifo.size() < 4) begin
        literal_entry_t entry;
        if (literal_a_source.size() != 0) begin
          entry = literal_a_source.pop_front();
        end else begin
          entry.data = 8'($urandom);
          entry.over = 1'b1;
        end
        literal_a_fifo.push_back(entry);
        literal_a_wait = supply_delay();
      end
      if (literal_b_wait != 0) begin
        literal_b_wait--;
      end else if (literal_b_fifo.size() < 4) begin
        literal_entry_t entry;
        if (literal_b_source.size() != 0) begin
          entry = literal_b_source.pop_front();
        end else begin
          entry.data = 8'($urandom);
          entry.over = 1'b1;
        end
        literal_b_fifo.push_back(entry);
        literal_b_wait = supply_delay();
      end
    end

    tok_valid <= token_fifo.size() != 0;
    if (token_fifo.size() != 0) begin
      tok_sym   <= token_fifo[0].sym;
      tok_total <= token_fifo[0].total;
      tok_bits  <= token_fifo[0].bits;
      tok_over  <= token_fifo[0].over;
    end
    lit_a_valid <= literal_a_fifo.size() != 0;
    if (literal_a_fifo.size() != 0) begin
      lit_a_data <= literal_a_fifo[0].data;
      lit_a_over <= literal_a_fifo[0].over;
    end
    lit_b_valid <= literal_b_fifo.size() != 0;
    if (literal_b_fifo.size() != 0) begin
      lit_b_data <= literal_b_fifo[0].data;
      lit_b_over <= literal_b_fifo[0].over;
    end
  end

  // Streams of one chunk
  function automatic void load_chunk(input int chunk);
    int literal_index = 0;
    int first = chunk_first_token[chunk];
    int literal_base = 0;
    token_source.delete();
    literal_a_source.delete();
    literal_b_source.delete();
    for (int index = 0; index < first; index++) begin
      literal_base += tokens[index].run;
    end
    for (int index = first; index < first + chunk_token_count[chunk]; index++) begin
      token_source.push_back(encode_token(tokens[index]));
      for (int i = 0; i < tokens[index].run; i++) begin
        literal_entry_t entry;
        entry.data = literals[literal_base + i];
        entry.over = (tokens[index].fault & FAULT_LITERAL_OVER) != 0 && i == tokens[index].bad_literal;
        if ((literal_index & 1) == 0) begin
          literal_a_source.push_back(entry);
        end else begin
          literal_b_source.push_back(entry);
        end
        literal_index++;
      end
      literal_base += tokens[index].run;
    end
  endfunction

  // ==========================================================================
  // Line credits: one slot a credit, returned at random, with stall phases
  // ==========================================================================

  int  slots_used = 0;
  int  credit_mode = 0;
  int  credit_phase = 0;
  bit  credit_frozen = 1'b0;
  longint freeze_from = 0;
  longint freeze_until = 0;

  always @(posedge clk) begin
    int used;
    used = slots_used + (ln_valid ? 1 : 0);
    if (!rst_n) begin
      used = 0;
    end
    if (used > LINE_CREDITS) begin
      fail("line sent without a credit");
    end
    if (credit_phase == 0) begin
      credit_phase = $urandom_range(20, 400);
      credit_frozen = (credit_mode != 0) && $urandom_range(0, 2) == 0;
    end else begin
      credit_phase--;
    end
    if (used != 0 && !credit_frozen && !(cycle >= freeze_from && cycle < freeze_until)
        && (credit_mode == 0 || $urandom_range(0, 3) != 0)) begin
      ln_credit <= 1'b1;
      used--;
    end else begin
      ln_credit <= 1'b0;
    end
    slots_used = used;
  end

  // A busy page fills a frozen sink with a line for every credit. The check
  // is made 150 cycles into the freeze, ahead of the abort that follows it.
  bit freeze_fill_check = 1'b0;
  int freeze_fill_count = 0;

  always @(negedge clk) begin
    if (freeze_fill_check && cycle == freeze_from + 150) begin
      freeze_fill_count++;
      if (slots_used != LINE_CREDITS) begin
        fail($sformatf("%0d lines held in a credit stall, expected %0d", slots_used,
                       LINE_CREDITS));
      end
    end
  end

  // ==========================================================================
  // Line checker
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      // nothing before reset ends
    end else if (page_end && !(ln_valid && ln_last)) begin
      fail("page_end without a last line");
    end
    if (rst_n && ln_valid) begin
      if (status_seen) begin
        fail("line after the page's last line");
      end
      if (ln_port !== expect_port) begin
        fail("wrong port");
      end
      if (ln_last && ln_status != 3'd0) begin
        status_seen = 1'b1;
        if (!page_aborted) begin
          fail("status line without an abort");
        end
        if (ln_status != 3'(expect_status)) begin
          fail($sformatf("status %0d, expected %0d", ln_status, expect_status));
        end
        if (ln_addr !== expect_dst[39:4]) begin
          fail("status line address");
        end
        if (!page_end) begin
          fail("status line without page_end");
        end
      end else begin
        logic [127:0] expected;
        for (int i = 0; i < 16; i++) begin
          expected[i*8 +: 8] = page_ref[(next_line * 16 + i) % PAGE_SIZE];
        end
        if (ln_status != 3'd0) begin
          fail("data line with a status");
        end
        if (next_line * 16 + 16 > expect_limit) begin
          fail($sformatf("line %0d beyond the last good byte %0d", next_line, expect_limit));
        end
        if (ln_addr !== expect_dst[39:4] + 36'(next_line)) begin
          fail($sformatf("line %0d address %h", next_line, ln_addr));
        end
        if (ln_data !== expected) begin
          fail($sformatf("line %0d data %h, expected %h", next_line, ln_data, expected));
        end
        if (ln_last !== (next_line == PAGE_SIZE / 16 - 1)) begin
          fail($sformatf("line %0d last %b", next_line, ln_last));
        end
        if (ln_last) begin
          status_seen = 1'b1;
          if (!page_end) begin
            fail("last line without page_end");
          end
        end
        next_line++;
      end
    end
  end

  // ==========================================================================
  // Statistics from inside the copy engine
  // ==========================================================================

  longint count_hold_full = 0;
  longint count_hold_ahead = 0;
  longint count_queue_full = 0;
  longint count_flop_source = 0;
  longint count_pieces = 0;
  longint count_token_pairs = 0;
  bit     token_end_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_match_copy.issue_valid && u_match_copy.hold_full) begin
        count_hold_full++;
      end
      if (u_match_copy.issue_valid && u_match_copy.hold_ahead) begin
        count_hold_ahead++;
      end
      if (u_match_copy.queue_full) begin
        count_queue_full++;
      end
      if (u_token_seq.token_end && token_end_last) begin
        count_token_pairs++;
      end
      token_end_last = u_token_seq.token_end;
      if (u_match_copy.source_advance && u_match_copy.issue_match) begin
        count_pieces++;
        if (u_match_copy.flop_first || (u_match_copy.source_spans && u_match_copy.flop_second)) begin
          count_flop_source++;
        end
      end
    end
  end

  // ==========================================================================
  // Page driver
  // ==========================================================================

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  longint reset_at = 0;
  bit     quick_start = 1'b0;
  int     reset_edges = 0;

  // Reset of the copy half alone, with its decode-side and line-side models
  task automatic reset_in_page();
    rst_n        <= 1'b0;
    decoders_run <= 1'b0;
    fifo_flush   <= 1'b1;
    chunk_start  <= 1'b0;
    abort        <= 1'b0;
    repeat ($urandom_range(1, 4)) @(negedge clk);
    rst_n        <= 1'b1;
    fifo_flush   <= 1'b0;
    status_seen  = 1'b1;
    reset_at     = 0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges != 0 && (ln_valid || page_end || chunk_done || copy_err || tok_pop || lit_a_pop || lit_b_pop)) begin
        fail("output active in reset");
      end
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
  end

  task automatic pulse_abort(input int status);
    abort        <= 1'b1;
    abort_status <= 3'(status);
    fifo_flush   <= 1'b1;
    decoders_run <= 1'b0;
    @(negedge clk);
    abort        <= 1'b0;
    fifo_flush   <= 1'b0;
  endtask

  // Runs the planned page; abort_at counts cycles from the first chunk_start
  // (0: none, -1: before any chunk), and a fault page expects copy_err with
  // fault_status and no line past fault_limit
  task automatic run_page(input string name, input int abort_at, input int abort_code,
                          input int fault_status, input int fault_limit);
    longint start_cycle;
    longint deadline;
    bit     ended;
    bit     error_seen;
    int     chunk;
    int     aborted_here;
    int     last_token;

    page_name        = name;
    expect_dst       = {2'($urandom), 32'($urandom), 6'd0};
    expect_port      = 1'($urandom);
    expect_limit     = (fault_status != 0) ? fault_limit : PAGE_SIZE;
    expect_status    = (fault_status != 0) ? fault_status : abort_code;
    page_aborted     = 1'b0;
    next_line        = 0;
    status_seen      = 1'b0;
    page_dst         <= expect_dst;
    page_port        <= expect_port;
    if (!quick_start) begin
      wait_cycles($urandom_range(1, 6));
    end

    if (abort_at < 0) begin
      page_aborted = 1'b1;
      expect_status = abort_code;
      pulse_abort(abort_code);
      deadline = cycle + 2000;
      while (!page_end && cycle < deadline) @(negedge clk);
      if (!page_end) begin
        fail("no page_end after an abort before any chunk");
      end
      if (next_line != 0) begin
        fail("data lines for a page with no chunk");
      end
      @(negedge clk);
      page_count_abort++;
      return;
    end

    start_cycle = cycle;
    ended = 1'b0;
    error_seen = 1'b0;
    aborted_here = 0;
    chunk = 0;
    while (!ended) begin
      // Chunk start after a table build
      load_chunk(chunk);
      repeat (quick_start ? 0 : $urandom_range(2, 30)) begin
        if (abort_at > 0 && chunk != 0 && cycle - start_cycle >= abort_at && aborted_here == 0) begin
          break;
        end
        @(negedge clk);
      end
      if (abort_at > 0 && chunk != 0 && cycle - start_cycle >= abort_at && aborted_here == 0) begin
        page_aborted = 1'b1;
        aborted_here = 1;
        pulse_abort(abort_code);
        break;
      end
      decoders_run <= 1'b1;
      if (!quick_start) begin
        @(negedge clk);
      end
      quick_start = 1'b0;
      // A chunk whose last token must pass its length is declared a byte short
      last_token = chunk_first_token[chunk] + chunk_token_count[chunk] - 1;
      chunk_start <= 1'b1;
      chunk_len   <= 16'(chunk_length[chunk]);
      if ((tokens[last_token].fault & FAULT_PASSING) != 0) begin
        chunk_len <= 16'(chunk_length[chunk] - 1);
      end
      chunk_first <= chunk == 0;
      chunk_last  <= chunk == chunk_length.size() - 1;
      if (chunk == 0) begin
        start_cycle = cycle + 1;
      end
      @(negedge clk);
      chunk_start <= 1'b0;

      // Chunk run
      deadline = cycle + 400000;
      forever begin
        if (reset_at != 0 && cycle >= reset_at) begin
          reset_in_page();
          $display("page %-26s reset   %6d cycles  %0d lines", name, cycle - start_cycle, next_line);
          quick_start = 1'b1;
          return;
        end
        if (abort_at > 0 && cycle - start_cycle >= abort_at && aborted_here == 0) begin
          page_aborted = 1'b1;
          aborted_here = 1;
          pulse_abort(abort_code);
          break;
        end
        if (copy_err) begin
          error_seen = 1'b1;
          if (fault_status == 0) begin
            fail($sformatf("unexpected copy_err code %0d", copy_err_code));
          end else if (copy_err_code != 3'(fault_status)) begin
            fail($sformatf("copy_err code %0d, expected %0d", copy_err_code, fault_status));
          end
          wait_cycles($urandom_range(1, 4));
          page_aborted = 1'b1;
          pulse_abort(copy_err_code);
          break;
        end
        if (chunk_done) begin
          decoders_run <= 1'b0;
          fifo_flush   <= 1'b1;
          @(negedge clk);
          fifo_flush   <= 1'b0;
          break;
        end
        if (cycle > deadline) begin
          fail("chunk does not end");
          $display("state: active %b hold %b current %b run %0d match %0d tq %0d lq %0d to_pop %0d issue_valid %b issue_hold %b line_room %b",
                   u_token_seq.chunk_active, u_token_seq.error_hold, u_token_seq.current_valid,
                   u_token_seq.current_run, u_token_seq.current_match, u_token_seq.token_queue_count,
                   u_token_seq.literal_queue_count, u_token_seq.literals_to_pop, issue_valid, issue_hold, line_room);
          $fatal(1, "hang");
        end
        @(negedge clk);
      end
      if (page_aborted || chunk == chunk_length.size() - 1) begin
        ended = 1'b1;
      end
      chunk++;
    end

    if (fault_status != 0 && !error_seen) begin
      fail("fault page ended without copy_err");
    end
    deadline = cycle + 200000;
    while (!status_seen && cycle < deadline) @(negedge clk);
    if (!status_seen) begin
      fail("page did not end on ln_");
    end
    if (!page_aborted && next_line != PAGE_SIZE / 16) begin
      fail($sformatf("%0d lines", next_line));
    end
    if (page_aborted) begin
      page_count_abort++;
    end else begin
      page_count_ok++;
    end
    $display("page %-26s %s %6d cycles  %0d lines", name, page_aborted ? "aborted" : "ok     ",
             cycle - start_cycle, next_line);
    wait_cycles($urandom_range(1, 5));
  endtask

  // ==========================================================================
  // Page contents
  // ==========================================================================

  // Offsets 1, 15 and 16 to 130, each at every alignment of the match start
  int sweep_offsets [$];
  int sweep_index = 0;

  function automatic void plan_sweep_page();
    page_reset();
    fill_literals(256);
    while (sweep_index < sweep_offsets.size() * 16 && page_pos < PAGE_SIZE - 1500) begin
      int offset = sweep_offsets[sweep_index / 16];
      int align = sweep_index % 16;
      int run = (align - page_pos) & 15;
      int match_len;
      case ($urandom_range(0, 3))
        0:       match_len = 48;
        1:       match_len = 64;
        2:       match_len = $urandom_range(4, 40);
        default: match_len = $urandom_range(41, 140);
      endcase
      add_token(run, match_len, offset);
      sweep_index++;
    end
    fill_random(PAGE_SIZE);
    split_chunks(6000, 32768);
  endfunction

  // Offsets 1,000 and 16,384, and other far ones
  function automatic void plan_far_page();
    page_reset();
    fill_random(16384 + 100);
    while (page_pos < PAGE_SIZE - 1500) begin
      int run = $urandom_range(0, 20);
      int match_len = $urandom_range(4, 200);
      case ($urandom_range(0, 3))
        0:       add_token(run, match_len, 1000);
        1:       add_token(run, match_len, 16384);
        2:       add_token(run, match_len, $urandom_range(16000, 16384));
        default: add_token(run, match_len, $urandom_range(900, 1100));
      endcase
    end
    fill_random(PAGE_SIZE);
    split_chunks(20000, 32768);
  endfunction

  // Write-queue case: 16-byte matches written from line 2000 onwards, each
  // copying bytes 15,992 to 16,007, then 32-byte matches at offsets near
  // 16,384, which read two banks a piece and complete a line each cycle
  function automatic void plan_queue_page();
    page_reset();
    fill_random(32000);
    for (int k = 0; k < 24; k++) begin
      add_token(0, 16, page_pos - 15992);
    end
    for (int k = 0; k < 600; k++) begin
      int offset = 16384 - 16 * $urandom_range(0, 7);
      if ((k & 1) != 0) begin
        offset = offset - $urandom_range(0, 15);
      end
      add_token(0, 32, offset);
    end
    fill_random(PAGE_SIZE);
    split_chunks(32768, 32768);
  endfunction

  // Hazard cases: 48 bytes at offset 17 from a line boundary, 64 bytes at
  // offset 48, with and without literals between them
  function automatic void plan_hazard_page();
    page_reset();
    fill_literals(512);
    while (page_pos < PAGE_SIZE - 1500) begin
      int run = (16 - (page_pos & 15)) & 15;
      int pick = $urandom_range(0, 3);
      if (pick == 0) begin
        add_token(run, 48, 17);
      end else if (pick == 1) begin
        add_token(run, 64, 48);
      end else if (pick == 2) begin
        add_token(run + 16 * $urandom_range(0, 2), 48, 17);
        add_token(0, 64, 48);
      end else begin
        add_token($urandom_range(0, 15), $urandom_range(4, 96), $urandom_range(16, 80));
      end
    end
    fill_random(PAGE_SIZE);
    split_chunks(10000, 32768);
  endfunction

  function automatic void plan_random_page(input int smallest_chunk, input int largest_chunk);
    page_reset();
    fill_random(PAGE_SIZE);
    split_chunks(smallest_chunk, largest_chunk);
  endfunction

  // A page with one faulty token after a random stretch; returns the first
  // byte that the fault stops
  function automatic int plan_fault_page(input int fault);
    int limit;
    int run;
    int match_len;
    int offset;
    int bad_literal;
    page_reset();
    if ((fault & FAULT_BEFORE_START) != 0) begin
      fill_random($urandom_range(300, 15000));
    end else begin
      fill_random($urandom_range(300, 40000));
    end
    run = $urandom_range(0, 12);
    if ((fault & FAULT_LITERAL_OVER) != 0 && run == 0) begin
      run = 3;
    end
    match_len = $urandom_range(4, 60);
    offset = $urandom_range(1, (page_pos < 16384) ? page_pos : 16384);
    if ((fault & FAULT_OFFSET_BIG) != 0) begin
      offset = $urandom_range(16385, 32767);
    end
    if ((fault & FAULT_BEFORE_START) != 0) begin
      offset = page_pos + run + $urandom_range(1, 5);
    end
    bad_literal = (run > 0) ? $urandom_range(0, run - 1) : 0;
    limit = page_pos;
    if (fault == FAULT_LITERAL_OVER) begin
      limit = page_pos + bad_literal;
    end
    add_token(run, match_len, offset, fault, bad_literal);
    for (int k = 0; k < 10; k++) begin
      add_random_token(PAGE_SIZE, 16384);
    end
    split_chunks(20000, 32768);
    return limit;
  endfunction

  // Expected status of a faulty token, in the format's decoding order
  function automatic int fault_status(input int fault);
    if ((fault & FAULT_TOKEN_OVER) != 0) return 3;
    if ((fault & FAULT_CLASS_15) != 0) return 4;
    if ((fault & FAULT_PASSING) != 0) return 5;
    if ((fault & (FAULT_OFFSET_BIG | FAULT_BEFORE_START)) != 0) return 4;
    return 3;
  endfunction

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    int faults [$];
    sweep_offsets.push_back(1);
    sweep_offsets.push_back(15);
    for (int offset = 16; offset <= 130; offset++) begin
      sweep_offsets.push_back(offset);
    end

    page_name = "reset";
    expect_limit = PAGE_SIZE;
    status_seen = 1'b1;
    wait_cycles(20);
    rst_n <= 1'b1;
    wait_cycles(5);
    status_seen = 1'b0;

    // Offset sweep, free credits then credit stalls
    credit_mode = 0;
    while (sweep_index < sweep_offsets.size() * 16) begin
      plan_sweep_page();
      run_page($sformatf("sweep %0d", sweep_index), 0, 0, 0, 0);
      credit_mode = 1;
    end

    credit_mode = 0;
    plan_hazard_page();
    run_page("hazard", 0, 0, 0, 0);
    credit_mode = 1;
    plan_hazard_page();
    run_page("hazard, stalls", 0, 0, 0, 0);

    credit_mode = 0;
    plan_queue_page();
    run_page("write queue", 0, 0, 0, 0);
    credit_mode = 1;
    plan_queue_page();
    run_page("write queue, stalls", 0, 0, 0, 0);

    credit_mode = 0;
    plan_far_page();
    run_page("far offsets", 0, 0, 0, 0);

    credit_mode = 1;
    supply_slow = 1;
    plan_random_page(1, 3000);
    run_page("random, small chunks", 0, 0, 0, 0);
    supply_slow = 0;
    plan_random_page(8000, 32768);
    run_page("random, stalls", 0, 0, 0, 0);
    credit_mode = 0;
    plan_random_page(32768, 32768);
    run_page("random", 0, 0, 0, 0);

    // Aborts in mid page, some while lines wait for credit
    for (int k = 0; k < 12; k++) begin
      credit_mode = k & 1;
      plan_random_page(4000, 32768);
      run_page($sformatf("abort %0d", k), $urandom_range(1, (k < 4) ? 200 : 12000), 6, 0, 0);
    end
    credit_mode = 1;
    run_page("abort before chunks", -1, 1, 0, 0);
    plan_random_page(32768, 32768);
    run_page("random after aborts", 0, 0, 0, 0);

    // Abort while the sequencer waits for line credits, and while the status
    // line waits for one
    freeze_fill_check = 1'b1;
    for (int k = 0; k < 4; k++) begin
      credit_mode = 0;
      plan_random_page(8000, 32768);
      freeze_from = cycle + 40 + $urandom_range(0, 3000);
      freeze_until = freeze_from + 300 + 400 * k;
      run_page($sformatf("abort in credit stall %0d", k), int'(freeze_from - cycle) + 200, 6, 0, 0);
      if (u_line_asm.page_state != 2'd0) begin
        fail("page not idle");
      end
    end
    freeze_fill_check = 1'b0;
    if (freeze_fill_count != 4) begin
      fail($sformatf("%0d of 4 credit stalls checked", freeze_fill_count));
    end

    // Reset in mid page, then a page from the first cycle after the reset
    for (int k = 0; k < 3; k++) begin
      credit_mode = 1;
      plan_random_page(8000, 32768);
      reset_at = cycle + 100 + $urandom_range(0, 8000);
      run_page($sformatf("reset %0d", k), 0, 0, 0, 0);
      plan_random_page(8000, 32768);
      run_page($sformatf("after reset %0d", k), 0, 0, 0, 0);
    end

    // Faults found by the sequencer
    faults = '{FAULT_TOKEN_OVER, FAULT_CLASS_15, FAULT_OFFSET_BIG, FAULT_BEFORE_START,
               FAULT_LITERAL_OVER, FAULT_TOKEN_OVER | FAULT_OFFSET_BIG,
               FAULT_CLASS_15 | FAULT_LITERAL_OVER, FAULT_BEFORE_START | FAULT_LITERAL_OVER};
    foreach (faults[k]) begin
      int limit;
      credit_mode = k & 1;
      limit = plan_fault_page(faults[k]);
      run_page($sformatf("fault %0d", faults[k]), 0, 0, fault_status(faults[k]), limit);
    end

    // Length mismatch: the last token of the first chunk passes its length
    for (int k = 0; k < 4; k++) begin
      int limit;
      int fault;
      int offset;
      page_reset();
      fill_random($urandom_range(100, 20000));
      fault = FAULT_PASSING;
      offset = $urandom_range(1, page_pos);
      if (k == 2) begin
        fault = FAULT_PASSING | FAULT_OFFSET_BIG;
        offset = 20000;
      end else if (k == 3) begin
        fault = FAULT_PASSING | FAULT_CLASS_15;
      end
      limit = page_pos;
      add_token($urandom_range(0, 5), $urandom_range(4, 40), offset, fault);
      chunk_first_token.push_back(0);
      chunk_token_count.push_back(tokens.size());
      chunk_length.push_back(page_pos);
      credit_mode = k & 1;
      run_page($sformatf("length mismatch %0d", k), 0, 0, fault_status(fault), limit);
    end

    credit_mode = 1;
    plan_random_page(2000, 32768);
    run_page("random, last", 0, 0, 0, 0);

    $display("pieces %0d, from flops %0d, hold (queue full) %0d, hold (ahead) %0d, queue full cycles %0d",
             count_pieces, count_flop_source, count_hold_full, count_hold_ahead, count_queue_full);
    $display("tokens ending in consecutive cycles %0d", count_token_pairs);
    $display("pages ok %0d, aborted %0d, errors %0d", page_count_ok, page_count_abort, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
