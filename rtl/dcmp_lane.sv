// ============================================================================
// dcmp_lane.sv : one decompression lane
// ============================================================================

module dcmp_lane #(
  parameter int LINE_CREDITS = 6
) (
  input  logic         clk_core,
  input  logic         rst_n,

  // Page commands and status
  input  logic         pg_valid,
  input  logic [39:0]  pg_src,
  input  logic [19:0]  pg_len,
  input  logic [39:0]  pg_dst,
  input  logic         pg_port,
  output logic         pg_ready,
  output logic         st_done,
  output logic [2:0]   st_status,

  // Read requests and beats
  output logic         rq_valid,
  output logic [33:0]  rq_addr,
  output logic [1:0]   rq_stream,
  input  logic         rq_credit,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  input  logic [1:0]   rd_stream,
  input  logic         rd_err,

  // Line output
  output logic         ln_valid,
  output logic [127:0] ln_data,
  output logic [35:0]  ln_addr,
  output logic         ln_port,
  output logic         ln_last,
  output logic [2:0]   ln_status,
  input  logic         ln_credit,

  // Settings and test
  input  logic         cfg_gate_en,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ==========================================================================
  // Reset pipeline
  // ==========================================================================

  // Each half of the lane has its own copy: the rst_n input register and one
  // fan-out register. pg_ready rises one cycle after the last stage.
  localparam int RESET_STAGES = 2;

  logic [RESET_STAGES-1:0] decode_reset_pipe;
  logic [RESET_STAGES-1:0] copy_reset_pipe;
  logic                    decode_rst_n;
  logic                    copy_rst_n;

  always_ff @(posedge clk_core) begin
    decode_reset_pipe <= {decode_reset_pipe[RESET_STAGES-2:0], rst_n};
    copy_reset_pipe   <= {copy_reset_pipe[RESET_STAGES-2:0], rst_n};
  end

  assign decode_rst_n = decode_reset_pipe[RESET_STAGES-1];
  assign copy_rst_n   = copy_reset_pipe[RESET_STAGES-1];

  always_ff @(posedge clk_core) begin
    pg_ready <= (&decode_reset_pipe) && (&copy_reset_pipe);
  end

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic         pg_valid_q;
  logic [33:0]  pg_src_q;
  logic [19:0]  pg_len_q;
  logic [39:0]  pg_dst_q;
  logic         pg_port_q;
  logic         rq_credit_q;
  logic         rd_valid_q;
  logic [255:0] rd_data_q;
  logic [1:0]   rd_stream_q;
  logic         rd_err_q;
  logic         ln_credit_q;
  logic         gate_en_q;

  always_ff @(posedge clk_core) begin
    if (!decode_rst_n) begin
      pg_valid_q  <= 1'b0;
      rq_credit_q <= 1'b0;
      rd_valid_q  <= 1'b0;
      gate_en_q   <= 1'b0;
    end else begin
      pg_valid_q  <= pg_valid;
      rq_credit_q <= rq_credit;
      rd_valid_q  <= rd_valid;
      gate_en_q   <= cfg_gate_en;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!copy_rst_n) begin
      ln_credit_q <= 1'b0;
    end else begin
      ln_credit_q <= ln_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    pg_src_q    <= pg_src[39:6];
    pg_len_q    <= pg_len;
    pg_dst_q    <= pg_dst;
    pg_port_q   <= pg_port;
    rd_data_q   <= rd_data;
    rd_stream_q <= rd_stream;
    rd_err_q    <= rd_err;
  end

  // ==========================================================================
  // Idle clock gate
  // ==========================================================================

  // The decode half's clock stops while the lane holds no page. The gate is
  // held open while the decode half is in reset, so that the synchronous
  // reset reaches the registers behind it.
  logic decode_clock_on;
  logic decode_clk;

  dcmp_clock_gate u_decode_gate (
    .clk         (clk_core),
    .enable      (decode_clock_on | !decode_rst_n),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  // ==========================================================================
  // Fetch
  // ==========================================================================

  logic [2:0]       buf_valid;
  logic [2:0][63:0] buf_word;
  logic [2:0]       buf_pop;
  logic             align_flush;
  logic             seg_start;
  logic [2:0][19:0] seg_len;
  logic [2:0][14:0] seg_bursts;
  logic             seg_drop;
  logic [2:0][14:0] seg_cut;
  logic [2:0]       align_idle;
  logic             build_start;
  logic             build_stop;
  logic             build_busy;
  logic [2:0]       build_status;
  logic             decode_run;
  logic             chunk_start;
  logic [15:0]      chunk_len;
  logic             chunk_first;
  logic             chunk_last;
  logic [39:0]      page_dst;
  logic             page_port;
  logic             chunk_done;
  logic             copy_idle;
  logic             copy_err;
  logic [2:0]       copy_err_code;
  logic             abort;
  logic [2:0]       abort_status;
  logic             page_end;

  dcmp_fetch u_fetch (
    .clk           (clk_core),
    .gated_clk     (decode_clk),
    .rst_n         (decode_rst_n),
    .gate_en       (gate_en_q),
    .clock_on      (decode_clock_on),
    .pg_valid      (pg_valid_q),
    .pg_src        (pg_src_q),
    .pg_len        (pg_len_q),
    .pg_dst        (pg_dst_q),
    .pg_port       (pg_port_q),
    .st_done       (st_done),
    .st_status     (st_status),
    .rq_valid      (rq_valid),
    .rq_addr       (rq_addr),
    .rq_stream     (rq_stream),
    .rq_credit     (rq_credit_q),
    .rd_valid      (rd_valid_q),
    .rd_data       (rd_data_q),
    .rd_stream     (rd_stream_q),
    .rd_err        (rd_err_q),
    .buf_valid     (buf_valid),
    .buf_word      (buf_word),
    .buf_pop       (buf_pop),
    .align_flush   (align_flush),
    .seg_start     (seg_start),
    .seg_len       (seg_len),
    .seg_bursts    (seg_bursts),
    .seg_drop      (seg_drop),
    .seg_cut       (seg_cut),
    .align_idle    (align_idle),
    .build_start   (build_start),
    .build_stop    (build_stop),
    .build_busy    (build_busy),
    .build_status  (build_status),
    .decode_run    (decode_run),
    .chunk_start   (chunk_start),
    .chunk_len     (chunk_len),
    .chunk_first   (chunk_first),
    .chunk_last    (chunk_last),
    .page_dst      (page_dst),
    .page_port     (page_port),
    .chunk_done    (chunk_done),
    .copy_idle     (copy_idle),
    .copy_err      (copy_err),
    .copy_err_code (copy_err_code),
    .abort         (abort),
    .abort_status  (abort_status),
    .page_end      (page_end)
  );

  // ==========================================================================
  // Aligners: literal A, literal B, tokens
  // ==========================================================================

  logic [2:0]        align_ready;
  logic [2:0][63:0]  align_window;
  logic [2:0][11:0]  align_avail;
  logic [2:0]        align_adv_valid;
  logic [2:0][6:0]   align_adv_bits;

  for (genvar x = 0; x < 3; x++) begin : g_aligner
    dcmp_aligner u_aligner (
      .clk        (decode_clk),
      .rst_n      (decode_rst_n),
      .flush      (align_flush),
      .seg_start  (seg_start),
      .seg_len    (seg_len[x]),
      .seg_bursts (seg_bursts[x]),
      .seg_drop   (seg_drop),
      .seg_cut    (seg_cut[x]),
      .idle       (align_idle[x]),
      .buf_valid  (buf_valid[x]),
      .buf_word   (buf_word[x]),
      .buf_pop    (buf_pop[x]),
      .ready      (align_ready[x]),
      .window     (align_window[x]),
      .avail      (align_avail[x]),
      .adv_valid  (align_adv_valid[x]),
      .adv_bits   (align_adv_bits[x])
    );
  end

  // ==========================================================================
  // Table build
  // ==========================================================================

  logic        build_lit_adv;
  logic [6:0]  build_lit_bits;
  logic        build_tok_adv;
  logic [6:0]  build_tok_bits;
  logic        build_lit_we;
  logic [7:0]  build_lit_addr;
  logic [63:0] build_lit_wdata;
  logic        build_tok_we;
  logic [7:0]  build_tok_addr;
  logic [63:0] build_tok_wdata;

  dcmp_table_build u_table_build (
    .clk           (clk_core),
    .rst_n         (decode_rst_n),
    .scan_en       (scan_en),
    .gate_en       (gate_en_q),
    .start         (build_start),
    .stop          (build_stop),
    .busy          (build_busy),
    .status        (build_status),
    .lit_ready     (align_ready[0]),
    .lit_window    (align_window[0]),
    .lit_avail     (align_avail[0]),
    .lit_adv_valid (build_lit_adv),
    .lit_adv_bits  (build_lit_bits),
    .tok_ready     (align_ready[2]),
    .tok_window    (align_window[2]),
    .tok_avail     (align_avail[2]),
    .tok_adv_valid (build_tok_adv),
    .tok_adv_bits  (build_tok_bits),
    .lit_we        (build_lit_we),
    .lit_addr      (build_lit_addr),
    .lit_wdata     (build_lit_wdata),
    .tok_we        (build_tok_we),
    .tok_addr      (build_tok_addr),
    .tok_wdata     (build_tok_wdata)
  );

  // ==========================================================================
  // Decoders
  // ==========================================================================

  logic        lit_a_adv;
  logic [6:0]  lit_a_bits;
  logic        lit_b_adv;
  logic [6:0]  lit_b_bits;
  logic        tok_adv;
  logic [6:0]  tok_adv_bits;
  logic        lit_table_ce;
  logic [7:0]  lit_table_addr;
  logic [63:0] lit_table_rdata;
  logic        tok_table_ce;
  logic [7:0]  tok_table_addr;
  logic [63:0] tok_table_rdata;
  logic        lit_a_valid;
  logic [7:0]  lit_a_data;
  logic        lit_a_over;
  logic        lit_a_pop;
  logic        lit_b_valid;
  logic [7:0]  lit_b_data;
  logic        lit_b_over;
  logic        lit_b_pop;
  logic        tok_valid;
  logic [7:0]  tok_sym;
  logic [5:0]  tok_total;
  logic [41:0] tok_bits;
  logic        tok_over;
  logic        tok_pop;

  dcmp_lit_decode u_lit_decode (
    .clk         (decode_clk),
    .rst_n       (decode_rst_n),
    .run         (decode_run),
    .a_ready     (align_ready[0]),
    .a_window    (align_window[0]),
    .a_avail     (align_avail[0]),
    .a_adv_valid (lit_a_adv),
    .a_adv_bits  (lit_a_bits),
    .b_ready     (align_ready[1]),
    .b_window    (align_window[1]),
    .b_avail     (align_avail[1]),
    .b_adv_valid (lit_b_adv),
    .b_adv_bits  (lit_b_bits),
    .table_ce    (lit_table_ce),
    .table_addr  (lit_table_addr),
    .table_rdata (lit_table_rdata),
    .lit_a_valid (lit_a_valid),
    .lit_a_data  (lit_a_data),
    .lit_a_over  (lit_a_over),
    .lit_a_pop   (lit_a_pop),
    .lit_b_valid (lit_b_valid),
    .lit_b_data  (lit_b_data),
    .lit_b_over  (lit_b_over),
    .lit_b_pop   (lit_b_pop)
  );

  dcmp_tok_decode u_tok_decode (
    .clk         (decode_clk),
    .rst_n       (decode_rst_n),
    .run         (decode_run),
    .ready       (align_ready[2]),
    .window      (align_window[2]),
    .avail       (align_avail[2]),
    .adv_valid   (tok_adv),
    .adv_bits    (tok_adv_bits),
    .table_ce    (tok_table_ce),
    .table_addr  (tok_table_addr),
    .table_rdata (tok_table_rdata),
    .tok_valid   (tok_valid),
    .tok_sym     (tok_sym),
    .tok_total   (tok_total),
    .tok_bits    (tok_bits),
    .tok_over    (tok_over),
    .tok_pop     (tok_pop)
  );

  // Aligner advance: the builder during a build, the decoders otherwise
  assign align_adv_valid[0] = build_lit_adv || lit_a_adv;
  assign align_adv_bits[0]  = build_lit_adv ? build_lit_bits : lit_a_bits;
  assign align_adv_valid[1] = lit_b_adv;
  assign align_adv_bits[1]  = lit_b_bits;
  assign align_adv_valid[2] = build_tok_adv || tok_adv;
  assign align_adv_bits[2]  = build_tok_adv ? build_tok_bits : tok_adv_bits;

  // ==========================================================================
  // Table SRAMs
  // ==========================================================================

  // Writes come from the builder's registers, reads from the decoders'
  // address logic, which is the end of the symbol loop.
  logic       lit_sram_ce;
  logic [7:0] lit_sram_addr;
  logic       tok_sram_ce;
  logic [7:0] tok_sram_addr;

  assign lit_sram_ce   = build_lit_we || lit_table_ce;
  assign lit_sram_addr = build_lit_we ? build_lit_addr : lit_table_addr;
  assign tok_sram_ce   = build_tok_we || tok_table_ce;
  assign tok_sram_addr = build_tok_we ? build_tok_addr : tok_table_addr;

  dcmp_sram_256x64 u_lit_table (
    .clk   (clk_core),
    .ce    (lit_sram_ce),
    .we    (build_lit_we),
    .addr  (lit_sram_addr),
    .wdata (build_lit_wdata),
    .rdata (lit_table_rdata)
  );

  dcmp_sram_256x64 u_tok_table (
    .clk   (clk_core),
    .ce    (tok_sram_ce),
    .we    (build_tok_we),
    .addr  (tok_sram_addr),
    .wdata (build_tok_wdata),
    .rdata (tok_table_rdata)
  );

  // ==========================================================================
  // Copy half
  // ==========================================================================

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
  logic         merge_valid;
  logic [127:0] merge_data;
  logic [15:0]  merge_mask;
  logic         merge_line_end;
  logic         merge_page_end;
  logic [127:0] partial_data;
  logic [127:0] line_data;

  dcmp_token_seq u_token_seq (
    .clk            (clk_core),
    .rst_n          (copy_rst_n),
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
    .halt           (align_flush),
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
    .clk            (clk_core),
    .rst_n          (copy_rst_n),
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

  assign copy_idle = !issue_valid && !copy_busy;

  dcmp_line_asm #(
    .LINE_CREDITS (LINE_CREDITS)
  ) u_line_asm (
    .clk            (clk_core),
    .rst_n          (copy_rst_n),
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
    .ln_credit      (ln_credit_q)
  );

endmodule
