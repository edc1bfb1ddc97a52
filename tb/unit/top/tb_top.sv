// ============================================================================
// tb_top.sv : top level with lane models, resets and port masks
// ============================================================================

`timescale 1ps/1ps

module tb_top
  import tb_top_pkg::*;
#(
  parameter int LANES = 8
) ();

  localparam logic [39:0] DST_BASE = 40'h10_0000_0000;
  localparam logic [39:0] SRC_BASE = 40'h20_0000_0000;

  // ==========================================================================
  // Clocks and device
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  always #555 clk = ~clk;
  always #5000 pclk = ~pclk;

  int core_cycle = 0;
  always @(posedge clk) core_cycle++;

  logic             rst_core_n;
  logic             presetn;
  logic             desc_valid;
  logic             desc_ready;
  logic [39:0]      desc_src;
  logic [19:0]      desc_len;
  logic [39:0]      desc_dst;
  logic             desc_port;
  logic             arvalid;
  logic             arready;
  logic [39:0]      araddr;
  logic [4:0]       arid;
  logic [7:0]       arlen;
  logic [2:0]       arsize;
  logic [1:0]       arburst;
  logic             rvalid;
  logic             rready;
  logic [255:0]     rdata;
  logic [4:0]       rid;
  logic [1:0]       rresp;
  logic             rlast;
  logic [1:0]       fill_valid;
  logic [1:0]       fill_ready;
  logic [255:0]     fill_data [2];
  logic [39:0]      fill_addr [2];
  logic [1:0]       fill_last;
  logic [2:0]       fill_status [2];
  logic             psel;
  logic             penable;
  logic             pwrite;
  logic [11:0]      paddr;
  logic [31:0]      pwdata;
  logic [31:0]      prdata;
  logic             pready;
  logic             pslverr;
  logic             irq;
  logic [LANES+1:0] scan_in;
  logic [LANES+1:0] scan_out;

  dcmp_top #(
    .LANES (LANES)
  ) dut (
    .clk_core      (clk),
    .rst_core_n    (rst_core_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_src      (desc_src),
    .desc_len      (desc_len),
    .desc_dst      (desc_dst),
    .desc_port     (desc_port),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (arready),
    .m_axi_araddr  (araddr),
    .m_axi_arid    (arid),
    .m_axi_arlen   (arlen),
    .m_axi_arsize  (arsize),
    .m_axi_arburst (arburst),
    .m_axi_rvalid  (rvalid),
    .m_axi_rready  (rready),
    .m_axi_rdata   (rdata),
    .m_axi_rid     (rid),
    .m_axi_rresp   (rresp),
    .m_axi_rlast   (rlast),
    .fill0_valid   (fill_valid[0]),
    .fill0_ready   (fill_ready[0]),
    .fill0_data    (fill_data[0]),
    .fill0_addr    (fill_addr[0]),
    .fill0_last    (fill_last[0]),
    .fill0_status  (fill_status[0]),
    .fill1_valid   (fill_valid[1]),
    .fill1_ready   (fill_ready[1]),
    .fill1_data    (fill_data[1]),
    .fill1_addr    (fill_addr[1]),
    .fill1_last    (fill_last[1]),
    .fill1_status  (fill_status[1]),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (pwrite),
    .apb_paddr     (paddr),
    .apb_pwdata    (pwdata),
    .apb_pstrb     (4'hF),
    .apb_pprot     (3'd0),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  // ==========================================================================
  // Pages
  // ==========================================================================

  typedef struct {
    logic [39:0] dst;
    logic        port;
    int          lines;
    logic [2:0]  status;
    int          next_beat;
    bit          done;
    bit          dropped;
  } page_t;

  page_t pages [$];
  int    to_send;
  int    sent;
  int    started;
  bit    fabric_reset;

  function automatic int page_of(logic [39:0] addr);
    return int'((addr - DST_BASE) >> 16);
  endfunction

  task automatic add_pages(int count, int error_percent, int port_choice);
    page_t page;
    for (int n = 0; n < count; n++) begin
      page.dst       = DST_BASE + (40'(pages.size()) << 16);
      page.port      = (port_choice < 0) ? 1'($urandom_range(1)) : 1'(port_choice);
      page.next_beat = 0;
      page.done      = 1'b0;
      page.dropped   = 1'b0;
      if ($urandom_range(99) < error_percent) begin
        page.status = 3'($urandom_range(6, 1));
        page.lines  = $urandom_range(9);
      end else begin
        page.status = 3'd0;
        page.lines  = 2 * $urandom_range(12, 1);
      end
      pages.push_back(page);
    end
    to_send += count;
  endtask

  // Descriptor source: offers pages in order, holds valid until taken
  always @(posedge clk) begin
    if (fabric_reset) begin
      desc_valid <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        sent++;
      end
      if (!desc_valid || desc_ready) begin
        if (sent < to_send && $urandom_range(99) < 70) begin
          desc_valid <= 1'b1;
          desc_src   <= SRC_BASE + (40'(sent) << 12);
          desc_len   <= model_len(pages[sent].lines, pages[sent].status, 1 + sent % 4);
          desc_dst   <= pages[sent].dst;
          desc_port  <= pages[sent].port;
        end else begin
          desc_valid <= 1'b0;
        end
      end
    end
  end

  // Page commands leave in the order accepted
  int lane_pages [LANES];
  bit lane_excluded [LANES];

  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (dut.pg_valid[k]) begin
        if (page_of(dut.pg_dst) != started) begin
          fail($sformatf("lane %0d got page %0d, expected page %0d", k, page_of(dut.pg_dst), started));
        end
        if (lane_excluded[k]) begin
          fail($sformatf("lane %0d got a page while its LANE_MASK bit was clear", k));
        end
        lane_pages[k]++;
        started++;
      end
    end
  end

  // ==========================================================================
  // AXI memory
  // ==========================================================================

  typedef struct {
    logic [4:0]  id;
    logic [39:0] addr;
    int          due;
    int          beat;
  } burst_t;

  burst_t bursts [$];
  int     bursts_taken;

  always @(posedge clk) begin
    int pick;
    if (fabric_reset) begin
      bursts.delete();
      rvalid  <= 1'b0;
      arready <= 1'b0;
    end else begin
      arready <= ($urandom_range(99) < 80);
      if (arvalid && arready) begin
        if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'b01 || araddr[5:0] != 6'd0) begin
          fail("AR burst shape");
        end
        bursts.push_back('{arid, araddr, core_cycle + $urandom_range(64, 8), 0});
        bursts_taken++;
      end
      if (rvalid && rready) begin
        rvalid <= 1'b0;
      end
      if (!rvalid || rready) begin
        // Oldest due burst of a random ID, so that IDs interleave
        pick = -1;
        for (int n = 0; n < bursts.size(); n++) begin
          if (bursts[n].due <= core_cycle && pick < 0 && $urandom_range(99) < 60) begin
            pick = n;
            for (int m = 0; m < n; m++) begin
              if (bursts[m].id == bursts[n].id) begin
                pick = -1;
              end
            end
          end
        end
        if (pick >= 0) begin
          rvalid <= 1'b1;
          rid    <= bursts[pick].id;
          rresp  <= 2'b00;
          rdata  <= memory_beat(bursts[pick].addr + 40'(32 * bursts[pick].beat));
          rlast  <= (bursts[pick].beat == 1);
          if (bursts[pick].beat == 1) begin
            bursts.delete(pick);
          end else begin
            bursts[pick].beat = 1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Fill ports
  // ==========================================================================

  int ready_percent = 80;
  int beats_checked;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      fill_ready[p] <= ($urandom_range(99) < ready_percent);
      if (fill_valid[p] && fill_ready[p] && !fabric_reset) begin
        check_fill(p);
      end
    end
  end

  task automatic check_fill(int p);
    int           n;
    int           k;
    logic [35:0]  line;
    logic [255:0] data;
    n = page_of(fill_addr[p]);
    beats_checked++;
    if (n < 0 || n >= pages.size()) begin
      fail($sformatf("port %0d beat at %h belongs to no page", p, fill_addr[p]));
      return;
    end
    if (pages[n].dropped) begin
      return;
    end
    if (pages[n].port != 1'(p) || pages[n].done) begin
      fail($sformatf("page %0d: beat on port %0d, done %0d", n, p, pages[n].done));
      return;
    end
    k = pages[n].next_beat;
    if (fill_last[p] && fill_status[p] != 3'd0) begin
      if (fill_addr[p] != pages[n].dst || fill_status[p] != pages[n].status || k != pages[n].lines / 2) begin
        fail($sformatf("page %0d: status beat %0d at %h after %0d beats", n, fill_status[p], fill_addr[p], k));
      end
      pages[n].done = 1'b1;
      return;
    end
    line = pages[n].dst[39:4] + 36'(2 * k);
    data = {line_pattern(line + 36'd1), line_pattern(line)};
    if (fill_addr[p] != pages[n].dst + 40'(32 * k) || fill_data[p] != data || fill_status[p] != 3'd0
        || fill_last[p] != (pages[n].status == 3'd0 && k == pages[n].lines / 2 - 1)) begin
      fail($sformatf("page %0d: beat %0d at %h wrong", n, k, fill_addr[p]));
    end
    pages[n].next_beat = k + 1;
    if (fill_last[p]) begin
      pages[n].done = 1'b1;
    end
  endtask

  // ==========================================================================
  // Line credits
  // ==========================================================================

  // Lines that each lane has sent and has not yet had credited back
  int lines_held [LANES];
  int lines_held_most = 0;

  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (fabric_reset) begin
        lines_held[k] = 0;
      end else begin
        lines_held[k] += int'(dut.lane_ln_valid[k]) - int'(dut.lane_ln_credit[k]);
        if (lines_held[k] < 0 || lines_held[k] > dut.LINE_CREDITS) begin
          fail($sformatf("lane %0d holds %0d lines in the concentrator", k, lines_held[k]));
        end
        if (lines_held[k] > lines_held_most) begin
          lines_held_most = lines_held[k];
        end
      end
    end
  end

  task automatic check_credits_back(string phase);
    for (int k = 0; k < LANES; k++) begin
      if (lines_held[k] != 0) begin
        fail($sformatf("%s: lane %0d has %0d line credits outstanding", phase, k, lines_held[k]));
      end
    end
  endtask

  function automatic int pages_open();
    int total;
    total = 0;
    for (int n = 0; n < pages.size(); n++) begin
      if (!pages[n].done && !pages[n].dropped) begin
        total++;
      end
    end
    return total;
  endfunction

  task automatic run_until_done(string phase, int limit);
    int cycles;
    cycles = 0;
    while ((sent < to_send || pages_open() > 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("%s: %0d pages not sent, %0d open", phase, to_send - sent, pages_open()));
    end else begin
      $display("%s: done in %0d cycles", phase, cycles);
      check_credits_back(phase);
    end
  endtask

  // ==========================================================================
  // APB manager
  // ==========================================================================

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= wdata;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!pready);
    rdata = prdata;
    error = pslverr;
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expect_data);
    logic [31:0] rdata;
    logic        error;
    apb(1'b0, addr, 32'd0, rdata, error);
    if (error || rdata != expect_data) begin
      fail($sformatf("register %h: pslverr %0d data %h, expected %h", addr, error, rdata, expect_data));
    end
  endtask

  // ==========================================================================
  // Port masks around the core reset
  // ==========================================================================

  // From the first edge of a reset until the edge at which the last stage
  // releases (synchronizer 2, then top 3 and lane 3), no port may offer a
  // transfer. rready, which has no other condition, opens right after it.
  bit port_check;
  int release_edge;

  function automatic bit any_port_open();
    return desc_ready || arvalid || rready || fill_valid[0] || fill_valid[1];
  endfunction

  always @(negedge clk) begin
    if (port_check && core_cycle < release_edge && any_port_open()) begin
      fail($sformatf("a port is open %0d edges before the last reset stage releases", release_edge - core_cycle));
    end
    if (port_check && core_cycle == release_edge && !rready) begin
      fail("rready did not open in the cycle after the last reset stage released");
    end
  end

  // The fabric, descriptor source and fill sinks are reset with the core,
  // and stay so until the caller has dropped the aborted pages
  task automatic core_reset(int length);
    // Assert at an arbitrary point of a cycle and look straight away
    @(posedge clk);
    #($urandom_range(1000, 1));
    rst_core_n   = 1'b0;
    port_check   = 1'b1;
    release_edge = 1 << 30;
    #1;
    if (any_port_open()) begin
      fail("a port is open just after the core reset was asserted");
    end
    fabric_reset = 1'b1;
    repeat (length) @(negedge clk);
    #100;
    rst_core_n   = 1'b1;
    release_edge = core_cycle + 2 + 6;
    while (core_cycle <= release_edge + 2) begin
      @(negedge clk);
    end
    port_check = 1'b0;
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic [31:0] value;
    logic        error;
    int          ok_pages;
    int          err_pages;
    int          lanes_used;

    rst_core_n   = 1'b0;
    presetn      = 1'b0;
    fabric_reset = 1'b1;
    port_check   = 1'b0;
    psel         = 1'b0;
    penable      = 1'b0;
    desc_valid   = 1'b0;
    rvalid       = 1'b0;
    to_send      = 0;
    sent         = 0;
    started      = 0;
    for (int k = 0; k < LANES; k++) begin
      lane_pages[k]    = 0;
      lane_excluded[k] = 1'b0;
    end

    // The lanes are placed without overrides, so their default must be the
    // top's, which sizes the concentrator's line queues
    if (dut.u_lane0.LINE_CREDITS != dut.LINE_CREDITS) begin
      fail($sformatf("lane LINE_CREDITS %0d, top LINE_CREDITS %0d", dut.u_lane0.LINE_CREDITS,
                     dut.LINE_CREDITS));
    end

    // Power-up with the port masks watched
    repeat (20) @(negedge clk);
    presetn = 1'b1;
    core_reset(0);
    fabric_reset = 1'b0;

    // Scan connections
    for (int n = 0; n < 4; n++) begin
      scan_in = {$urandom, $urandom};
      #10;
      if (scan_out[LANES-1:0] != scan_in[LANES-1:0] || scan_out[LANES+1:LANES] != 2'b00) begin
        fail("scan chains are not connected through the lanes");
      end
    end

    check_reg(12'h000, 32'h4443_0100);
    check_reg(12'h004, 32'h0000_0001 | (32'((1 << LANES) - 1) << 8));

    // Round robin over idle lanes: the first pages go to distinct lanes
    add_pages(LANES, 0, -1);
    run_until_done("one page a lane", 20000);
    lanes_used = 0;
    for (int k = 0; k < LANES; k++) begin
      lanes_used += (lane_pages[k] == 1) ? 1 : 0;
    end
    if (lanes_used != LANES) begin
      fail("the first pages did not go to distinct lanes");
    end

    // Random traffic, errors included
    add_pages(120, 20, -1);
    run_until_done("random traffic", 200000);

    // LANE_MASK leaves lane 1 out
    apb(1'b1, 12'h004, 32'h0000_0001 | (32'((1 << LANES) - 3) << 8), value, error);
    lane_excluded[1] = 1'b1;
    add_pages(40, 10, -1);
    run_until_done("lane 1 masked", 100000);
    lane_excluded[1] = 1'b0;
    apb(1'b1, 12'h004, 32'h0000_0001 | (32'((1 << LANES) - 1) << 8), value, error);

    // Counters and idle status
    repeat (4) @(posedge pclk);
    ok_pages  = 0;
    err_pages = 0;
    for (int n = 0; n < pages.size(); n++) begin
      ok_pages  += (pages[n].status == 3'd0) ? 1 : 0;
      err_pages += (pages[n].status != 3'd0) ? 1 : 0;
    end
    check_reg(12'h014, 32'(ok_pages));
    check_reg(12'h018, 32'(err_pages));
    check_reg(12'h008, 32'd0);

    // pclk reset alone in mid traffic: pages keep flowing
    add_pages(60, 10, -1);
    repeat (300) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    run_until_done("pclk reset in mid traffic", 100000);

    // Core reset in mid traffic, then new pages
    add_pages(80, 10, -1);
    repeat (500) @(posedge clk);
    fork
      core_reset(16);
      begin
        // An access while the core is in reset ends with an error
        apb(1'b0, 12'h000, 32'd0, value, error);
        if (!error || value != 32'd0) begin
          fail($sformatf("APB read in core reset: pslverr %0d data %h", error, value));
        end
      end
    join
    for (int n = 0; n < pages.size(); n++) begin
      if (!pages[n].done) begin
        pages[n].dropped = 1'b1;
      end
    end
    sent         = to_send;
    started      = to_send;
    fabric_reset = 1'b0;
    check_reg(12'h014, 32'd0);
    check_reg(12'h004, 32'h0000_0001 | (32'((1 << LANES) - 1) << 8));
    add_pages(60, 10, -1);
    run_until_done("after the core reset", 100000);

    $display("at most %0d of %0d line credits outstanding", lines_held_most, dut.LINE_CREDITS);
    if (lines_held_most != dut.LINE_CREDITS) begin
      fail("no lane used all its line credits");
    end
    if (model_errors != 0) begin
      fail($sformatf("lane models found %0d errors", model_errors));
    end
    $display("LANES %0d: %0d pages, %0d bursts, %0d fill beats checked", LANES, pages.size(), bursts_taken, beats_checked);
    if (errors == 0) begin
      $display("PASS tb_top");
    end else begin
      $display("FAIL tb_top: %0d errors", errors);
    end
    $finish;
  end

endmodule
