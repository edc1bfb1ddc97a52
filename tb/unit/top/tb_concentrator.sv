// ============================================================================
// tb_concentrator.sv : concentrator pairing, status beats and port stalls
// ============================================================================

`timescale 1ps/1ps

module tb_concentrator #(
  parameter int LINE_CREDITS
) ();

  localparam int LANES      = 8;
  localparam int PERIOD     = 1000;
  localparam int PORT_BEATS = 5;

  // ==========================================================================
  // Clock and device
  // ==========================================================================

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic             rst_n;
  logic             port_enable;
  logic [LANES-1:0] ln_valid;
  logic [127:0]     ln_data [LANES];
  logic [35:0]      ln_addr [LANES];
  logic [LANES-1:0] ln_port;
  logic [LANES-1:0] ln_last;
  logic [2:0]       ln_status [LANES];
  logic [LANES-1:0] ln_credit;
  logic [1:0]       fill_valid;
  logic [1:0]       fill_ready;
  logic [255:0]     fill_data [2];
  logic [39:0]      fill_addr [2];
  logic [1:0]       fill_last;
  logic [2:0]       fill_status [2];
  logic             busy;

  dcmp_concentrator #(
    .LANES        (LANES),
    .LINE_CREDITS (LINE_CREDITS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_enable  (port_enable),
    .ln_valid     (ln_valid),
    .ln_data      (ln_data),
    .ln_addr      (ln_addr),
    .ln_port      (ln_port),
    .ln_last      (ln_last),
    .ln_status    (ln_status),
    .ln_credit    (ln_credit),
    .fill0_valid  (fill_valid[0]),
    .fill0_ready  (fill_ready[0]),
    .fill0_data   (fill_data[0]),
    .fill0_addr   (fill_addr[0]),
    .fill0_last   (fill_last[0]),
    .fill0_status (fill_status[0]),
    .fill1_valid  (fill_valid[1]),
    .fill1_ready  (fill_ready[1]),
    .fill1_data   (fill_data[1]),
    .fill1_addr   (fill_addr[1]),
    .fill1_last   (fill_last[1]),
    .fill1_status (fill_status[1]),
    .busy         (busy)
  );

  // ==========================================================================
  // Pages, expected beats
  // ==========================================================================

  typedef struct {
    logic [35:0] dst_line;
    logic        port;
    int          good_lines;
    logic [2:0]  status;
  } page_t;

  typedef struct packed {
    logic [255:0] data;
    logic [39:0]  addr;
    logic         last;
    logic [2:0]   status;
  } beat_t;

  page_t pages [LANES][$];
  beat_t expected [2][LANES][$];

  int          errors = 0;
  int          page_count = 0;
  logic [35:0] next_dst = 36'h0_1000_0000;

  task automatic add_page(int lane, logic port, int good_lines, logic [2:0] status);
    page_t page;
    page.dst_line   = next_dst;
    page.port       = port;
    page.good_lines = good_lines;
    page.status     = status;
    next_dst        = next_dst + 36'h1000;
    pages[lane].push_back(page);
    page_count++;
  endtask

  // Random page: good pages have an even line count, error pages any
  task automatic add_random_page(int lane, logic port, int max_lines);
    if ($urandom_range(99) < 25) begin
      add_page(lane, port, $urandom_range(max_lines), 3'($urandom_range(6, 1)));
    end else begin
      add_page(lane, port, 2 * $urandom_range(max_lines / 2, 1), 3'd0);
    end
  endtask

  // ==========================================================================
  // Lane drivers
  // ==========================================================================

  int           credits [LANES];
  int           line_index [LANES];
  logic [127:0] even_line [LANES];
  int           send_percent;
  int           lines_sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        credits[k]    = LINE_CREDITS;
        line_index[k] = 0;
        ln_valid[k]  <= 1'b0;
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        ln_valid[k] <= 1'b0;
        if (ln_credit[k]) begin
          credits[k]++;
          if (credits[k] > LINE_CREDITS) begin
            $display("ERROR: lane %0d got more than %0d line credits", k, LINE_CREDITS);
            errors++;
          end
        end
        if (credits[k] > 0 && pages[k].size() > 0 && $urandom_range(99) < send_percent) begin
          send_line(k);
        end
      end
    end
  end

  task automatic send_line(int k);
    page_t        page;
    logic [127:0] data;
    beat_t        beat;
    int           i;
    page = pages[k][0];
    i    = line_index[k];
    credits[k]--;
    lines_sent++;
    ln_valid[k] <= 1'b1;
    ln_port[k]  <= page.port;
    if (i < page.good_lines) begin
      data = {$urandom, $urandom, $urandom, $urandom};
      ln_data[k]   <= data;
      ln_addr[k]   <= page.dst_line + 36'(i);
      ln_last[k]   <= (page.status == 3'd0) && (i == page.good_lines - 1);
      ln_status[k] <= 3'd0;
      if (i % 2 == 0) begin
        even_line[k] = data;
      end else begin
        beat.data   = {data, even_line[k]};
        beat.addr   = {page.dst_line + 36'(i - 1), 4'd0};
        beat.last   = (page.status == 3'd0) && (i == page.good_lines - 1);
        beat.status = 3'd0;
        expected[page.port][k].push_back(beat);
      end
    end else begin
      // Status line, its data must not reach the port
      ln_data[k]   <= {$urandom, $urandom, $urandom, $urandom};
      ln_addr[k]   <= page.dst_line;
      ln_last[k]   <= 1'b1;
      ln_status[k] <= page.status;
      beat.data    = 256'd0;
      beat.addr    = {page.dst_line, 4'd0};
      beat.last    = 1'b1;
      beat.status  = page.status;
      expected[page.port][k].push_back(beat);
    end
    line_index[k] = i + 1;
    if ((page.status == 3'd0 && line_index[k] == page.good_lines)
        || (page.status != 3'd0 && line_index[k] == page.good_lines + 1)) begin
      line_index[k] = 0;
      void'(pages[k].pop_front());
    end
  endtask

  // ==========================================================================
  // Ports: ready drivers and checker
  // ==========================================================================

  int ready_percent [2];
  int beats_seen [2];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      fill_ready[p] <= ($urandom_range(99) < ready_percent[p]);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 2; p++) begin
        if (fill_valid[p] && fill_ready[p]) begin
          check_beat(p);
        end
      end
    end
  end

  task automatic check_beat(int p);
    beat_t seen;
    bit    found;
    seen.data   = fill_data[p];
    seen.addr   = fill_addr[p];
    seen.last   = fill_last[p];
    seen.status = fill_status[p];
    found       = 1'b0;
    beats_seen[p]++;
    for (int k = 0; k < LANES && !found; k++) begin
      if (expected[p][k].size() > 0 && expected[p][k][0] == seen) begin
        void'(expected[p][k].pop_front());
        found = 1'b1;
      end
    end
    if (!found) begin
      $display("ERROR: port %0d beat addr %h last %0d status %0d matches no lane's next beat",
               p, seen.addr, seen.last, seen.status);
      errors++;
    end
  endtask

  // ==========================================================================
  // Totals and draining
  // ==========================================================================

  function automatic int outstanding(int port_select);
    int total;
    total = 0;
    for (int p = 0; p < 2; p++) begin
      if (port_select < 0 || port_select == p) begin
        for (int k = 0; k < LANES; k++) begin
          total += expected[p][k].size();
        end
      end
    end
    return total;
  endfunction

  function automatic int pages_left();
    int total;
    total = 0;
    for (int k = 0; k < LANES; k++) begin
      total += pages[k].size();
    end
    return total;
  endfunction

  task automatic drain(string phase, int limit);
    int cycles;
    cycles = 0;
    while ((pages_left() > 0 || outstanding(-1) > 0 || busy) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("ERROR: %s did not drain: %0d pages and %0d beats left", phase, pages_left(), outstanding(-1));
      errors++;
    end else begin
      $display("%s: drained in %0d cycles", phase, cycles);
    end
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  initial begin
    int start_beats;
    int window;
    real rate;

    rst_n            = 1'b0;
    port_enable      = 1'b0;
    send_percent     = 0;
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    ln_valid         = '0;
    repeat (5) @(posedge clk);
    rst_n       <= 1'b1;
    port_enable <= 1'b1;
    @(posedge clk);

    // Pairing and status beats, chosen cases
    add_page(0, 1'b0, 2, 3'd0);
    add_page(0, 1'b0, 1, 3'd3);
    add_page(0, 1'b1, 0, 3'd4);
    add_page(0, 1'b0, 5, 3'd6);
    add_page(0, 1'b1, 4, 3'd2);
    add_page(1, 1'b1, 8, 3'd0);
    add_page(1, 1'b1, 3, 3'd1);
    send_percent = 100;
    drain("chosen cases", 2000);

    // Random traffic with random readiness
    for (int k = 0; k < LANES; k++) begin
      for (int n = 0; n < 40; n++) begin
        add_random_page(k, 1'($urandom_range(1)), 24);
      end
    end
    send_percent     = 60;
    ready_percent[0] = 70;
    ready_percent[1] = 50;
    drain("random traffic", 200000);

    // Port 0 stalled: lanes with port 1 pages must finish
    ready_percent[0] = 0;
    ready_percent[1] = 100;
    send_percent     = 100;
    for (int k = 0; k < LANES; k++) begin
      for (int n = 0; n < 10; n++) begin
        add_random_page(k, (k < 4) ? 1'b1 : 1'b0, 16);
      end
    end
    repeat (3000) @(posedge clk);
    if (outstanding(1) != 0 || pages_left() == 0) begin
      $display("ERROR: port 1 did not finish while port 0 stalled (%0d beats left)", outstanding(1));
      errors++;
    end else begin
      $display("port 0 stall: port 1 finished, %0d beats wait for port 0", outstanding(0));
    end
    ready_percent[0] = 100;
    drain("port 0 released", 20000);

    // Port 1 stalled with one lane whose next page goes to port 1, longer
    // than the port's own buffering
    ready_percent[0] = 100;
    ready_percent[1] = 0;
    add_page(2, 1'b1, 40, 3'd0);
    add_page(2, 1'b0, 6, 3'd0);
    for (int n = 0; n < 10; n++) begin
      add_page(3, 1'b0, 8, 3'd0);
      add_page(4, 1'b0, 8, 3'd0);
    end
    repeat (2000) @(posedge clk);

    // Lane 2 fills the port's beats, its pair register and its line queue,
    // then waits with no credit
    if (line_index[2] != 2 * PORT_BEATS + 1 + LINE_CREDITS || credits[2] != 0) begin
      $display("ERROR: lane 2 stopped after %0d lines with %0d credits, expected %0d lines with none",
               line_index[2], credits[2], 2 * PORT_BEATS + 1 + LINE_CREDITS);
      errors++;
    end else begin
      $display("port 1 stall: lane 2 stopped after %0d lines", line_index[2]);
    end
    if (expected[0][3].size() != 0 || expected[0][4].size() != 0 || pages[3].size() != 0) begin
      $display("ERROR: lanes 3 and 4 were held by the port 1 stall");
      errors++;
    end
    if (pages[2].size() == 0 && expected[0][2].size() == 0) begin
      $display("ERROR: lane 2 passed its port 1 page during the stall");
      errors++;
    end
    ready_percent[1] = 100;
    drain("port 1 released", 20000);

    // Throughput: every lane to port 0
    for (int k = 0; k < LANES; k++) begin
      for (int n = 0; n < 8; n++) begin
        add_page(k, 1'b0, 64, 3'd0);
      end
    end
    repeat (200) @(posedge clk);
    start_beats = beats_seen[0];
    window      = 1000;
    repeat (window) @(posedge clk);
    rate = real'(beats_seen[0] - start_beats) / real'(window);
    $display("one port, eight lanes: %0.3f beats a cycle", rate);
    if (rate < 0.95) begin
      $display("ERROR: a single port fell below 0.95 beats a cycle");
      errors++;
    end
    drain("throughput, one port", 50000);

    // Throughput: one lane alone
    for (int n = 0; n < 8; n++) begin
      add_page(5, 1'b1, 64, 3'd0);
    end
    repeat (100) @(posedge clk);
    start_beats = beats_seen[1];
    window      = 400;
    repeat (window) @(posedge clk);
    rate = real'(beats_seen[1] - start_beats) / real'(window);
    $display("one lane: %0.3f beats a cycle (%0.1f bytes a cycle)", rate, rate * 32.0);
    if (rate < 0.25) begin
      $display("ERROR: one lane fell below 0.25 beats a cycle");
      errors++;
    end
    drain("throughput, one lane", 50000);

    if (busy) begin
      $display("ERROR: busy stays high when empty");
      errors++;
    end
    $display("%0d pages, %0d lines, %0d and %0d beats", page_count, lines_sent, beats_seen[0], beats_seen[1]);
    if (errors == 0) begin
      $display("PASS tb_concentrator");
    end else begin
      $display("FAIL tb_concentrator: %0d errors", errors);
    end
    $finish;
  end

endmodule
