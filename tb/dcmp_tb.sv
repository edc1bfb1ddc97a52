// ============================================================================
// dcmp_tb.sv : self-checking top-level testbench
// ============================================================================

module dcmp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes, codes and register map
  // ==========================================================================

  localparam int LANES          = 6;
  localparam int PAGE_BEATS     = 2048;
  localparam int QUEUE_DEPTH    = 4;
  localparam int LANE_SLOTS     = 2;
  localparam int READ_LATENCY   = 64;
  localparam int CORE_RESET_MIN = 16;
  localparam int APB_RESET_MIN  = 4;

  localparam int SOURCE_WORDS   = 1 << 18;
  localparam int EXPECT_WORDS   = 1 << 18;
  localparam int MAX_CASES      = 1024;
  localparam int INDEX_WORDS    = 1 + 5 * MAX_CASES;
  localparam int MAX_PAGES      = 4096;
  localparam int MAX_LIVE       = 64;
  localparam int BEAT_DEPTH     = 64;
  localparam int MAX_ERRORS     = 100;
  localparam longint HOLD_FOREVER = 64'h0FFF_FFFF_FFFF_FFFF;

  // Pages built by the bench lie in the upper half of both images
  localparam int BUILT_SOURCE   = SOURCE_WORDS / 2;
  localparam int BUILT_EXPECT   = EXPECT_WORDS / 2;
  localparam int BUILD_BYTES    = 1 << 18;
  localparam int STREAM_BYTES   = 1 << 16;
  localparam int PAGE_BYTES     = 65536;

  localparam int STATE_PLANNED  = 0;
  localparam int STATE_LIVE     = 1;
  localparam int STATE_DONE     = 2;
  localparam int STATE_ABORTED  = 3;

  localparam int STATUS_OK           = 0;
  localparam int STATUS_OVERRUN      = 3;
  localparam int STATUS_BAD_OFFSET   = 4;
  localparam int STATUS_LEN_MISMATCH = 5;
  localparam int STATUS_BUS_ERROR    = 6;

  // Cycle model of the specification, section 2.9
  localparam int MODEL_BUILD      = 260;
  localparam int MODEL_PAGE_START = 20;
  localparam real CYCLE_TOLERANCE = 5.0;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_PAGES_OK   = 12'h014;
  localparam logic [11:0] REG_PAGES_ERR  = 12'h018;
  localparam logic [11:0] REG_LAST_ERROR = 12'h01C;

  localparam logic [31:0] ID_VALUE       = 32'h4443_0100;
  localparam logic [7:0]  LANES_PRESENT  = 8'((1 << LANES) - 1);
  localparam logic [31:0] CTRL_RESET     = {16'h0000, LANES_PRESENT, 8'h01};
  localparam logic [31:0] CTRL_FIELDS    = {16'h0000, LANES_PRESENT, 8'h03};

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic             clk_core;
  logic             rst_core_n;
  logic             pclk;
  logic             presetn;

  logic             desc_valid;
  logic             desc_ready;
  logic [39:0]      desc_src;
  logic [19:0]      desc_len;
  logic [39:0]      desc_dst;
  logic             desc_port;

  logic             m_axi_arvalid;
  logic             m_axi_arready;
  logic [39:0]      m_axi_araddr;
  logic [4:0]       m_axi_arid;
  logic [7:0]       m_axi_arlen;
  logic [2:0]       m_axi_arsize;
  logic [1:0]       m_axi_arburst;
  logic             m_axi_rvalid;
  logic             m_axi_rready;
  logic [255:0]     m_axi_rdata;
  logic [4:0]       m_axi_rid;
  logic [1:0]       m_axi_rresp;
  logic             m_axi_rlast;

  logic             fill0_valid;
  logic             fill0_ready;
  logic [255:0]     fill0_data;
  logic [39:0]      fill0_addr;
  logic             fill0_last;
  logic [2:0]       fill0_status;
  logic             fill1_valid;
  logic             fill1_ready;
  logic [255:0]     fill1_data;
  logic [39:0]      fill1_addr;
  logic             fill1_last;
  logic [2:0]       fill1_status;

  logic             apb_psel;
  logic             apb_penable;
  logic             apb_pwrite;
  logic [11:0]      apb_paddr;
  logic [31:0]      apb_pwdata;
  logic [3:0]       apb_pstrb;
  logic [2:0]       apb_pprot;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic             irq;

  logic [LANES+1:0] scan_out;

  dcmp_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_src      (desc_src),
    .desc_len      (desc_len),
    .desc_dst      (desc_dst),
    .desc_port     (desc_port),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .fill0_valid   (fill0_valid),
    .fill0_ready   (fill0_ready),
    .fill0_data    (fill0_data),
    .fill0_addr    (fill0_addr),
    .fill0_last    (fill0_last),
    .fill0_status  (fill0_status),
    .fill1_valid   (fill1_valid),
    .fill1_ready   (fill1_ready),
    .fill1_data    (fill1_data),
    .fill1_addr    (fill1_addr),
    .fill1_last    (fill1_last),
    .fill1_status  (fill1_status),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ({(LANES + 2){1'b0}}),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_list;
  string       test_name;
  int          seed;
  real         period_ns;
  logic        bench_ready = 1'b0;
  longint      cycle;
  longint      pclk_cycle;
  int          error_count;
  logic [63:0] random_state;
  logic        run_ended = 1'b0;
  logic        end_requested = 1'b0;

  // Reset tracking
  logic        core_reset_seen;
  logic        apb_reset_seen;
  int          presetn_low_edges;
  logic [7:0]  reset_fault_reported;
  logic        reads_open;

  // Case set
  string        case_set;
  int           case_count;
  logic [31:0]  case_src      [MAX_CASES];
  logic [31:0]  case_len      [MAX_CASES];
  int           case_status   [MAX_CASES];
  logic [31:0]  case_expect   [MAX_CASES];
  int           case_cycles   [MAX_CASES];
  logic [255:0] source_mem    [SOURCE_WORDS];
  logic [255:0] expect_mem    [EXPECT_WORDS];
  logic [31:0]  index_mem     [INDEX_WORDS];
  int           case_prefix   [MAX_CASES];
  int           case_exact_beats [MAX_CASES];
  int           good_cases    [$];
  int           error_cases   [$];

  // Page builder
  logic [7:0]   build_bytes   [BUILD_BYTES];
  int           build_size;
  logic [7:0]   build_output  [PAGE_BYTES];
  int           build_position;
  logic [7:0]   stream_data   [3][STREAM_BYTES];
  int           stream_bytes  [3];
  logic [7:0]   stream_acc    [3];
  int           stream_acc_bits [3];
  int           code_length   [2][256];
  logic [9:0]   code_value    [2][256];
  int           code_count    [2][10];
  logic [7:0]   code_list     [2][256];
  int           code_listed   [2];
  int           chunk_literals;
  int           build_chunks;
  int           build_tokens;
  int           build_pieces;
  int           build_literal_total;
  int           built_source_next;
  int           built_expect_next;

  // Segments of the built pages, and the bytes that their streams use
  int           chunk_tail;
  int           segment_case   [$];
  int           segment_stream [$];
  int           segment_start  [$];
  int           segment_used   [$];
  int           segment_end    [$];

  // Page instances
  int           page_count;
  int           page_case           [MAX_PAGES];
  logic [39:0]  page_src            [MAX_PAGES];
  logic [19:0]  page_len            [MAX_PAGES];
  logic [39:0]  page_dst            [MAX_PAGES];
  logic         page_port           [MAX_PAGES];
  int           page_state          [MAX_PAGES];
  int           page_expect_status  [MAX_PAGES];
  int           page_lane           [MAX_PAGES];
  int           page_beats          [MAX_PAGES];
  int           page_outstanding    [MAX_PAGES];
  longint       page_accept_cycle   [MAX_PAGES];
  longint       page_first_ar_cycle [MAX_PAGES];
  longint       page_done_cycle     [MAX_PAGES];
  int           page_status_seen    [MAX_PAGES];
  int           page_inject_stream  [MAX_PAGES];
  int           page_inject_beat    [MAX_PAGES];
  int           page_stream_beats   [MAX_PAGES][4];
  int           page_next_on_lane   [MAX_PAGES];
  int           page_mismatches     [MAX_PAGES];
  int           page_stray_beats    [MAX_PAGES];
  int           page_requests       [MAX_PAGES][4];
  logic         page_either_end     [MAX_PAGES];
  int           page_late_requests  [MAX_PAGES];
  int           page_unused_bursts  [MAX_PAGES];
  int           unused_by_segment   [int];
  int           lane_latest         [LANES];

  int           live_ids [MAX_LIVE];
  int           live_count;

  // Descriptor source
  int           pending_ids [MAX_PAGES];
  int           pending_head;
  int           pending_tail;
  int           desc_current;
  int           desc_gap_percent;
  longint       first_accept_cycle;
  realtime      first_accept_time;
  int           accepted_total;

  // AXI read subordinate
  int           beat_page  [32][BEAT_DEPTH];
  logic [39:0]  beat_addr  [32][BEAT_DEPTH];
  longint       beat_ready [32][BEAT_DEPTH];
  longint       beat_issued [32][BEAT_DEPTH];
  int           beat_hold  [32][BEAT_DEPTH];
  logic         beat_last  [32][BEAT_DEPTH];
  int           beat_head  [32];
  int           beat_count [32];
  int           beats_outstanding;
  int           read_current_id;
  int           latency_min;
  int           latency_max;
  int           arready_percent;
  int           rgap_percent;
  logic         ar_waiting;
  logic [39:0]  ar_hold_addr;
  logic [4:0]   ar_hold_id;
  int           stream_bursts [4];

  // One burst held back until the test releases its two beats
  int           hold_page;
  int           hold_stream;
  int           hold_burst;
  longint       hold_release [2];
  int           ar_total;
  int           r_total;

  // Fill sinks
  int           fill_mode          [2];
  int           fill_ready_percent [2];
  int           fill_run           [2];
  logic         fill_stalling      [2];
  int           fill_stall_min     [2];
  int           fill_stall_max     [2];
  int           fill_open          [2];
  int           fill_period        [2];
  longint       fill_beats         [2];
  longint       last_beat_cycle;
  realtime      last_beat_time;
  longint       last_progress_cycle;
  int           watchdog_cycles;
  longint       cycle_limit;

  // Register model
  int           pages_ok_count;
  int           pages_err_count;
  int           total_ok;
  int           total_err;
  int           total_aborted;
  logic         irq_done_seen;
  logic         irq_err_seen;
  logic [31:0]  reg_ctrl;
  logic [31:0]  reg_irq_enable;
  logic         last_error_valid;
  logic [31:0]  last_error_value;
  logic [31:0]  previous_error_value;
  longint       last_error_cycle;
  longint       previous_error_cycle;
  longint       last_ok_end_cycle;
  longint       last_err_end_cycle;

  // APB driver
  logic         apb_request = 1'b0;
  logic         apb_request_align;
  logic         apb_request_write;
  logic [11:0]  apb_request_address;
  logic [31:0]  apb_request_wdata;
  logic [31:0]  apb_result_rdata;
  logic         apb_result_error;
  logic         apb_result_dropped;
  int           apb_waited;
  int           apb_timeout_pclk;

  // Register check process
  logic         check_request = 1'b0;
  string        check_phase;
  logic [31:0]  check_rdata;
  logic         check_error;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench keeps its own generator so that a run repeats exactly whatever
  // seed the simulator gives $urandom
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // Every stop goes through one process, so the summary exists once
  function automatic void end_run();
    end_requested = 1'b1;
  endfunction

  always @(posedge end_requested) begin
    run_ended = 1'b1;
`ifdef DCMP_RTL_PROBES
    report_probes();
`endif
    $display("BENCH SUMMARY test %s seed %0d cycles %0d pages %0d ok %0d error %0d aborted %0d read bursts %0d beats %0d, fill beats %0d+%0d, errors %0d",
             test_list, seed, cycle, page_count, total_ok, total_err, total_aborted,
             ar_total, r_total, fill_beats[0], fill_beats[1], error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= MAX_ERRORS) begin
      $display("BENCH ERROR %0t cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  always @(error_count) begin
    if (error_count >= MAX_ERRORS && !end_requested) begin
      $display("BENCH ERROR too many errors, run stopped");
      end_requested = 1'b1;
    end
  end

  function automatic void note(input string message);
    $display("BENCH NOTE  %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // ==========================================================================
  // Case set
  // ==========================================================================

  // A missing or short file leaves a marker word in place, which fails the
  // run, because the simulator only warns about it
  task automatic load_cases(input string name);
    string        directory;
    int           expect_words;
    logic [255:0] marker;
    directory = {"tests/cases/", name, "/"};
    case_set  = name;
    built_source_next = BUILT_SOURCE;
    built_expect_next = BUILT_EXPECT;
    marker    = {8{32'hA5C3_0F69}};
    good_cases.delete();
    error_cases.delete();
    segment_case.delete();
    segment_stream.delete();
    segment_start.delete();
    segment_used.delete();
    segment_end.delete();
    index_mem[0] = 32'd0;
    $readmemh({directory, "index.hex"}, index_mem);
    case_count = int'(index_mem[0]);
    if (case_count <= 0 || case_count > MAX_CASES) begin
      fail($sformatf("case set %s: index.hex missing or holding %0d pages", name, case_count));
      end_run();
      case_count = 0;
      return;
    end
    expect_words = 0;
    for (int k = 0; k < case_count; k++) begin
      case_src[k]    = index_mem[1 + 5*k];
      case_len[k]    = index_mem[2 + 5*k];
      case_status[k] = int'(index_mem[3 + 5*k]);
      case_expect[k] = index_mem[4 + 5*k] * PAGE_BEATS;
      case_cycles[k] = int'(index_mem[5 + 5*k]);
      case_prefix[k] = -1;
      case_exact_beats[k] = -1;
      if (case_src[k][5:0] != 6'd0 || case_len[k] == 0 || case_len[k] > 32'hFFFFF
          || ((case_src[k] + case_len[k] + 63) >> 5) > BUILT_SOURCE || case_status[k] > 6) begin
        fail($sformatf("case %s/%0d has a bad index entry", name, k));
        end_run();
        return;
      end
      if (case_status[k] == STATUS_OK) begin
        good_cases.push_back(k);
        if (int'(case_expect[k]) + PAGE_BEATS > expect_words) begin
          expect_words = int'(case_expect[k]) + PAGE_BEATS;
        end
      end else begin
        error_cases.push_back(k);
      end
    end
    if (expect_words > BUILT_EXPECT) begin
      fail($sformatf("case set %s needs %0d expected words", name, expect_words));
      end_run();
      return;
    end
    for (int k = 0; k < case_count; k++) begin
      source_mem[(case_src[k] + case_len[k] - 1) >> 5] = marker;
    end
    $readmemh({directory, "source.hex"}, source_mem);
    for (int k = 0; k < case_count; k++) begin
      if (source_mem[(case_src[k] + case_len[k] - 1) >> 5] === marker) begin
        fail($sformatf("case set %s: source.hex missing or short of page %0d", name, k));
        end_run();
        return;
      end
    end
    if (good_cases.size() > 0) begin
      expect_mem[expect_words - 1] = marker;
      $readmemh({directory, "expect.hex"}, expect_mem);
      if (expect_mem[expect_words - 1] === marker) begin
        fail($sformatf("case set %s: expect.hex missing or short", name));
        end_run();
        return;
      end
    end
    note($sformatf("case set %s: %0d pages, %0d good, %0d with errors",
                   name, case_count, good_cases.size(), error_cases.size()));
  endtask

  // Cases ordered by the model's cycle count, fastest first
  function automatic void sort_by_cycles(ref int list [$]);
    int value;
    for (int i = 1; i < list.size(); i++) begin
      value = list[i];
      for (int j = i; j > 0; j--) begin
        if (case_cycles[list[j-1]] > case_cycles[value]) begin
          list[j] = list[j-1];
          list[j-1] = value;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Pages built by the bench
  // ==========================================================================

  // The bench writes its own pages in the layout of the format document where
  // the case sets hold no example: particular code tables, tokens and faults.
  // A recipe lists the page's chunks and tokens in a plan, one function then
  // writes the streams, and the page joins the loaded set as one more case
  // with its decoded bytes, its status, the bytes decoded before its error
  // and its count by the cycle model.

  // Bits of one stream, first bit in bit 7 of each byte
  function automatic void put_bits(input int stream, input logic [31:0] value, input int count);
    logic [39:0] bits;
    int          held;
    bits = {32'd0, stream_acc[stream]};
    held = stream_acc_bits[stream] + count;
    bits = (bits << count) | 40'(value & 32'((33'd1 << count) - 33'd1));
    while (held >= 8) begin
      held = held - 8;
      if (stream_bytes[stream] >= STREAM_BYTES) begin
        fail("built stream longer than the bench holds");
        return;
      end
      stream_data[stream][stream_bytes[stream]] = 8'(bits >> held);
      stream_bytes[stream] = stream_bytes[stream] + 1;
    end
    stream_acc[stream] = 8'(bits & ((40'd1 << held) - 40'd1));
    stream_acc_bits[stream] = held;
  endfunction

  // Codes: table 0 literals, table 1 tokens
  function automatic void code_clear(input int table_index);
    for (int s = 0; s < 256; s++) begin
      code_length[table_index][s] = 0;
    end
  endfunction

  // Canonical order (format document, section 3): shorter codes first, each
  // length in ascending symbol value, codes counted up from all zeros
  function automatic void code_finish(input int table_index);
    int         kraft;
    int         previous;
    int         length;
    logic [9:0] code;
    kraft = 0;
    code_listed[table_index] = 0;
    for (int l = 1; l <= 10; l++) begin
      code_count[table_index][l-1] = 0;
      for (int s = 0; s < 256; s++) begin
        if (code_length[table_index][s] == l) begin
          code_list[table_index][code_listed[table_index]] = 8'(s);
          code_listed[table_index] = code_listed[table_index] + 1;
          code_count[table_index][l-1] = code_count[table_index][l-1] + 1;
          kraft = kraft + (1 << (10 - l));
        end
      end
    end
    if (kraft != 1024) begin
      fail($sformatf("built code %0d is not complete (Kraft sum %0d)", table_index, kraft));
    end
    code = 10'd0;
    previous = 0;
    for (int i = 0; i < code_listed[table_index]; i++) begin
      length = code_length[table_index][code_list[table_index][i]];
      if (i > 0) begin
        code = (code + 10'd1) << (length - previous);
      end
      code_value[table_index][code_list[table_index][i]] = code;
      previous = length;
    end
  endfunction

  function automatic void put_code(input int stream, input int table_index, input int symbol);
    if (code_length[table_index][symbol] == 0) begin
      fail($sformatf("built page uses symbol %h outside code %0d", symbol, table_index));
      return;
    end
    put_bits(stream, 32'(code_value[table_index][symbol]), code_length[table_index][symbol]);
  endfunction

  function automatic int random_literal();
    return int'(code_list[0][random_below(code_listed[0])]);
  endfunction

  // A literal of the chunk: even ones on stream A, odd ones on stream B
  function automatic void put_literal(input int symbol);
    put_code(chunk_literals % 2, 0, symbol);
    chunk_literals = chunk_literals + 1;
    build_output[build_position % PAGE_BYTES] = 8'(symbol);
    build_position = build_position + 1;
    build_literal_total = build_literal_total + 1;
  endfunction

  // One token (format document, section 5). Its literals are drawn from the
  // literal code and its match is copied. A token that is not applied is
  // written to the stream and leaves the output alone.
  function automatic void put_token(input int symbol, input int offset, input int run, input int length,
                                    input logic apply);
    int offset_class;
    int run_class;
    int match_class;
    int step;
    offset_class = symbol >> 4;
    run_class    = (symbol >> 2) & 3;
    match_class  = symbol & 3;
    if (run_class != run_class_of(run) || match_class != match_class_of(length)
        || (match_class != 0 && offset_class != offset_class_of(offset))) begin
      fail($sformatf("built token %h does not hold offset %0d, run %0d and length %0d", symbol, offset, run, length));
    end
    put_code(2, 1, symbol);
    if (match_class != 0) begin
      put_bits(2, 32'(offset - (1 << offset_class)), offset_class);
    end
    put_bits(2, 32'(run - ((run_class == 3) ? 6 : 2)), (run_class == 3) ? 8 : ((run_class == 2) ? 2 : 0));
    put_bits(2, 32'(length - ((match_class == 3) ? 24 : ((match_class == 2) ? 8 : 4))),
             (match_class == 3) ? 10 : ((match_class == 2) ? 4 : ((match_class == 1) ? 2 : 0)));
    build_tokens = build_tokens + 1;
    if (!apply) begin
      return;
    end
    for (int i = 0; i < run; i++) begin
      put_literal(random_literal());
    end
    if (match_class != 0) begin
      for (int i = 0; i < length; i++) begin
        build_output[build_position] = build_output[build_position - offset];
        build_position = build_position + 1;
      end
      step = (offset < 16) ? offset : 16;
      build_pieces = build_pieces + (length + step - 1) / step;
    end
  endfunction

  // Bytes of a tail, drawn from their place in the page so that a page with
  // tails keeps the literals of its twin without them
  function automatic logic [7:0] filler_byte(input int place);
    logic [31:0] value;
    value = 32'(place) * 32'h9E37_79B1;
    value = value ^ (value >> 15);
    value = value * 32'h85EB_CA6B;
    return value[23:16];
  endfunction

  // Chunk header and segments. A stated length of 0 is the stream's own
  // length, one above 0 is taken as it is, and one below 0 is added to the
  // stream's own length, so that a fault can cut a stream short. A chunk
  // with a tail states that many bytes more than each stream uses, and the
  // tail holds random bytes. Other bytes past a stated length are zero.
  function automatic void put_chunk(input int clen, input int stated_a, input int stated_b, input int stated_t);
    int stated [3];
    int extent;
    stated[0] = stated_a;
    stated[1] = stated_b;
    stated[2] = stated_t;
    for (int x = 0; x < 3; x++) begin
      if (stream_acc_bits[x] != 0) begin
        put_bits(x, 32'd0, 8 - stream_acc_bits[x]);
      end
      if (stated[x] <= 0) begin
        stated[x] = stream_bytes[x] + stated[x] + chunk_tail;
      end
    end
    extent = 64;
    for (int x = 0; x < 3; x++) begin
      extent = extent + int'(round_up_64(40'(stated[x])));
    end
    if (build_size + extent > BUILD_BYTES) begin
      fail("built page longer than the bench holds");
      return;
    end
    for (int i = 0; i < 64; i++) begin
      build_bytes[build_size + i] = 8'd0;
    end
    for (int b = 0; b < 4; b++) begin
      build_bytes[build_size + b]      = 8'(clen >> (8 * b));
      build_bytes[build_size + 4 + b]  = 8'(stated[0] >> (8 * b));
      build_bytes[build_size + 8 + b]  = 8'(stated[1] >> (8 * b));
      build_bytes[build_size + 12 + b] = 8'(stated[2] >> (8 * b));
    end
    build_size = build_size + 64;
    for (int x = 0; x < 3; x++) begin
      extent = int'(round_up_64(40'(stated[x])));
      for (int i = 0; i < extent; i++) begin
        if (i < stated[x] && i < stream_bytes[x]) begin
          build_bytes[build_size + i] = stream_data[x][i];
        end else if (i < stated[x] && chunk_tail > 0) begin
          build_bytes[build_size + i] = filler_byte(build_size + i);
        end else begin
          build_bytes[build_size + i] = 8'd0;
        end
      end

      // Segment map, under the index that the page will get
      segment_case.push_back(case_count);
      segment_stream.push_back(x + 1);
      segment_start.push_back(build_size);
      segment_used.push_back((stream_bytes[x] < stated[x]) ? stream_bytes[x] : stated[x]);
      segment_end.push_back(build_size + extent);
      build_size = build_size + extent;
    end
    build_chunks = build_chunks + 1;
  endfunction

  // Plan of a page
  localparam int PLAN_CHUNK   = 0;
  localparam int PLAN_TOKEN   = 1;
  localparam int PLAN_LITERAL = 2;
  localparam int PLAN_END     = 3;
  localparam int PLAN_SOURCE  = 4;
  localparam int PLAN_TAIL    = 5;

  typedef struct packed {
    logic [2:0]  kind;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic        apply;
  } plan_step_t;

  plan_step_t plan [$];
  int         plan_position;
  int         plan_chunk_base;

  function automatic void plan_clear();
    plan.delete();
    plan_position = 0;
    plan_chunk_base = 0;
  endfunction

  function automatic void plan_add(input int kind, input int a, input int b, input int c, input int d,
                                   input logic apply);
    plan_step_t item;
    item.kind  = 3'(kind);
    item.a     = 32'(a);
    item.b     = 32'(b);
    item.c     = 32'(c);
    item.d     = 32'(d);
    item.apply = apply;
    plan.push_back(item);
  endfunction

  function automatic void plan_chunk();
    plan_chunk_base = plan_position;
    plan_add(PLAN_CHUNK, 0, 0, 0, 0, 1'b1);
  endfunction

  function automatic void plan_token(input int symbol, input int offset, input int run, input int length,
                                     input logic apply);
    plan_add(PLAN_TOKEN, symbol, offset, run, length, apply);
    if (apply) begin
      plan_position = plan_position + run + ((symbol & 3) != 0 ? length : 0);
    end
  endfunction

  function automatic void plan_literal(input int symbol);
    plan_add(PLAN_LITERAL, symbol, 0, 0, 0, 1'b1);
    plan_position = plan_position + 1;
  endfunction

  function automatic void plan_end(input int clen, input int stated_a, input int stated_b, input int stated_t);
    plan_add(PLAN_END, clen, stated_a, stated_b, stated_t, 1'b1);
  endfunction

  // Bytes stated past the used end of every stream of the next chunk to end
  function automatic void plan_tail(input int bytes);
    plan_add(PLAN_TAIL, bytes, 0, 0, 0, 1'b1);
  endfunction

  // Token classes
  function automatic int run_class_of(input int run);
    if (run <= 1) begin
      return run;
    end else if (run <= 5) begin
      return 2;
    end
    return 3;
  endfunction

  function automatic int match_class_of(input int length);
    if (length == 0) begin
      return 0;
    end else if (length <= 7) begin
      return 1;
    end else if (length <= 23) begin
      return 2;
    end
    return 3;
  endfunction

  function automatic int offset_class_of(input int offset);
    int oc;
    oc = 0;
    while ((2 << oc) <= offset) begin
      oc = oc + 1;
    end
    return oc;
  endfunction

  function automatic void plan_sequence(input int offset, input int run, input int length);
    int symbol;
    symbol = run_class_of(run) << 2;
    if (length != 0) begin
      symbol = symbol | (offset_class_of(offset) << 4) | match_class_of(length);
    end
    plan_token(symbol, offset, run, length, 1'b1);
  endfunction

  // Matches at one offset up to a page position
  function automatic void plan_copies_at(input int target, input int offset);
    int length;
    while (plan_position < target) begin
      length = target - plan_position;
      if (length > 1047) begin
        length = (length - 1047 >= 24) ? 1047 : length - 24;
      end
      plan_token((offset_class_of(offset) << 4) | 3, offset, 0, length, 1'b1);
    end
  endfunction

  function automatic void plan_copies(input int target);
    plan_copies_at(target, 16);
  endfunction

  // Matches of whole lines at one offset up to a page position, from a
  // position at the start of a line
  function automatic void plan_line_copies_at(input int target, input int offset);
    int length;
    while (plan_position < target) begin
      length = target - plan_position;
      if (length > 1040) begin
        length = (length - 1040 >= 32) ? 1040 : length - 32;
      end
      plan_token((offset_class_of(offset) << 4) | 3, offset, 0, length, 1'b1);
    end
  endfunction

  // Chunk of pseudo-random tokens up to its length, in the mixed token
  // code. Matches reach back 16 to 31 bytes, or 2 to 15 bytes.
  function automatic void plan_random_chunk(input int clen);
    int left;
    int pick;
    int run;
    int length;
    int offset;
    plan_chunk();
    left = clen;
    while (left > 0) begin
      pick = random_below(100);
      run = 0;
      length = 0;
      offset = 16 + random_below(16);
      if (plan_position < 32) begin
        run = (left < 32) ? left : 32;
      end else if (pick < 35 && left >= 24) begin
        length = random_range(24, (left < 1047) ? left : 1047);
      end else if (pick < 45 && left >= 6) begin
        run = random_range(6, (left < 40) ? left : 40);
      end else if (pick < 55 && left >= 8) begin
        run = 1;
        length = random_range(4, 7);
      end else if (pick < 65 && left >= 29) begin
        run = random_range(2, 5);
        length = random_range(24, (left - run < 200) ? left - run : 200);
      end else if (pick < 70) begin
        plan_token(8'hE4, 0, 1, 0, 1'b1);
        left = left - 1;
        continue;
      end else if (pick < 75) begin
        plan_token(8'hF4, 0, 1, 0, 1'b1);
        left = left - 1;
        continue;
      end else if (pick < 80) begin
        plan_token(8'h00, 0, 0, 0, 1'b1);
        continue;
      end else if (pick < 92 && left >= 24) begin
        offset = random_range(2, 15);
        length = random_range(24, (left < 64) ? left : 64);
      end else begin
        run = 1;
      end
      plan_sequence(offset, run, length);
      left = left - run - length;
    end
    plan_end(clen, 0, 0, 0);
  endfunction

  // A chunk of literals and copies only, around a fault
  function automatic void plan_plain_chunk(input int clen);
    plan_chunk();
    if (plan_position == 0) begin
      plan_token(8'h0C, 0, 32, 0, 1'b1);
    end
    plan_copies(plan_chunk_base + clen);
    plan_end(clen, 0, 0, 0);
  endfunction

  // Writes the planned page and adds it to the loaded set. A good page keeps
  // its output, an error page the bytes decoded before its error (prefix).
  // A source length of 0 is the page's own.
  function automatic void write_page(input int status, input int prefix, input int length, output int case_index);
    int         chunks;
    int         model_output;
    int         model_token;
    plan_step_t item;
    logic [255:0] word;
    for (int i = 0; i < 64; i++) begin
      build_bytes[i] = 8'd0;
    end
    build_size = 64;
    build_position = 0;
    build_chunks = 0;
    chunk_tail = 0;
    build_tokens = 0;
    build_pieces = 0;
    build_literal_total = 0;
    chunks = 0;
    for (int i = 0; i < plan.size(); i++) begin
      item = plan[i];
      case (int'(item.kind))
        PLAN_CHUNK: begin
          for (int x = 0; x < 3; x++) begin
            stream_bytes[x] = 0;
            stream_acc[x] = 8'd0;
            stream_acc_bits[x] = 0;
          end
          chunk_literals = 0;
          for (int t = 0; t < 2; t++) begin
            for (int l = 0; l < 10; l++) begin
              put_bits(2 * t, 32'(code_count[t][l]), 8);
            end
            for (int k = 0; k < code_listed[t]; k++) begin
              put_bits(2 * t, 32'(code_list[t][k]), 8);
            end
          end
        end
        PLAN_TOKEN: begin
          put_token(int'(item.a), int'(item.b), int'(item.c), int'(item.d), item.apply);
        end
        PLAN_LITERAL: begin
          put_literal(int'(item.a));
        end
        PLAN_TAIL: begin
          chunk_tail = int'(item.a);
        end
        PLAN_END: begin
          put_chunk(int'(item.a), int'(item.b), int'(item.c), int'(item.d));
          chunk_tail = 0;
          chunks = chunks + 1;
        end
        default: begin
          length = build_size;
        end
      endcase
    end

    // Page header
    build_bytes[0] = 8'h44;
    build_bytes[1] = 8'h43;
    build_bytes[2] = 8'h4D;
    build_bytes[3] = 8'h50;
    build_bytes[4] = 8'(chunks);
    build_bytes[10] = 8'h01;

    // Case entry
    case_index = case_count;
    if (case_count >= MAX_CASES || built_source_next + (build_size + 31) / 32 + 2 > SOURCE_WORDS
        || built_expect_next + PAGE_BEATS > EXPECT_WORDS) begin
      fail("more built pages than the bench holds");
      end_run();
      return;
    end
    for (int w = 0; w < (build_size + 31) / 32; w++) begin
      for (int b = 0; b < 32; b++) begin
        word[8*b +: 8] = (32*w + b < build_size) ? build_bytes[32*w + b] : 8'd0;
      end
      source_mem[built_source_next + w] = word;
    end
    for (int w = 0; w < PAGE_BEATS; w++) begin
      for (int b = 0; b < 32; b++) begin
        word[8*b +: 8] = (32*w + b < build_position) ? build_output[32*w + b] : 8'd0;
      end
      expect_mem[built_expect_next + w] = word;
    end
    model_output = build_literal_total + build_pieces + MODEL_BUILD * build_chunks + MODEL_PAGE_START;
    model_token  = 2 * build_tokens + MODEL_BUILD * build_chunks;
    case_src[case_index]    = 32'(built_source_next * 32);
    case_len[case_index]    = 32'((length > 0) ? length : build_size);
    case_status[case_index] = status;
    case_expect[case_index] = 32'(built_expect_next);
    case_cycles[case_index] = (status == STATUS_OK) ? ((model_output > model_token) ? model_output : model_token) : 0;
    case_prefix[case_index] = (status == STATUS_OK) ? -1 : prefix;
    case_exact_beats[case_index] = (status == STATUS_OK || prefix < 0) ? -1 : prefix / 32;
    built_source_next = built_source_next + 2 * ((build_size + 63) / 64);
    built_expect_next = built_expect_next + PAGE_BEATS;
    case_count = case_count + 1;
  endfunction

  // ==========================================================================
  // Page instances
  // ==========================================================================

  function automatic logic [39:0] round_up_64(input logic [39:0] value);
    return (value + 40'd63) & ~40'd63;
  endfunction

  function automatic logic ranges_overlap(input logic [39:0] base_a, input logic [39:0] size_a,
                                          input logic [39:0] base_b, input logic [39:0] size_b);
    return (base_a < base_b + size_b) && (base_b < base_a + size_a);
  endfunction

  // Source and destination windows of live pages never overlap, so every
  // read and every beat names its page by address alone
  function automatic logic window_free(input int page, input logic [39:0] src, input logic [39:0] dst);
    int other;
    for (int i = 0; i < live_count; i++) begin
      other = live_ids[i];
      if (ranges_overlap(src, round_up_64(40'(page_len[page])), page_src[other], round_up_64(40'(page_len[other])))
          || ranges_overlap(dst, 40'h10000, page_dst[other], 40'h10000)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [39:0] random_address();
    logic [39:0] address;
    address = {random32()[7:0], random32()};
    address[5:0] = 6'd0;
    case (random_below(4))
      0: address[39:20] = 20'hFFFFF;
      1: address[31:16] = 16'hFFFF;
      default: ;
    endcase
    if (address > 40'hFF_FFE0_0000) begin
      address = address - 40'h20_0000;
    end
    return address;
  endfunction

  // A page gets its index when submitted and its addresses when offered
  task automatic submit_page(input int case_index, input int port, input int inject_stream, input int inject_beat);
    if (page_count >= MAX_PAGES) begin
      fail("too many pages in one run");
      end_run();
      return;
    end
    page_case[page_count]          = case_index;
    page_port[page_count]          = port[0];
    page_state[page_count]         = STATE_PLANNED;
    page_inject_stream[page_count] = inject_stream;
    page_inject_beat[page_count]   = inject_beat;
    page_either_end[page_count]    = 1'b0;
    pending_ids[pending_tail] = page_count;
    pending_tail = pending_tail + 1;
    page_count = page_count + 1;
  endtask

  task automatic plan_page(input int page);
    logic [39:0] src;
    logic [39:0] dst;
    page_len[page]            = case_len[page_case[page]][19:0];
    page_expect_status[page]  = (page_inject_stream[page] >= 0) ? STATUS_BUS_ERROR : case_status[page_case[page]];
    page_lane[page]           = -1;
    page_beats[page]          = 0;
    page_outstanding[page]    = 0;
    page_accept_cycle[page]   = -1;
    page_first_ar_cycle[page] = -1;
    page_done_cycle[page]     = -1;
    page_status_seen[page]    = -1;
    page_next_on_lane[page]   = -1;
    page_mismatches[page]     = 0;
    page_stray_beats[page]    = 0;
    page_late_requests[page]  = 0;
    page_unused_bursts[page]  = 0;
    for (int s = 0; s < 4; s++) begin
      page_stream_beats[page][s] = 0;
      page_requests[page][s] = 0;
    end
    src = 40'd0;
    dst = 40'd0;
    for (int attempt = 0; attempt < 100; attempt++) begin
      src = random_address();
      dst = random_address();
      if (window_free(page, src, dst)) begin
        break;
      end
    end
    page_src[page] = src;
    page_dst[page] = dst;
  endtask

  task automatic submit(input int case_index, input int port);
    submit_page(case_index, port, -1, 0);
  endtask

  task automatic live_add(input int page);
    if (live_count >= MAX_LIVE) begin
      fail("more live pages than the bench can track");
      return;
    end
    live_ids[live_count] = page;
    live_count = live_count + 1;
  endtask

  task automatic live_remove(input int page);
    for (int i = 0; i < live_count; i++) begin
      if (live_ids[i] == page) begin
        live_ids[i] = live_ids[live_count - 1];
        live_count = live_count - 1;
        return;
      end
    end
  endtask

  function automatic int find_page_by_source(input logic [39:0] address);
    int page;
    for (int i = 0; i < live_count; i++) begin
      page = live_ids[i];
      if (address >= page_src[page] && address < page_src[page] + round_up_64(40'(page_len[page]))) begin
        return page;
      end
    end
    return -1;
  endfunction

  function automatic int find_page_by_destination(input int port, input logic [39:0] address);
    int page;
    for (int i = 0; i < live_count; i++) begin
      page = live_ids[i];
      if (int'(page_port[page]) == port && address >= page_dst[page] && address < page_dst[page] + 40'h10000) begin
        return page;
      end
    end
    return -1;
  endfunction

  // The latest page that has ended, read by this lane at this address
  function automatic int find_ended_source(input int lane, input logic [39:0] address);
    for (int page = page_count - 1; page >= 0; page--) begin
      if (page_state[page] == STATE_DONE && page_lane[page] == lane && address >= page_src[page]
          && address < page_src[page] + round_up_64(40'(page_len[page]))) begin
        return page;
      end
    end
    return -1;
  endfunction

  // Bursts past the used end of a built page's segment. A lane reads ahead
  // of its decoders only as far as its stream buffer holds, and stops at
  // the chunk's end (interface document, section 2.2, and format document,
  // section 5), so no segment gets more of them than its stream has
  // bursts of buffer.
  function automatic void count_unused_burst(input int page, input int stream, input logic [39:0] address);
    int offset;
    int key;
    offset = int'(address - page_src[page]);
    for (int i = 0; i < segment_case.size(); i++) begin
      if (segment_case[i] == page_case[page] && offset >= segment_start[i] && offset < segment_end[i]) begin
        if (segment_stream[i] != stream) begin
          fail($sformatf("page %0d: burst at %h read as stream %0d lies in a segment of stream %0d",
                         page, address, stream, segment_stream[i]));
        end
        if (offset < segment_start[i] + int'(round_up_64(40'(segment_used[i])))) begin
          return;
        end
        key = page * 1024 + i;
        if (!unused_by_segment.exists(key)) begin
          unused_by_segment[key] = 0;
        end
        unused_by_segment[key] = unused_by_segment[key] + 1;
        page_unused_bursts[page] = page_unused_bursts[page] + 1;
        if (unused_by_segment[key] == stream_bursts[stream] + 1) begin
          fail($sformatf("page %0d (case %s/%0d, lane %0d): %0d bursts read past the used end of its stream %0d segment at offset %0d, more than the %0d of its buffer",
                         page, case_set, page_case[page], page_lane[page], unused_by_segment[key], stream,
                         segment_start[i], stream_bursts[stream]));
        end
        return;
      end
    end
  endfunction

  // The latest page that has ended on this port and destination
  function automatic int find_ended_page(input int port, input logic [39:0] address);
    for (int page = page_count - 1; page >= 0; page--) begin
      if (page_state[page] == STATE_DONE && int'(page_port[page]) == port
          && address >= page_dst[page] && address < page_dst[page] + 40'h10000) begin
        return page;
      end
    end
    return -1;
  endfunction

  function automatic logic [31:0] last_error_word(input int lane, input int status);
    logic [31:0] value;
    value = 32'd0;
    value[2:0]  = status[2:0];
    value[10:8] = lane[2:0];
    return value;
  endfunction

  function automatic string outstanding_detail(input int page);
    string text;
    int    slot;
    text = "";
    for (int id = 0; id < 32; id++) begin
      for (int i = 0; i < beat_count[id]; i++) begin
        slot = (beat_head[id] + i) % BEAT_DEPTH;
        if (beat_page[id][slot] == page) begin
          text = {text, $sformatf(" ID %0d beat at %h, AR in cycle %0d, due in cycle %0d;",
                                  id, beat_addr[id][slot], beat_issued[id][slot], beat_ready[id][slot])};
        end
      end
    end
    return text;
  endfunction

  task automatic page_complete(input int page, input int status);
    int lane;
    page_state[page]       = STATE_DONE;
    page_status_seen[page] = status;
    page_done_cycle[page]  = cycle;
    live_remove(page);
    lane = page_lane[page];

    // A page of desc_len 0 reads nothing, so its lane is known only while
    // LANE_MASK names one lane
    if (lane < 0 && page_len[page] == 20'd0) begin
      for (int k = 0; k < LANES; k++) begin
        if (reg_ctrl[15:8] == 8'(1 << k)) begin
          lane = k;
        end
      end
      page_lane[page] = lane;
    end
    if (lane < 0) begin
      fail($sformatf("page %0d ended without a read", page));
    end
    if (status == STATUS_OK) begin
      pages_ok_count = pages_ok_count + 1;
      total_ok = total_ok + 1;
      irq_done_seen = 1'b1;
      last_ok_end_cycle = cycle;
    end else begin
      pages_err_count = pages_err_count + 1;
      total_err = total_err + 1;
      irq_err_seen = 1'b1;
      last_err_end_cycle = cycle;
      previous_error_value = last_error_value;
      previous_error_cycle = last_error_cycle;
      last_error_value = last_error_word(lane, status);
      last_error_cycle = cycle;
      last_error_valid = 1'b1;
      if (page_outstanding[page] != 0) begin
        fail($sformatf("page %0d (lane %0d) ended with status %0d while %0d of its read beats were outstanding: %s",
                       page, lane, status, page_outstanding[page], outstanding_detail(page)));
      end
    end
  endtask

  // ==========================================================================
  // Descriptor source
  // ==========================================================================

  task automatic monitor_descriptor();
    int page;
    if (desc_valid && desc_ready) begin
      page = desc_current;
      desc_current = -1;
      if (page < 0) begin
        fail("descriptor accepted while the bench offered none");
        return;
      end
      page_state[page] = STATE_LIVE;
      page_accept_cycle[page] = cycle;
      live_add(page);
      accepted_total = accepted_total + 1;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
        first_accept_time = $realtime;
      end
      last_progress_cycle = cycle;
    end
  endtask

  task automatic drive_descriptor();
    int page;
    if (desc_current >= 0) begin
      return;
    end
    if (pending_head < pending_tail && core_reset_seen && !chance(desc_gap_percent)) begin
      page = pending_ids[pending_head];
      pending_head = pending_head + 1;
      plan_page(page);
      desc_current = page;
      desc_valid <= 1'b1;
      desc_src   <= page_src[page];
      desc_len   <= page_len[page];
      desc_dst   <= page_dst[page];
      desc_port  <= page_port[page];
    end else begin
      desc_valid <= 1'b0;
      desc_src   <= {random32()[7:0], random32()};
      desc_len   <= random32()[19:0];
      desc_dst   <= {random32()[7:0], random32()};
      desc_port  <= random32()[0];
    end
  endtask

  // ==========================================================================
  // AXI4 read subordinate
  // ==========================================================================

  task automatic clear_read_queues();
    for (int id = 0; id < 32; id++) begin
      beat_head[id]  = 0;
      beat_count[id] = 0;
    end
    beats_outstanding = 0;
    read_current_id = -1;
    ar_waiting = 1'b0;
  endtask

  task automatic push_beat(input int id, input int page, input logic [39:0] address, input longint ready, input logic last,
                           input int hold);
    int slot;
    if (beat_count[id] >= BEAT_DEPTH) begin
      fail($sformatf("read ID %0d has more than %0d beats outstanding", id, BEAT_DEPTH));
      return;
    end
    slot = (beat_head[id] + beat_count[id]) % BEAT_DEPTH;
    beat_page[id][slot]  = page;
    beat_addr[id][slot]  = address;
    beat_ready[id][slot] = ready;
    beat_issued[id][slot] = cycle;
    beat_hold[id][slot]  = hold;
    beat_last[id][slot]  = last;
    beat_count[id] = beat_count[id] + 1;
    beats_outstanding = beats_outstanding + 1;
    if (page >= 0) begin
      page_outstanding[page] = page_outstanding[page] + 1;
    end
  endtask

  task automatic accept_read_request();
    logic [39:0] address;
    int          id;
    int          lane;
    int          stream;
    int          page;
    int          latency;
    int          bursts;
    int          hold;
    longint      ready;
    address = m_axi_araddr;
    id      = int'(m_axi_arid);
    lane    = int'(m_axi_arid[4:2]);
    stream  = int'(m_axi_arid[1:0]);
    ar_total = ar_total + 1;
    last_progress_cycle = cycle;
    reads_open = 1'b1;

    // Burst shape
    if (m_axi_arlen != 8'd1 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'b01) begin
      fail($sformatf("AR at %h: arlen %0d arsize %0d arburst %0d, expected 1, 5, INCR",
                     address, m_axi_arlen, m_axi_arsize, m_axi_arburst));
    end
    if (address[5:0] != 6'd0) begin
      fail($sformatf("AR at %h is not 64-byte aligned", address));
    end
    if (lane >= LANES) begin
      fail($sformatf("AR at %h names lane %0d", address, lane));
    end

    // Page and lane. A page that has ended reads nothing more, and its
    // late reads are counted and answered with its bytes.
    page = find_page_by_source(address);
    if (page < 0) begin
      page = find_ended_source(lane, address);
      if (page < 0) begin
        fail($sformatf("AR at %h (lane %0d stream %0d) lies in no live page's source range",
                       address, lane, stream));
      end else begin
        page_late_requests[page] = page_late_requests[page] + 1;
        if (page_late_requests[page] == 1) begin
          fail($sformatf("page %0d (case %s/%0d, lane %0d): AR at %h stream %0d, %0d cycles after the page ended",
                         page, case_set, page_case[page], lane, address, stream, cycle - page_done_cycle[page]));
        end
      end
    end else begin
      if (page_first_ar_cycle[page] < 0) begin
        page_first_ar_cycle[page] = cycle;
        page_lane[page] = lane;
        if (stream != 0 || address != page_src[page]) begin
          fail($sformatf("page %0d: first read at %h stream %0d, expected its header at %h stream 0",
                         page, address, stream, page_src[page]));
        end
        if (lane < LANES) begin
          if (lane_latest[lane] >= 0) begin
            page_next_on_lane[lane_latest[lane]] = page;
          end
          lane_latest[lane] = page;
        end
      end else if (page_lane[page] != lane) begin
        fail($sformatf("page %0d read by lane %0d after lane %0d", page, lane, page_lane[page]));
      end
    end
    if (page >= 0 && stream != 0) begin
      count_unused_burst(page, stream, address);
    end

    // Stream buffer credit
    bursts = (beat_count[id] + 1) / 2;
    if (bursts >= stream_bursts[stream]) begin
      fail($sformatf("lane %0d stream %0d has %0d bursts outstanding, more than its %0d-byte buffer holds",
                     lane, stream, bursts + 1, 64 * stream_bursts[stream]));
    end

    // Return time of the first beat
    hold = -1;
    if (page >= 0) begin
      if (page == hold_page && stream == hold_stream && page_requests[page][stream] == hold_burst) begin
        hold = 0;
      end
      page_requests[page][stream] = page_requests[page][stream] + 1;
    end
    latency = random_range(latency_min, latency_max);
    ready = cycle + longint'(latency);
    push_beat(id, page, address, ready, 1'b0, hold);
    push_beat(id, page, address + 40'd32, ready + longint'((latency_min == latency_max) ? 0 : random_range(0, 2)), 1'b1,
              (hold < 0) ? -1 : 1);
  endtask

  task automatic monitor_read_address();
    if (ar_waiting) begin
      if (!m_axi_arvalid || m_axi_araddr != ar_hold_addr || m_axi_arid != ar_hold_id) begin
        fail("AR request changed or was withdrawn before its handshake");
      end
    end
    ar_waiting   = m_axi_arvalid && !m_axi_arready;
    ar_hold_addr = m_axi_araddr;
    ar_hold_id   = m_axi_arid;
    if (m_axi_arvalid && m_axi_arready) begin
      accept_read_request();
    end
  endtask

  task automatic monitor_read_data();
    int id;
    int slot;
    int page;
    if (reads_open && !m_axi_rready && (reset_fault_reported & 8'h40) == 0) begin
      reset_fault_reported = reset_fault_reported | 8'h40;
      fail("m_axi_rready low while the core is out of reset and reading");
    end
    if (m_axi_rvalid && m_axi_rready) begin
      id = read_current_id;
      if (id < 0 || beat_count[id] == 0) begin
        fail("the read model presented a beat with nothing outstanding");
        return;
      end
      slot = beat_head[id];
      page = beat_page[id][slot];
      beat_head[id]  = (beat_head[id] + 1) % BEAT_DEPTH;
      beat_count[id] = beat_count[id] - 1;
      beats_outstanding = beats_outstanding - 1;
      if (page >= 0) begin
        page_outstanding[page] = page_outstanding[page] - 1;
      end
      read_current_id = -1;
      r_total = r_total + 1;
      last_progress_cycle = cycle;
    end
  endtask

  function automatic longint beat_due(input int id, input int slot);
    if (beat_hold[id][slot] >= 0) begin
      return hold_release[beat_hold[id][slot]];
    end
    return beat_ready[id][slot];
  endfunction

  function automatic logic [255:0] source_word(input int page, input logic [39:0] address);
    logic [39:0] offset;
    offset = 40'(case_src[page_case[page]]) + (address - page_src[page]);
    return source_mem[int'(offset >> 5) % SOURCE_WORDS];
  endfunction

  task automatic drive_read_data();
    int      candidates [32];
    int      count;
    int      id;
    int      slot;
    int      page;
    int      stream;
    longint  oldest;
    logic [1:0] response;
    if (m_axi_rvalid && read_current_id >= 0) begin
      return;
    end
    count = 0;
    if (rst_core_n && core_reset_seen) begin
      for (int i = 0; i < 32; i++) begin
        if (beat_count[i] > 0 && beat_due(i, beat_head[i]) <= cycle + 1) begin
          candidates[count] = i;
          count = count + 1;
        end
      end
    end
    if (count == 0 || chance(rgap_percent)) begin
      m_axi_rvalid <= 1'b0;
      m_axi_rid    <= random32()[4:0];
      m_axi_rdata  <= random256();
      m_axi_rresp  <= random32()[1:0];
      m_axi_rlast  <= random32()[0];
      read_current_id = -1;
      return;
    end

    // Fixed latency serves the oldest beat, random latency any ready ID
    if (latency_min == latency_max) begin
      id = candidates[0];
      oldest = beat_due(id, beat_head[id]);
      for (int i = 1; i < count; i++) begin
        if (beat_due(candidates[i], beat_head[candidates[i]]) < oldest) begin
          id = candidates[i];
          oldest = beat_due(id, beat_head[id]);
        end
      end
    end else begin
      id = candidates[random_below(count)];
    end
    slot = beat_head[id];
    page = beat_page[id][slot];
    stream = id % 4;
    response = 2'b00;
    if (page >= 0) begin
      if (page_inject_stream[page] == stream && page_stream_beats[page][stream] == page_inject_beat[page]) begin
        response = chance(50) ? 2'b10 : 2'b11;
        note($sformatf("read error injected on page %0d stream %0d beat %0d at %h, %0d beats of the page outstanding",
                       page, stream, page_inject_beat[page], beat_addr[id][slot], page_outstanding[page]));
      end
      page_stream_beats[page][stream] = page_stream_beats[page][stream] + 1;
    end
    read_current_id = id;
    m_axi_rvalid <= 1'b1;
    m_axi_rid    <= id[4:0];
    m_axi_rdata  <= (page >= 0) ? source_word(page, beat_addr[id][slot]) : 256'd0;
    m_axi_rresp  <= response;
    m_axi_rlast  <= beat_last[id][slot];
  endtask

  task automatic drive_read_address_ready();
    m_axi_arready <= rst_core_n && core_reset_seen && chance(arready_percent);
  endtask

  // ==========================================================================
  // Fill sinks
  // ==========================================================================

  task automatic drive_fill_ready();
    logic ready [2];
    for (int port = 0; port < 2; port++) begin
      case (fill_mode[port])
        0: ready[port] = 1'b1;
        1: ready[port] = chance(fill_ready_percent[port]);
        2: begin
          if (fill_run[port] <= 0) begin
            fill_stalling[port] = !fill_stalling[port];
            fill_run[port] = fill_stalling[port] ? random_range(fill_stall_min[port], fill_stall_max[port])
                                                 : random_range(20, 400);
          end
          fill_run[port] = fill_run[port] - 1;
          ready[port] = !fill_stalling[port] && chance(90);
        end
        4: ready[port] = (cycle % longint'(fill_period[port])) < longint'(fill_open[port]);
        default: ready[port] = 1'b0;
      endcase
    end
    fill0_ready <= ready[0];
    fill1_ready <= ready[1];
  endtask

  task automatic fill_beat(input int port, input logic [255:0] data, input logic [39:0] address,
                           input logic last, input logic [2:0] status);
    int          page;
    int          other;
    int          beat;
    int          prefix;
    int          ended;
    logic [39:0] expected_address;
    logic [255:0] expected_data;
    fill_beats[port] = fill_beats[port] + 1;
    last_progress_cycle = cycle;
    last_beat_cycle = cycle;
    last_beat_time = $realtime;
    page = find_page_by_destination(port, address);
    if (page < 0) begin
      other = find_page_by_destination(1 - port, address);
      ended = find_ended_page(port, address);
      if (ended >= 0) begin
        page_stray_beats[ended] = page_stray_beats[ended] + 1;
        fail($sformatf("page %0d (case %s/%0d, lane %0d): fill%0d beat at %h (last %0d status %0d) after the page ended with status %0d",
                       ended, case_set, page_case[ended], page_lane[ended], port, address, last, status,
                       page_status_seen[ended]));
      end else if (other >= 0) begin
        fail($sformatf("fill%0d beat at %h belongs to page %0d, which was sent to fill%0d",
                       port, address, other, 1 - port));
      end else begin
        fail($sformatf("fill%0d beat at %h (last %0d status %0d) for no page in flight",
                       port, address, last, status));
      end
      return;
    end
    if (status != 3'd0 && !last) begin
      fail($sformatf("fill%0d beat at %h carries status %0d without last", port, address, status));
    end

    // Status beat
    if (last && status != 3'd0) begin
      if (address != page_dst[page]) begin
        fail($sformatf("page %0d status beat at %h, expected its destination %h", page, address, page_dst[page]));
      end
      if (page_expect_status[page] != int'(status) && !(page_either_end[page] && int'(status) == STATUS_BUS_ERROR)) begin
        fail($sformatf("page %0d (case %s/%0d) ended with status %0d, expected %0d after %0d data beats",
                       page, case_set, page_case[page], status, page_expect_status[page], page_beats[page]));
      end

      // A page that holds its error at a known byte, and gets no read error,
      // sends every whole beat decoded before it and no half beat (interface
      // document, section 2.4)
      if (case_exact_beats[page_case[page]] >= 0 && page_inject_stream[page] < 0
          && page_beats[page] != case_exact_beats[page_case[page]]) begin
        fail($sformatf("page %0d (case %s/%0d, lane %0d) sent %0d data beats before its status beat, expected %0d",
                       page, case_set, page_case[page], page_lane[page], page_beats[page],
                       case_exact_beats[page_case[page]]));
      end
      page_complete(page, int'(status));
      return;
    end

    // Data beat
    // Data before an error is the page's own output (format document,
    // section 6), so a good page read with an error keeps its expected
    // data, and a built error page sends no byte from its error onwards.
    beat = page_beats[page];
    prefix = case_prefix[page_case[page]];
    expected_address = page_dst[page] + 40'(32 * beat);
    if (beat >= PAGE_BEATS) begin
      fail($sformatf("page %0d: data beat at %h after its 2,048 beats", page, address));
      return;
    end
    if (address != expected_address) begin
      fail($sformatf("page %0d: data beat %0d at %h, expected %h", page, beat, address, expected_address));
    end
    if (page_expect_status[page] != STATUS_OK && prefix >= 0 && 32 * (beat + 1) > prefix) begin
      fail($sformatf("page %0d (case %s/%0d, lane %0d) sent data beat %0d, beyond the %0d bytes decoded before its error",
                     page, case_set, page_case[page], page_lane[page], beat, prefix));
    end
    if (case_status[page_case[page]] == STATUS_OK || prefix >= 0) begin
      expected_data = expect_mem[int'(case_expect[page_case[page]]) + beat];
      if (data != expected_data) begin
        page_mismatches[page] = page_mismatches[page] + 1;
        if (page_mismatches[page] == 1) begin
          fail($sformatf("page %0d (case %s/%0d, lane %0d) beat %0d at %h: data %h, expected %h",
                         page, case_set, page_case[page], page_lane[page], beat, address, data, expected_data));
        end
      end
    end
    page_beats[page] = beat + 1;
    if (last) begin
      if (page_expect_status[page] != STATUS_OK && !page_either_end[page]) begin
        fail($sformatf("page %0d (case %s/%0d) ended with status 0 after %0d beats, expected %0d",
                       page, case_set, page_case[page], beat + 1, page_expect_status[page]));
      end else if (beat + 1 != PAGE_BEATS) begin
        fail($sformatf("page %0d ended after %0d data beats", page, beat + 1));
      end
      if (page_mismatches[page] > 0) begin
        fail($sformatf("page %0d had %0d wrong beats", page, page_mismatches[page]));
      end
      page_complete(page, STATUS_OK);
    end
  endtask

  task automatic monitor_fill();
    if (fill0_valid && fill0_ready) begin
      fill_beat(0, fill0_data, fill0_addr, fill0_last, fill0_status);
    end
    if (fill1_valid && fill1_ready) begin
      fill_beat(1, fill1_data, fill1_addr, fill1_last, fill1_status);
    end
  endtask

  // ==========================================================================
  // Port checks in reset and watchdog
  // ==========================================================================

  task automatic report_reset_fault(input int bit_index, input string name);
    if (!reset_fault_reported[bit_index]) begin
      reset_fault_reported[bit_index] = 1'b1;
      fail($sformatf("%s high while rst_core_n is low", name));
    end
  endtask

  task automatic check_ports_in_reset();
    if (desc_ready) begin
      report_reset_fault(0, "desc_ready");
    end
    if (m_axi_arvalid) begin
      report_reset_fault(1, "m_axi_arvalid");
    end
    if (m_axi_rready) begin
      report_reset_fault(2, "m_axi_rready");
    end
    if (fill0_valid) begin
      report_reset_fault(3, "fill0_valid");
    end
    if (fill1_valid) begin
      report_reset_fault(4, "fill1_valid");
    end
  endtask

  task automatic check_progress();
    if (cycle > cycle_limit) begin
      fail($sformatf("run passed its limit of %0d cycles", cycle_limit));
      end_run();
    end
    if (bench_idle() || !rst_core_n) begin
      last_progress_cycle = cycle;
    end else if (cycle - last_progress_cycle > longint'(watchdog_cycles)) begin
      fail($sformatf("no transfer for %0d cycles with %0d pages in flight and %0d waiting",
                     watchdog_cycles, live_count, pending_tail - pending_head));
      end_run();
    end
  endtask

  // ==========================================================================
  // clk_core process
  // ==========================================================================

  always @(posedge clk_core) begin
    if (bench_ready && !run_ended) begin
      cycle = cycle + 1;
      if (core_reset_seen) begin
        if (!rst_core_n) begin
          check_ports_in_reset();
        end else begin
          monitor_descriptor();
          monitor_read_address();
          monitor_read_data();
          monitor_fill();
        end
        check_progress();
      end
      drive_descriptor();
      drive_read_address_ready();
      drive_read_data();
      drive_fill_ready();
    end
  end

  // A core reset resets the fabric, the descriptor source and the fill sinks
  // with it, so every page in flight is forgotten
  always @(negedge rst_core_n) begin
    if (bench_ready) begin
      core_reset_seen  = 1'b1;
      for (int i = 0; i < live_count; i++) begin
        page_state[live_ids[i]] = STATE_ABORTED;
        total_aborted = total_aborted + 1;
      end
      live_count = 0;
      clear_read_queues();
      reads_open = 1'b0;
      reset_fault_reported = 8'd0;
      reg_ctrl = CTRL_RESET;
      reg_irq_enable = 32'd0;
      irq_done_seen = 1'b0;
      irq_err_seen = 1'b0;
      pages_ok_count = 0;
      pages_err_count = 0;
      last_error_valid = 1'b0;
      last_error_value = 32'd0;
      previous_error_value = 32'd0;
      last_error_cycle = -1;
      previous_error_cycle = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_latest[lane] = -1;
      end
    end
  end

  // ==========================================================================
  // pclk process
  // ==========================================================================

  always @(posedge pclk) begin
    if (bench_ready && !run_ended) begin
      pclk_cycle = pclk_cycle + 1;
      if (apb_reset_seen && !presetn) begin
        if (apb_pready && !reset_fault_reported[5]) begin
          reset_fault_reported[5] = 1'b1;
          fail("apb_pready high while presetn is low");
        end
        if (presetn_low_edges >= 1 && irq) begin
          fail("irq high while presetn is low");
        end
        presetn_low_edges = presetn_low_edges + 1;
      end else begin
        presetn_low_edges = 0;
      end
    end
  end

  always @(negedge presetn) begin
    if (bench_ready) begin
      apb_reset_seen = 1'b1;
    end
  end

  // ==========================================================================
  // APB4 driver
  // ==========================================================================

  function automatic string access_name(input logic write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  task automatic apb_idle();
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= random32()[0];
    apb_paddr   <= random32()[11:0];
    apb_pwdata  <= random32();
    apb_pstrb   <= random32()[3:0];
    apb_pprot   <= random32()[2:0];
  endtask

  // One process drives every APB transfer. A request with align set starts
  // after the next rising edge of pclk, one without it at once, so a caller
  // can place an access in the first cycle after a reset.
  always begin
    wait (apb_request && bench_ready);
    if (apb_request_align) begin
      @(posedge pclk);
    end
    apb_result_dropped = 1'b0;
    apb_result_error = 1'b0;
    apb_result_rdata = 32'd0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= apb_request_write;
    apb_paddr   <= apb_request_address;
    apb_pwdata  <= apb_request_wdata;
    apb_pstrb   <= 4'hF;
    apb_pprot   <= random32()[2:0];
    @(posedge pclk);
    if (!presetn) begin
      apb_result_dropped = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      apb_waited = 0;
      forever begin
        @(posedge pclk);
        apb_waited = apb_waited + 1;
        if (!presetn) begin
          apb_result_dropped = 1'b1;
          break;
        end
        if (apb_pready) begin
          apb_result_rdata = apb_prdata;
          apb_result_error = apb_pslverr;
          break;
        end
        if (apb_waited > apb_timeout_pclk) begin
          fail($sformatf("APB %s of %h not answered in %0d pclk cycles",
                         access_name(apb_request_write), apb_request_address, apb_waited));
          end_run();
          break;
        end
      end
    end
    apb_idle();
    apb_request = 1'b0;
  end

  task automatic apb_transfer(input logic align, input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output logic dropped);
    apb_request_align   = align;
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_wdata   = wdata;
    apb_request         = 1'b1;
    wait (!apb_request);
    rdata   = apb_result_rdata;
    error   = apb_result_error;
    dropped = apb_result_dropped;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    logic dropped;
    apb_transfer(1'b1, 1'b0, address, 32'd0, rdata, error, dropped);
    if (dropped) begin
      fail($sformatf("APB read of %h dropped", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    apb_transfer(1'b1, 1'b1, address, wdata, rdata, error, dropped);
    if (dropped || error) begin
      fail($sformatf("APB write of %h to %h ended with pslverr %0d dropped %0d", wdata, address, error, dropped));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    logic        error;
    apb_read(address, rdata, error);
    if (error) begin
      fail($sformatf("APB read of %s (%h) ended with pslverr", name, address));
    end else if (rdata !== expected) begin
      fail($sformatf("APB read of %s (%h) returned %h, expected %h", name, address, rdata, expected));
    end
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    apb_write(REG_CTRL, value);
    reg_ctrl = value & CTRL_FIELDS;
  endtask

  task automatic write_irq_enable(input logic [31:0] value);
    apb_write(REG_IRQ_ENABLE, value);
    reg_irq_enable = value & 32'h3;
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  function automatic logic bench_idle();
    return live_count == 0 && pending_head == pending_tail && desc_current < 0 && beats_outstanding == 0;
  endfunction

  task automatic wait_idle(input string phase);
    while (!bench_idle()) begin
      @(negedge clk_core);
    end
    wait_core(20);
    if (!bench_idle()) begin
      fail($sformatf("%s: traffic after the last page ended", phase));
    end
    note($sformatf("%s done: %0d pages ok, %0d with errors, %0d aborted so far", phase, total_ok, total_err, total_aborted));
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_core(cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(cycles);
    presetn = 1'b1;
  endtask

  // Both resets from the first clock edges, released after their minimum
  task automatic start_with_reset();
    #0.3;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        wait_core(CORE_RESET_MIN + 8);
        rst_core_n = 1'b1;
      end
      begin
        wait_pclk(APB_RESET_MIN + 1);
        presetn = 1'b1;
      end
    join
    wait_core(4);
  endtask

  task automatic set_fabric(input int low, input int high, input int arready, input int rgap);
    latency_min = low;
    latency_max = high;
    arready_percent = arready;
    rgap_percent = rgap;
  endtask

  task automatic set_fill(input int port, input int mode, input int percent, input int stall_min, input int stall_max);
    fill_mode[port] = mode;
    fill_ready_percent[port] = percent;
    fill_stall_min[port] = stall_min;
    fill_stall_max[port] = stall_max;
    fill_run[port] = 0;
    fill_stalling[port] = 1'b1;
  endtask

  // Ready for the first cycles of every period
  task automatic set_fill_periodic(input int port, input int open, input int period);
    fill_mode[port] = 4;
    fill_open[port] = open;
    fill_period[port] = period;
  endtask

  task automatic settle_irq(input string phase);
    logic expected;
    wait_pclk(8);
    expected = ((reg_irq_enable[0] && irq_done_seen) || (reg_irq_enable[1] && irq_err_seen));
    if (irq !== expected) begin
      fail($sformatf("%s: irq %0d, expected %0d (IRQ_STATUS model %0d%0d, IRQ_ENABLE %0h)",
                     phase, irq, expected, irq_err_seen, irq_done_seen, reg_irq_enable));
    end
  endtask

  // Registers once traffic has stopped. A counter read has no effect and
  // any write clears it. One process makes the checks for every caller.
  always begin
    wait (check_request && bench_ready);
    wait_core(16);
    apb_expect(REG_STATUS, 32'd0, {check_phase, ": STATUS"});
    apb_expect(REG_IRQ_STATUS, {30'd0, irq_err_seen, irq_done_seen}, {check_phase, ": IRQ_STATUS"});
    settle_irq(check_phase);
    apb_expect(REG_PAGES_OK, 32'(pages_ok_count), {check_phase, ": PAGES_OK"});
    apb_expect(REG_PAGES_ERR, 32'(pages_err_count), {check_phase, ": PAGES_ERR"});
    apb_expect(REG_PAGES_OK, 32'(pages_ok_count), {check_phase, ": PAGES_OK read again"});
    apb_expect(REG_PAGES_ERR, 32'(pages_err_count), {check_phase, ": PAGES_ERR read again"});
    apb_write(REG_PAGES_OK, $urandom());
    pages_ok_count = 0;
    apb_write(REG_PAGES_ERR, $urandom());
    pages_err_count = 0;
    apb_expect(REG_PAGES_OK, 32'd0, {check_phase, ": PAGES_OK after a write"});
    apb_expect(REG_PAGES_ERR, 32'd0, {check_phase, ": PAGES_ERR after a write"});
    apb_read(REG_LAST_ERROR, check_rdata, check_error);
    if (check_error) begin
      fail("APB read of LAST_ERROR ended with pslverr");
    end else if (!last_error_valid) begin
      if (check_rdata !== 32'd0) begin
        fail($sformatf("%s: LAST_ERROR %h with no error page since reset", check_phase, check_rdata));
      end
    end else if (check_rdata !== last_error_value) begin
      // Pages that end close together reach the fill ports in either order
      if (!(check_rdata === previous_error_value && last_error_cycle - previous_error_cycle < 200)) begin
        fail($sformatf("%s: LAST_ERROR %h, expected %h", check_phase, check_rdata, last_error_value));
      end
    end
    apb_expect(REG_CTRL, reg_ctrl, {check_phase, ": CTRL"});
    apb_expect(REG_IRQ_ENABLE, reg_irq_enable, {check_phase, ": IRQ_ENABLE"});
    check_request = 1'b0;
  end

  task automatic check_registers(input string phase);
    check_phase = phase;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  // ==========================================================================
  // Initial state
  // ==========================================================================

  // Traffic and limits that each test starts from
  task automatic default_settings();
    desc_gap_percent = 0;
    first_accept_cycle = -1;
    first_accept_time = 0.0;
    hold_page = -1;
    hold_stream = 0;
    hold_burst = 0;
    hold_release[0] = HOLD_FOREVER;
    hold_release[1] = HOLD_FOREVER;
    set_fabric(READ_LATENCY, READ_LATENCY, 100, 0);
    for (int port = 0; port < 2; port++) begin
      set_fill(port, 0, 100, 0, 0);
      fill_open[port] = 1;
      fill_period[port] = 1;
    end
    watchdog_cycles = 20000;
    cycle_limit = cycle + 400000;
    apb_timeout_pclk = 64;
  endtask

  task automatic initialize();
    cycle = 0;
    pclk_cycle = 0;
    error_count = 0;
    run_ended = 1'b0;
    end_requested = 1'b0;
    core_reset_seen = 1'b0;
    apb_reset_seen = 1'b0;
    presetn_low_edges = 0;
    reset_fault_reported = 8'd0;
    reads_open = 1'b0;
    page_count = 0;
    live_count = 0;
    pending_head = 0;
    pending_tail = 0;
    desc_current = -1;
    accepted_total = 0;
    for (int id = 0; id < 32; id++) begin
      beat_head[id] = 0;
      beat_count[id] = 0;
    end
    beats_outstanding = 0;
    read_current_id = -1;
    ar_waiting = 1'b0;
    ar_hold_addr = 40'd0;
    ar_hold_id = 5'd0;
    stream_bursts[0] = 1;
    stream_bursts[1] = 2;
    stream_bursts[2] = 2;
    stream_bursts[3] = 3;
    ar_total = 0;
    r_total = 0;
    for (int port = 0; port < 2; port++) begin
      fill_beats[port] = 0;
    end
    default_settings();
    last_beat_cycle = 0;
    last_beat_time = 0.0;
    last_progress_cycle = 0;
    pages_ok_count = 0;
    pages_err_count = 0;
    total_ok = 0;
    total_err = 0;
    total_aborted = 0;
    irq_done_seen = 1'b0;
    irq_err_seen = 1'b0;
    reg_ctrl = CTRL_RESET;
    reg_irq_enable = 32'd0;
    last_error_valid = 1'b0;
    last_error_value = 32'd0;
    previous_error_value = 32'd0;
    last_error_cycle = -1;
    previous_error_cycle = -1;
    last_ok_end_cycle = -1;
    last_err_end_cycle = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_latest[lane] = -1;
    end
    apb_request = 1'b0;
    apb_request_align = 1'b0;
    apb_request_write = 1'b0;
    apb_request_address = 12'd0;
    apb_request_wdata = 32'd0;
    apb_result_rdata = 32'd0;
    apb_result_error = 1'b0;
    apb_result_dropped = 1'b0;
    apb_waited = 0;

    clk_core      = 1'b0;
    pclk          = 1'b0;
    rst_core_n    = 1'b1;
    presetn       = 1'b1;
    desc_valid    = 1'b0;
    desc_src      = 40'd0;
    desc_len      = 20'd0;
    desc_dst      = 40'd0;
    desc_port     = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rvalid  = 1'b0;
    m_axi_rdata   = 256'd0;
    m_axi_rid     = 5'd0;
    m_axi_rresp   = 2'd0;
    m_axi_rlast   = 1'b0;
    fill0_ready   = 1'b0;
    fill1_ready   = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = 12'd0;
    apb_pwdata    = 32'd0;
    apb_pstrb     = 4'd0;
    apb_pprot     = 3'd0;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_core from +period_ns, split into whole picoseconds so that the
  // period is exact
  task automatic run_core_clock();
    realtime high;
    realtime low;
    high = $rtoi(period_ns * 500.0) / 1000.0;
    low  = period_ns - high;
    forever begin
      #(low) clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  endtask

  // pclk at 10 ns with an odd offset, asynchronous to clk_core
  task automatic run_apb_clock();
    #3.217;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int fast_good  [$];
  int fast_error [$];
  int outcome_okay;
  int outcome_error;

  task automatic prepare_lists();
    fast_good  = good_cases;
    fast_error = error_cases;
    sort_by_cycles(fast_good);
    sort_by_cycles(fast_error);
  endtask

  // One of the few fastest good pages, or one of the first error pages of
  // the set, whose header errors end soonest
  function automatic int quick_good(input int index);
    int choices;
    choices = (fast_good.size() < 4) ? fast_good.size() : 4;
    return fast_good[index % choices];
  endfunction

  function automatic int quick_error(input int index);
    int choices;
    choices = (fast_error.size() < 3) ? fast_error.size() : 3;
    return fast_error[index % choices];
  endfunction

  task automatic require_lists(input string name);
    if (fast_good.size() == 0 || fast_error.size() == 0) begin
      fail($sformatf("%s needs good and error pages in case set %s", name, case_set));
      end_run();
    end
  endtask

  function automatic int pages_open_on_port(input int port, input int first);
    int count;
    count = 0;
    for (int page = first; page < page_count; page++) begin
      if (int'(page_port[page]) == port && page_state[page] != STATE_DONE) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  task automatic wait_accepted(input int count, input int limit, input string phase);
    int waited;
    waited = 0;
    while (accepted_total < count && waited < limit) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (accepted_total < count) begin
      fail($sformatf("%s: %0d descriptors accepted, expected %0d", phase, accepted_total, count));
    end
  endtask

  // Pages given out while every lane holds the same number of pages go to
  // different lanes
  task automatic check_distinct_lanes(input int first, input string phase);
    logic [LANES-1:0] used;
    used = '0;
    for (int page = first; page < first + LANES; page++) begin
      if (page_lane[page] >= 0) begin
        if (used[page_lane[page]]) begin
          fail($sformatf("%s: page %0d went to lane %0d, which already had one of pages %0d to %0d",
                         phase, page, page_lane[page], first, first + LANES - 1));
        end
        used[page_lane[page]] = 1'b1;
      end
    end
  endtask

  // A page's decode time runs from its first read, or from the last fill
  // beat of the page ahead of it on its lane if that comes later, to its own
  // last fill beat. Each good page is held to the cycle model's prediction
  // within the tolerance, in percent, either way. The workload run reports
  // each page and the cycles run holds the pages to the tolerance.
  task automatic check_page_times(input real tolerance, input bit hold_to_model);
    longint start;
    longint measured;
    int     predicted;
    real    ratio;
    for (int page = 0; page < page_count; page++) begin
      predicted = case_cycles[page_case[page]];
      if (page_state[page] != STATE_DONE || page_status_seen[page] != STATUS_OK || predicted <= 0) begin
        continue;
      end
      start = page_first_ar_cycle[page];
      for (int other = 0; other < page_count; other++) begin
        if (page_state[other] == STATE_DONE && page_next_on_lane[other] == page && page_done_cycle[other] > start) begin
          start = page_done_cycle[other];
        end
      end
      measured = page_done_cycle[page] - start;
      ratio = real'(measured) / real'(predicted);
      $display("FIGURE page_%0d_cycles %0d", page_case[page], measured);
      $display("FIGURE page_%0d_model_cycles %0d", page_case[page], predicted);
      $display("FIGURE page_%0d_cycle_ratio %0.4f", page_case[page], ratio);
      note($sformatf("page %0d (case %0d) on lane %0d: %0d cycles, model %0d, ratio %0.4f",
                     page, page_case[page], page_lane[page], measured, predicted, ratio));
      if (hold_to_model && (ratio > 1.0 + tolerance / 100.0 || ratio < 1.0 - tolerance / 100.0)) begin
        fail($sformatf("page %0d (case %s/%0d) took %0d cycles against the model's %0d, a ratio of %0.4f outside %0.1f%%",
                       page, case_set, page_case[page], measured, predicted, ratio, tolerance));
      end
    end
  endtask

  // ==========================================================================
  // Resets around APB accesses
  // ==========================================================================

  // The access that starts as the core reset ends may still meet the core's
  // reset pipeline, so it may end with pslverr, but never with wrong data
  task automatic core_reset_then_access(input int cycles, input string phase);
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    core_reset_pulse(cycles);
    apb_transfer(1'b0, 1'b0, REG_ID, 32'd0, rdata, error, dropped);
    if (dropped) begin
      fail($sformatf("%s: APB read after the core reset dropped", phase));
    end else if (!error && rdata !== ID_VALUE) begin
      fail($sformatf("%s: APB read of ID just after the core reset returned %h with OKAY", phase, rdata));
    end else if (error && rdata !== 32'd0) begin
      fail($sformatf("%s: APB read of ID just after the core reset returned %h with pslverr", phase, rdata));
    end
    apb_expect(REG_ID, ID_VALUE, "ID after a core reset");
  endtask

  task automatic apb_reset_then_access(input int cycles, input string phase);
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    apb_reset_pulse(cycles);
    apb_transfer(1'b0, 1'b0, REG_ID, 32'd0, rdata, error, dropped);
    if (dropped || error || rdata !== ID_VALUE) begin
      fail($sformatf("%s: APB read of ID in the first cycle after presetn returned %h, pslverr %0d",
                     phase, rdata, error));
    end
  endtask

  // Both resets asserted within one clk_core cycle, each released after its own length
  task automatic both_resets(input int core_cycles, input int apb_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        wait_core(core_cycles);
        rst_core_n = 1'b1;
      end
      begin
        wait_pclk(apb_cycles);
        presetn = 1'b1;
      end
    join
  endtask

  task automatic check_access_outcome(input logic write, input logic [31:0] value, input logic [31:0] previous,
                                      input logic [31:0] rdata, input logic error, input logic dropped,
                                      input logic core_was_reset, input string phase);
    logic [31:0] readback;
    logic        readback_error;
    if (dropped) begin
      outcome_error = outcome_error + 1;
    end else if (error) begin
      outcome_error = outcome_error + 1;
      if (rdata !== 32'd0 && !write) begin
        fail($sformatf("%s: APB read ended with pslverr and data %h, expected 0", phase, rdata));
      end
    end else begin
      outcome_okay = outcome_okay + 1;
      if (!write && rdata !== ID_VALUE) begin
        fail($sformatf("%s: APB read of ID returned %h with OKAY", phase, rdata));
      end
    end
    if (write) begin
      apb_read(REG_IRQ_ENABLE, readback, readback_error);
      if (readback_error) begin
        fail($sformatf("%s: IRQ_ENABLE read after the reset ended with pslverr", phase));
      end else if (error && !dropped && readback !== 32'd0) begin
        fail($sformatf("%s: APB write of %h ended with pslverr but IRQ_ENABLE reads %h", phase, value, readback));
      end else if (readback !== value && !(core_was_reset ? readback === 32'd0 : readback === previous)) begin
        fail($sformatf("%s: IRQ_ENABLE reads %h after a write of %h", phase, readback, value));
      end
      reg_irq_enable = readback;
    end
  endtask

  // A core reset of the given length that starts offset clk_core cycles into
  // an APB read of ID or an APB write of IRQ_ENABLE
  task automatic access_under_core_reset(input logic write, input int offset, input int length);
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    logic [31:0] value;
    value = write ? 32'(random_range(1, 3)) : 32'd0;
    @(posedge pclk);
    fork
      apb_transfer(1'b0, write, write ? REG_IRQ_ENABLE : REG_ID, value, rdata, error, dropped);
      begin
        wait_core(offset);
        core_reset_pulse(length);
      end
    join
    wait_core(24);
    check_access_outcome(write, value, reg_irq_enable, rdata, error, dropped, 1'b1,
                         $sformatf("core reset %0d cycles into an APB %s", offset, access_name(write)));
  endtask

  // An APB reset that starts offset pclk cycles into an APB access, then an
  // access in the first cycle after it. The core runs on unless both resets
  // are applied, so an access that ended before the reset must have worked.
  task automatic access_under_apb_reset(input logic write, input int offset, input logic with_core);
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    logic [31:0] first_rdata;
    logic        first_error;
    logic        first_dropped;
    logic [31:0] value;
    logic [31:0] previous;
    string       phase;
    value = write ? 32'(random_range(1, 3)) : 32'd0;
    previous = reg_irq_enable;
    phase = $sformatf("APB reset %0d pclk cycles into an APB %s", offset, access_name(write));
    if (with_core) begin
      phase = {phase, " with a core reset"};
    end
    @(posedge pclk);
    fork
      apb_transfer(1'b0, write, write ? REG_IRQ_ENABLE : REG_ID, value, first_rdata, first_error, first_dropped);
      begin
        wait_pclk(offset);
        if (with_core) begin
          both_resets(CORE_RESET_MIN, APB_RESET_MIN);
        end else begin
          apb_reset_pulse(APB_RESET_MIN);
        end
      end
    join
    apb_transfer(1'b0, 1'b0, REG_ID, 32'd0, rdata, error, dropped);
    if (dropped || error || rdata !== ID_VALUE) begin
      fail($sformatf("%s: APB read of ID in the first cycle after presetn returned %h, pslverr %0d",
                     phase, rdata, error));
    end
    if (first_dropped) begin
      outcome_error = outcome_error + 1;
    end else begin
      outcome_okay = outcome_okay + 1;
      if (first_error || (!write && first_rdata !== ID_VALUE)) begin
        fail($sformatf("%s: the access ended before the reset with data %h, pslverr %0d",
                       phase, first_rdata, first_error));
      end
    end
    if (write) begin
      apb_read(REG_IRQ_ENABLE, rdata, error);
      if (error) begin
        fail($sformatf("%s: IRQ_ENABLE read ended with pslverr", phase));
      end else if (rdata !== value && !(with_core && rdata === 32'd0) && !(first_dropped && rdata === previous)) begin
        fail($sformatf("%s: IRQ_ENABLE reads %h after a write of %h over %h", phase, rdata, value, previous));
      end
      reg_irq_enable = rdata;
    end
  endtask

  task automatic measure_access(output int core_cycles, output int apb_cycles);
    longint      start_core;
    longint      start_pclk;
    logic [31:0] rdata;
    logic        error;
    @(posedge pclk);
    start_core = cycle;
    start_pclk = pclk_cycle;
    apb_read(REG_ID, rdata, error);
    core_cycles = int'(cycle - start_core);
    apb_cycles = int'(pclk_cycle - start_pclk);
    note($sformatf("an APB read takes %0d pclk cycles, %0d clk_core cycles", apb_cycles, core_cycles));
  endtask

  task automatic sweep_core_reset(input int length);
    int core_cycles;
    int apb_cycles;
    measure_access(core_cycles, apb_cycles);
    outcome_okay = 0;
    outcome_error = 0;
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset <= core_cycles + 4; offset++) begin
        access_under_core_reset(write[0], offset, length);
      end
    end
    note($sformatf("core reset of %0d cycles across APB accesses: %0d ended OKAY, %0d with pslverr",
                   length, outcome_okay, outcome_error));
  endtask

  task automatic sweep_apb_reset(input logic with_core);
    int core_cycles;
    int apb_cycles;
    measure_access(core_cycles, apb_cycles);
    outcome_okay = 0;
    outcome_error = 0;
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset <= apb_cycles + 2; offset++) begin
        access_under_apb_reset(write[0], offset, with_core);
      end
    end
    note($sformatf("APB reset (core reset too: %0d) across APB accesses: %0d ended before it, %0d dropped",
                   with_core, outcome_okay, outcome_error));
  endtask

  // ==========================================================================
  // workload: reference set at the longest read latency
  // ==========================================================================

  task automatic test_workload(input bit hold_to_model);
    longint span;
    real    rate;
    real    tolerance;
    if (!$value$plusargs("cycle_tolerance=%f", tolerance)) begin
      tolerance = CYCLE_TOLERANCE;
    end
    load_cases("ref");
    set_fabric(READ_LATENCY, READ_LATENCY, 100, 0);
    start_with_reset();
    apb_expect(REG_ID, ID_VALUE, "ID");
    for (int k = 0; k < case_count; k++) begin
      submit(k, k % 2);
    end
    wait_idle("workload");
    span = last_beat_cycle - first_accept_cycle + 1;
    rate = real'(total_ok) * 65536.0 / real'(span) / real'(LANES);
    $display("FIGURE bytes_per_cycle_per_lane %0.3f", rate);
    $display("FIGURE cycles %0d", span);
    $display("FIGURE traffic_start_ns %0.1f", first_accept_time);
    $display("FIGURE traffic_end_ns %0.1f", last_beat_time);
    check_registers("workload");
    check_page_times(tolerance, hold_to_model);
  endtask

  // ==========================================================================
  // directed: offsets, alignments and hazard streams
  // ==========================================================================

  task automatic test_directed();
    int order [$];
    int pick;
    int value;
    load_cases("directed");
    set_fabric(1, 96, 75, 10);
    desc_gap_percent = 20;
    if (seed % 2 == 1) begin
      set_fill(0, 1, 70, 0, 0);
      set_fill(1, 2, 0, 10, 300);
    end else begin
      set_fill(0, 2, 0, 10, 300);
      set_fill(1, 1, 60, 0, 0);
    end
    start_with_reset();
    write_irq_enable(32'h3);
    if (seed > 1) begin
      write_ctrl(CTRL_RESET | 32'h2);
    end

    // Longest pages first, so the run ends soon after its slowest page; later
    // seeds shuffle the order of the rest
    for (int k = 0; k < case_count; k++) begin
      order.push_back(k);
    end
    for (int i = 1; i < case_count; i++) begin
      for (int j = i; j > 0 && case_cycles[order[j-1]] < case_cycles[order[j]]; j--) begin
        value = order[j];
        order[j] = order[j-1];
        order[j-1] = value;
      end
    end
    if (seed > 1) begin
      for (int k = case_count - 1; k > 2; k--) begin
        pick = 2 + random_below(k - 1);
        value = order[k];
        order[k] = order[pick];
        order[pick] = value;
      end
    end
    for (int k = 0; k < case_count; k++) begin
      submit(order[k], random_below(2));
    end
    wait_idle("directed");
    check_registers("directed");
  endtask

  // ==========================================================================
  // errors: every error code, read errors, aborts with reads outstanding
  // ==========================================================================

  task automatic test_errors();
    int page;
    int first;
    int decode_errors [$];
    load_cases("errors");
    prepare_lists();
    require_lists("errors");
    set_fabric(1, 96, 80, 10);
    desc_gap_percent = 10;
    set_fill(0, 1, 75, 0, 0);
    set_fill(1, 2, 0, 10, 200);
    start_with_reset();
    write_irq_enable(32'h3);
    if (seed > 1) begin
      write_ctrl(CTRL_RESET | 32'h2);
    end

    // Every page of the set in order
    for (int k = 0; k < case_count; k++) begin
      submit(k, random_below(2));
    end
    wait_idle("errors: case set");
    check_registers("errors: case set");

    // Read error on each stream of a page that runs alone
    for (int stream = 0; stream < 4; stream++) begin
      submit_page(quick_good(seed + stream), random_below(2), stream, random_below(2));
      wait_idle($sformatf("errors: read error on stream %0d", stream));
      check_registers($sformatf("errors: read error on stream %0d", stream));
    end

    // Aborts with the full read credit out at the longest latency, each
    // lane holding its next page when it aborts
    set_fabric(READ_LATENCY, READ_LATENCY, 100, 0);
    desc_gap_percent = 0;
    set_fill(0, 0, 100, 0, 0);
    set_fill(1, 0, 100, 0, 0);
    decode_errors.delete();
    for (int k = 0; k < error_cases.size(); k++) begin
      if (case_status[error_cases[k]] != 1) begin
        decode_errors.push_back(error_cases[k]);
      end
    end
    if (decode_errors.size() == 0) begin
      decode_errors = error_cases;
    end
    first = page_count;
    for (int i = 0; i < LANES; i++) begin
      if (i % 2 == 0) begin
        submit_page(quick_good(i + seed), i % 2, 1 + (i / 2 + seed) % 3, 0);
      end else begin
        submit(decode_errors[(i / 2 + 4 * seed) % decode_errors.size()], i % 2);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      submit(quick_good(i), (i + 1) % 2);
    end
    wait_idle("errors: aborts at full read credit");
    check_distinct_lanes(first, "errors: first pages on idle lanes");
    check_distinct_lanes(first + LANES, "errors: second pages");
    for (int i = 0; i < LANES; i++) begin
      page = page_next_on_lane[first + i];
      if (page < 0) begin
        fail($sformatf("no page followed aborted page %0d on lane %0d", first + i, page_lane[first + i]));
      end else if (page_expect_status[page] != STATUS_OK || page_status_seen[page] != STATUS_OK
                   || page_mismatches[page] != 0) begin
        fail($sformatf("page %0d after aborted page %0d on lane %0d did not decode correctly",
                       page, first + i, page_lane[first + i]));
      end else begin
        note($sformatf("lane %0d: page %0d aborted with status %0d in cycle %0d, then page %0d (accepted in cycle %0d) decoded correctly",
                       page_lane[first + i], first + i, page_status_seen[first + i], page_done_cycle[first + i],
                       page, page_accept_cycle[page]));
      end
    end
    check_registers("errors: aborts");

    // Read errors in mid page, so that aborts meet lines still reserved by
    // operations in the copy pipeline. The ports are always ready, because
    // a lane that waits for a line credit has its pipeline empty.
    set_fabric(1, 64, 90, 5);
    set_fill(0, 0, 100, 0, 0);
    set_fill(1, 0, 100, 0, 0);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < LANES; i++) begin
        submit_page(quick_good(i + round + seed), i % 2, 1 + (i + round) % 3, 10 + random_below(40));
      end
      wait_idle($sformatf("errors: read errors in mid page, round %0d", round));
    end
    check_registers("errors: read errors in mid page");
  endtask

  // ==========================================================================
  // backpressure: one port held while the other runs, full queues
  // ==========================================================================

  task automatic test_backpressure();
    int     other;
    int     first;
    int     accepted_start;
    int     limit;
    int     expected;
    longint start;
    logic   ready_seen;
    logic [31:0] rdata;
    logic        error;
    load_cases("errors");
    prepare_lists();
    require_lists("backpressure");
    set_fabric(1, 80, 90, 5);
    start_with_reset();
    write_ctrl(CTRL_RESET | 32'h2);

    for (int held = 0; held < 2; held++) begin
      other = 1 - held;
      set_fill(held, 3, 0, 0, 0);
      set_fill(other, 1, 80, 0, 0);
      first = page_count;
      limit = 10000;
      for (int i = 0; i < LANES; i++) begin
        submit(quick_good(i), (i % 2 == 0) ? held : other);
        limit = limit + 3 * case_cycles[quick_good(i)];
      end
      start = cycle;
      while (pages_open_on_port(other, first) > 0 && cycle - start < longint'(limit)) begin
        @(negedge clk_core);
      end
      if (pages_open_on_port(other, first) > 0) begin
        fail($sformatf("fill%0d pages held back while fill%0d was stalled", other, held));
      end else begin
        note($sformatf("fill%0d finished its pages in %0d cycles with fill%0d stalled", other, cycle - start, held));
      end
`ifdef DCMP_RTL_PROBES
      check_line_bound(held, first, LANES, $sformatf("backpressure: fill%0d stalled", held));
`endif
      set_fill(held, 1, 85, 0, 0);
      wait_idle($sformatf("backpressure: fill%0d held", held));
    end

    // Every lane holding two pages and the queue full
    set_fill(0, 3, 0, 0, 0);
    set_fill(1, 3, 0, 0, 0);
    accepted_start = accepted_total;
    expected = LANES * LANE_SLOTS + QUEUE_DEPTH;
    for (int i = 0; i < expected + 4; i++) begin
      submit(quick_good(i), random_below(2));
    end
    wait_core(2000);
`ifdef DCMP_RTL_PROBES
    check_line_bound(-1, page_count - expected - 4, expected + 4, "backpressure: both ports stalled");
`endif
    if (accepted_total - accepted_start != expected) begin
      fail($sformatf("%0d descriptors accepted with both fill ports stalled, expected %0d",
                     accepted_total - accepted_start, expected));
    end
    ready_seen = 1'b0;
    repeat (200) begin
      @(negedge clk_core);
      ready_seen = ready_seen | desc_ready;
    end
    if (ready_seen) begin
      fail("desc_ready high with the descriptor queue full");
    end
    apb_read(REG_STATUS, rdata, error);
    if (error || rdata[18:8] !== {3'(QUEUE_DEPTH), LANES_PRESENT} || rdata[0] !== 1'b1) begin
      fail($sformatf("STATUS %h with the queue full and every lane holding pages", rdata));
    end
    set_fill(0, 2, 0, 20, 300);
    set_fill(1, 1, 85, 0, 0);
    wait_idle("backpressure: queue full");
    check_registers("backpressure");
  endtask

  // ==========================================================================
  // core_reset: core reset alone in mid traffic, descriptors around it
  // ==========================================================================

  task automatic test_core_reset();
    longint beats_before;
    int     aborted_before;
    int     accepted_before;
    load_cases("errors");
    prepare_lists();
    require_lists("core_reset");
    set_fabric(1, 80, 85, 10);
    set_fill(0, 1, 80, 0, 0);
    set_fill(1, 2, 0, 10, 150);
    start_with_reset();
    write_irq_enable(32'h3);

    // Reset in mid traffic with descriptors still offered, once a good and
    // an error page have ended, so that the reset has counters to clear
    for (int i = 0; i < LANES * LANE_SLOTS + QUEUE_DEPTH + 6; i++) begin
      if (i % 3 == 0) begin
        submit(quick_error(i), random_below(2));
      end else begin
        submit(quick_good(i), random_below(2));
      end
    end
    beats_before = fill_beats[0] + fill_beats[1];
    while (fill_beats[0] + fill_beats[1] - beats_before < 300 || pages_ok_count == 0 || pages_err_count == 0) begin
      @(negedge clk_core);
    end
    if (live_count == 0) begin
      fail("no page in flight at the core reset");
    end
    aborted_before = total_aborted;
    core_reset_then_access(CORE_RESET_MIN + 8, "core reset in mid traffic");
    note($sformatf("core reset in mid traffic aborted %0d pages", total_aborted - aborted_before));
    wait_idle("core reset: traffic after the reset");
    check_registers("core reset: traffic after the reset");

    // A descriptor offered in each cycle around the assertion
    for (int offset = -4; offset <= 4; offset++) begin
      fork
        begin
          wait_core(8 + offset);
          submit(quick_error(offset + 4), random_below(2));
        end
        begin
          wait_core(8);
          core_reset_then_access(CORE_RESET_MIN, $sformatf("descriptor %0d cycles from the assertion", offset));
        end
      join
      wait_idle($sformatf("core reset: descriptor %0d cycles from the assertion", offset));
    end

    // A descriptor offered in each cycle around the release
    for (int offset = -4; offset <= 14; offset++) begin
      accepted_before = accepted_total;
      fork
        core_reset_then_access(CORE_RESET_MIN, $sformatf("descriptor %0d cycles from the release", offset));
        begin
          wait_core(1 + CORE_RESET_MIN + offset);
          submit(quick_error(offset + 4), random_below(2));
        end
      join
      wait_idle($sformatf("core reset: descriptor %0d cycles from the release", offset));
      if (accepted_total != accepted_before + 1) begin
        fail($sformatf("descriptor offered %0d cycles from the release was not accepted once", offset));
      end
    end

    for (int i = 0; i < 4; i++) begin
      submit(quick_good(i), i % 2);
    end
    wait_idle("core reset: final pages");
    check_registers("core reset: final pages");
  endtask

  // ==========================================================================
  // apb: registers, interrupts, collisions, resets across accesses
  // ==========================================================================

  task automatic test_apb();
    logic [31:0] rdata;
    logic        error;
    logic [11:0] unmapped [8];
    logic [7:0]  mask;
    int          lane;
    int          first;
    int          ok_before;
    int          err_before;
    int          sum_ok;
    int          sum_err;
    int          waited;
    int          after_start;
    int          after_end;
    longint      w1c_start;
    longint      w1c_end;
    longint      write_start;
    longint      write_end;
    logic        ready_seen;
    logic [1:0]  status_bits;
    load_cases("errors");
    prepare_lists();
    require_lists("apb");
    set_fabric(1, 64, 90, 5);
    set_fill(0, 1, 85, 0, 0);
    set_fill(1, 1, 85, 0, 0);
    start_with_reset();

    // Reset values
    unmapped[0] = 12'h020;
    unmapped[1] = 12'h024;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h040;
    unmapped[4] = 12'h104;
    unmapped[5] = 12'h400;
    unmapped[6] = 12'h804;
    unmapped[7] = 12'hFFC;
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_CTRL, CTRL_RESET, "CTRL");
    apb_expect(REG_STATUS, 32'd0, "STATUS");
    apb_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    apb_expect(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    apb_expect(REG_PAGES_OK, 32'd0, "PAGES_OK");
    apb_expect(REG_PAGES_ERR, 32'd0, "PAGES_ERR");
    apb_expect(REG_LAST_ERROR, 32'd0, "LAST_ERROR");
    for (int i = 0; i < 8; i++) begin
      apb_expect(unmapped[i], 32'd0, "an unmapped address");
    end
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // Writes, read-only registers and unmapped addresses
    write_ctrl(32'hFFFF_FFFF);
    apb_expect(REG_CTRL, CTRL_FIELDS, "CTRL after writing ones");
    write_ctrl(32'h0000_A502);
    apb_expect(REG_CTRL, 32'h0000_A502 & CTRL_FIELDS, "CTRL");
    wait_core(8);
    ready_seen = 1'b0;
    repeat (40) begin
      @(negedge clk_core);
      ready_seen = ready_seen | desc_ready;
    end
    if (ready_seen) begin
      fail("desc_ready high with CTRL.ENABLE clear");
    end
    write_ctrl(CTRL_RESET);
    waited = 0;
    while (!desc_ready && waited < 40) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    if (!desc_ready) begin
      fail("desc_ready low with CTRL.ENABLE set and the queue empty");
    end
    write_irq_enable(32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after writing ones");
    write_irq_enable(32'h0);
    apb_write(REG_ID, 32'h1234_5678);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_LAST_ERROR, 32'hFFFF_FFFF);
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_PAGES_OK, 32'h0000_0005);
    apb_write(REG_PAGES_ERR, 32'h0000_0007);
    for (int i = 0; i < 8; i++) begin
      apb_write(unmapped[i], random32());
      apb_expect(unmapped[i], 32'd0, "an unmapped address after a write");
    end
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    check_registers("apb: writes");

    // Interrupt from each cause, enable and W1C
    write_irq_enable(32'h1);
    submit(quick_good(0), 0);
    wait_idle("apb: one good page");
    settle_irq("PAGE_DONE enabled");
    apb_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after a good page");
    apb_write(REG_IRQ_STATUS, 32'h2);
    settle_irq("W1C of the other bit");
    apb_write(REG_IRQ_STATUS, 32'h1);
    irq_done_seen = 1'b0;
    settle_irq("W1C of PAGE_DONE");
    write_irq_enable(32'h2);
    submit(quick_error(0), 1);
    wait_idle("apb: one error page");
    settle_irq("PAGE_ERROR enabled");
    write_irq_enable(32'h0);
    settle_irq("interrupts disabled");
    apb_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after an error page");
    write_irq_enable(32'h3);
    settle_irq("interrupts enabled again");
    apb_write(REG_IRQ_STATUS, 32'h3);
    irq_err_seen = 1'b0;
    settle_irq("W1C of both bits");
    check_registers("apb: interrupts");

    // Lane mask
    lane = random_below(LANES);
    write_ctrl({16'd0, 8'(1 << lane), 8'h01});
    first = page_count;
    for (int i = 0; i < 3; i++) begin
      submit(quick_error(i), i % 2);
    end
    wait_idle("apb: one lane enabled");
    mask = 8'(random32()) | 8'(1 << lane);
    mask[(lane + 4) % LANES] = 1'b0;
    write_ctrl({16'd0, mask, 8'h01});
    for (int i = 0; i < 8; i++) begin
      submit(quick_error(i), i % 2);
    end
    submit(quick_good(0), 1);
    wait_idle("apb: lane mask");
    for (int page = first; page < page_count; page++) begin
      if (page < first + 3 && page_lane[page] != lane) begin
        fail($sformatf("page %0d went to lane %0d with LANE_MASK %h", page, page_lane[page], 8'(1 << lane)));
      end
      if (page >= first + 3 && (page_lane[page] < 0 || !mask[page_lane[page]])) begin
        fail($sformatf("page %0d went to lane %0d with LANE_MASK %h", page, page_lane[page], mask));
      end
    end

    // CTRL.ENABLE cleared with descriptors queued
    lane = random_below(LANES);
    write_ctrl({16'd0, 8'(1 << lane), 8'h01});
    set_fabric(300, 300, 100, 0);
    first = page_count;
    for (int i = 0; i < 4; i++) begin
      submit(quick_error(i), i % 2);
    end
    wait_accepted(accepted_total + 4, 200, "apb: queue behind one lane");
    write_ctrl({16'd0, 8'(1 << lane), 8'h00});
    waited = 0;
    while ((page_state[first] != STATE_DONE || page_state[first + 1] != STATE_DONE) && waited < 5000) begin
      @(negedge clk_core);
      waited = waited + 1;
    end
    wait_core(1500);
    if (page_state[first] != STATE_DONE || page_state[first + 1] != STATE_DONE) begin
      fail("pages given to the lane did not end with CTRL.ENABLE clear");
    end
    if (page_first_ar_cycle[first + 2] >= 0 || page_first_ar_cycle[first + 3] >= 0) begin
      fail("a queued descriptor started with CTRL.ENABLE clear");
    end
    if (desc_ready) begin
      fail("desc_ready high with CTRL.ENABLE clear");
    end
    apb_read(REG_STATUS, rdata, error);
    if (error || rdata[18:8] !== {3'd2, 8'h00}) begin
      fail($sformatf("STATUS %h with two descriptors queued and CTRL.ENABLE clear", rdata));
    end
    set_fabric(1, 64, 90, 5);
    write_ctrl({16'd0, 8'(1 << lane), 8'h01});
    wait_idle("apb: queue released");
    write_ctrl(CTRL_RESET);
    check_registers("apb: lane mask and enable");

    // PAGES_ERR read back to back while error pages end every few cycles, so
    // that some reads meet a count in the same cycle. A read has no effect,
    // so the values only grow and the last equals every page counted.
    err_before = total_err;
    sum_err = 0;
    for (int i = 0; i < 240; i++) begin
      submit(quick_error(i), random_below(2));
    end
    while (!bench_idle()) begin
      apb_read(REG_PAGES_ERR, rdata, error);
      if (int'(rdata) < sum_err) begin
        fail($sformatf("PAGES_ERR fell from %0d to %0d under reads", sum_err, rdata));
      end
      sum_err = int'(rdata);
    end
    wait_core(32);
    apb_read(REG_PAGES_ERR, rdata, error);
    if (int'(rdata) != pages_err_count) begin
      fail($sformatf("PAGES_ERR %0d after reads during traffic, expected %0d", rdata, pages_err_count));
    end
    check_registers("apb: PAGES_ERR read under traffic");

    // Counters and IRQ_STATUS polled while pages end
    write_irq_enable(32'h3);
    ok_before = total_ok;
    err_before = total_err;
    sum_ok = 0;
    sum_err = 0;
    w1c_start = cycle;
    w1c_end = cycle;
    for (int i = 0; i < 40; i++) begin
      submit(quick_error(i), random_below(2));
    end
    submit(quick_good(0), 0);
    submit(quick_good(1), 1);
    while (!bench_idle()) begin
      apb_read(REG_PAGES_ERR, rdata, error);
      if (int'(rdata) < sum_err) begin
        fail($sformatf("PAGES_ERR fell from %0d to %0d under reads", sum_err, rdata));
      end
      sum_err = int'(rdata);
      apb_read(REG_PAGES_OK, rdata, error);
      if (int'(rdata) < sum_ok) begin
        fail($sformatf("PAGES_OK fell from %0d to %0d under reads", sum_ok, rdata));
      end
      sum_ok = int'(rdata);
      w1c_start = cycle;
      apb_write(REG_IRQ_STATUS, 32'h3);
      w1c_end = cycle;
    end
    wait_core(32);
    apb_read(REG_PAGES_ERR, rdata, error);
    sum_err = int'(rdata);
    apb_read(REG_PAGES_OK, rdata, error);
    sum_ok = int'(rdata);
    if (sum_err != pages_err_count || sum_ok != pages_ok_count) begin
      fail($sformatf("counters %0d ok and %0d errors after reads during traffic, expected %0d and %0d",
                     sum_ok, sum_err, pages_ok_count, pages_err_count));
    end
    apb_read(REG_IRQ_STATUS, rdata, error);
    status_bits = rdata[1:0];
    if (last_ok_end_cycle > w1c_end + 64 && !status_bits[0]) begin
      fail("PAGE_DONE lost: a page ended after the last W1C");
    end
    if (last_ok_end_cycle < w1c_start && status_bits[0]) begin
      fail("PAGE_DONE set after a W1C that followed every good page");
    end
    if (last_err_end_cycle > w1c_end + 64 && !status_bits[1]) begin
      fail("PAGE_ERROR lost: a page ended after the last W1C");
    end
    if (last_err_end_cycle < w1c_start && status_bits[1]) begin
      fail("PAGE_ERROR set after a W1C that followed every error page");
    end
    irq_done_seen = status_bits[0];
    irq_err_seen = status_bits[1];
    settle_irq("after the W1C under traffic");
    apb_write(REG_IRQ_STATUS, 32'h3);
    irq_done_seen = 1'b0;
    irq_err_seen = 1'b0;
    check_registers("apb: counters read under traffic");

    // Counter write while pages end
    first = page_count;
    for (int i = 0; i < 24; i++) begin
      submit(quick_error(i), random_below(2));
    end
    err_before = total_err;
    while (total_err - err_before < 8) begin
      @(negedge clk_core);
    end
    write_start = cycle;
    apb_write(REG_PAGES_ERR, random32());
    write_end = cycle;
    wait_idle("apb: counter write under traffic");
    after_start = 0;
    after_end = 0;
    for (int page = first; page < page_count; page++) begin
      if (page_done_cycle[page] >= write_start) begin
        after_start = after_start + 1;
      end
      if (page_done_cycle[page] > write_end + 64) begin
        after_end = after_end + 1;
      end
    end
    apb_read(REG_PAGES_ERR, rdata, error);
    if (error || int'(rdata) < after_end || int'(rdata) > after_start) begin
      fail($sformatf("PAGES_ERR %0d after a clear under traffic, expected %0d to %0d", rdata, after_end, after_start));
    end
    pages_err_count = int'(rdata);
    check_registers("apb: counter write under traffic");

    // APB reset alone in mid traffic
    write_ctrl(CTRL_RESET | 32'h2);
    write_irq_enable(32'h3);
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) begin
        submit(quick_good(i), i % 2);
      end else begin
        submit(quick_error(i), i % 2);
      end
    end
    wait_core(600);
    apb_reset_then_access(APB_RESET_MIN + 2, "APB reset in mid traffic");
    apb_expect(REG_CTRL, reg_ctrl, "CTRL after an APB reset");
    apb_expect(REG_IRQ_ENABLE, reg_irq_enable, "IRQ_ENABLE after an APB reset");
    wait_idle("apb: APB reset in mid traffic");
    check_registers("apb: APB reset in mid traffic");

    // Core reset in each cycle of an APB read and write
    sweep_core_reset(CORE_RESET_MIN + 4);
    submit(quick_good(0), 0);
    submit(quick_error(0), 1);
    wait_idle("apb: after core resets across accesses");
    check_registers("apb: after core resets across accesses");
  endtask

  // ==========================================================================
  // min_reset: resets at their minimum lengths from a random start
  // ==========================================================================

  task automatic min_reset_traffic(input string phase);
    for (int i = 0; i < 5; i++) begin
      if (i == 2) begin
        submit(quick_good(i), random_below(2));
      end else begin
        submit(quick_error(i), random_below(2));
      end
    end
    wait_idle(phase);
  endtask

  task automatic test_min_reset();
    load_cases("errors");
    prepare_lists();
    require_lists("min_reset");
    set_fabric(1, 64, 90, 5);
    set_fill(0, 1, 85, 0, 0);
    set_fill(1, 1, 85, 0, 0);

    // The clocks run with both resets high, so the design starts as it powers up
    wait_core(random_range(12, 40));
    core_reset_pulse(CORE_RESET_MIN);
    min_reset_traffic("min_reset: core reset alone from the start state");
    apb_reset_then_access(APB_RESET_MIN, "min_reset: APB reset alone from the start state");
    check_registers("min_reset: APB reset alone");
    write_ctrl(CTRL_RESET | 32'h2);

    both_resets(CORE_RESET_MIN, APB_RESET_MIN);
    apb_expect(REG_ID, ID_VALUE, "ID after both resets");
    min_reset_traffic("min_reset: both resets");
    check_registers("min_reset: both resets");

    // Core reset alone at its minimum in mid traffic
    write_ctrl(CTRL_RESET | 32'h2);
    for (int i = 0; i < 8; i++) begin
      submit(quick_good(i), random_below(2));
    end
    wait_core(random_range(600, 1500));
    core_reset_then_access(CORE_RESET_MIN, "min_reset: core reset in mid traffic");
    wait_idle("min_reset: core reset in mid traffic");
    min_reset_traffic("min_reset: after the core reset in mid traffic");
    check_registers("min_reset: core reset in mid traffic");

    // Resets at their minimum in each cycle of an APB transfer
    sweep_core_reset(CORE_RESET_MIN);
    sweep_apb_reset(1'b0);
    sweep_apb_reset(1'b1);
    min_reset_traffic("min_reset: after the sweeps");
    check_registers("min_reset: after the sweeps");
  endtask

  // ==========================================================================
  // Built pages
  // ==========================================================================

  // Literal code of lengths 1, 2 and 3
  function automatic void literal_code_short();
    code_clear(0);
    code_length[0][8'h41] = 1;
    code_length[0][8'h42] = 2;
    code_length[0][8'h43] = 3;
    code_length[0][8'h44] = 3;
    code_finish(0);
  endfunction

  // Token code with no code of 6 bits, two of 7 bits and four of 8 bits, and
  // tokens without a match in offset classes 14 and 15
  function automatic void token_code_mixed();
    code_clear(1);
    code_length[1][8'h43] = 1;
    code_length[1][8'h0C] = 2;
    code_length[1][8'h45] = 3;
    code_length[1][8'h4B] = 4;
    code_length[1][8'h04] = 5;
    code_length[1][8'hE4] = 7;
    code_length[1][8'hF4] = 7;
    code_length[1][8'h00] = 8;
    code_length[1][8'h13] = 8;
    code_length[1][8'h23] = 8;
    code_length[1][8'h33] = 8;
    code_finish(1);
  endfunction

  // Token code of the fault pages, with far offsets and offset class 15
  function automatic void token_code_faults();
    code_clear(1);
    code_length[1][8'h43] = 1;
    code_length[1][8'h0C] = 2;
    code_length[1][8'h04] = 5;
    code_length[1][8'h45] = 5;
    code_length[1][8'h4B] = 5;
    code_length[1][8'h52] = 5;
    code_length[1][8'h63] = 5;
    code_length[1][8'h93] = 5;
    code_length[1][8'hE3] = 5;
    code_length[1][8'hF3] = 5;
    code_finish(1);
  endfunction

  // Token code of a literal run and matches at offsets 16 to 127
  function automatic void token_code_copies();
    code_clear(1);
    code_length[1][8'h0C] = 2;
    code_length[1][8'h43] = 2;
    code_length[1][8'h53] = 2;
    code_length[1][8'h63] = 2;
    code_finish(1);
  endfunction

  // Token code of far matches, at offsets of 8,192 to 16,383 and of one or
  // two pieces, and the empty token at 10 bits. The other symbols complete
  // the code.
  function automatic void token_code_far();
    code_clear(1);
    code_length[1][8'hD2] = 1;
    code_length[1][8'hD3] = 2;
    code_length[1][8'h43] = 3;
    code_length[1][8'h0C] = 4;
    code_length[1][8'h04] = 5;
    code_length[1][8'h45] = 6;
    code_length[1][8'h4B] = 7;
    code_length[1][8'h13] = 8;
    code_length[1][8'h23] = 9;
    code_length[1][8'h33] = 10;
    code_length[1][8'h00] = 10;
    code_finish(1);
  endfunction

  // Built page kinds
  localparam int BUILT_TWO_CHUNKS = 0;
  localparam int BUILT_DENSE      = 1;
  localparam int BUILT_FAULT      = 2;
  localparam int BUILT_FAR        = 3;
  localparam int BUILT_DRAIN      = 4;
  localparam int BUILT_LINES      = 5;
  localparam int BUILT_TAIL       = 6;
  localparam int BUILT_SHORT_PAGE = 7;
  localparam int BUILT_TAIL_SWEEP = 8;
  localparam int FAULT_PAGES      = 8;
  localparam int DRAIN_TAIL_BYTES = 128;
  localparam int SWEEP_CHUNKS     = 104;
  localparam int SWEEP_MATCHES    = 16;
  localparam int SWEEP_REST       = 320;
  localparam int SHORT_PAGE_BYTES = 20000;

  // Plans a page and writes it. The variant is the fault of a fault page
  // and the number of chunks of a page of far copies. Each fault page holds
  // one fault, and its error position is the number of bytes decoded before
  // the faulty token or literal.
  function automatic void make_page(input int kind, input int variant, output int case_index, output string name);
    int          status;
    int          prefix;
    int          offset;
    int          length;
    logic [63:0] state;
    literal_code_short();
    plan_clear();
    status = STATUS_OK;
    prefix = -1;
    name = "";
    if (kind == BUILT_TWO_CHUNKS) begin
      token_code_mixed();
      name = "two chunks";
      plan_random_chunk(32768);
      plan_random_chunk(32768);
    end else if (kind == BUILT_FAR) begin
      // Copies from 72 bytes back in equal chunks, so that pages of the
      // same bytes in different numbers of chunks differ by their builds
      token_code_faults();
      name = $sformatf("far copies in %0d chunks", variant);
      for (int c = 0; c < variant; c++) begin
        plan_chunk();
        if (c == 0) begin
          plan_token(8'h0C, 0, 128, 0, 1'b1);
        end
        plan_copies_at((PAGE_BYTES / variant) * (c + 1), 72);
        plan_end(PAGE_BYTES / variant, 0, 0, 0);
      end
    end else if (kind == BUILT_LINES) begin
      // Every piece fills one line. At an offset that is a multiple of 16
      // its source is one line, at any other offset it spans two.
      token_code_faults();
      name = $sformatf("line copies at offset %0d", variant);
      for (int c = 0; c < 2; c++) begin
        plan_chunk();
        if (c == 0) begin
          plan_token(8'h0C, 0, 128, 0, 1'b1);
        end
        plan_line_copies_at(32768 * (c + 1), variant);
        plan_end(32768, 0, 0, 0);
      end
    end else if (kind == BUILT_DRAIN) begin
      // Stream B of the last chunk holds no literal and is stated as 128
      // bytes, so that its second burst is read while the chunk decodes and
      // none of its bytes is used
      token_code_faults();
      name = "unused bursts on stream B";
      plan_chunk();
      plan_token(8'h0C, 0, 128, 0, 1'b1);
      plan_copies_at(32768, 72);
      plan_end(32768, 0, 0, 0);
      plan_chunk();
      plan_copies_at(65536, 72);
      plan_end(32768, 0, DRAIN_TAIL_BYTES, 0);
    end else if (kind == BUILT_TAIL) begin
      // Two chunks of mixed tokens, each stream stated that many bytes
      // longer than its code description and coded bits
      token_code_mixed();
      name = $sformatf("two chunks with %0d bytes past the end of each stream", variant);
      for (int c = 0; c < 2; c++) begin
        plan_tail(variant);
        plan_random_chunk(32768);
      end
    end else if (kind == BUILT_TAIL_SWEEP) begin
      // A first chunk of 16,384 bytes lets matches reach the whole window.
      // Each later chunk ends in the same 16 far matches and one more.
      // Each pair of chunks puts one more empty token of 10 bits ahead of
      // them, which moves them 10 bits further into the token stream, and
      // the last match of the pair's second chunk takes one piece more, so
      // the chunk ends meet every phase of the token stream's burst reads.
      // The rests are 320 to 768 bytes.
      token_code_far();
      name = $sformatf("%0d chunks ending in far matches after 0 to %0d empty tokens", SWEEP_CHUNKS,
                       SWEEP_CHUNKS / 2 - 1);
      plan_tail(SWEEP_REST);
      plan_chunk();
      plan_token(8'h0C, 0, 32, 0, 1'b1);
      plan_copies(16384);
      plan_end(16384, 0, 0, 0);
      state = random_state;
      for (int c = 0; c < SWEEP_CHUNKS; c++) begin
        plan_tail(SWEEP_REST + 64 * ((5 * c) % 8));
        plan_chunk();
        random_state = state;
        for (int k = 0; k < c / 2; k++) begin
          plan_token(8'h00, 0, 0, 0, 1'b1);
        end
        for (int k = 0; k < SWEEP_MATCHES; k++) begin
          offset = random_range(8192, 16383);
          if (chance(50)) begin
            length = random_range(8, 16);
            plan_token(8'hD2, offset, 0, length, 1'b1);
          end else begin
            length = random_range(24, 32);
            plan_token(8'hD3, offset, 0, length, 1'b1);
          end
        end
        if (c % 2 == 0) begin
          plan_token(8'hD2, 10000, 0, 8, 1'b1);
        end else begin
          plan_token(8'hD3, 10000, 0, 24, 1'b1);
        end
        plan_end(plan_position - plan_chunk_base, 0, 0, 0);
      end
      plan_tail(SWEEP_REST);
      plan_chunk();
      plan_copies(PAGE_BYTES);
      plan_end(PAGE_BYTES - plan_chunk_base, 0, 0, 0);
    end else if (kind == BUILT_SHORT_PAGE) begin
      // One chunk of 20,000 bytes leaves the chunk lengths short of 65,536.
      // Its last match, at offset 48, ends on a beat boundary, so the
      // error is found as the chunk ends with no half beat pending.
      token_code_copies();
      name = $sformatf("short page ending in a match of %0d bytes", variant);
      plan_chunk();
      plan_token(8'h0C, 0, 128, 0, 1'b1);
      plan_copies_at(SHORT_PAGE_BYTES - variant, 72);
      plan_token(8'h53, 48, 0, variant, 1'b1);
      plan_end(SHORT_PAGE_BYTES, 0, 0, 0);
      prefix = SHORT_PAGE_BYTES;
      status = STATUS_LEN_MISMATCH;
    end else if (kind == BUILT_DENSE) begin
      // The first chunk is dense in tokens, so that a long read latency
      // starves the token stream
      token_code_faults();
      name = "dense tokens";
      plan_chunk();
      plan_token(8'h0C, 0, 64, 0, 1'b1);
      while (plan_position < 12000) begin
        plan_token(8'h52, 32 + random_below(32), 0, random_range(8, 23), 1'b1);
      end
      plan_copies(32768);
      plan_end(32768, 0, 0, 0);
      plan_plain_chunk(32768);
    end else begin
      token_code_faults();
      case (variant)
        0: begin
          // Found at the end of an odd line, the second of a beat, after
          // literals that leave the lane its line credits
          name = "offset before the page start";
          plan_chunk();
          plan_token(8'h0C, 0, 32, 0, 1'b1);
          plan_copies(320);
          plan_token(8'h0C, 0, 31, 0, 1'b1);
          prefix = plan_position;
          plan_token(8'h93, 512, 0, 24, 1'b0);
          plan_end(32768, 0, 0, 0);
          plan_plain_chunk(32768);
          status = STATUS_BAD_OFFSET;
        end
        1: begin
          name = "offset over 16,384";
          plan_chunk();
          plan_token(8'h0C, 0, 32, 0, 1'b1);
          plan_copies(20000);
          prefix = plan_position;
          plan_token(8'hE3, 16389, 0, 24, 1'b0);
          plan_end(32768, 0, 0, 0);
          plan_plain_chunk(32768);
          status = STATUS_BAD_OFFSET;
        end
        2: begin
          // The last literal of stream B is the first bit past its stated
          // length of 3 bytes, and only copies follow
          name = "literal past the end of stream B";
          plan_chunk();
          plan_token(8'h0C, 0, 18, 0, 1'b0);
          for (int k = 0; k < 18; k++) begin
            plan_literal((k % 2 == 0) ? random_literal() : ((k == 17) ? 8'h41 : 8'h44));
          end
          prefix = 17;
          plan_copies(32768);
          plan_end(32768, 0, -1, 0);
          plan_plain_chunk(32768);
          status = STATUS_OVERRUN;
        end
        3: begin
          name = "literal code counts past the end of stream A";
          plan_chunk();
          plan_token(8'h0C, 0, 32, 0, 1'b1);
          plan_copies(32768);
          plan_end(32768, 9, 0, 0);
          plan_plain_chunk(32768);
          prefix = 0;
          status = STATUS_OVERRUN;
        end
        4: begin
          name = "token code symbols past the end of the token stream";
          plan_plain_chunk(32768);
          prefix = plan_position;
          plan_chunk();
          plan_copies(65536);
          plan_end(32768, 0, 0, 10 + code_listed[1] - 1);
          status = STATUS_OVERRUN;
        end
        5: begin
          // Offset class 15 holds offsets from 32,768
          name = "offset class 15 with a match";
          plan_chunk();
          plan_token(8'h0C, 0, 31, 0, 1'b1);
          prefix = plan_position;
          plan_token(8'hF3, 32768, 0, 24, 1'b0);
          plan_end(32768, 0, 0, 0);
          plan_plain_chunk(32768);
          status = STATUS_BAD_OFFSET;
        end
        6: begin
          name = "token passing the length of the last chunk";
          plan_plain_chunk(32768);
          plan_chunk();
          plan_copies(65500);
          plan_token(8'h0C, 0, 28, 0, 1'b1);
          prefix = plan_position;
          plan_token(8'h43, 16, 0, 24, 1'b0);
          plan_end(32768, 0, 0, 0);
          status = STATUS_LEN_MISMATCH;
        end
        default: begin
          // The source length ends where the second chunk header starts
          name = "chunk header past the source length";
          plan_plain_chunk(32768);
          prefix = plan_position;
          plan_add(PLAN_SOURCE, 0, 0, 0, 0, 1'b1);
          plan_plain_chunk(32768);
          status = STATUS_OVERRUN;
        end
      endcase
    end
    write_page(status, prefix, 0, case_index);
  endfunction

  // The simulator compiles a function into every place that calls it, and
  // the page writer is large, so one process writes every built page and
  // the tests ask it for them
  logic  build_request = 1'b0;
  int    build_kind;
  int    build_variant;
  int    build_case;
  string build_name;

  always begin
    wait (build_request);
    make_page(build_kind, build_variant, build_case, build_name);
    build_request = 1'b0;
  end

  task automatic build_page(input int kind, input int variant, output int case_index, output string name);
    build_kind = kind;
    build_variant = variant;
    build_request = 1'b1;
    wait (!build_request);
    case_index = build_case;
    name = build_name;
  endtask

  // Each chunk costs one table build (specification, sections 2.3 and
  // 2.9), 260 cycles, with a quarter more for the flush between chunks. The
  // cost is found per lane from two pages of the same bytes in 2 and in
  // FAR_CHUNKS chunks.
  localparam int FAR_CHUNKS = 16;

  task automatic check_chunk_cost(input int first_two, input int first_many, input string phase);
    int     few;
    int     many;
    longint cost;
    for (int i = 0; i < LANES; i++) begin
      few = first_two + i;
      many = first_many;
      while (many < first_many + LANES && page_lane[many] != page_lane[few]) begin
        many = many + 1;
      end
      if (many == first_many + LANES || page_state[few] != STATE_DONE || page_state[many] != STATE_DONE) begin
        fail($sformatf("%s: lane %0d has no pair of pages to compare", phase, page_lane[few]));
        continue;
      end
      cost = ((page_done_cycle[many] - page_first_ar_cycle[many]) - (page_done_cycle[few] - page_first_ar_cycle[few]))
             / (FAR_CHUNKS - 2);
      note($sformatf("%s: lane %0d takes %0d cycles a chunk", phase, page_lane[few], cost));
      if (cost > longint'(MODEL_BUILD) * 5 / 4) begin
        fail($sformatf("%s: lane %0d takes %0d cycles a chunk, over %0d", phase, page_lane[few], cost,
                       MODEL_BUILD * 5 / 4));
      end
    end
  endtask

  // A page given to a lane behind another has its header read before the
  // page ahead of it has ended (specification, section 2.2). A page accepted
  // as the one ahead ends may reach its lane only then, and is not judged.
  task automatic check_prefetch(input int first, input int last, input string phase);
    int page;
    for (int other = first; other < last; other++) begin
      page = page_next_on_lane[other];
      if (page < first || page >= last || page_accept_cycle[page] + 400 > page_done_cycle[other]) begin
        continue;
      end
      note($sformatf("%s: page %0d on lane %0d read its header %0d cycles before page %0d ahead of it ended",
                     phase, page, page_lane[page], page_done_cycle[other] - page_first_ar_cycle[page], other));
      if (page_first_ar_cycle[page] + 100 > page_done_cycle[other]) begin
        fail($sformatf("%s: page %0d on lane %0d read its header in cycle %0d, too late for page %0d ahead of it, which ended in cycle %0d",
                       phase, page, page_lane[page], page_first_ar_cycle[page], other, page_done_cycle[other]));
      end
    end
  endtask

  // Pages of 16-byte pieces at offsets 64 and 72 take the same cycles,
  // because the copy engine reads both source lines of a piece in its one
  // cycle and neither offset meets a hold rule (specification, sections 2.6
  // and 2.9). The first page is at the offset of whole lines.
  task automatic check_spanning_cost(input int first, input int lane, input string phase);
    longint one_line;
    longint two_lines;
    for (int page = first; page < first + 2; page++) begin
      if (page_state[page] != STATE_DONE || page_status_seen[page] != STATUS_OK || page_lane[page] != lane) begin
        fail($sformatf("%s: page %0d did not end good on lane %0d", phase, page, lane));
        return;
      end
    end
    one_line = page_done_cycle[first] - page_first_ar_cycle[first];
    two_lines = page_done_cycle[first + 1] - page_first_ar_cycle[first + 1];
    note($sformatf("%s: lane %0d takes %0d cycles from one source line a piece and %0d from two",
                   phase, lane, one_line, two_lines));
    if (two_lines != one_line) begin
      fail($sformatf("%s: lane %0d takes %0d cycles for pieces from two source lines against %0d from one",
                     phase, lane, two_lines, one_line));
    end
  endtask

  // ==========================================================================
  // lanes: built pages on every lane, header prefetch, table build time,
  // line copies
  // ==========================================================================

  task automatic test_lanes();
    int          pages [4];
    int          lines [2];
    logic [63:0] state;
    int          built;
    string       name;
    int          first;
    int          first_two;
    load_cases("errors");
    prepare_lists();
    require_lists("lanes");
    set_fabric(READ_LATENCY, READ_LATENCY, 100, 0);
    set_fill(0, 0, 100, 0, 0);
    set_fill(1, 0, 100, 0, 0);
    for (int i = 0; i < 4; i++) begin
      build_page((i < 2) ? BUILT_TWO_CHUNKS : BUILT_FAR, (i == 2) ? 2 : FAR_CHUNKS, built, name);
      pages[i] = built;
    end
    start_with_reset();
    write_ctrl(CTRL_RESET | 32'h2);
    write_irq_enable(32'h1);

    // Three pages a lane: the first on each idle lane, the second behind
    // it, and the third given to each lane as its first page ends, so that
    // both page slots of every lane hold a page queued behind another
    first = page_count;
    for (int i = 0; i < 3 * LANES; i++) begin
      submit(pages[i % 2], i % 2);
    end
    wait_idle("lanes: three pages a lane");
    check_distinct_lanes(first, "lanes: first pages");
    check_distinct_lanes(first + LANES, "lanes: second pages");
    check_prefetch(first, page_count, "lanes: three pages a lane");

    // The same bytes in 2 and in 16 chunks on every lane
    first_two = page_count;
    for (int i = 0; i < LANES; i++) begin
      submit(pages[2], i % 2);
    end
    wait_idle("lanes: far copies in two chunks");
    first = page_count;
    for (int i = 0; i < LANES; i++) begin
      submit(pages[3], i % 2);
    end
    wait_idle("lanes: far copies in 16 chunks");
    check_distinct_lanes(first_two, "lanes: far copies in two chunks");
    check_distinct_lanes(first, "lanes: far copies in 16 chunks");
    check_chunk_cost(first_two, first, "lanes: table builds");

    // Line copies from one source line a piece and from two, alone on each
    // lane in turn. Both pages get the same literals, so that they differ
    // only in their offsets.
    state = random_state;
    build_page(BUILT_LINES, 64, lines[0], name);
    random_state = state;
    build_page(BUILT_LINES, 72, lines[1], name);
    for (int lane = 0; lane < LANES; lane++) begin
      write_ctrl({16'd0, 8'(1 << lane), 8'h03});
      first = page_count;
      submit(lines[0], lane % 2);
      wait_idle("lanes: line copies from one source line");
      submit(lines[1], lane % 2);
      wait_idle("lanes: line copies from two source lines");
      check_spanning_cost(first, lane, "lanes: line copies");
    end
    write_ctrl(CTRL_RESET | 32'h2);
    check_registers("lanes");
  endtask

  // ==========================================================================
  // faults: built fault pages on every lane, read errors, long latency
  // ==========================================================================

  task automatic test_faults();
    int    fault_case [FAULT_PAGES];
    string fault_name [FAULT_PAGES];
    int    good;
    int    dense;
    int    far;
    int    built;
    string name;
    int    first;
    int    lane;
    load_cases("errors");
    prepare_lists();
    require_lists("faults");
    for (int f = 0; f < FAULT_PAGES + 3; f++) begin
      build_page((f < FAULT_PAGES) ? BUILT_FAULT : ((f == FAULT_PAGES) ? BUILT_TWO_CHUNKS
                                                    : ((f == FAULT_PAGES + 1) ? BUILT_DENSE : BUILT_FAR)),
                 (f < FAULT_PAGES) ? f : FAR_CHUNKS, built, name);
      if (f < FAULT_PAGES) begin
        fault_case[f] = built;
        fault_name[f] = name;
      end else if (f == FAULT_PAGES) begin
        good = built;
      end else if (f == FAULT_PAGES + 1) begin
        dense = built;
      end else begin
        far = built;
      end
    end
    set_fabric(1, 96, 85, 10);
    set_fill(0, 0, 100, 0, 0);
    set_fill(1, 0, 100, 0, 0);
    start_with_reset();
    write_irq_enable(32'h3);
    if (seed > 1) begin
      write_ctrl(CTRL_RESET | 32'h2);
    end

    // Each fault on every lane, with the fill ports ready so that a lane
    // meets its fault holding line credits
    for (int f = 0; f < FAULT_PAGES; f++) begin
      first = page_count;
      for (int i = 0; i < LANES; i++) begin
        submit(fault_case[f], i % 2);
      end
      wait_idle($sformatf("faults: %s", fault_name[f]));
      check_distinct_lanes(first, $sformatf("faults: %s", fault_name[f]));
    end

    // Read error on the header of a page queued behind another on its lane
    set_fill(0, 1, 80, 0, 0);
    set_fill(1, 2, 0, 10, 200);
    lane = random_below(LANES);
    write_ctrl({16'd0, 8'(1 << lane), 8'h01});
    submit(good, 0);
    submit_page(good, 1, 0, random_below(2));
    submit(good, 0);
    wait_idle("faults: read error on a queued page's header");
    write_ctrl(CTRL_RESET);

    // Read error on a later chunk header, which a read latency longer than
    // a table build delivers while the chunk before it decodes
    set_fabric(300, 300, 100, 0);
    submit_page(far, 0, 0, 2 * (3 + random_below(8)));
    wait_idle("faults: read error in mid page");

    // Read latency far beyond the buffers' reach
    set_fabric(250, 350, 100, 0);
    submit(dense, 0);
    submit(dense, 1);
    wait_idle("faults: long read latency");
    set_fabric(1, 96, 85, 10);

    // One error page alone, so that LAST_ERROR names its lane
    submit(quick_error(seed), 1);
    wait_idle("faults: last page");
    check_registers("faults");
  endtask

  // ==========================================================================
  // read_errors: read errors at any beat of a page
  // ==========================================================================

  // A read error may arrive while the page decodes any of its streams, and
  // ends the page with BUS_ERROR and its data correct up to that point
  task automatic test_read_errors();
    load_cases("errors");
    prepare_lists();
    require_lists("read_errors");
    set_fabric(1, 64, 90, 5);
    set_fill(0, 1, 85, 0, 0);
    set_fill(1, 1, 85, 0, 0);
    start_with_reset();
    write_irq_enable(32'h3);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < LANES; i++) begin
        submit_page(quick_good(i + round), i % 2, 1 + (i + round) % 3, 10 + random_below(40));
      end
      wait_idle($sformatf("read_errors: round %0d", round));
    end
    submit(quick_error(seed), 1);
    wait_idle("read_errors: last page");
    check_registers("read_errors");
  endtask

  // ==========================================================================
  // drain: a read error as the page's last line leaves
  // ==========================================================================

  // The page of unused bursts runs alone after a core reset, so that its
  // timing repeats exactly from its first read. The third burst of its
  // stream B (the second of the last chunk) is held back, and its two beats
  // are released at set cycles from that read, the first with a read error.
  // The drain waits for the second beat and for the copy pipeline to empty,
  // so the error alone decides the page's end, wherever the second beat
  // comes.
  localparam int DRAIN_STREAM = 2;
  localparam int DRAIN_BURST  = 2;
  localparam int DRAIN_STEPS  = 24;

  int drain_case;

  // Runs the page once and returns its status (-1 if it never ended), its
  // last fill beat and the cycle in which the held second beat was taken
  // (-1 if never), both from its first read, and its data and stray beats.
  // An error offset below 0 runs the page without an error and releases the
  // burst once the page ends.
  task automatic drain_trial(input int error_at, input int second_at, output int status, output longint span,
                             output longint second_taken, output int beats, output int stray);
    int   page;
    int   id;
    logic settled;
    core_reset_pulse(CORE_RESET_MIN);
    wait_core(8);
    page = page_count;
    hold_page = page;
    hold_stream = DRAIN_STREAM;
    hold_burst = DRAIN_BURST;
    hold_release[0] = HOLD_FOREVER;
    hold_release[1] = HOLD_FOREVER;
    if (error_at < 0) begin
      submit(drain_case, 0);
    end else begin
      submit_page(drain_case, 0, DRAIN_STREAM, 2 * DRAIN_BURST);
      page_either_end[page] = 1'b1;
    end
    while ((page_state[page] != STATE_LIVE || page_first_ar_cycle[page] < 0) && !run_ended) begin
      @(negedge clk_core);
    end
    if (error_at >= 0) begin
      hold_release[0] = page_first_ar_cycle[page] + longint'(error_at);
      hold_release[1] = page_first_ar_cycle[page] + longint'(second_at);
    end else begin
      while (page_state[page] == STATE_LIVE && !run_ended) begin
        @(negedge clk_core);
      end
      hold_release[0] = cycle + 1;
      hold_release[1] = cycle + 1;
    end

    // Read data ready is always high, so a held beat presented at a falling
    // edge is taken at the next rising edge
    second_taken = -1;
    settled = 1'b0;
    fork
      begin
        wait_idle($sformatf("drain: error at %0d, second beat at %0d", error_at, second_at));
        settled = 1'b1;
      end
      begin
        while (!settled && !run_ended) begin
          @(negedge clk_core);
          id = read_current_id;
          if (m_axi_rvalid && m_axi_rready && id >= 0 && beat_count[id] > 0
              && beat_page[id][beat_head[id]] == page && beat_hold[id][beat_head[id]] == 1) begin
            second_taken = cycle + 1 - page_first_ar_cycle[page];
          end
        end
      end
    join
    wait_core(40);
    status = page_status_seen[page];
    span = page_done_cycle[page] - page_first_ar_cycle[page];
    beats = page_beats[page];
    stray = page_stray_beats[page];
    hold_page = -1;
  endtask

  task automatic test_drain();
    int         status;
    int         beats;
    int         stray;
    longint     span;
    longint     second_taken;
    longint     calibrated;
    int         early;
    int         late;
    int         middle;
    string      name;
    int         misses;
    load_cases("errors");
    build_page(BUILT_DRAIN, 0, drain_case, name);
    set_fabric(20, 20, 100, 0);
    set_fill(0, 0, 100, 0, 0);
    set_fill(1, 0, 100, 0, 0);
    start_with_reset();

    // The page without an error, for the cycle of its last fill beat
    drain_trial(-1, 0, status, calibrated, second_taken, beats, stray);
    if (status != STATUS_OK) begin
      fail($sformatf("drain: the page without an error ended with status %0d", status));
      return;
    end
    note($sformatf("drain: the page ends %0d cycles after its first read", calibrated));

    // The search and the steps run the page about 55 times, more than the
    // default cycle limit holds
    cycle_limit = cycle + longint'(2 * DRAIN_STEPS + 12) * (calibrated + 400);

    // The latest error that still ends the page with BUS_ERROR stops the
    // decode just before the page's last operation issues
    early = int'(calibrated) - 64;
    late = int'(calibrated);
    drain_trial(early, early + 1, status, span, second_taken, beats, stray);
    if (status != STATUS_BUS_ERROR) begin
      fail($sformatf("drain: an error %0d cycles after the first read ended the page with status %0d",
                     early, status));
      return;
    end
    while (late - early > 1) begin
      middle = (early + late) / 2;
      drain_trial(middle, middle + 1, status, span, second_taken, beats, stray);
      note($sformatf("drain: error at %0d ends the page with status %0d", middle, status));
      if (status == STATUS_BUS_ERROR) begin
        early = middle;
      end else begin
        late = middle;
      end
    end
    note($sformatf("drain: the last error that ends the page with BUS_ERROR comes %0d cycles after its first read", early));

    // With that error every step of the second beat must end the page with
    // BUS_ERROR, and the status beat must wait for the second beat
    misses = 0;
    for (int step = 1; step <= DRAIN_STEPS; step++) begin
      drain_trial(early, early + step, status, span, second_taken, beats, stray);
      note($sformatf("drain: error at %0d, second beat %0d cycles later: status %0d, %0d data beats, second beat taken %0d and last beat %0d cycles after the first read, %0d stray beats",
                     early, step, status, beats, second_taken, span, stray));
      if (status != STATUS_BUS_ERROR || stray != 0 || second_taken < 0 || span <= second_taken) begin
        misses = misses + 1;
        fail($sformatf("drain: error at %0d, step %0d: status %0d after %0d data beats, second beat taken %0d and last beat %0d cycles after the first read, %0d stray beats; expected BUS_ERROR after the second beat",
                       early, step, status, beats, second_taken, span, stray));
      end
    end

    // With the next error every step must end the page good
    for (int step = 1; step <= DRAIN_STEPS; step++) begin
      drain_trial(early + 1, early + 1 + step, status, span, second_taken, beats, stray);
      note($sformatf("drain: error at %0d, second beat %0d cycles later: status %0d, %0d data beats, last beat %0d cycles after the first read, %0d stray beats",
                     early + 1, step, status, beats, span, stray));
      if (status != STATUS_OK || beats != PAGE_BEATS || stray != 0) begin
        misses = misses + 1;
        fail($sformatf("drain: error at %0d, step %0d: status %0d after %0d data beats, %0d stray beats; expected status 0 after %0d",
                       early + 1, step, status, beats, stray, PAGE_BEATS));
      end
    end
    if (misses > 0) begin
      fail($sformatf("drain: %0d of %0d steps ended otherwise than their error decides", misses, 2 * DRAIN_STEPS));
    end
  endtask

  // ==========================================================================
  // stream_tail: unused stream bytes at the end of every segment
  // ==========================================================================

  // A page whose streams are stated 3,000 bytes longer than they are runs
  // alone at each read latency, and so does its twin without the extra
  // bytes. Each segment may get no more bursts past its used end than its
  // stream buffer holds, no burst of the page may be read after its last
  // fill beat, and the page is counted as it ends (format document,
  // section 5, and interface document, section 2.4). The next chunk's
  // streams are requested only once a chunk has ended, so the extra bytes
  // may cost one read latency and a few cycles of arbitration at each chunk
  // boundary, both within the page and for a page queued behind it on the
  // same lane. The specification sets no upper bound, so this one is
  // applied to this page alone. A sweep page of short chunks with rests
  // then runs alone on lane 0 at each latency, so that chunk ends meet a
  // grant of a burst of their own segment.
  localparam int TAIL_BYTES     = 3000;
  localparam int TAIL_TRIALS    = 4;
  localparam int TAIL_SLACK     = 64;
  localparam int COUNT_WAIT     = 40000;

  // PAGE_DONE and the counters follow the lane's st_done pulse by four
  // edges (interface document, section 3.2), and st_done follows the last
  // line, which leaves the lane before the last fill beat. Sixteen cycles
  // cover both with margin, and the read's core half acts later still.
  localparam int COUNT_DELAY    = 16;

  localparam int SWEEP_TRIALS   = 4;
  localparam int SWEEP_CYCLES   = 200000;

  int tail_latency [TAIL_TRIALS] = '{10, 100, 300, 600};
  int sweep_latency [SWEEP_TRIALS] = '{10, 100, 300, 600};
  int tail_case;
  int twin_case;

  // Registers cleared between trials, so that the next page counts from 0
  task automatic clear_counts();
    apb_write(REG_PAGES_OK, random32());
    pages_ok_count = 0;
    apb_write(REG_PAGES_ERR, random32());
    pages_err_count = 0;
    apb_write(REG_IRQ_STATUS, 32'h3);
    irq_done_seen = 1'b0;
    irq_err_seen = 1'b0;
  endtask

  function automatic int most_unused(input int page);
    int most;
    most = 0;
    for (int i = 0; i < segment_case.size(); i++) begin
      if (segment_case[i] == page_case[page] && unused_by_segment.exists(page * 1024 + i)
          && unused_by_segment[page * 1024 + i] > most) begin
        most = unused_by_segment[page * 1024 + i];
      end
    end
    return most;
  endfunction

  // One page alone. Its count is read first after its last fill beat, and
  // then until it shows, so that a late count is measured.
  task automatic tail_trial(input int case_index, input int latency, input string phase, output longint span,
                            output longint lag);
    int          page;
    longint      last_beat;
    logic [31:0] rdata;
    logic        error;
    logic        counted;
    set_fabric(latency, latency, 100, 0);
    page = page_count;
    submit(case_index, random_below(2));
    while (page_state[page] != STATE_DONE && !run_ended) begin
      @(negedge clk_core);
    end
    last_beat = page_done_cycle[page];
    span = last_beat - page_first_ar_cycle[page];
    wait_core(COUNT_DELAY);

    // First reads after the last beat
    apb_read(REG_PAGES_OK, rdata, error);
    counted = !error && rdata == 32'(pages_ok_count);
    lag = cycle - last_beat;
    if (!counted) begin
      fail($sformatf("%s: PAGES_OK read %0d in the first read after the page's last fill beat, %0d cycles after it, expected %0d",
                     phase, rdata, lag, pages_ok_count));
    end
    apb_read(REG_IRQ_STATUS, rdata, error);
    if (error || rdata != {30'd0, irq_err_seen, irq_done_seen}) begin
      fail($sformatf("%s: IRQ_STATUS %h %0d cycles after the page's last fill beat, expected %h",
                     phase, rdata, cycle - last_beat, {30'd0, irq_err_seen, irq_done_seen}));
    end
    apb_read(REG_STATUS, rdata, error);
    if (error || rdata != 32'd0) begin
      fail($sformatf("%s: STATUS %h %0d cycles after the page's last fill beat, expected 0 with the page ended",
                     phase, rdata, cycle - last_beat));
    end

    // Late count
    while (!counted && cycle - last_beat < longint'(COUNT_WAIT) && !run_ended) begin
      apb_read(REG_PAGES_OK, rdata, error);
      counted = !error && rdata == 32'(pages_ok_count);
      lag = cycle - last_beat;
    end
    if (!counted) begin
      fail($sformatf("%s: the page was not counted within %0d cycles of its last fill beat", phase, COUNT_WAIT));
    end
    wait_idle(phase);
    clear_counts();
    note($sformatf("%s: last beat %0d cycles after the first read, counted by a read ending %0d cycles after it, %0d bursts past the used ends, at most %0d in one segment, %0d read after the last beat",
                   phase, span, lag, page_unused_bursts[page], most_unused(page), page_late_requests[page]));
  endtask

  // Two pages on one lane, the second queued behind the first, and the
  // cycles from the first page's last fill beat to the second's
  task automatic tail_queued(input int first_case, input int second_case, input int latency, input string phase,
                             output longint follow);
    int page;
    set_fabric(latency, latency, 100, 0);
    page = page_count;
    submit(first_case, 0);
    submit(second_case, 1);
    wait_idle(phase);
    follow = page_done_cycle[page + 1] - page_done_cycle[page];
    if (page_lane[page] != page_lane[page + 1] || page_next_on_lane[page] != page + 1) begin
      fail($sformatf("%s: pages %0d and %0d ran on lanes %0d and %0d, not one behind the other",
                     phase, page, page + 1, page_lane[page], page_lane[page + 1]));
    end
    clear_counts();
    note($sformatf("%s: the second page ends %0d cycles after the first", phase, follow));
  endtask

  task automatic test_stream_tail();
    string       name;
    logic [63:0] state;
    longint      plain_span;
    longint      tail_span;
    longint      plain_follow;
    longint      tail_follow;
    longint      lag;
    int          lane;
    int          most;
    int          late;
    int          sweep_case;
`ifdef DCMP_RTL_PROBES
    int          cuts [3];
    int          total_cuts;
`endif
    load_cases("errors");
    state = random_state;
    build_page(BUILT_TAIL, 0, twin_case, name);
    random_state = state;
    build_page(BUILT_TAIL, TAIL_BYTES, tail_case, name);
    set_fill(0, 0, 100, 0, 0);
    set_fill(1, 0, 100, 0, 0);
    start_with_reset();
    write_irq_enable(32'h3);

    // Each page alone at each latency
    most = 0;
    late = 0;
    for (int trial = 0; trial < TAIL_TRIALS; trial++) begin
      tail_trial(twin_case, tail_latency[trial], $sformatf("stream_tail: latency %0d, plain page", tail_latency[trial]),
                 plain_span, lag);
      tail_trial(tail_case, tail_latency[trial], $sformatf("stream_tail: latency %0d, page with tails", tail_latency[trial]),
                 tail_span, lag);
      if (most_unused(page_count - 1) > most) begin
        most = most_unused(page_count - 1);
      end
      late = late + page_late_requests[page_count - 1];
      $display("FIGURE stream_tail_count_lag_%0d %0d", tail_latency[trial], lag);
      $display("FIGURE stream_tail_extra_cycles_%0d %0d", tail_latency[trial], tail_span - plain_span);
      if (tail_span - plain_span > longint'(tail_latency[trial] + TAIL_SLACK)) begin
        fail($sformatf("stream_tail: latency %0d: the page with tails ends %0d cycles after its first read, %0d more than its twin, over one read latency and %0d",
                       tail_latency[trial], tail_span, tail_span - plain_span, TAIL_SLACK));
      end
    end

    $display("FIGURE stream_tail_most_unused_bursts %0d", most);
    $display("FIGURE stream_tail_late_bursts %0d", late);

    // A page queued behind each, on one lane
    lane = random_below(LANES);
    write_ctrl({16'd0, 8'(1 << lane), 8'h01});
    for (int trial = 0; trial < TAIL_TRIALS; trial++) begin
      tail_queued(twin_case, twin_case, tail_latency[trial],
                  $sformatf("stream_tail: latency %0d, page behind the plain page", tail_latency[trial]), plain_follow);
      tail_queued(tail_case, twin_case, tail_latency[trial],
                  $sformatf("stream_tail: latency %0d, page behind the page with tails", tail_latency[trial]), tail_follow);
      $display("FIGURE stream_tail_queued_extra_cycles_%0d %0d", tail_latency[trial], tail_follow - plain_follow);
      if (tail_follow - plain_follow > longint'(tail_latency[trial] + TAIL_SLACK)) begin
        fail($sformatf("stream_tail: latency %0d: the page behind the page with tails ends %0d cycles after it, %0d more than behind its twin, over one read latency and %0d",
                       tail_latency[trial], tail_follow, tail_follow - plain_follow, TAIL_SLACK));
      end
    end

    // The sweep page alone on lane 0 at each latency. RTL runs count its
    // chunk ends that meet a grant of a burst of their own segment, and
    // fail without one.
    build_page(BUILT_TAIL_SWEEP, 0, sweep_case, name);
    write_ctrl({16'd0, 8'h01, 8'h01});
    cycle_limit = cycle + longint'(SWEEP_TRIALS) * SWEEP_CYCLES;
`ifdef DCMP_RTL_PROBES
    total_cuts = 0;
`endif
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
`ifdef DCMP_RTL_PROBES
      for (int x = 0; x < 3; x++) begin
        cuts[x] = grant_cut_count(x + 1);
      end
`endif
      tail_trial(sweep_case, sweep_latency[trial], $sformatf("stream_tail: latency %0d, sweep page", sweep_latency[trial]),
                 tail_span, lag);
`ifdef DCMP_RTL_PROBES
      for (int x = 0; x < 3; x++) begin
        cuts[x] = grant_cut_count(x + 1) - cuts[x];
      end
      note($sformatf("stream_tail: latency %0d, sweep page: %0d chunk ends on a grant of their own segment, %0d on literal A, %0d on literal B, %0d on tokens",
                     sweep_latency[trial], cuts[0] + cuts[1] + cuts[2], cuts[0], cuts[1], cuts[2]));
      $display("FIGURE stream_tail_grant_cuts_%0d %0d", sweep_latency[trial], cuts[0] + cuts[1] + cuts[2]);
      total_cuts = total_cuts + cuts[0] + cuts[1] + cuts[2];
`endif
    end
`ifdef DCMP_RTL_PROBES
    $display("FIGURE stream_tail_grant_cuts %0d", total_cuts);
    if (total_cuts == 0) begin
      fail("stream_tail: no chunk end of lane 0 met a grant of a burst of its own segment");
    end
`endif
    write_ctrl(CTRL_RESET);
    check_registers("stream_tail");
  endtask

  // ==========================================================================
  // error_tail: an error found as the page's last chunk ends
  // ==========================================================================

  // Sixteen pages of one chunk of 20,000 bytes end with LEN_MISMATCH after
  // their last chunk. Each ends in a match of 512 to 1,008 bytes that fills
  // beat 624, so every page must send exactly 625 data beats, each correct,
  // and then its status beat (interface document, section 2.4). The pages
  // run once with the fill ports ready and once with them ready for 30
  // cycles in every 90.
  localparam int SHORT_PAGES = 16;

  task automatic test_error_tail();
    int    pages [SHORT_PAGES];
    int    length;
    int    first;
    int    short_count;
    string name;
    string ports;
    load_cases("errors");
    for (int i = 0; i < SHORT_PAGES; i++) begin
      length = 512 + (496 * i) / (SHORT_PAGES - 1);
      build_page(BUILT_SHORT_PAGE, length, pages[i], name);
    end
    set_fabric(5, 60, 100, 0);
    start_with_reset();
    write_irq_enable(32'h3);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        ports = "ready";
        set_fill(0, 0, 100, 0, 0);
        set_fill(1, 0, 100, 0, 0);
      end else begin
        ports = "stalling";
        set_fill_periodic(0, 30, 90);
        set_fill_periodic(1, 30, 90);
      end
      first = page_count;
      for (int i = 0; i < SHORT_PAGES; i++) begin
        submit(pages[i], i % 2);
      end
      wait_idle($sformatf("error_tail: fill ports %s", ports));
      short_count = 0;
      for (int page = first; page < page_count; page++) begin
        if (page_beats[page] != SHORT_PAGE_BYTES / 32) begin
          short_count = short_count + 1;
        end
      end
      note($sformatf("error_tail: %0d of %0d pages sent other than %0d data beats with the fill ports %s",
                     short_count, SHORT_PAGES, SHORT_PAGE_BYTES / 32, ports));
      $display("FIGURE error_tail_wrong_pages_%s %0d", ports, short_count);
    end
    check_registers("error_tail");
  endtask

  // ==========================================================================
  // apb_reset_write: presetn alone just after the core half performs a write
  // ==========================================================================

  // A write of PAGES_ERR or a W1C of PAGE_ERROR is performed by the core
  // half, and presetn is asserted just after the next pclk edge, before
  // apb_pready. A page of desc_len 0 ends with OVERRUN some cycles later,
  // so it counts after the write. presetn alone leaves the registers as
  // they are (interface document, section 5), so the write is performed
  // once and the page stays counted and flagged.
  localparam int RESET_OFFSET_FIRST = 3;
  localparam int RESET_OFFSET_LAST  = 20;

  int empty_page;

  // A descriptor of length 0, which reads nothing and ends with OVERRUN
  // for its page header (format document, section 6)
  function automatic void add_empty_case(output int case_index);
    case_index = case_count;
    if (case_count >= MAX_CASES) begin
      fail("more built pages than the bench holds");
      return;
    end
    case_src[case_index]         = 32'(built_source_next * 32);
    case_len[case_index]         = 32'd0;
    case_status[case_index]      = STATUS_OVERRUN;
    case_expect[case_index]      = 32'(built_expect_next);
    case_cycles[case_index]      = 0;
    case_prefix[case_index]      = 0;
    case_exact_beats[case_index] = 0;
    case_count = case_count + 1;
  endfunction

  // Cycles from a submit to the page's status beat
  task automatic empty_page_delay(output int delay);
    int     page;
    longint start;
    page = page_count;
    @(negedge clk_core);
    start = cycle;
    submit(empty_page, 0);
    while (page_state[page] != STATE_DONE && !run_ended) begin
      @(negedge clk_core);
    end
    delay = int'(page_done_cycle[page] - start);
    wait_idle("apb_reset_write: page of length 0");
    clear_counts();
  endtask

  // One trial: the access after pclk edge n, presetn just after edge n+2
  // for four pclk cycles, and the page's status beat near the given cycle
  // after the assertion
  task automatic reset_write_trial(input logic irq_clear, input int offset, input int delay,
                                   output int seen_offset, output logic lost);
    int          page;
    int          wait_cycles;
    longint      assert_cycle;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    logic [31:0] pages_err;
    logic [31:0] irq_status;
    string       access;
    address = irq_clear ? REG_IRQ_STATUS : REG_PAGES_ERR;
    data = irq_clear ? 32'h2 : random32();
    access = "write of PAGES_ERR";
    if (irq_clear) begin
      access = "W1C of PAGE_ERROR";
    end
    apb_expect(REG_PAGES_ERR, 32'd0, "PAGES_ERR before the trial");
    apb_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS before the trial");
    page = page_count;
    wait_cycles = int'(50.0 / period_ns) + offset - delay;
    assert_cycle = 0;

    // pclk edge n-3 starts all three
    @(posedge pclk);
    fork
      begin
        repeat (2) @(posedge pclk);
        apb_transfer(1'b1, 1'b1, address, data, rdata, error, dropped);
      end
      begin
        repeat (5) @(posedge pclk);
        #0.1;
        presetn = 1'b0;
        assert_cycle = cycle;
        repeat (APB_RESET_MIN) @(posedge pclk);
        #0.1;
        presetn = 1'b1;
      end
      begin
        wait_core(wait_cycles);
        submit(empty_page, 0);
      end
    join
    while (page_state[page] != STATE_DONE && !run_ended) begin
      @(negedge clk_core);
    end
    seen_offset = int'(page_done_cycle[page] - assert_cycle);
    if (seen_offset < offset - 2 || seen_offset > offset + 2) begin
      fail($sformatf("apb_reset_write: the status beat came %0d cycles after presetn, meant for %0d",
                     seen_offset, offset));
    end

    // After the release
    apb_read(REG_PAGES_ERR, pages_err, error);
    apb_read(REG_IRQ_STATUS, irq_status, error);
    lost = pages_err != 32'(pages_err_count) || irq_status != {30'd0, irq_err_seen, irq_done_seen};
    note($sformatf("apb_reset_write: %s, status beat %0d cycles after presetn, access dropped %0d: PAGES_ERR %0d, IRQ_STATUS %h",
                   access, seen_offset, dropped, pages_err, irq_status));
    if (lost) begin
      fail($sformatf("apb_reset_write: %s, status beat %0d cycles after presetn: PAGES_ERR %0d and IRQ_STATUS %h, expected %0d and %h",
                     access, seen_offset, pages_err, irq_status, pages_err_count, {30'd0, irq_err_seen, irq_done_seen}));
    end
    wait_idle("apb_reset_write: trial");
    clear_counts();
  endtask

  task automatic test_apb_reset_write();
    int   delay;
    int   seen;
    int   trials;
    int   lost_count;
    int   lane;
    logic lost;
    load_cases("errors");
    add_empty_case(empty_page);
    start_with_reset();
    lane = random_below(LANES);
    write_ctrl({16'd0, 8'(1 << lane), 8'h01});
    write_irq_enable(32'h0);
    empty_page_delay(delay);
    note($sformatf("apb_reset_write: a page of length 0 sends its status beat %0d cycles after its submit", delay));
    trials = 0;
    lost_count = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = RESET_OFFSET_FIRST; offset <= RESET_OFFSET_LAST; offset++) begin
        reset_write_trial(kind[0], offset, delay, seen, lost);
        trials = trials + 1;
        lost_count = lost_count + int'(lost);
      end
    end
    $display("FIGURE apb_reset_write_trials %0d", trials);
    $display("FIGURE apb_reset_write_lost %0d", lost_count);
    write_ctrl(CTRL_RESET);
    check_registers("apb_reset_write");
  endtask

  // No descriptor lost: every page ended, or was aborted by a core reset
  task automatic check_every_page();
    for (int page = 0; page < page_count; page++) begin
      if (page_state[page] != STATE_DONE && page_state[page] != STATE_ABORTED) begin
        fail($sformatf("page %0d (case %s/%0d) never ended", page, case_set, page_case[page]));
      end
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     test_workload(0);
      "cycles":       test_workload(1);
      "directed":     test_directed();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "apb":          test_apb();
      "min_reset":    test_min_reset();
      "lanes":        test_lanes();
      "faults":       test_faults();
      "read_errors":  test_read_errors();
      "drain":        test_drain();
      "stream_tail":  test_stream_tail();
      "error_tail":   test_error_tail();
      "apb_reset_write": test_apb_reset_write();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask

`ifdef DCMP_RTL_PROBES

  // ==========================================================================
  // Probes of the RTL runs
  // ==========================================================================

  // Lines of each lane in the concentrator: placed by the lane and not yet
  // taken into a beat. A take removes the head line and the line in the
  // pair register, if it holds one.
  int               line_credits;
  int               lines_held [LANES];
  logic [LANES-1:0] pair_full;
  logic [LANES-1:0] taken;
  logic             probes_on = 1'b0;

  // Totals of the probes bound into the lanes
  int               queue_full_bank_reads = 0;
  int               page_queue_full_reads [MAX_PAGES];
  int               credit_checks_idle = 0;
  int               credit_checks_status = 0;
  int               credit_aborts_reserved = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pair
    assign pair_full[lane] = dut.u_concentrator.g_lane[lane].pair_valid;
  end

  assign taken = dut.u_concentrator.take;

  initial begin
    line_credits = dut.LINE_CREDITS;
    @(negedge rst_core_n);
    @(posedge rst_core_n);
    probes_on = 1'b1;
  end

  always @(negedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!probes_on || !dut.concentrator_rst_n || !dut.lane_rst_n[lane]) begin
        lines_held[lane] = 0;
      end else begin
        lines_held[lane] = lines_held[lane] + int'(dut.lane_ln_valid[lane])
                         - (taken[lane] ? 1 + int'(pair_full[lane]) : 0);
        if (dut.lane_ln_valid[lane] && lines_held[lane] > line_credits + 1) begin
          fail($sformatf("lane %0d holds %0d lines in the concentrator, more than its %0d credits and the pair register allow",
                         lane, lines_held[lane], line_credits));
        end
      end
    end
  end

  // With the port stalled long enough, every lane whose page goes to it has
  // filled its queue and its pair register and stopped
  task automatic check_line_bound(input int port, input int first, input int count, input string phase);
    int               lane;
    logic [LANES-1:0] checked;
    checked = '0;
    for (int page = first; page < first + count; page++) begin
      lane = page_lane[page];
      if ((port >= 0 && int'(page_port[page]) != port) || page_state[page] != STATE_LIVE || lane < 0
          || checked[lane]) begin
        continue;
      end
      checked[lane] = 1'b1;
      if (lines_held[lane] != line_credits + 1 || !pair_full[lane]) begin
        fail($sformatf("%s: lane %0d holds %0d lines in the concentrator, %0d of them in its pair register, expected %0d and 1",
                       phase, lane, lines_held[lane], pair_full[lane], line_credits + 1));
      end else begin
        note($sformatf("%s: lane %0d holds %0d lines in the concentrator, one of them in its pair register",
                       phase, lane, lines_held[lane]));
      end
    end
    if (checked == '0) begin
      fail($sformatf("%s: no lane held a page on the stalled port", phase));
    end
  endtask

  function automatic void count_queue_full_read(input logic [39:0] dst, input logic port);
    int page;
    page = find_page_by_destination(int'(port), dst);
    queue_full_bank_reads = queue_full_bank_reads + 1;
    if (page >= 0) begin
      page_queue_full_reads[page] = page_queue_full_reads[page] + 1;
    end
  endfunction

  // Chunk ends of lane 0 in a cycle that grants a burst of the chunk's own
  // segment, by stream
  int               grant_cuts [3] = '{0, 0, 0};

  always @(negedge clk_core) begin
    if (probes_on && dut.u_lane0.u_fetch.chunk_end && dut.u_lane0.u_fetch.grant_valid) begin
      for (int x = 0; x < 3; x++) begin
        if (dut.u_lane0.u_fetch.on_cur[x] && dut.u_lane0.u_fetch.req_busy[x]
            && dut.u_lane0.u_fetch.grant == 2'(x + 1)) begin
          grant_cuts[x] = grant_cuts[x] + 1;
        end
      end
    end
  end

  function automatic int grant_cut_count(input int stream);
    return grant_cuts[stream - 1];
  endfunction

  function automatic void report_probes();
    string by_case;
    int    count;
    by_case = "";
    for (int index = 0; index < case_count; index++) begin
      count = 0;
      for (int page = 0; page < page_count; page++) begin
        if (page_case[page] == index) begin
          count = count + page_queue_full_reads[page];
        end
      end
      if (count > 0) begin
        by_case = {by_case, $sformatf(" %s/%0d:%0d", case_set, index, count)};
      end
    end
    $display("BENCH NOTE  probe: write queue full with a line arriving and its oldest line's bank read in %0d cycles%s",
             queue_full_bank_reads, by_case == "" ? "" : {", by case", by_case});
    $display("BENCH NOTE  probe: free lines checked in %0d cycles of idle lanes and at %0d status lines, %0d aborts found lines reserved",
             credit_checks_idle, credit_checks_status, credit_aborts_reserved);
  endfunction

`endif

  // The design's own assertions judge states that follow a reset. A
  // register that starts at a random value before the first reset is no
  // design state, and the reset reaches the lanes only some cycles after
  // rst_core_n falls, so the assertions are off from time zero until the
  // first core reset is released. That reset lasts at least CORE_RESET_MIN
  // cycles, longer than the whole reset pipeline, so every stage has been
  // cleared by then. Later resets leave them on.
  initial begin
    $assertoff;
    @(negedge rst_core_n);
    @(posedge rst_core_n);
    $asserton;
  end

  initial begin
    bench_ready = 1'b0;
    initialize();
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    $display("BENCH START test %s seed %0d clk_core period %0.3f ns", test_list, seed, period_ns);
    bench_ready = 1'b1;
    fork
      run_core_clock();
      run_apb_clock();
    join_none

    // Tests joined by "+" run one after the other, each from its own
    // settings, reset and seed, because sign-off takes at most twelve runs
    // of a bench
    test_name = "";
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i < test_list.len() && test_list[i] != "+") begin
        test_name = {test_name, string'(test_list[i])};
      end else if (!end_requested) begin
        default_settings();
        random_state = {32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15, 32'h85EB_CA6B ^ 32'(test_name.len())};
        for (int k = 0; k < 8; k++) begin
          void'(random32());
        end
        run_test();
        test_name = "";
      end
    end
    check_every_page();
    end_run();
  end

endmodule

`ifdef DCMP_RTL_PROBES

// ============================================================================
// Literal pops of every token sequencer, in RTL runs only
// ============================================================================

// Within a chunk the sequencer pops exactly the literals of the runs of the
// chunk's tokens, A and B in turn from A, and never a literal before it has
// taken the token whose run holds it. The check reads the sequencer's own
// ports, which a netlist flattens away, so only RTL runs bind it.
module dcmp_literal_pop_check (
  input logic        clk,
  input logic        rst_n,
  input logic        lit_a_pop,
  input logic        lit_b_pop,
  input logic        tok_pop,
  input logic [7:0]  tok_sym,
  input logic [5:0]  tok_total,
  input logic [41:0] tok_bits,
  input logic        chunk_start,
  input logic [15:0] chunk_len,
  input logic        chunk_done,
  input logic        copy_err,
  input logic        halt,
  input logic        abort
);

  logic        checking;
  logic        chunk_full;
  int          popped;
  int          owed;
  int          position;
  int          length;
  logic [41:0] extra;
  int          run;
  int          match;
  int          run_bits;
  int          match_bits;

  // Extra bits of a token: offset, literal run, match length
  always_comb begin
    extra = (tok_total <= 6'd42) ? (tok_bits >> (6'd42 - tok_total)) : 42'd0;
    case (tok_sym[1:0])
      2'd0:    match_bits = 0;
      2'd1:    match_bits = 2;
      2'd2:    match_bits = 4;
      default: match_bits = 10;
    endcase
    case (tok_sym[3:2])
      2'd2:    run_bits = 2;
      2'd3:    run_bits = 8;
      default: run_bits = 0;
    endcase
    case (tok_sym[3:2])
      2'd0:    run = 0;
      2'd1:    run = 1;
      2'd2:    run = 2 + int'((extra >> match_bits) & 42'h3);
      default: run = 6 + int'((extra >> match_bits) & 42'hFF);
    endcase
    case (tok_sym[1:0])
      2'd0:    match = 0;
      2'd1:    match = 4 + int'(extra & 42'h3);
      2'd2:    match = 8 + int'(extra & 42'hF);
      default: match = 24 + int'(extra & 42'h3FF);
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n || abort || halt || copy_err) begin
      checking = 1'b0;
    end else if (chunk_start) begin
      checking = 1'b1;
      chunk_full = 1'b0;
      popped = 0;
      owed = 0;
      position = 0;
      length = int'(chunk_len);
    end else if (checking) begin

      // Tokens up to the one that fills the chunk
      if (tok_pop && !chunk_full) begin
        owed = owed + run;
        position = position + run + match;
        chunk_full = position >= length;
      end

      // Literal pops
      assert (!(lit_a_pop && lit_b_pop))
        else $error("literals popped from A and B in one cycle");
      if (lit_a_pop || lit_b_pop) begin
        assert (lit_b_pop == (popped % 2 == 1))
          else $error("literal %0d of the chunk popped from stream %s", popped, lit_b_pop ? "B" : "A");
        popped = popped + 1;
        assert (popped <= owed)
          else $error("literal %0d of the chunk popped while the tokens taken hold %0d", popped - 1, owed);
      end

      // Chunk end
      if (chunk_done) begin
        assert (popped == owed)
          else $error("chunk of %0d bytes ended with %0d literals popped for runs of %0d", length, popped, owed);
        checking = 1'b0;
      end
    end
  end

endmodule

bind dcmp_token_seq dcmp_literal_pop_check u_literal_pop_check (.*);

// ============================================================================
// Free lines of every lane, in RTL runs only
// ============================================================================

// No line is reserved while a lane holds no page, nor once the status line
// of an aborted page has left, so the lane's free lines must then equal
// LINE_CREDITS less the lines whose credits the concentrator has not yet
// returned, counted at the lane's own ports. The lane registers a credit
// pulse before counting it, so a credit counts two edges after its pulse.
// Aborts that find lines reserved are counted, since only those test the
// return of the reserved credits.
module dcmp_line_credit_check (
  input logic       clk,
  input logic       rst_n,
  input logic       pg_valid,
  input logic       st_done,
  input logic       ln_valid,
  input logic       ln_last,
  input logic [2:0] ln_status,
  input logic       ln_credit,
  input logic       abort,
  input int         line_free
);

  int   line_credits;
  int   pages;
  int   lines_out;
  int   expected;
  logic credit_delayed [2];

  initial begin
    line_credits = dcmp_tb.dut.LINE_CREDITS;
  end

  always @(negedge clk) begin
    if (!rst_n || !dcmp_tb.probes_on) begin
      pages = 0;
      lines_out = 0;
      credit_delayed = '{1'b0, 1'b0};
    end else begin

      // Pages held and lines not yet returned
      pages = pages + int'(pg_valid) - int'(st_done);
      lines_out = lines_out + int'(ln_valid) - int'(credit_delayed[1]);
      credit_delayed[1] = credit_delayed[0];
      credit_delayed[0] = ln_credit;
      expected = line_credits - lines_out;

      // Aborts that meet reserved lines
      if (abort && line_free < expected) begin
        dcmp_tb.credit_aborts_reserved = dcmp_tb.credit_aborts_reserved + 1;
      end

      // Status line or idle lane
      if (ln_valid && ln_last && ln_status != 3'd0) begin
        assert (line_free == expected)
          else $error("status line sent with %0d free lines, expected %0d with %0d of the %0d credits at the concentrator",
                      line_free, expected, lines_out, line_credits);
        dcmp_tb.credit_checks_status = dcmp_tb.credit_checks_status + 1;
      end else if (pages == 0) begin
        assert (line_free == expected)
          else $error("idle lane with %0d free lines, expected %0d with %0d of the %0d credits at the concentrator",
                      line_free, expected, lines_out, line_credits);
        dcmp_tb.credit_checks_idle = dcmp_tb.credit_checks_idle + 1;
      end
    end
  end

endmodule

bind dcmp_lane dcmp_line_credit_check u_line_credit_check (
  .clk       (clk_core),
  .rst_n     (copy_rst_n),
  .pg_valid  (pg_valid),
  .st_done   (st_done),
  .ln_valid  (ln_valid),
  .ln_last   (ln_last),
  .ln_status (ln_status),
  .ln_credit (ln_credit),
  .abort     (abort),
  .line_free (int'(u_line_asm.line_free))
);

// ============================================================================
// Full write queue meeting a read of its oldest line's bank, in RTL runs only
// ============================================================================

// Counts the cycles in which the write queue is full, a completed line
// arrives and the piece in the source stage would read the bank of the
// oldest queued line, whether or not that piece is then held. The queue is
// followed from the lines that the merge stage completes and the lines
// written to the window banks, which are written in order, so the oldest
// queued line is the count of lines written since the page start.
module dcmp_write_queue_probe (
  input logic        clk,
  input logic        rst_n,
  input int          queue_depth,
  input logic        chunk_start,
  input logic        chunk_first,
  input logic        abort,
  input logic        issue_valid,
  input logic        issue_match,
  input logic [15:0] issue_src,
  input logic [4:0]  issue_len,
  input logic        merge_valid,
  input logic        merge_line_end,
  input logic [3:0]  bank_write,
  input logic [39:0] page_dst,
  input logic        page_port
);

  int   queued;
  int   written;
  int   source_line;
  logic spans;
  logic first_read;
  logic second_read;
  logic oldest_bank_read;
  logic arriving;

  always @(negedge clk) begin
    if (!rst_n || !dcmp_tb.probes_on || (chunk_start && chunk_first)) begin
      queued = 0;
      written = 0;
    end else if (abort) begin
      queued = 0;
    end else begin

      // Bank reads of the piece in the source stage
      source_line = int'(issue_src[15:4]);
      spans = int'(issue_src[3:0]) + int'(issue_len) > 16;
      first_read = source_line < written;
      second_read = spans && source_line + 1 < written;
      oldest_bank_read = (first_read && source_line % 4 == written % 4)
                      || (second_read && (source_line + 1) % 4 == written % 4);
      arriving = merge_valid && merge_line_end;

      // Full queue, line arriving, oldest line's bank read
      if (issue_valid && issue_match && oldest_bank_read && arriving && queued == queue_depth) begin
        dcmp_tb.count_queue_full_read(page_dst, page_port);
      end

      // Queue after this cycle
      queued = queued + int'(arriving) - $countones(bank_write);
      written = written + $countones(bank_write);
      assert (queued >= 0 && queued <= queue_depth)
        else $error("write queue followed to %0d lines", queued);
    end
  end

endmodule

bind dcmp_lane dcmp_write_queue_probe u_write_queue_probe (
  .clk            (clk_core),
  .rst_n          (copy_rst_n),
  .queue_depth    (u_match_copy.QUEUE_DEPTH),
  .chunk_start    (chunk_start),
  .chunk_first    (chunk_first),
  .abort          (abort),
  .issue_valid    (issue_valid),
  .issue_match    (issue_match),
  .issue_src      (issue_src),
  .issue_len      (issue_len),
  .merge_valid    (merge_valid),
  .merge_line_end (merge_line_end),
  .bank_write     ({u_match_copy.g_bank[3].u_window.we, u_match_copy.g_bank[2].u_window.we,
                    u_match_copy.g_bank[1].u_window.we, u_match_copy.g_bank[0].u_window.we}),
  .page_dst       (page_dst),
  .page_port      (page_port)
);

`endif
