// ============================================================================
// dcmp_top_xprop_tb.sv : top netlist from X through minimum resets
// ============================================================================

`timescale 1ns/1ps

module dcmp_top_xprop_tb;

  import xprop_run::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // pclk starts out of phase with clk_core, since the two are asynchronous
  logic clk_core = 1'b0;
  logic pclk     = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(APB_PERIOD_NS * 0.37);
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  int core_edges = 0;

  always @(posedge clk_core) begin
    core_edges = core_edges + 1;
  end

  // Both resets asserted from the start
  logic rst_core_n = 1'b0;
  logic presetn    = 1'b0;
  logic check_core    = 1'b0;
  logic check_apb     = 1'b0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                  desc_valid = 1'b0;
  logic                  desc_ready;
  logic [39:0]           desc_src   = '0;
  logic [19:0]           desc_len   = '0;
  logic [39:0]           desc_dst   = '0;
  logic                  desc_port  = 1'b0;
  logic                  m_axi_arvalid;
  logic [39:0]           m_axi_araddr;
  logic [4:0]            m_axi_arid;
  logic [7:0]            m_axi_arlen;
  logic [2:0]            m_axi_arsize;
  logic [1:0]            m_axi_arburst;
  logic                  m_axi_rvalid = 1'b0;
  logic                  m_axi_rready;
  logic [255:0]          m_axi_rdata  = '0;
  logic [4:0]            m_axi_rid    = '0;
  logic                  m_axi_rlast  = 1'b0;
  logic                  fill0_valid;
  logic [255:0]          fill0_data;
  logic [39:0]           fill0_addr;
  logic                  fill0_last;
  logic [2:0]            fill0_status;
  logic                  fill1_valid;
  logic [255:0]          fill1_data;
  logic [39:0]           fill1_addr;
  logic                  fill1_last;
  logic [2:0]            fill1_status;
  logic                  apb_psel    = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite  = 1'b0;
  logic [11:0]           apb_paddr   = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  irq;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .m_axi_arready (1'b1),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (m_axi_rlast),
    .fill0_valid   (fill0_valid),
    .fill0_ready   (1'b1),
    .fill0_data    (fill0_data),
    .fill0_addr    (fill0_addr),
    .fill0_last    (fill0_last),
    .fill0_status  (fill0_status),
    .fill1_valid   (fill1_valid),
    .fill1_ready   (1'b1),
    .fill1_data    (fill1_data),
    .fill1_addr    (fill1_addr),
    .fill1_last    (fill1_last),
    .fill1_status  (fill1_status),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Record
  // ==========================================================================

  // Every lane's outputs, whether the lanes are RTL or netlists
  bind dcmp_lane xprop_lane_probe u_xprop_probe (.*);

  // Control outputs, and for each partner group whether it is known
  // wherever its valid is high
  logic [15:0] watch;

  assign watch = {
    desc_ready,
    m_axi_arvalid,
    m_axi_rready,
    fill0_valid,
    fill1_valid,
    apb_pready,
    apb_pslverr,
    irq,
    check_core,
    check_apb,
    m_axi_arvalid !== 1'b1 || !$isunknown({m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst}),
    fill0_valid !== 1'b1 || !$isunknown({fill0_addr, fill0_last, fill0_status}),
    !(fill0_valid === 1'b1 && fill0_status === 3'd0) || !$isunknown(fill0_data),
    fill1_valid !== 1'b1 || !$isunknown({fill1_addr, fill1_last, fill1_status}),
    !(fill1_valid === 1'b1 && fill1_status === 3'd0) || !$isunknown(fill1_data),
    !(apb_pready === 1'b1 && apb_psel && apb_penable && !apb_pwrite) || !$isunknown(apb_prdata)
  };

  xprop_monitor #(
    .WIDTH (16),
    .NAMES ({"desc_ready m_axi_arvalid m_axi_rready fill0_valid fill1_valid apb_pready apb_pslverr irq ",
             "check_core check_apb ar_fields@m_axi_arvalid fill0_fields@fill0_valid ",
             "fill0_data@fill0_valid fill1_fields@fill1_valid fill1_data@fill1_valid apb_prdata@apb_pready"})
  ) u_monitor (
    .clk   (clk_core),
    .watch (watch)
  );

  // ==========================================================================
  // Reset release
  // ==========================================================================

  // Each reset is low for its minimum count of rising edges of its own
  // clock. The flags mark the samples from which the check runs: for the
  // core, the one that the last edge in reset leaves; for APB, the first
  // clk_core sample after the release.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    check_core = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge clk_core);
    check_apb = 1'b1;
  end

  // ==========================================================================
  // Memory and read responder
  // ==========================================================================

  logic [255:0] source_mem [SOURCE_WORDS];
  logic [255:0] expect_mem [EXPECT_WORDS];
  logic [31:0]  index_mem [1 + 5 * MAX_PAGES];

  // Requests wait READ_LATENCY cycles, then return two beats, one a cycle
  logic [39:0] request_addr [$];
  logic [4:0]  request_id [$];
  int          request_due [$];
  int          beat = 0;

  always @(posedge clk_core) begin
    if (m_axi_arvalid === 1'b1) begin
      request_addr.push_back(m_axi_araddr);
      request_id.push_back(m_axi_arid);
      request_due.push_back(core_edges + READ_LATENCY);
    end
    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      if (beat == 1) begin
        void'(request_addr.pop_front());
        void'(request_id.pop_front());
        void'(request_due.pop_front());
        beat = 0;
      end else begin
        beat = 1;
      end
    end
  end

  always @(negedge clk_core) begin
    int word;
    if (request_addr.size() > 0 && request_due[0] <= core_edges) begin
      word         = int'((request_addr[0] >> 5) + beat);
      m_axi_rvalid = 1'b1;
      m_axi_rdata  = (word < SOURCE_WORDS) ? source_mem[word] : '0;
      m_axi_rid    = request_id[0];
      m_axi_rlast  = beat == 1;
    end else begin
      m_axi_rvalid = 1'b0;
      m_axi_rlast  = 1'b0;
    end
  end

  // ==========================================================================
  // APB read
  // ==========================================================================

  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_paddr   = address;
    apb_pwrite  = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited = waited + 1;
    end while (apb_pready !== 1'b1 && waited < 64);
    $display("XPROP APB read 0x%03h data %h error %b", address, apb_prdata, apb_pslverr);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Idle after both resets, then optionally one page to fill port 0 and
  // reads of the page counters, then idle again. A good page's beats are
  // compared with the reference model's image.
  localparam int PAGE_BEATS = 2048;

  int          page_beats = 0;
  int          mismatches = 0;
  int          expect_base;
  int          beat_offset;
  logic [2:0]  page_status;

  initial begin
    wait (check_core === 1'b1 && check_apb === 1'b1);
    repeat (IDLE_CYCLES) @(negedge clk_core);

    if (PAGE_NUMBER >= 0) begin
      $readmemh({PAGE_SET, "/index.hex"}, index_mem);
      $readmemh({PAGE_SET, "/source.hex"}, source_mem);
      $readmemh({PAGE_SET, "/expect.hex"}, expect_mem);
      expect_base = (index_mem[4 + 5 * PAGE_NUMBER] == 32'hFFFF_FFFF) ? -1
                  : int'(index_mem[4 + 5 * PAGE_NUMBER]) * PAGE_BEATS;
      desc_src   = 40'(index_mem[1 + 5 * PAGE_NUMBER]);
      desc_len   = 20'(index_mem[2 + 5 * PAGE_NUMBER]);
      desc_dst   = 40'h10_0000_0000;
      desc_port  = 1'b0;
      desc_valid = 1'b1;
      do @(posedge clk_core); while (desc_ready !== 1'b1);
      @(negedge clk_core);
      desc_valid = 1'b0;
      $display("XPROP PAGE accepted %0d", core_edges);

      // Up to the page's last beat
      page_status = 'x;
      fork
        begin
          forever begin
            @(posedge clk_core);
            if (fill0_valid === 1'b1) begin
              page_beats = page_beats + 1;
              beat_offset = int'((fill0_addr - desc_dst) >> 5);
              if (expect_base >= 0
                  && (beat_offset < 0 || beat_offset >= PAGE_BEATS || expect_base + beat_offset >= EXPECT_WORDS
                      || fill0_data !== expect_mem[expect_base + beat_offset])) begin
                mismatches = mismatches + 1;
              end
              if (fill0_last === 1'b1) begin
                page_status = fill0_status;
                break;
              end
            end
          end
        end
        begin
          repeat (PAGE_TIMEOUT) @(posedge clk_core);
        end
      join_any
      disable fork;
      if ($isunknown(page_status)) begin
        $display("XPROP PAGE timeout %0d beats %0d", core_edges, page_beats);
      end else begin
        $display("XPROP PAGE end %0d beats %0d status %0d expected %0d mismatches %0d", core_edges,
                 page_beats, page_status, index_mem[3 + 5 * PAGE_NUMBER], mismatches);
      end

      apb_read(12'h014);
      apb_read(12'h018);
      repeat (IDLE_CYCLES) @(negedge clk_core);
    end

    #(CORE_PERIOD_NS / 4.0);
    $display("XPROP DONE %0d", u_monitor.cycle - 1);
    $finish;
  end

endmodule
