// ============================================================================
// tb_apb_regs.sv : APB bridge, registers, collisions and resets
// ============================================================================

`timescale 1ps/1ps

module tb_apb_regs;

  localparam int LANES      = 8;
  localparam int OPEN_DELAY = 6;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] PAGES_OK   = 12'h014;
  localparam logic [11:0] PAGES_ERR  = 12'h018;
  localparam logic [11:0] LAST_ERROR = 12'h01C;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic pclk = 1'b0;
  logic clk  = 1'b0;
  logic core_clock_run = 1'b1;
  always #5000 pclk = ~pclk;
  always #555 if (core_clock_run) clk = ~clk;

  int core_cycle = 0;
  always @(posedge clk) core_cycle++;

  // ==========================================================================
  // Resets, built as in the top level
  // ==========================================================================

  logic presetn;
  logic rst_core_n;
  logic handshake_hold_n;
  logic core_rst_n;
  logic reset_stage_n;
  logic regs_rst_n;
  logic pclk_rst_n;
  logic handshake_rst_n;
  logic handshake_sync_n;
  logic [OPEN_DELAY-2:0] open_shift;
  logic ports_open;

  dcmp_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  always_ff @(posedge clk) begin
    reset_stage_n <= core_rst_n;
    regs_rst_n    <= reset_stage_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      open_shift <= '0;
      ports_open <= 1'b0;
    end else begin
      open_shift <= {open_shift[OPEN_DELAY-3:0], 1'b1};
      ports_open <= open_shift[OPEN_DELAY-2];
    end
  end

  dcmp_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (1'b0),
    .rst_out_n (pclk_rst_n)
  );

  // The test can hold the core half out of a pclk reset to reach the case
  // of a bridge leaving reset while the acknowledge is still high
  dcmp_reset_sync u_handshake_reset_sync (
    .clk       (clk),
    .rst_in_n  (presetn || handshake_hold_n),
    .scan_mode (1'b0),
    .rst_out_n (handshake_sync_n)
  );

  assign handshake_rst_n = handshake_sync_n;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic             psel;
  logic             penable;
  logic             pwrite;
  logic [11:0]      paddr;
  logic [31:0]      pwdata;
  logic [3:0]       pstrb;
  logic [31:0]      prdata;
  logic             pready;
  logic             pslverr;
  logic             irq;
  logic [LANES-1:0] st_done;
  logic [2:0]       st_status [LANES];
  logic             busy;
  logic [LANES-1:0] lane_busy;
  logic [2:0]       queue_depth;
  logic             ctrl_enable;
  logic             ctrl_gate_en;
  logic [LANES-1:0] lane_mask;

  dcmp_apb_regs #(
    .LANES (LANES)
  ) dut (
    .pclk            (pclk),
    .pclk_rst_n      (pclk_rst_n),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_paddr       (paddr),
    .apb_pprot       (3'd0),
    .apb_pwdata      (pwdata),
    .apb_pstrb       (pstrb),
    .apb_pwrite      (pwrite),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .irq             (irq),
    .clk             (clk),
    .rst_n           (regs_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .ports_open      (ports_open),
    .st_done         (st_done),
    .st_status       (st_status),
    .busy            (busy),
    .lane_busy       (lane_busy),
    .queue_depth     (queue_depth),
    .ctrl_enable     (ctrl_enable),
    .ctrl_gate_en    (ctrl_gate_en),
    .lane_mask       (lane_mask)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Core edge at which the core half performs an access, and the edges at
  // which the increments of PAGES_OK and the set of PAGE_DONE land
  int access_edge;
  int ok_increment_edge;
  int irq_set_edge;
  int write_ok_edge;
  int write_irq_edge;

  always @(negedge clk) begin
    if (dut.access) begin
      access_edge = core_cycle + 1;
    end
    if (dut.ok_count != '0) begin
      ok_increment_edge = core_cycle + 1;
    end
    if (dut.irq_set[0]) begin
      irq_set_edge = core_cycle + 1;
    end
    if (dut.write_pages_ok) begin
      write_ok_edge = core_cycle + 1;
    end
    if (dut.irq_clear[0]) begin
      write_irq_edge = core_cycle + 1;
    end
  end

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  // ==========================================================================
  // APB manager
  // ==========================================================================

  // Ends early, without an answer, if presetn falls during the transfer
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic error,
                            output bit done);
    int wait_cycles;
    done  = 1'b0;
    rdata = 32'hDEAD_BEEF;
    error = 1'b1;
    @(posedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= wdata;
    pstrb   <= strb;
    @(posedge pclk);
    penable <= 1'b1;
    wait_cycles = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        done  = 1'b1;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 100) begin
        fail($sformatf("APB access to %h did not complete", addr));
        break;
      end
    end
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    apb_access(1'b1, addr, wdata, 4'hF, rdata, error, done);
    if (!done || error != expect_error) begin
      fail($sformatf("write %h: done %0d, pslverr %0d, expected %0d", addr, done, error, expect_error));
    end
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expect_data);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    apb_access(1'b0, addr, 32'd0, 4'h0, rdata, error, done);
    if (!done || error || rdata != expect_data) begin
      fail($sformatf("read %h: done %0d, pslverr %0d, data %h, expected %h", addr, done, error, rdata, expect_data));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    bit   done;
    apb_access(1'b0, addr, 32'd0, 4'h0, rdata, error, done);
    if (!done || error) begin
      fail($sformatf("read %h: done %0d, pslverr %0d", addr, done, error));
    end
  endtask

  // ==========================================================================
  // Page endings
  // ==========================================================================

  task automatic page_end(input logic [LANES-1:0] lanes, input logic [2:0] status [LANES]);
    @(negedge clk);
    st_done   = lanes;
    st_status = status;
    @(negedge clk);
    st_done   = '0;
  endtask

  task automatic pages_ok_end(input int lane);
    logic [2:0] status [LANES];
    for (int k = 0; k < LANES; k++) begin
      status[k] = 3'd0;
    end
    page_end(LANES'(1) << lane, status);
  endtask

  // ==========================================================================
  // Core reset around an access
  // ==========================================================================

  // Ports and registers are closed from the edge after the first edge of the
  // reset until the edge after the last stage releases: synchronizer (2),
  // then OPEN_DELAY stages.
  int reset_edge;
  int open_edge;
  int boundary_hits [4];

  task automatic core_reset_pulse(input int delay, input int length);
    repeat (delay) @(negedge clk);
    #100;
    rst_core_n = 1'b0;
    reset_edge = core_cycle + 1;
    repeat (length) @(negedge clk);
    #100;
    rst_core_n = 1'b1;
    open_edge  = core_cycle + 2 + OPEN_DELAY + 1;
  endtask

  task automatic wait_open();
    while (!ports_open) begin
      @(posedge clk);
    end
    repeat (2) @(posedge pclk);
  endtask

  task automatic reset_during_access(input logic write, input int delay, input int lead, output int region);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    logic        expect_error;
    logic [31:0] expect_data;
    logic [31:0] expect_after;
    string       kind;

    kind = write ? "write" : "read";

    // Known state before
    write_reg(IRQ_ENABLE, 32'd2);
    repeat (4) @(posedge pclk);
    access_edge = -1;
    reset_edge  = 1 << 30;
    open_edge   = 1 << 30;

    fork
      begin
        repeat (lead) @(posedge pclk);
        apb_access(write, IRQ_ENABLE, 32'd1, 4'hF, rdata, error, done);
      end
      core_reset_pulse(delay, 16);
    join

    // Expected outcome from where the access fell against the reset
    if (access_edge == reset_edge) boundary_hits[0]++;
    if (access_edge == reset_edge + 1) boundary_hits[1]++;
    if (access_edge == open_edge - 1) boundary_hits[2]++;
    if (access_edge == open_edge) boundary_hits[3]++;
    if (access_edge <= reset_edge) begin
      region       = 0;
      expect_error = 1'b0;
      expect_data  = write ? 32'hDEAD_BEEF : 32'd2;
      expect_after = 32'd0;
    end else if (access_edge < open_edge) begin
      region       = 1;
      expect_error = 1'b1;
      expect_data  = write ? 32'hDEAD_BEEF : 32'd0;
      expect_after = 32'd0;
    end else begin
      region       = 2;
      expect_error = 1'b0;
      expect_data  = write ? 32'hDEAD_BEEF : 32'd0;
      expect_after = write ? 32'd1 : 32'd0;
    end
    if (write) begin
      rdata = 32'hDEAD_BEEF;
    end

    if (!done || error != expect_error || rdata != expect_data) begin
      fail($sformatf("%s, reset at +%0d: access %0d and open %0d edges after the reset: pslverr %0d data %h, expected %0d %h",
                     kind, delay, access_edge - reset_edge, open_edge - reset_edge,
                     error, rdata, expect_error, expect_data));
    end
    wait_open();
    check_reg(IRQ_ENABLE, expect_after);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic [31:0] value;
    logic [2:0]  status [LANES];
    int          hits;
    int          region;
    int          outcome_error;
    int          outcome_before;
    int          outcome_after;
    logic [31:0] rdata;
    logic        error;
    bit          done;

    psel             = 1'b0;
    penable          = 1'b0;
    pwrite           = 1'b0;
    paddr            = '0;
    pwdata           = '0;
    pstrb            = '0;
    presetn          = 1'b0;
    rst_core_n       = 1'b0;
    handshake_hold_n = 1'b0;
    st_done          = '0;
    busy             = 1'b0;
    lane_busy        = '0;
    queue_depth      = 3'd0;
    for (int k = 0; k < LANES; k++) begin
      st_status[k] = 3'd0;
    end
    repeat (4) @(posedge pclk);
    presetn    = 1'b1;
    rst_core_n = 1'b1;
    wait_open();

    // ------------------------------------------------------------------------
    // Reset values, unlisted addresses, strobes
    // ------------------------------------------------------------------------
    check_reg(ID, 32'h4443_0100);
    check_reg(CTRL, 32'h0000_FF01);
    check_reg(STATUS, 32'd0);
    check_reg(IRQ_STATUS, 32'd0);
    check_reg(IRQ_ENABLE, 32'd0);
    check_reg(PAGES_OK, 32'd0);
    check_reg(PAGES_ERR, 32'd0);
    check_reg(LAST_ERROR, 32'd0);
    check_reg(12'h020, 32'd0);
    check_reg(12'hFFC, 32'd0);
    write_reg(12'h020, 32'hFFFF_FFFF);
    write_reg(ID, 32'hFFFF_FFFF);
    check_reg(ID, 32'h4443_0100);

    write_reg(CTRL, 32'h0000_A503);
    check_reg(CTRL, 32'h0000_A503);
    if (!ctrl_enable || !ctrl_gate_en || lane_mask != 8'hA5) begin
      fail("CTRL outputs do not follow the register");
    end
    begin
      logic [31:0] unused_data;
      logic        strobe_error;
      bit          strobe_done;
      apb_access(1'b1, CTRL, 32'h0000_3C00, 4'b0010, unused_data, strobe_error, strobe_done);
    end
    check_reg(CTRL, 32'h0000_3C03);
    write_reg(CTRL, 32'h0000_FF01);

    busy        = 1'b1;
    lane_busy   = 8'h81;
    queue_depth = 3'd4;
    check_reg(STATUS, 32'h0004_8101);
    busy        = 1'b0;
    lane_busy   = '0;
    queue_depth = 3'd0;

    // ------------------------------------------------------------------------
    // Page endings, counters, LAST_ERROR, interrupt
    // ------------------------------------------------------------------------
    write_reg(IRQ_ENABLE, 32'd3);
    pages_ok_end(0);
    pages_ok_end(7);
    for (int k = 0; k < LANES; k++) begin
      status[k] = 3'd0;
    end
    status[2] = 3'd3;
    status[5] = 3'd6;
    status[6] = 3'd0;
    page_end(8'b0110_0100, status);
    repeat (4) @(posedge pclk);
    check_reg(PAGES_OK, 32'd3);
    check_reg(PAGES_ERR, 32'd2);
    check_reg(LAST_ERROR, 32'h0000_0203);
    check_reg(IRQ_STATUS, 32'd3);
    if (!irq) begin
      fail("irq low with PAGE_DONE and PAGE_ERROR enabled");
    end
    write_reg(IRQ_STATUS, 32'd1);
    check_reg(IRQ_STATUS, 32'd2);
    write_reg(IRQ_ENABLE, 32'd1);
    repeat (3) @(posedge pclk);
    if (irq) begin
      fail("irq high with only a masked bit set");
    end
    write_reg(IRQ_STATUS, 32'd2);
    write_reg(PAGES_OK, 32'h1234);
    write_reg(PAGES_ERR, 32'd0);
    check_reg(PAGES_OK, 32'd0);
    check_reg(PAGES_ERR, 32'd0);

    // ------------------------------------------------------------------------
    // Collisions: counter clear, W1C and read against a page ending
    // ------------------------------------------------------------------------
    hits = 0;
    for (int delay = 0; delay < 40; delay++) begin
      write_reg(PAGES_OK, 32'd0);
      write_reg(IRQ_STATUS, 32'd3);
      ok_increment_edge = -1;
      write_ok_edge     = -2;
      fork
        write_reg(PAGES_OK, 32'hFFFF_FFFF);
        begin
          repeat (delay) @(negedge clk);
          pages_ok_end(1);
        end
      join
      repeat (3) @(posedge pclk);
      value = (ok_increment_edge >= write_ok_edge) ? 32'd1 : 32'd0;
      if (ok_increment_edge == write_ok_edge) begin
        hits++;
      end
      check_reg(PAGES_OK, value);
    end
    if (hits == 0) begin
      fail("no counter clear met an increment in the same cycle");
    end
    $display("counter clear against increment: %0d same-cycle cases", hits);

    hits = 0;
    for (int delay = 0; delay < 40; delay++) begin
      write_reg(IRQ_STATUS, 32'd3);
      irq_set_edge   = -1;
      write_irq_edge = -2;
      fork
        write_reg(IRQ_STATUS, 32'd1);
        begin
          repeat (delay) @(negedge clk);
          pages_ok_end(3);
        end
      join
      repeat (3) @(posedge pclk);
      value = (irq_set_edge >= write_irq_edge) ? 32'd1 : 32'd0;
      if (irq_set_edge == write_irq_edge) begin
        hits++;
      end
      check_reg(IRQ_STATUS, value);
    end
    if (hits == 0) begin
      fail("no W1C met a PAGE_DONE set in the same cycle");
    end
    $display("W1C against set: %0d same-cycle cases", hits);

    hits = 0;
    for (int delay = 0; delay < 40; delay++) begin
      write_reg(PAGES_OK, 32'd0);
      ok_increment_edge = -1;
      access_edge       = -2;
      fork
        read_reg(PAGES_OK, value);
        begin
          repeat (delay) @(negedge clk);
          pages_ok_end(4);
        end
      join
      if (ok_increment_edge == access_edge) begin
        hits++;
      end
      if (value != ((ok_increment_edge < access_edge && ok_increment_edge >= 0) ? 32'd1 : 32'd0)) begin
        fail($sformatf("read of PAGES_OK at increment %0d, access %0d returned %0d",
                       ok_increment_edge, access_edge, value));
      end
    end
    if (hits == 0) begin
      fail("no counter read met an increment in the same cycle");
    end
    $display("read against increment: %0d same-cycle cases", hits);
    write_reg(IRQ_STATUS, 32'd3);
    write_reg(PAGES_OK, 32'd0);

    // ------------------------------------------------------------------------
    // Core reset in each cycle of a read and of a write
    // ------------------------------------------------------------------------
    for (int w = 0; w < 2; w++) begin
      string kind;
      kind           = (w == 1) ? "write" : "read";
      boundary_hits  = '{0, 0, 0, 0};
      outcome_before = 0;
      outcome_error  = 0;
      outcome_after  = 0;
      for (int step = 0; step < 160; step++) begin
        reset_during_access(w == 1, step % 80, 4 + step / 80, region);
        if (region == 0) begin
          outcome_before++;
        end else if (region == 1) begin
          outcome_error++;
        end else begin
          outcome_after++;
        end
        // Registers other than IRQ_ENABLE are back at reset values
        check_reg(CTRL, 32'h0000_FF01);
      end
      $display("core reset during a %s: %0d before, %0d with error, %0d after the reset",
               kind, outcome_before, outcome_error, outcome_after);
      $display("  accesses on the reset's first edge %0d, the next %0d, the last closed edge %0d, the first open edge %0d",
               boundary_hits[0], boundary_hits[1], boundary_hits[2], boundary_hits[3]);
      if (boundary_hits[0] == 0 || boundary_hits[1] == 0 || boundary_hits[2] == 0 || boundary_hits[3] == 0) begin
        fail("the reset sweep missed a boundary edge of the access");
      end
    end

    // ------------------------------------------------------------------------
    // pclk reset in mid transfer, core running
    // ------------------------------------------------------------------------
    for (int delay = 0; delay < 12; delay++) begin
      write_reg(IRQ_ENABLE, 32'd1);
      write_reg(PAGES_OK, 32'd0);
      write_reg(IRQ_STATUS, 32'd3);
      pages_ok_end(2);
      repeat (4) @(posedge pclk);
      if (!irq) begin
        fail("irq low before the pclk reset");
      end
      fork
        apb_access(1'b1, IRQ_ENABLE, 32'd3, 4'hF, rdata, error, done);
        begin
          repeat (delay) @(negedge pclk);
          presetn = 1'b0;
          repeat (2) @(posedge pclk);
          if (irq || pready) begin
            fail("irq or pready high during the pclk reset");
          end
          // The core keeps counting
          pages_ok_end(6);
          repeat (2) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
      repeat (4) @(posedge pclk);
      if (!irq) begin
        fail("irq did not return after the pclk reset");
      end
      read_reg(IRQ_ENABLE, value);
      if (value != 32'd1 && value != 32'd3) begin
        fail($sformatf("IRQ_ENABLE %h after a dropped write", value));
      end
      check_reg(PAGES_OK, 32'd2);
      check_reg(CTRL, 32'h0000_FF01);
    end

    // ------------------------------------------------------------------------
    // Bridge leaving reset while the core half still acknowledges
    // ------------------------------------------------------------------------
    // The core half is held out of the pclk reset and its clock stopped
    // just after it acknowledged a read of CTRL, so that the bridge leaves
    // reset with the acknowledge high. Its next read must wait for the
    // acknowledge to fall and return IRQ_ENABLE, not the held CTRL answer.
    write_reg(IRQ_ENABLE, 32'd2);
    handshake_hold_n = 1'b1;
    fork
      apb_access(1'b0, CTRL, 32'd0, 4'h0, rdata, error, done);
      begin
        wait (dut.ack_q == 1'b1);
        core_clock_run = 1'b0;
        presetn        = 1'b0;
        repeat (4) @(posedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (3) @(posedge pclk);
    if (!dut.ack_sync) begin
      fail("the bridge did not leave reset with the acknowledge high");
    end
    fork
      begin
        apb_access(1'b0, IRQ_ENABLE, 32'd0, 4'h0, rdata, error, done);
        if (!done || error || rdata != 32'd2) begin
          fail($sformatf("read after the bridge reset: done %0d pslverr %0d data %h", done, error, rdata));
        end
      end
      begin
        repeat (10) @(posedge pclk);
        if (dut.request_q) begin
          fail("the bridge raised a request while the acknowledge was high");
        end
        core_clock_run = 1'b1;
      end
    join
    handshake_hold_n = 1'b0;

    if (errors == 0) begin
      $display("PASS tb_apb_regs");
    end else begin
      $display("FAIL tb_apb_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule
