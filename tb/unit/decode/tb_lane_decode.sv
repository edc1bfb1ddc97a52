// ============================================================================
// tb_lane_decode.sv : lane unit test on the generated page sets
// ============================================================================

module tb_lane_decode;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int SOURCE_WORDS = 1 << 17;
  localparam int EXPECT_WORDS = 1 << 17;
  localparam int INDEX_WORDS  = 1 + 5 * 256;
  localparam int LATENCY      = 64;
  localparam int LINE_DELAY   = 3;
  localparam int TIMEOUT      = 5000;

  localparam logic [39:0] DST_BASE = 40'h80_0000_0000;
  localparam logic [31:0] NO_EXPECT = 32'hFFFF_FFFF;

  string set_dir;
  int    bus_error_page;
  int    bus_error_stream;
  int    bus_error_skip;
  int    stall_lines;
  int    reset_at;
  int    gate;
  int    gap_mode;
  int    reset_gated;
  int    reset_length;

  logic [255:0] source_mem [SOURCE_WORDS];
  logic [255:0] expect_mem [EXPECT_WORDS];
  logic [31:0]  index_mem  [INDEX_WORDS];
  int           page_count;

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pg_valid;
  logic [39:0]  pg_src;
  logic [19:0]  pg_len;
  logic [39:0]  pg_dst;
  logic         pg_port;
  logic         pg_ready;
  logic         st_done;
  logic [2:0]   st_status;
  logic         rq_valid;
  logic [33:0]  rq_addr;
  logic [1:0]   rq_stream;
  logic         rq_credit;
  logic         rd_valid;
  logic [255:0] rd_data;
  logic [1:0]   rd_stream;
  logic         rd_err;
  logic         ln_valid;
  logic [127:0] ln_data;
  logic [35:0]  ln_addr;
  logic         ln_port;
  logic         ln_last;
  logic [2:0]   ln_status;
  logic         ln_credit;
  logic [3:0]   scan_out;

  dcmp_lane u_lane (
    .clk_core    (clk),
    .rst_n       (rst_n),
    .pg_valid    (pg_valid),
    .pg_src      (pg_src),
    .pg_len      (pg_len),
    .pg_dst      (pg_dst),
    .pg_port     (pg_port),
    .pg_ready    (pg_ready),
    .st_done     (st_done),
    .st_status   (st_status),
    .rq_valid    (rq_valid),
    .rq_addr     (rq_addr),
    .rq_stream   (rq_stream),
    .rq_credit   (rq_credit),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_stream   (rd_stream),
    .rd_err      (rd_err),
    .ln_valid    (ln_valid),
    .ln_data     (ln_data),
    .ln_addr     (ln_addr),
    .ln_port     (ln_port),
    .ln_last     (ln_last),
    .ln_status   (ln_status),
    .ln_credit   (ln_credit),
    .cfg_gate_en (1'(gate)),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // Reference lane without clock gating, on the same inputs. Every output
  // of the lane under test must match it in every cycle.
  logic         ref_pg_ready;
  logic         ref_st_done;
  logic [2:0]   ref_st_status;
  logic         ref_rq_valid;
  logic [33:0]  ref_rq_addr;
  logic [1:0]   ref_rq_stream;
  logic         ref_ln_valid;
  logic [127:0] ref_ln_data;
  logic [35:0]  ref_ln_addr;
  logic         ref_ln_port;
  logic         ref_ln_last;
  logic [2:0]   ref_ln_status;
  logic [3:0]   ref_scan_out;

  dcmp_lane u_reference (
    .clk_core    (clk),
    .rst_n       (rst_n),
    .pg_valid    (pg_valid),
    .pg_src      (pg_src),
    .pg_len      (pg_len),
    .pg_dst      (pg_dst),
    .pg_port     (pg_port),
    .pg_ready    (ref_pg_ready),
    .st_done     (ref_st_done),
    .st_status   (ref_st_status),
    .rq_valid    (ref_rq_valid),
    .rq_addr     (ref_rq_addr),
    .rq_stream   (ref_rq_stream),
    .rq_credit   (rq_credit),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_stream   (rd_stream),
    .rd_err      (rd_err),
    .ln_valid    (ref_ln_valid),
    .ln_data     (ref_ln_data),
    .ln_addr     (ref_ln_addr),
    .ln_port     (ref_ln_port),
    .ln_last     (ref_ln_last),
    .ln_status   (ref_ln_status),
    .ln_credit   (ln_credit),
    .cfg_gate_en (1'b0),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (ref_scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ==========================================================================
  // Page table
  // ==========================================================================

  function automatic logic [31:0] page_field(int page, int column);
    return index_mem[1 + 5 * page + column];
  endfunction

  function automatic logic [2:0] expected_status(int page);
    if (page == bus_error_page) begin
      return 3'd6;
    end
    return page_field(page, 2)[2:0];
  endfunction

  function automatic logic [39:0] page_dst_of(int page);
    return DST_BASE + 40'(page) * 40'h10000;
  endfunction

  // ==========================================================================
  // Page commands
  // ==========================================================================

  int cycle;
  int sent;
  int done;
  int held;
  int errors;
  int freed;
  int free_cycle;
  int skip_gap;
  int command_cycle = -10;
  int start_cycle [256];
  int end_cycle   [256];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // In gap mode the lane holds one page at a time, and each command follows
  // the release of the previous page's slot after the delay below. A delay
  // of 0 puts the command in the lane's input register in the cycle after
  // the release, and 1 in the first cycle with the decode clock stopped.
  function automatic int gap_of(int page);
    int gaps [8] = '{1, 0, 2, 20000, 3, 5, 2500, 12};
    return gaps[page % 8];
  endfunction

  // Commands change on the falling edge, so that the release can be seen in
  // the cycle in which it happens.
  always @(negedge clk) begin
    logic gap_over;
    pg_valid = 1'b0;
    if (rst_n && u_lane.u_fetch.free_slot) begin
      freed      = freed + 1;
      free_cycle = cycle;
    end
    gap_over = !gap_mode || (sent == 0) || skip_gap
            || ((freed == sent) && (cycle - free_cycle >= gap_of(sent)));
    if (rst_n && pg_ready && (cycle - command_cycle >= 2) && (held < 2) && (sent < page_count)
        && gap_over) begin
      pg_valid = 1'b1;
      pg_src   = 40'(page_field(sent, 0));
      pg_len   = page_field(sent, 1)[19:0];
      pg_dst   = page_dst_of(sent);
      pg_port  = 1'(sent);
      start_cycle[sent] = cycle;
      command_cycle     = cycle;
      sent              = sent + 1;
      held              = held + 1;
      skip_gap          = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && st_done) begin
      if (done >= sent) begin
        $display("FAIL: st_done with no page held");
        errors = errors + 1;
      end else begin
        if (st_status != expected_status(done)) begin
          $display("FAIL: page %0d st_status %0d, expected %0d", done, st_status,
                   expected_status(done));
          errors = errors + 1;
        end
        end_cycle[done] = cycle;
        done = done + 1;
        held = held - 1;
      end
    end
  end

  // ==========================================================================
  // Read requests and beats
  // ==========================================================================

  // The top's request queue takes one request a cycle and returns a credit,
  // and the beats follow after a fixed latency, in order.
  logic [35:0] request_queue [$];
  logic [35:0] burst_queue   [$];
  int          burst_due     [$];
  int          beat_index;
  int          bus_error_sent;

  always @(posedge clk) begin
    rq_credit <= 1'b0;
    if (rst_n && rq_valid) begin
      request_queue.push_back({rq_stream, rq_addr});
    end
    if (request_queue.size() != 0) begin
      burst_queue.push_back(request_queue.pop_front());
      burst_due.push_back(cycle + LATENCY);
      rq_credit <= 1'b1;
    end
  end

  always @(posedge clk) begin
    rd_valid <= 1'b0;
    rd_err   <= 1'b0;
    if ((burst_queue.size() != 0) && (burst_due[0] <= cycle)) begin
      logic [35:0] burst;
      int          word;
      burst = burst_queue[0];
      word  = int'(burst[33:0]) * 2 + beat_index;
      rd_valid  <= 1'b1;
      rd_stream <= burst[35:34];
      rd_data   <= source_mem[word];
      if ((bus_error_page >= 0) && !bus_error_sent && (burst[35:34] == 2'(bus_error_stream))
          && (sent > bus_error_page) && (done <= bus_error_page)
          && (word * 32 >= int'(page_field(bus_error_page, 0)))
          && (word * 32 < int'(page_field(bus_error_page, 0) + page_field(bus_error_page, 1)))) begin
        if (bus_error_skip == 0) begin
          rd_err         <= 1'b1;
          bus_error_sent = 1;
        end else begin
          bus_error_skip = bus_error_skip - 1;
        end
      end
      if (beat_index == 1) begin
        beat_index = 0;
        void'(burst_queue.pop_front());
        void'(burst_due.pop_front());
      end else begin
        beat_index = 1;
      end
    end
  end

  // ==========================================================================
  // Lines
  // ==========================================================================

  int line_page;
  int line_count;
  int lines_checked;
  int lines_seen;
  int credit_delay [$];
  int lines_held = 0;
  int lines_held_most = 0;

  // Lines sent and not yet credited back never pass the lane's credits
  always @(posedge clk) begin
    if (!rst_n) begin
      lines_held = 0;
    end else begin
      lines_held = lines_held + int'(ln_valid) - int'(ln_credit);
      if ((lines_held < 0) || (lines_held > u_lane.LINE_CREDITS)) begin
        $display("FAIL: %0d lines held on the line side, the lane has %0d credits", lines_held,
                 u_lane.LINE_CREDITS);
        errors = errors + 1;
      end
      if (lines_held > lines_held_most) begin
        lines_held_most = lines_held;
      end
    end
  end

  always @(posedge clk) begin
    ln_credit <= 1'b0;
    if ((credit_delay.size() != 0) && (credit_delay[0] <= cycle)) begin
      void'(credit_delay.pop_front());
      ln_credit <= 1'b1;
    end
    if (rst_n && ln_valid) begin
      logic [39:0]  dst;
      logic [31:0]  expect_index;
      logic [127:0] expect_line;
      credit_delay.push_back(cycle + LINE_DELAY + ((stall_lines != 0) ? (cycle % 7) : 0));
      dst          = page_dst_of(line_page);
      expect_index = page_field(line_page, 3);
      if (ln_port != 1'(line_page)) begin
        $display("FAIL: page %0d line %0d port %0d", line_page, line_count, ln_port);
        errors = errors + 1;
      end
      if (ln_last && (ln_status != 3'd0)) begin
        // An aborted page ends only when every beat that the lane asked for
        // has arrived.
        if ((request_queue.size() != 0) || (burst_queue.size() != 0)) begin
          $display("FAIL: page %0d status line with %0d bursts outstanding", line_page,
                   request_queue.size() + burst_queue.size());
          errors = errors + 1;
        end
        if ((ln_status != expected_status(line_page)) || (ln_addr != dst[39:4])) begin
          $display("FAIL: page %0d status line %0d at %h, expected %0d at %h", line_page,
                   ln_status, ln_addr, expected_status(line_page), dst[39:4]);
          errors = errors + 1;
        end
      end else begin
        if (ln_addr != dst[39:4] + 36'(line_count)) begin
          $display("FAIL: page %0d line %0d address %h", line_page, line_count, ln_addr);
          errors = errors + 1;
        end
        if ((expect_index != NO_EXPECT) && (expected_status(line_page) == 3'd0)) begin
          expect_line = expect_mem[int'(expect_index) * 2048 + line_count / 2][128 * (line_count % 2) +: 128];
          lines_checked = lines_checked + 1;
          if (ln_data != expect_line) begin
            if (errors < 20) begin
              $display("FAIL: page %0d line %0d data %h, expected %h", line_page, line_count,
                       ln_data, expect_line);
            end
            errors = errors + 1;
          end
        end
        // A page that ends in an error may send all 4,096 lines before its
        // status line, so only a good page must mark line 4,095 last.
        if ((expected_status(line_page) == 3'd0) && (ln_last != (line_count == 4095))) begin
          $display("FAIL: page %0d line %0d last %0d", line_page, line_count, ln_last);
          errors = errors + 1;
        end
        if (ln_last && (expected_status(line_page) != 3'd0)) begin
          $display("FAIL: page %0d ended good, expected status %0d", line_page,
                   expected_status(line_page));
          errors = errors + 1;
        end
      end
      line_count = line_count + 1;
      lines_seen = lines_seen + 1;
      if (ln_last) begin
        line_page  = line_page + 1;
        line_count = 0;
      end
    end
  end

  // ==========================================================================
  // Comparison with the reference lane
  // ==========================================================================

  // Data of a status line is not defined, and neither are the fields of an
  // output whose valid is low.
  int   mismatches;
  logic compare_on = 1'b0;

  always @(posedge clk) begin
    if (compare_on) begin
      logic same;
      same = (pg_ready == ref_pg_ready) && (st_done == ref_st_done)
          && (rq_valid == ref_rq_valid) && (ln_valid == ref_ln_valid)
          && (scan_out == ref_scan_out);
      if (st_done && (st_status != ref_st_status)) begin
        same = 1'b0;
      end
      if (rq_valid && ({rq_stream, rq_addr} != {ref_rq_stream, ref_rq_addr})) begin
        same = 1'b0;
      end
      if (ln_valid && ({ln_addr, ln_port, ln_last, ln_status}
                       != {ref_ln_addr, ref_ln_port, ref_ln_last, ref_ln_status})) begin
        same = 1'b0;
      end
      if (ln_valid && !(ln_last && (ln_status != 3'd0)) && (ln_data != ref_ln_data)) begin
        same = 1'b0;
      end
      if (!same) begin
        if (mismatches < 10) begin
          $display("FAIL: cycle %0d: outputs differ from the ungated reference lane", cycle);
        end
        mismatches = mismatches + 1;
        errors     = errors + 1;
      end
    end
  end

  // ==========================================================================
  // Idle clock gate
  // ==========================================================================

  // Counted from the cycle in which the comparison starts, when the lane's
  // reset pipeline holds defined values
  int   gated_cycles;
  int   gated_commands;
  int   first_idle_commands;
  int   core_edges;
  int   decode_edges;
  logic clock_on_before = 1'b1;

  always @(posedge clk) begin
    if (compare_on) begin
      core_edges = core_edges + 1;
    end
    if (compare_on && u_lane.decode_rst_n && !u_lane.decode_clock_on) begin
      gated_cycles = gated_cycles + 1;
      if (u_lane.pg_valid_q) begin
        gated_commands = gated_commands + 1;
        if (clock_on_before) begin
          first_idle_commands = first_idle_commands + 1;
        end
      end
    end
    clock_on_before = u_lane.decode_clock_on;
  end

  always @(posedge u_lane.decode_clk) begin
    if (compare_on) begin
      decode_edges = decode_edges + 1;
    end
  end

  // Registers behind the gate that keep their values from page to page
  function automatic int gated_state_set();
    int count;
    count = 0;
    count += int'(u_lane.u_fetch.g_buffer[0].wr_beat != '0);
    count += int'(u_lane.u_fetch.g_buffer[0].rd_word != '0);
    count += int'(u_lane.u_fetch.g_buffer[1].wr_beat != '0);
    count += int'(u_lane.u_fetch.g_buffer[1].rd_word != '0);
    count += int'(u_lane.u_fetch.g_buffer[2].wr_beat != '0);
    count += int'(u_lane.u_fetch.g_buffer[2].rd_word != '0);
    count += int'(u_lane.u_fetch.cq_wr != '0);
    count += int'(u_lane.u_fetch.cq_rd != '0);
    count += int'(u_lane.u_fetch.sq_wr != '0);
    count += int'(u_lane.u_fetch.sq_rd != '0);
    count += int'(u_lane.u_fetch.rr_last != '0);
    count += int'(u_lane.u_fetch.rq_stream != '0);
    count += int'(u_lane.g_aligner[0].u_aligner.ptr != '0);
    count += int'(u_lane.g_aligner[1].u_aligner.ptr != '0);
    count += int'(u_lane.g_aligner[2].u_aligner.ptr != '0);
    return count;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int last_progress;
    int last_mark;
    int page_limit;
    int wait_limit;
    int gated_reset_done;
    int state_before;
    if (!$value$plusargs("set=%s", set_dir)) begin
      set_dir = "tests/cases/directed";
    end
    if (!$value$plusargs("bus_error_page=%d", bus_error_page)) begin
      bus_error_page = -1;
    end
    if (!$value$plusargs("bus_error_stream=%d", bus_error_stream)) begin
      bus_error_stream = 3;
    end
    if (!$value$plusargs("bus_error_skip=%d", bus_error_skip)) begin
      bus_error_skip = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("stall_lines=%d", stall_lines)) begin
      stall_lines = 0;
    end
    if (!$value$plusargs("gate=%d", gate)) begin
      gate = 1;
    end
    if (!$value$plusargs("gap=%d", gap_mode)) begin
      gap_mode = 0;
    end
    if (!$value$plusargs("reset_gated=%d", reset_gated)) begin
      reset_gated = 0;
    end
    if (reset_gated != 0) begin
      gap_mode = 1;
    end
    if (!$value$plusargs("reset_length=%d", reset_length)) begin
      reset_length = 16;
    end
    $readmemh({set_dir, "/source.hex"}, source_mem);
    $readmemh({set_dir, "/expect.hex"}, expect_mem);
    $readmemh({set_dir, "/index.hex"}, index_mem);
    page_count = int'(index_mem[0]);
    if ($value$plusargs("pages=%d", page_limit) && (page_limit < page_count)) begin
      page_count = page_limit;
    end
    $display("set %s: %0d pages, gate %0d, gap mode %0d, bus error on page %0d", set_dir,
             page_count, gate, gap_mode, bus_error_page);

    // The lane's reset pipeline holds random values until rst_n has passed
    // through it, so the design's assertions start a few cycles into reset.
    $assertoff;
    rst_n     = 1'b0;
    pg_valid  = 1'b0;
    rq_credit = 1'b0;
    rd_valid  = 1'b0;
    rd_err    = 1'b0;
    ln_credit = 1'b0;
    repeat (4) @(posedge clk);
    $asserton;
    compare_on = 1'b1;
    repeat (12) @(posedge clk);
    rst_n = 1'b1;

    last_progress    = cycle;
    last_mark        = 0;
    gated_reset_done = 0;
    while ((done < page_count) || (line_page < page_count)) begin
      @(posedge clk);
      if (sent + done + line_page + lines_seen != last_mark) begin
        last_progress = cycle;
      end
      last_mark = sent + done + line_page + lines_seen;

      // A reset while the lane is idle in a long gap, with its decode clock
      // stopped, must reach the registers behind the gate. It is made in the
      // first such gap in which some of them are set, which an abort's flush
      // would have cleared. The next command comes as soon as pg_ready allows.
      if ((reset_gated != 0) && (gated_reset_done == 0) && (sent > 0) && (sent < page_count)
          && (held == 0) && (freed == sent) && (gap_of(sent) >= 1000)
          && (cycle - free_cycle >= 100) && (gated_state_set() != 0)) begin
        state_before = gated_state_set();
        $display("reset while idle at cycle %0d: decode clock %s, %0d of 15 gated registers set",
                 cycle, u_lane.decode_clock_on ? "running" : "stopped", state_before);
        if ((gate != 0) && u_lane.decode_clock_on) begin
          $display("FAIL: decode clock running in an idle gap");
          errors = errors + 1;
        end
        if ((request_queue.size() != 0) || (burst_queue.size() != 0)
            || (credit_delay.size() != 0)) begin
          $display("FAIL: idle lane with requests or line credits outstanding");
          errors = errors + 1;
        end
        rst_n = 1'b0;
        repeat (reset_length) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        if (gated_state_set() != 0) begin
          $display("FAIL: %0d gated registers kept their values through the reset",
                   gated_state_set());
          errors = errors + 1;
        end
        skip_gap         = 1;
        gated_reset_done = 1;
      end

      // A reset in mid-traffic clears the fabric and the cache side with the
      // lane, and the set starts again from its first page.
      if ((reset_at > 0) && (cycle == reset_at)) begin
        $display("reset at cycle %0d: %0d pages ended, %0d lines of page %0d", cycle, done,
                 line_count, line_page);
        rst_n = 1'b0;
        request_queue.delete();
        burst_queue.delete();
        burst_due.delete();
        credit_delay.delete();
        beat_index     = 0;
        bus_error_sent = 0;
        sent           = 0;
        done           = 0;
        held           = 0;
        freed          = 0;
        line_page      = 0;
        line_count     = 0;
        repeat (16) @(posedge clk);
        rst_n = 1'b1;
      end
      wait_limit = TIMEOUT + ((gap_mode != 0) ? gap_of(sent) : 0);
      if (cycle - last_progress > wait_limit) begin
        $display("FAIL: no progress for %0d cycles (done %0d, lines of page %0d: %0d)",
                 wait_limit, done, line_page, line_count);
        errors = errors + 1;
        break;
      end
    end
    repeat (20) @(posedge clk);
    if ((bus_error_page >= 0) && !bus_error_sent) begin
      $display("FAIL: no beat matched the bus error settings");
      errors = errors + 1;
    end

    // Clock gate use
    $display("decode clock stopped in %0d of %0d cycles, %0d commands arrived while stopped, %0d in the first stopped cycle",
             gated_cycles, core_edges, gated_commands, first_idle_commands);
    $display("%0d cycles compared with the ungated reference lane, %0d differ", core_edges,
             mismatches);
    if ((gate == 0) && (gated_cycles != 0)) begin
      $display("FAIL: decode clock stopped with gating off");
      errors = errors + 1;
    end
    if ((gate != 0) && (gated_cycles == 0)) begin
      $display("FAIL: decode clock never stopped with gating on");
      errors = errors + 1;
    end
    if ((gate != 0) && (gap_mode != 0) && (first_idle_commands == 0)) begin
      $display("FAIL: no command arrived in the first cycle with the decode clock stopped");
      errors = errors + 1;
    end
    if ((core_edges - decode_edges < gated_cycles - 1)
        || (core_edges - decode_edges > gated_cycles + 1)) begin
      $display("FAIL: %0d decode clock edges stopped, %0d cycles with the gate closed",
               core_edges - decode_edges, gated_cycles);
      errors = errors + 1;
    end
    if ((reset_gated != 0) && (gated_reset_done == 0)) begin
      $display("FAIL: no idle gap for the reset");
      errors = errors + 1;
    end

    // A page's time runs from its command or the previous page's end,
    // whichever is later, to its own end.
    for (int page = 0; page < done; page++) begin
      int begin_cycle;
      begin_cycle = start_cycle[page];
      if ((page > 0) && (end_cycle[page - 1] > begin_cycle)) begin
        begin_cycle = end_cycle[page - 1];
      end
      $display("page %0d: status %0d, %0d cycles, model %0d", page, expected_status(page),
               end_cycle[page] - begin_cycle, page_field(page, 4));
    end
    $display("%0d lines compared with the expected data, at most %0d of %0d line credits outstanding",
             lines_checked, lines_held_most, u_lane.LINE_CREDITS);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", page_count);
    end else begin
      $display("%0d passed, %0d failed (%0d errors)", 0, page_count, errors);
    end
    $finish;
  end

endmodule
