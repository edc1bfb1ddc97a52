// ============================================================================
// dcmp_fetch.sv : page and chunk control, headers, read requests
// ============================================================================

module dcmp_fetch (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             rst_n,

  // Idle clock gate
  input  logic             gate_en,
  output logic             clock_on,

  // Page commands and status
  input  logic             pg_valid,
  input  logic [33:0]      pg_src,
  input  logic [19:0]      pg_len,
  input  logic [39:0]      pg_dst,
  input  logic             pg_port,
  output logic             st_done,
  output logic [2:0]       st_status,

  // Read requests
  output logic             rq_valid,
  output logic [33:0]      rq_addr,
  output logic [1:0]       rq_stream,
  input  logic             rq_credit,

  // Read beats
  input  logic             rd_valid,
  input  logic [255:0]     rd_data,
  input  logic [1:0]       rd_stream,
  input  logic             rd_err,

  // Stream buffers: literal A, literal B, tokens
  output logic [2:0]       buf_valid,
  output logic [2:0][63:0] buf_word,
  input  logic [2:0]       buf_pop,

  // Aligner control
  output logic             align_flush,
  output logic             seg_start,
  output logic [2:0][19:0] seg_len,
  output logic [2:0][14:0] seg_bursts,
  output logic             seg_drop,
  output logic [2:0][14:0] seg_cut,
  input  logic [2:0]       align_idle,

  // Table build and decoders
  output logic             build_start,
  output logic             build_stop,
  input  logic             build_busy,
  input  logic [2:0]       build_status,
  output logic             decode_run,

  // Copy half
  output logic             chunk_start,
  output logic [15:0]      chunk_len,
  output logic             chunk_first,
  output logic             chunk_last,
  output logic [39:0]      page_dst,
  output logic             page_port,
  input  logic             chunk_done,
  input  logic             copy_idle,
  input  logic             copy_err,
  input  logic [2:0]       copy_err_code,
  output logic             abort,
  output logic [2:0]       abort_status,
  input  logic             page_end
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [2:0]  STATUS_OK           = 3'd0;
  localparam logic [2:0]  STATUS_BAD_HEADER   = 3'd1;
  localparam logic [2:0]  STATUS_OVERRUN      = 3'd3;
  localparam logic [2:0]  STATUS_LEN_MISMATCH = 3'd5;
  localparam logic [2:0]  STATUS_BUS_ERROR    = 3'd6;

  localparam logic [31:0] MAGIC               = 32'h504D4344;
  localparam logic [31:0] PAGE_SIZE           = 32'd65536;
  localparam logic [31:0] CHUNK_MAX           = 32'd32768;

  localparam int          CREDITS             = 2;

  // Stream numbers on the read port
  localparam logic [1:0]  STREAM_HEADER       = 2'd0;

  // ==========================================================================
  // Page slots
  // ==========================================================================

  logic [1:0]  slot_valid;
  logic [1:0]  slot_parsed;
  logic [33:0] slot_src    [2];
  logic [14:0] slot_blocks [2];
  logic [39:0] slot_dst    [2];
  logic        slot_port   [2];
  logic        cur;
  logic        pg_slot;
  logic        free_slot;
  logic        flush_q;
  logic        aborting;

  assign pg_slot = slot_valid[cur] ? !cur : cur;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      cur        <= 1'b0;
    end else begin
      if (free_slot) begin
        slot_valid[cur] <= 1'b0;
        cur             <= !cur;
      end
      if (pg_valid) begin
        slot_valid[pg_slot] <= 1'b1;
      end
    end
  end

  // Source length in 64-byte blocks, rounded up
  always_ff @(posedge clk) begin
    if (pg_valid) begin
      slot_src[pg_slot]    <= pg_src;
      slot_blocks[pg_slot] <= 15'((21'(pg_len) + 21'd63) >> 6);
      slot_dst[pg_slot]    <= pg_dst;
      slot_port[pg_slot]   <= pg_port;
    end
  end

  always_ff @(posedge gated_clk) begin
    page_dst  <= slot_dst[cur];
    page_port <= slot_port[cur];
  end

  // ==========================================================================
  // Header buffer
  // ==========================================================================

  // Only the first 16 bytes of a header block carry fields, so the rest of
  // the block is counted but not kept.
  logic         beat_valid;
  logic [1:0]   hdr_beats;
  logic [127:0] hdr_data;
  logic         hdr_free;

  assign beat_valid = rd_valid && !aborting;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush_q || hdr_free) begin
      hdr_beats <= 2'd0;
    end else if (beat_valid && (rd_stream == STREAM_HEADER)) begin
      hdr_beats <= hdr_beats + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid && (rd_stream == STREAM_HEADER) && (hdr_beats == 2'd0)) begin
      hdr_data <= rd_data[127:0];
    end
  end

  logic [31:0] field [4];

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      field[f] = hdr_data[32*f +: 32];
    end
  end

  // ==========================================================================
  // Chunk and segment queues
  // ==========================================================================

  // The chunk queue holds the decoding chunk and the next one. The segment
  // queues are written with the chunk queue, read by the aligners at the
  // chunk start and walked by the requesters, which may lag behind.
  logic [15:0] cq_len   [2];
  logic        cq_first [2];
  logic        cq_last  [2];
  logic        cq_short [2];
  logic [2:0]  cq_error [2];
  logic [1:0]  cq_wr;
  logic [1:0]  cq_rd;
  logic        cq_push;
  logic        cq_pop;
  logic [15:0] cq_push_len;
  logic        cq_push_first;
  logic        cq_push_last;
  logic        cq_push_short;
  logic [2:0]  cq_push_error;
  logic        cq_room;
  logic        cq_any;

  assign cq_room = ((cq_wr - cq_rd) != 2'd2);
  assign cq_any  = (cq_wr != cq_rd);

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush_q) begin
      cq_wr <= 2'd0;
      cq_rd <= 2'd0;
    end else begin
      if (cq_push) begin
        cq_wr <= cq_wr + 2'd1;
      end
      if (cq_pop) begin
        cq_rd <= cq_rd + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cq_push) begin
      cq_len[cq_wr[0]]   <= cq_push_len;
      cq_first[cq_wr[0]] <= cq_push_first;
      cq_last[cq_wr[0]]  <= cq_push_last;
      cq_short[cq_wr[0]] <= cq_push_short;
      cq_error[cq_wr[0]] <= cq_push_error;
    end
  end

  logic [33:0] sq_addr   [3][2];
  logic [14:0] sq_bursts [3][2];
  logic [19:0] sq_len    [3][2];
  logic        sq_slot   [3][2];
  logic [1:0]  sq_wr;
  logic [1:0]  sq_rd;
  logic [1:0]  sq_req    [3];
  logic        sq_push;
  logic        sq_pop;
  logic [33:0] seg_addr_calc   [3];
  logic [14:0] seg_bursts_calc [3];
  logic [19:0] seg_len_calc    [3];
  logic        parse_slot;
  logic [2:0]  sq_room_stream;
  logic        sq_room;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      sq_room_stream[x] = ((sq_wr - sq_req[x]) != 2'd2);
    end
  end

  assign sq_room = ((sq_wr - sq_rd) != 2'd2) && (&sq_room_stream);

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush_q) begin
      sq_wr <= 2'd0;
      sq_rd <= 2'd0;
    end else begin
      if (sq_push) begin
        sq_wr <= sq_wr + 2'd1;
      end
      if (sq_pop) begin
        sq_rd <= sq_rd + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < 3; x++) begin
      if (sq_push) begin
        sq_addr[x][sq_wr[0]]   <= seg_addr_calc[x];
        sq_bursts[x][sq_wr[0]] <= seg_bursts_calc[x];
        sq_len[x][sq_wr[0]]    <= seg_len_calc[x];
        sq_slot[x][sq_wr[0]]   <= parse_slot;
      end
    end
  end

  // ==========================================================================
  // Header parser
  // ==========================================================================

  typedef enum logic [3:0] {
    P_IDLE,
    P_RANGE,
    P_REQUEST,
    P_WAIT,
    P_PAGE,
    P_CHUNK,
    P_SEGMENT,
    P_CHECK,
    P_PUSH,
    P_ERROR,
    P_HALT
  } parse_t;

  parse_t      parse_state;
  logic [14:0] hdr_block;
  logic [33:0] hdr_addr;
  logic        hdr_granted;
  logic        page_header;
  logic [7:0]  chunks_left;
  logic        chunk_first_flag;
  logic [16:0] page_sum;
  logic [1:0]  seg_index;
  logic [15:0] seg_offset;
  logic        seg_over;
  logic [2:0]  parse_error;
  logic        parse_start;
  logic        parse_next;

  assign parse_start = (parse_state == P_IDLE) && !aborting && !flush_q
                    && slot_valid[cur] && !slot_parsed[cur];
  assign parse_next  = (parse_state == P_IDLE) && !aborting && !flush_q
                    && slot_parsed[cur] && slot_valid[!cur] && !slot_parsed[!cur];

  // Segment ends against the source length, one segment a cycle
  logic [2:0]  seg_huge;
  logic [15:0] seg_end;

  assign seg_end = seg_offset + 16'(seg_bursts_calc[seg_index]);

  // Chunk length checks
  logic        clen_bad;
  logic [17:0] sum_next;

  assign clen_bad = (field[0] == 32'd0) || (field[0] > CHUNK_MAX);
  assign sum_next = 18'(page_sum) + 18'(field[0][15:0]);

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush_q) begin
      parse_state <= P_IDLE;
    end else begin
      case (parse_state)
        P_IDLE: begin
          if (parse_start || parse_next) begin
            parse_state <= P_RANGE;
          end
        end
        P_RANGE: begin
          if ((hdr_block + 15'd1) > slot_blocks[parse_slot]) begin
            parse_state <= P_ERROR;
          end else begin
            parse_state <= P_REQUEST;
          end
        end
        P_REQUEST: begin
          if (hdr_granted) begin
            parse_state <= P_WAIT;
          end
        end
        P_WAIT: begin
          if (hdr_beats == 2'd2) begin
            parse_state <= page_header ? P_PAGE : P_CHUNK;
          end
        end
        P_PAGE: begin
          if ((field[0] != MAGIC) || (field[1][7:0] == 8'd0) || (field[2] != PAGE_SIZE)) begin
            parse_state <= P_ERROR;
          end else begin
            parse_state <= P_RANGE;
          end
        end
        P_CHUNK: begin
          parse_state <= clen_bad ? P_ERROR : P_SEGMENT;
        end
        P_SEGMENT: begin
          if (seg_index == 2'd2) begin
            parse_state <= P_CHECK;
          end
        end
        P_CHECK: begin
          if (seg_over || (sum_next > 18'(PAGE_SIZE))) begin
            parse_state <= P_ERROR;
          end else begin
            parse_state <= P_PUSH;
          end
        end
        P_PUSH: begin
          if (cq_room && sq_room) begin
            parse_state <= (chunks_left == 8'd1) ? P_IDLE : P_RANGE;
          end
        end
        P_ERROR: begin
          if (cq_room) begin
            parse_state <= P_HALT;
          end
        end
        default: begin
          parse_state <= parse_state;
        end
      endcase
    end
  end

  // Parser registers
  always_ff @(posedge gated_clk) begin
    case (parse_state)
      P_IDLE: begin
        parse_slot  <= parse_start ? cur : !cur;
        hdr_block   <= 15'd0;
        page_header <= 1'b1;
      end
      P_RANGE: begin
        hdr_addr    <= slot_src[parse_slot] + 34'(hdr_block);
        parse_error <= STATUS_OVERRUN;
      end
      P_PAGE: begin
        parse_error      <= STATUS_BAD_HEADER;
        chunks_left      <= field[1][7:0];
        page_sum         <= 17'd0;
        chunk_first_flag <= 1'b1;
        hdr_block        <= 15'd1;
        page_header      <= 1'b0;
      end
      P_CHUNK: begin
        parse_error <= STATUS_BAD_HEADER;
        seg_index   <= 2'd0;
        seg_offset  <= 16'(hdr_block) + 16'd1;
        seg_over    <= 1'b0;
        for (int x = 0; x < 3; x++) begin
          seg_huge[x]        <= (field[1 + x][31:20] != 12'd0);
          seg_bursts_calc[x] <= 15'((21'(field[1 + x][19:0]) + 21'd63) >> 6);
          seg_len_calc[x]    <= field[1 + x][19:0];
        end
      end
      P_SEGMENT: begin
        seg_addr_calc[seg_index] <= slot_src[parse_slot] + 34'(seg_offset);
        seg_offset               <= seg_end;
        seg_index                <= seg_index + 2'd1;
        if (seg_huge[seg_index] || (seg_end > 16'(slot_blocks[parse_slot]))) begin
          seg_over <= 1'b1;
        end
      end
      P_CHECK: begin
        parse_error <= seg_over ? STATUS_OVERRUN : STATUS_LEN_MISMATCH;
      end
      P_PUSH: begin
        if (cq_room && sq_room) begin
          page_sum         <= 17'(sum_next);
          chunks_left      <= chunks_left - 8'd1;
          chunk_first_flag <= 1'b0;
          hdr_block        <= seg_offset[14:0];
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_parsed <= 2'b00;
    end else begin
      if (free_slot) begin
        slot_parsed[cur] <= 1'b0;
      end
      if (flush_q) begin
        slot_parsed[!cur] <= 1'b0;
      end
      if (parse_start) begin
        slot_parsed[cur] <= 1'b1;
      end
      if (parse_next) begin
        slot_parsed[!cur] <= 1'b1;
      end
    end
  end

  // Queue writes from the parser
  assign sq_push  = (parse_state == P_PUSH) && cq_room && sq_room;
  assign cq_push  = sq_push || ((parse_state == P_ERROR) && cq_room);
  assign hdr_free = sq_push || (parse_state == P_ERROR) || (parse_state == P_PAGE);

  assign cq_push_len   = field[0][15:0];
  assign cq_push_first = chunk_first_flag;
  assign cq_push_last  = (chunks_left == 8'd1);
  assign cq_push_short = (chunks_left == 8'd1) && (sum_next != 18'(PAGE_SIZE));
  assign cq_push_error = (parse_state == P_ERROR) ? parse_error : STATUS_OK;

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic [3:0]  want;
  logic        grant_valid;
  logic [1:0]  grant;
  logic [1:0]  rr_last;
  logic [1:0]  credits;
  logic        req_busy  [3];
  logic [33:0] req_addr  [3];
  logic [14:0] req_left  [3];
  logic        req_slot  [3];
  logic [3:0]  out_old   [4];
  logic [3:0]  out_cur   [4];
  logic [3:0]  out_next  [4];
  logic [4:0]  stored    [3];
  logic [2:0]  space_ok;

  // A stream asks only while 64 bytes are free, counting beats outstanding.
  // The check is registered, so it misses the grant of the same cycle, and
  // a stream granted in one cycle is not granted in the next.
  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < 3; x++) begin
      logic [6:0] used_words;
      logic [6:0] cap_words;
      used_words = 7'(stored[x]) + {1'b0, out_old[x+1], 2'b00} + {1'b0, out_cur[x+1], 2'b00}
                 + {1'b0, out_next[x+1], 2'b00};
      cap_words  = (x == 2) ? 7'd24 : 7'd16;
      if (!rst_n) begin
        space_ok[x] <= 1'b0;
      end else begin
        space_ok[x] <= (used_words + 7'd8) <= cap_words;
      end
    end
  end

  assign want[0] = (parse_state == P_REQUEST);

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      want[x+1] = req_busy[x] && space_ok[x] && !(rq_valid && (rq_stream == 2'(x + 1)));
    end
  end

  // Round-robin choice among the four streams
  always_comb begin
    grant_valid = 1'b0;
    grant       = 2'd0;
    for (int i = 1; i <= 4; i++) begin
      logic [1:0] candidate;
      candidate = rr_last + 2'(i);
      if (!grant_valid && want[candidate]) begin
        grant_valid = 1'b1;
        grant       = candidate;
      end
    end
    if ((credits == 2'd0) || aborting || flush_q) begin
      grant_valid = 1'b0;
    end
  end

  assign hdr_granted = grant_valid && (grant == STREAM_HEADER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits  <= 2'(CREDITS);
      rq_valid <= 1'b0;
    end else begin
      credits  <= credits - 2'(grant_valid) + 2'(rq_credit);
      rq_valid <= grant_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rr_last <= 2'd0;
    end else if (grant_valid) begin
      rr_last <= grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rq_stream <= STREAM_HEADER;
    end else if (grant_valid) begin
      rq_stream <= grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (grant_valid) begin
      case (grant)
        2'd1:    rq_addr <= req_addr[0];
        2'd2:    rq_addr <= req_addr[1];
        2'd3:    rq_addr <= req_addr[2];
        default: rq_addr <= hdr_addr;
      endcase
    end
  end

  // Requesters walk their segment queues
  // At a chunk's end each requester leaves the chunk's segment, and the
  // bursts that it had not yet asked for go to the aligner as the part of
  // the segment that will never arrive.
  logic       chunk_end;
  logic [1:0] seg_cur;
  logic [2:0] on_cur;

  assign seg_cur = sq_rd - 2'd1;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      on_cur[x] = (sq_req[x] == seg_cur);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < 3; x++) begin
      if (chunk_end) begin
        if (!on_cur[x]) begin
          seg_cut[x] <= 15'd0;
        end else if (!req_busy[x]) begin
          seg_cut[x] <= sq_bursts[x][seg_cur[0]];
        end else if (grant_valid && (grant == 2'(x + 1))) begin
          seg_cut[x] <= req_left[x] - 15'd1;
        end else begin
          seg_cut[x] <= req_left[x];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < 3; x++) begin
      if (!rst_n || flush_q) begin
        req_busy[x] <= 1'b0;
        sq_req[x]   <= 2'd0;
      end else if (chunk_end && on_cur[x]) begin
        req_busy[x] <= 1'b0;
        sq_req[x]   <= sq_req[x] + 2'd1;
      end else if (!req_busy[x]) begin
        if (sq_req[x] != sq_wr) begin
          if (sq_bursts[x][sq_req[x][0]] == 15'd0) begin
            sq_req[x] <= sq_req[x] + 2'd1;
          end else begin
            req_busy[x] <= 1'b1;
          end
        end
      end else if (grant_valid && (grant == 2'(x + 1)) && (req_left[x] == 15'd1)) begin
        req_busy[x] <= 1'b0;
        sq_req[x]   <= sq_req[x] + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < 3; x++) begin
      if (!req_busy[x]) begin
        req_addr[x] <= sq_addr[x][sq_req[x][0]];
        req_left[x] <= sq_bursts[x][sq_req[x][0]];
        req_slot[x] <= sq_slot[x][sq_req[x][0]];
      end else if (grant_valid && (grant == 2'(x + 1))) begin
        req_addr[x] <= req_addr[x] + 34'd1;
        req_left[x] <= req_left[x] - 15'd1;
      end
    end
  end

  // ==========================================================================
  // Beats outstanding and bus errors
  // ==========================================================================

  // Beats of one stream return in request order, and a stream asks for the
  // queued page only after the current one, so the oldest outstanding beats
  // of a stream belong to the current page. A good page may end with beats
  // of its dropped segment rests still on the way. Those are counted apart
  // and come first, and their errors are ignored.
  logic grant_current;
  logic bus_err_cur;
  logic bus_err_next;
  logic beat_old;
  logic beat_current;
  logic beat_next;
  logic outstanding_any;

  always_comb begin
    case (grant)
      2'd1:    grant_current = (req_slot[0] == cur);
      2'd2:    grant_current = (req_slot[1] == cur);
      2'd3:    grant_current = (req_slot[2] == cur);
      default: grant_current = (parse_slot == cur);
    endcase
  end
  assign beat_old     = (out_old[rd_stream] != 4'd0);
  assign beat_current = !beat_old && (out_cur[rd_stream] != 4'd0);
  assign beat_next    = !beat_old && (out_cur[rd_stream] == 4'd0);

  always_comb begin
    outstanding_any = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if ((out_old[k] != 4'd0) || (out_cur[k] != 4'd0) || (out_next[k] != 4'd0)) begin
        outstanding_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] old_count;
      logic [3:0] cur_count;
      logic [3:0] next_count;
      old_count  = out_old[k];
      cur_count  = out_cur[k];
      next_count = out_next[k];
      if (grant_valid && (grant == 2'(k))) begin
        if (grant_current) begin
          cur_count = cur_count + 4'd2;
        end else begin
          next_count = next_count + 4'd2;
        end
      end
      if (rd_valid && (rd_stream == 2'(k))) begin
        if (out_old[k] != 4'd0) begin
          old_count = old_count - 4'd1;
        end else if (out_cur[k] != 4'd0) begin
          cur_count = cur_count - 4'd1;
        end else begin
          next_count = next_count - 4'd1;
        end
      end
      if (!rst_n) begin
        out_old[k]  <= 4'd0;
        out_cur[k]  <= 4'd0;
        out_next[k] <= 4'd0;
      end else if (free_slot) begin
        out_old[k]  <= old_count + cur_count;
        out_cur[k]  <= next_count;
        out_next[k] <= 4'd0;
      end else begin
        out_old[k]  <= old_count;
        out_cur[k]  <= cur_count;
        out_next[k] <= next_count;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush_q) begin
      bus_err_cur  <= 1'b0;
      bus_err_next <= 1'b0;
    end else if (free_slot) begin
      bus_err_cur  <= bus_err_next || (beat_valid && rd_err && beat_next);
      bus_err_next <= 1'b0;
    end else if (beat_valid && rd_err) begin
      if (beat_current) begin
        bus_err_cur <= 1'b1;
      end else if (beat_next) begin
        bus_err_next <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stream buffers
  // ==========================================================================

  for (genvar x = 0; x < 3; x++) begin : g_buffer

    localparam int BEATS = (x == 2) ? 6 : 4;
    localparam int WORDS = 4 * BEATS;
    localparam int BEAT_BITS = (x == 2) ? 3 : 2;

    logic [255:0]         beat_data [BEATS];
    logic [BEAT_BITS-1:0] wr_beat;
    logic [BEAT_BITS+1:0] rd_word;
    logic                 write;

    assign write = beat_valid && (rd_stream == 2'(x + 1));

    always_ff @(posedge gated_clk) begin
      if (!rst_n || flush_q) begin
        wr_beat   <= '0;
        rd_word   <= '0;
        stored[x] <= 5'd0;
      end else begin
        if (write) begin
          wr_beat <= (wr_beat == BEAT_BITS'(BEATS - 1)) ? '0 : wr_beat + 1'b1;
        end
        if (buf_pop[x]) begin
          rd_word <= (rd_word == (BEAT_BITS + 2)'(WORDS - 1)) ? '0 : rd_word + 1'b1;
        end
        stored[x] <= stored[x] + (write ? 5'd4 : 5'd0) - 5'(buf_pop[x]);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (write) begin
        beat_data[wr_beat] <= rd_data;
      end
    end

    // Byte 0 of a beat is in bits 7:0, and the aligner reads the first byte
    // from bit 63, so each word is byte-swapped.
    logic [63:0] raw_word;

    assign raw_word = beat_data[rd_word[BEAT_BITS+1:2]][64*rd_word[1:0] +: 64];

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        buf_word[x][63 - 8*b -: 8] = raw_word[8*b +: 8];
      end
    end

    assign buf_valid[x] = (stored[x] != 5'd0);

  end

  // ==========================================================================
  // Chunk sequence
  // ==========================================================================

  typedef enum logic [3:0] {
    D_IDLE,
    D_LOAD,
    D_START,
    D_BUILD,
    D_RUN,
    D_DROP,
    D_END,
    D_DRAIN,
    D_ABORT
  } decode_t;

  decode_t    decode_state;
  logic       chunk_short;
  logic       page_end_seen;
  logic       enter_abort;
  logic [2:0] enter_code;
  logic [2:0] abort_code;
  logic       aligners_idle;
  logic       head_ready;
  logic       page_bus_error;

  assign aligners_idle  = (&align_idle) && !seg_drop && !seg_start;
  assign chunk_end      = (decode_state == D_RUN) && chunk_done && !copy_err;
  assign head_ready     = cq_any && aligners_idle;
  assign page_bus_error = slot_valid[cur] && bus_err_cur;

  // Errors in decoding order
  // A bad beat of the decoding page ends it as soon as it arrives, and one
  // of the queued page is held until that page starts.
  always_comb begin
    enter_abort = 1'b0;
    enter_code  = STATUS_OK;
    case (decode_state)
      D_IDLE: begin
        if (page_bus_error) begin
          enter_abort = 1'b1;
          enter_code  = STATUS_BUS_ERROR;
        end else if (head_ready && (cq_error[cq_rd[0]] != STATUS_OK)) begin
          enter_abort = 1'b1;
          enter_code  = cq_error[cq_rd[0]];
        end
      end
      D_LOAD, D_START, D_DROP: begin
        if (page_bus_error) begin
          enter_abort = 1'b1;
          enter_code  = STATUS_BUS_ERROR;
        end
      end
      D_BUILD: begin
        if (page_bus_error) begin
          enter_abort = 1'b1;
          enter_code  = STATUS_BUS_ERROR;
        end else if (!build_busy && (build_status != STATUS_OK)) begin
          enter_abort = 1'b1;
          enter_code  = build_status;
        end
      end
      D_RUN: begin
        if (copy_err) begin
          enter_abort = 1'b1;
          enter_code  = copy_err_code;
        end else if (page_bus_error) begin
          enter_abort = 1'b1;
          enter_code  = STATUS_BUS_ERROR;
        end else if (chunk_done && chunk_short) begin
          enter_abort = 1'b1;
          enter_code  = STATUS_LEN_MISMATCH;
        end
      end
      default: begin
        enter_abort = 1'b0;
      end
    endcase
  end

  // An abort reaches the copy half only once every beat has arrived and the
  // copy pipeline has emptied, since the copy half drops the operations in
  // flight at an abort. The status line therefore follows every beat of its
  // page and every line decoded before the error. A page whose last line
  // left in the meantime had all the data that it used, and ends good.
  logic drained;
  logic send_abort;
  logic page_ended;

  // The pipeline empties in the cycle after the page's last line leaves,
  // when page_end is high and page_end_seen has not yet taken it
  assign page_ended = page_end_seen || page_end;
  assign drained    = (decode_state == D_DRAIN) && !outstanding_any && copy_idle && !flush_q;
  assign send_abort = drained && !page_ended;

  assign free_slot = ((decode_state == D_END) && aligners_idle && page_end_seen)
                  || (drained && page_ended)
                  || ((decode_state == D_ABORT) && page_end_seen);

  assign cq_pop = (decode_state == D_IDLE) && !enter_abort && head_ready;
  assign sq_pop = cq_pop;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      decode_state <= D_IDLE;
    end else if (enter_abort) begin
      decode_state <= D_DRAIN;
    end else begin
      case (decode_state)
        D_IDLE: begin
          if (cq_pop) begin
            decode_state <= D_LOAD;
          end
        end
        D_LOAD: begin
          decode_state <= D_START;
        end
        D_START: begin
          decode_state <= D_BUILD;
        end
        D_BUILD: begin
          if (!build_busy) begin
            decode_state <= D_RUN;
          end
        end
        D_RUN: begin
          if (chunk_done) begin
            decode_state <= chunk_last ? D_END : D_DROP;
          end
        end
        D_DROP: begin
          if (aligners_idle) begin
            decode_state <= D_IDLE;
          end
        end
        D_DRAIN: begin
          if (free_slot) begin
            decode_state <= D_IDLE;
          end else if (send_abort) begin
            decode_state <= D_ABORT;
          end
        end
        D_END, D_ABORT: begin
          if (free_slot) begin
            decode_state <= D_IDLE;
          end
        end
        default: begin
          decode_state <= D_IDLE;
        end
      endcase
    end
  end

  // Chunk of the decoding page
  always_ff @(posedge gated_clk) begin
    if (cq_pop) begin
      chunk_len   <= cq_len[cq_rd[0]];
      chunk_first <= cq_first[cq_rd[0]];
      chunk_last  <= cq_last[cq_rd[0]] && !cq_short[cq_rd[0]];
      chunk_short <= cq_short[cq_rd[0]];
      for (int x = 0; x < 3; x++) begin
        seg_len[x]    <= sq_len[x][sq_rd[0]];
        seg_bursts[x] <= sq_bursts[x][sq_rd[0]];
      end
    end
  end

  // Control pulses
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      seg_start   <= 1'b0;
      build_start <= 1'b0;
      seg_drop    <= 1'b0;
      decode_run  <= 1'b0;
      chunk_start <= 1'b0;
      flush_q     <= 1'b0;
      abort       <= 1'b0;
      aborting    <= 1'b0;
    end else begin
      seg_start   <= cq_pop;
      build_start <= (decode_state == D_LOAD) && !enter_abort;
      seg_drop    <= chunk_end;
      chunk_start <= (decode_state == D_BUILD) && !build_busy && !enter_abort;
      flush_q     <= enter_abort;
      abort       <= send_abort;
      if (enter_abort || (chunk_done && (decode_state == D_RUN))) begin
        decode_run <= 1'b0;
      end else if ((decode_state == D_BUILD) && !build_busy) begin
        decode_run <= 1'b1;
      end
      if (enter_abort) begin
        aborting <= 1'b1;
      end else if (free_slot) begin
        aborting <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (enter_abort) begin
      abort_code   <= enter_code;
      abort_status <= enter_code;
    end
  end

  // Page status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_done   <= 1'b0;
      st_status <= STATUS_OK;
    end else begin
      st_done <= free_slot;
      if (free_slot) begin
        st_status <= (decode_state == D_ABORT) ? abort_code : STATUS_OK;
      end
    end
  end

  assign align_flush = flush_q;
  assign build_stop  = flush_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || free_slot) begin
      page_end_seen <= 1'b0;
    end else if (page_end) begin
      page_end_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // Idle clock gate
  // ==========================================================================

  // The page slots, the request credits, the beat counts and the page status
  // run on the free clock, and the rest of the decode half on the gated one.
  // The gate closes only while no page is held, no beat is outstanding, the
  // stream buffers are empty and the parser and the chunk sequence are idle,
  // when the gated registers hold their values anyway. A command sets its
  // slot and clock_on at the same edge, and the parser acts on the new slot
  // one edge later, so the gate opens in time with its enable taken straight
  // from a register.
  logic lane_idle;

  assign lane_idle = (slot_valid == 2'b00) && !pg_valid && !rd_valid && !outstanding_any
                  && (stored[0] == 5'd0) && (stored[1] == 5'd0) && (stored[2] == 5'd0)
                  && (decode_state == D_IDLE) && (parse_state == P_IDLE) && !aborting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_on <= 1'b1;
    end else begin
      clock_on <= !gate_en || !lane_idle;
    end
  end

  // A beat or a pulse of the copy half would be lost in a stopped cycle
  always_ff @(posedge clk) begin
    if (rst_n && !clock_on) begin
      assert (!rd_valid);
      assert (!(page_end || chunk_done || copy_err));
    end
  end

endmodule
