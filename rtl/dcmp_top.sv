// ============================================================================
// dcmp_top.sv : decompressor top level, lanes and shared units
// ============================================================================

module dcmp_top #(
  parameter int LANES        = 6,
  parameter int LINE_CREDITS = 6
) (
  // Clocks and resets
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             pclk,
  input  logic             presetn,

  // Page descriptors
  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [39:0]      desc_src,
  input  logic [19:0]      desc_len,
  input  logic [39:0]      desc_dst,
  input  logic             desc_port,

  // AXI4 read manager
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  output logic [39:0]      m_axi_araddr,
  output logic [4:0]       m_axi_arid,
  output logic [7:0]       m_axi_arlen,
  output logic [2:0]       m_axi_arsize,
  output logic [1:0]       m_axi_arburst,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,
  input  logic [255:0]     m_axi_rdata,
  input  logic [4:0]       m_axi_rid,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,

  // Fill port 0
  output logic             fill0_valid,
  input  logic             fill0_ready,
  output logic [255:0]     fill0_data,
  output logic [39:0]      fill0_addr,
  output logic             fill0_last,
  output logic [2:0]       fill0_status,

  // Fill port 1
  output logic             fill1_valid,
  input  logic             fill1_ready,
  output logic [255:0]     fill1_data,
  output logic [39:0]      fill1_addr,
  output logic             fill1_last,
  output logic [2:0]       fill1_status,

  // APB4 subordinate
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  input  logic [3:0]       apb_pstrb,
  input  logic [2:0]       apb_pprot,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             irq,

  // Scan
  input  logic             scan_en,
  input  logic             scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES+1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES+1:0] scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Stages from the synchronizer's release to the last flop behind a port:
  // the first pipeline register, the copies for each unit and the lanes'
  // feed, and each lane's rst_n register. The lane's own reset pipeline is
  // counted as three stages without looking inside it.
  localparam int TOP_RESET_STAGES  = 3;
  localparam int LANE_RESET_STAGES = 3;
  localparam int OPEN_DELAY        = TOP_RESET_STAGES + LANE_RESET_STAGES;

  logic core_rst_n;

  dcmp_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // Reset pipeline, one copy for each unit so that none fans out far
  logic             reset_stage_n;
  logic             dispatch_rst_n;
  logic             axi_rst_n;
  logic             concentrator_rst_n;
  logic             regs_rst_n;
  logic             lane_regs_rst_n;
  logic             lane_feed_n;
  logic [LANES-1:0] lane_rst_n;

  always_ff @(posedge clk_core) begin
    reset_stage_n      <= core_rst_n;
    dispatch_rst_n     <= reset_stage_n;
    axi_rst_n          <= reset_stage_n;
    concentrator_rst_n <= reset_stage_n;
    regs_rst_n         <= reset_stage_n;
    lane_regs_rst_n    <= reset_stage_n;
    lane_feed_n        <= reset_stage_n;
    lane_rst_n         <= {LANES{lane_feed_n}};
  end

  // Ports open once the last stage behind every port has released. The
  // flag's last register has one copy for each strip that holds ports.
  logic [OPEN_DELAY-2:0] open_shift;
  logic                  open_west;
  logic                  open_north;
  logic                  open_south;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      open_shift <= '0;
      open_west  <= 1'b0;
      open_north <= 1'b0;
      open_south <= 1'b0;
    end else begin
      open_shift <= {open_shift[OPEN_DELAY-3:0], 1'b1};
      open_west  <= open_shift[OPEN_DELAY-2];
      open_north <= open_shift[OPEN_DELAY-2];
      open_south <= open_shift[OPEN_DELAY-2];
    end
  end

  // Port masks. The synchronizer's output closes the ports from the first
  // edge of a reset, before the pipelined reset has reached any flop.
  logic enable_west;
  logic enable_north;
  logic enable_south;

  assign enable_west  = core_rst_n && open_west;
  assign enable_north = core_rst_n && open_north;
  assign enable_south = core_rst_n && open_south;

  // ==========================================================================
  // APB resets
  // ==========================================================================

  logic pclk_rst_n;
  logic handshake_rst_n;

  dcmp_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (pclk_rst_n)
  );

  // The core half of the APB handshake is reset by presetn, not by the
  // core reset, so that a core reset cannot break a transfer in flight
  dcmp_reset_sync u_handshake_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (handshake_rst_n)
  );

  // ==========================================================================
  // Lane signals
  // ==========================================================================

  // Page command and status
  logic [LANES-1:0] pg_valid;
  logic [39:0]      pg_src;
  logic [19:0]      pg_len;
  logic [39:0]      pg_dst;
  logic             pg_port;
  logic [LANES-1:0] lane_pg_ready;
  logic [LANES-1:0] lane_st_done;
  logic [2:0]       lane_st_status [LANES];

  // Read requests and beats. Lane k stands in column k mod COLUMNS of the
  // two rows, and each column has its own copy of the beat.
  localparam int COLUMNS = (LANES + 1) / 2;

  logic [LANES-1:0]   lane_rq_valid;
  logic [33:0]        lane_rq_addr [LANES];
  logic [1:0]         lane_rq_stream [LANES];
  logic [LANES-1:0]   lane_rq_credit;
  logic [LANES-1:0]   rd_valid;
  logic [255:0]       rd_data [COLUMNS];
  logic [1:0]         rd_stream [COLUMNS];
  logic [COLUMNS-1:0] rd_err;

  // Lines
  logic [LANES-1:0] lane_ln_valid;
  logic [127:0]     lane_ln_data [LANES];
  logic [35:0]      lane_ln_addr [LANES];
  logic [LANES-1:0] lane_ln_port;
  logic [LANES-1:0] lane_ln_last;
  logic [2:0]       lane_ln_status [LANES];
  logic [LANES-1:0] lane_ln_credit;

  // Settings and scan
  logic [LANES-1:0] lane_gate_en;
  logic [3:0]       lane_scan_in [LANES];
  logic [3:0]       lane_scan_out [LANES];

  // Lane status registers, in the spine next to each lane
  logic [LANES-1:0] pg_ready_q;
  logic [LANES-1:0] st_done_q;
  logic [2:0]       st_status_q [LANES];
  logic             ctrl_gate_en;

  always_ff @(posedge clk_core) begin
    if (!lane_regs_rst_n) begin
      pg_ready_q   <= '0;
      st_done_q    <= '0;
      lane_gate_en <= '0;
    end else begin
      pg_ready_q   <= lane_pg_ready;
      st_done_q    <= lane_st_done;
      lane_gate_en <= {LANES{ctrl_gate_en}};
    end
  end

  always_ff @(posedge clk_core) begin
    st_status_q <= lane_st_status;
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic             ctrl_enable;
  logic [LANES-1:0] lane_mask;
  logic [LANES-1:0] lane_busy;
  logic [2:0]       queue_depth;
  logic             dispatch_busy;
  logic             concentrator_busy;

  dcmp_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk           (clk_core),
    .rst_n         (dispatch_rst_n),
    .port_enable   (enable_west),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_src      (desc_src),
    .desc_len      (desc_len),
    .desc_dst      (desc_dst),
    .desc_port     (desc_port),
    .ctrl_enable   (ctrl_enable),
    .lane_mask     (lane_mask),
    .lane_busy     (lane_busy),
    .queue_depth   (queue_depth),
    .busy          (dispatch_busy),
    .lane_pg_ready (pg_ready_q),
    .lane_st_done  (st_done_q),
    .pg_valid      (pg_valid),
    .pg_src        (pg_src),
    .pg_len        (pg_len),
    .pg_dst        (pg_dst),
    .pg_port       (pg_port)
  );

  dcmp_axi_read #(
    .LANES (LANES)
  ) u_axi_read (
    .clk           (clk_core),
    .rst_n         (axi_rst_n),
    .port_enable   (enable_north),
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
    .rq_valid      (lane_rq_valid),
    .rq_addr       (lane_rq_addr),
    .rq_stream     (lane_rq_stream),
    .rq_credit     (lane_rq_credit),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_stream     (rd_stream),
    .rd_err        (rd_err)
  );

  dcmp_concentrator #(
    .LANES        (LANES),
    .LINE_CREDITS (LINE_CREDITS)
  ) u_concentrator (
    .clk          (clk_core),
    .rst_n        (concentrator_rst_n),
    .port_enable  (enable_south),
    .ln_valid     (lane_ln_valid),
    .ln_data      (lane_ln_data),
    .ln_addr      (lane_ln_addr),
    .ln_port      (lane_ln_port),
    .ln_last      (lane_ln_last),
    .ln_status    (lane_ln_status),
    .ln_credit    (lane_ln_credit),
    .fill0_valid  (fill0_valid),
    .fill0_ready  (fill0_ready),
    .fill0_data   (fill0_data),
    .fill0_addr   (fill0_addr),
    .fill0_last   (fill0_last),
    .fill0_status (fill0_status),
    .fill1_valid  (fill1_valid),
    .fill1_ready  (fill1_ready),
    .fill1_data   (fill1_data),
    .fill1_addr   (fill1_addr),
    .fill1_last   (fill1_last),
    .fill1_status (fill1_status),
    .busy         (concentrator_busy)
  );

  dcmp_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .pclk            (pclk),
    .pclk_rst_n      (pclk_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_paddr       (apb_paddr),
    .apb_pprot       (apb_pprot),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pwrite      (apb_pwrite),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .clk             (clk_core),
    .rst_n           (regs_rst_n),
    .handshake_rst_n (handshake_rst_n),
    .ports_open      (open_west),
    .st_done         (st_done_q),
    .st_status       (st_status_q),
    .busy            (dispatch_busy || concentrator_busy),
    .lane_busy       (lane_busy),
    .queue_depth     (queue_depth),
    .ctrl_enable     (ctrl_enable),
    .ctrl_gate_en    (ctrl_gate_en),
    .lane_mask       (lane_mask)
  );

  // ==========================================================================
  // Scan chains
  // ==========================================================================

  // Chain k passes through lane k's four chains in series. The top's own
  // flops are stitched into chains after placement, so the last two chains
  // are driven low here.
  always_comb begin
    scan_out = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_scan_in[k] = {lane_scan_out[k][2:0], scan_in[k]};
      scan_out[k]     = lane_scan_out[k][3];
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The lane is hardened with its own parameter values and placed without
  // overrides, so its LINE_CREDITS default must equal the one above, which
  // sizes the concentrator's line queues.
  dcmp_lane u_lane0 (
    .clk_core    (clk_core),
    .rst_n       (lane_rst_n[0]),
    .pg_valid    (pg_valid[0]),
    .pg_src      (pg_src),
    .pg_len      (pg_len),
    .pg_dst      (pg_dst),
    .pg_port     (pg_port),
    .pg_ready    (lane_pg_ready[0]),
    .st_done     (lane_st_done[0]),
    .st_status   (lane_st_status[0]),
    .rq_valid    (lane_rq_valid[0]),
    .rq_addr     (lane_rq_addr[0]),
    .rq_stream   (lane_rq_stream[0]),
    .rq_credit   (lane_rq_credit[0]),
    .rd_valid    (rd_valid[0]),
    .rd_data     (rd_data[0]),
    .rd_stream   (rd_stream[0]),
    .rd_err      (rd_err[0]),
    .ln_valid    (lane_ln_valid[0]),
    .ln_data     (lane_ln_data[0]),
    .ln_addr     (lane_ln_addr[0]),
    .ln_port     (lane_ln_port[0]),
    .ln_last     (lane_ln_last[0]),
    .ln_status   (lane_ln_status[0]),
    .ln_credit   (lane_ln_credit[0]),
    .cfg_gate_en (lane_gate_en[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (lane_scan_in[0]),
    .scan_out    (lane_scan_out[0])
  );

  dcmp_lane u_lane1 (
    .clk_core    (clk_core),
    .rst_n       (lane_rst_n[1]),
    .pg_valid    (pg_valid[1]),
    .pg_src      (pg_src),
    .pg_len      (pg_len),
    .pg_dst      (pg_dst),
    .pg_port     (pg_port),
    .pg_ready    (lane_pg_ready[1]),
    .st_done     (lane_st_done[1]),
    .st_status   (lane_st_status[1]),
    .rq_valid    (lane_rq_valid[1]),
    .rq_addr     (lane_rq_addr[1]),
    .rq_stream   (lane_rq_stream[1]),
    .rq_credit   (lane_rq_credit[1]),
    .rd_valid    (rd_valid[1]),
    .rd_data     (rd_data[1]),
    .rd_stream   (rd_stream[1]),
    .rd_err      (rd_err[1]),
    .ln_valid    (lane_ln_valid[1]),
    .ln_data     (lane_ln_data[1]),
    .ln_addr     (lane_ln_addr[1]),
    .ln_port     (lane_ln_port[1]),
    .ln_last     (lane_ln_last[1]),
    .ln_status   (lane_ln_status[1]),
    .ln_credit   (lane_ln_credit[1]),
    .cfg_gate_en (lane_gate_en[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (lane_scan_in[1]),
    .scan_out    (lane_scan_out[1])
  );

  dcmp_lane u_lane2 (
    .clk_core    (clk_core),
    .rst_n       (lane_rst_n[2]),
    .pg_valid    (pg_valid[2]),
    .pg_src      (pg_src),
    .pg_len      (pg_len),
    .pg_dst      (pg_dst),
    .pg_port     (pg_port),
    .pg_ready    (lane_pg_ready[2]),
    .st_done     (lane_st_done[2]),
    .st_status   (lane_st_status[2]),
    .rq_valid    (lane_rq_valid[2]),
    .rq_addr     (lane_rq_addr[2]),
    .rq_stream   (lane_rq_stream[2]),
    .rq_credit   (lane_rq_credit[2]),
    .rd_valid    (rd_valid[2]),
    .rd_data     (rd_data[2]),
    .rd_stream   (rd_stream[2]),
    .rd_err      (rd_err[2]),
    .ln_valid    (lane_ln_valid[2]),
    .ln_data     (lane_ln_data[2]),
    .ln_addr     (lane_ln_addr[2]),
    .ln_port     (lane_ln_port[2]),
    .ln_last     (lane_ln_last[2]),
    .ln_status   (lane_ln_status[2]),
    .ln_credit   (lane_ln_credit[2]),
    .cfg_gate_en (lane_gate_en[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (lane_scan_in[2]),
    .scan_out    (lane_scan_out[2])
  );

  dcmp_lane u_lane3 (
    .clk_core    (clk_core),
    .rst_n       (lane_rst_n[3]),
    .pg_valid    (pg_valid[3]),
    .pg_src      (pg_src),
    .pg_len      (pg_len),
    .pg_dst      (pg_dst),
    .pg_port     (pg_port),
    .pg_ready    (lane_pg_ready[3]),
    .st_done     (lane_st_done[3]),
    .st_status   (lane_st_status[3]),
    .rq_valid    (lane_rq_valid[3]),
    .rq_addr     (lane_rq_addr[3]),
    .rq_stream   (lane_rq_stream[3]),
    .rq_credit   (lane_rq_credit[3]),
    .rd_valid    (rd_valid[3]),
    .rd_data     (rd_data[3 % COLUMNS]),
    .rd_stream   (rd_stream[3 % COLUMNS]),
    .rd_err      (rd_err[3 % COLUMNS]),
    .ln_valid    (lane_ln_valid[3]),
    .ln_data     (lane_ln_data[3]),
    .ln_addr     (lane_ln_addr[3]),
    .ln_port     (lane_ln_port[3]),
    .ln_last     (lane_ln_last[3]),
    .ln_status   (lane_ln_status[3]),
    .ln_credit   (lane_ln_credit[3]),
    .cfg_gate_en (lane_gate_en[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (lane_scan_in[3]),
    .scan_out    (lane_scan_out[3])
  );

  dcmp_lane u_lane4 (
    .clk_core    (clk_core),
    .rst_n       (lane_rst_n[4]),
    .pg_valid    (pg_valid[4]),
    .pg_src      (pg_src),
    .pg_len      (pg_len),
    .pg_dst      (pg_dst),
    .pg_port     (pg_port),
    .pg_ready    (lane_pg_ready[4]),
    .st_done     (lane_st_done[4]),
    .st_status   (lane_st_status[4]),
    .rq_valid    (lane_rq_valid[4]),
    .rq_addr     (lane_rq_addr[4]),
    .rq_stream   (lane_rq_stream[4]),
    .rq_credit   (lane_rq_credit[4]),
    .rd_valid    (rd_valid[4]),
    .rd_data     (rd_data[4 % COLUMNS]),
    .rd_stream   (rd_stream[4 % COLUMNS]),
    .rd_err      (rd_err[4 % COLUMNS]),
    .ln_valid    (lane_ln_valid[4]),
    .ln_data     (lane_ln_data[4]),
    .ln_addr     (lane_ln_addr[4]),
    .ln_port     (lane_ln_port[4]),
    .ln_last     (lane_ln_last[4]),
    .ln_status   (lane_ln_status[4]),
    .ln_credit   (lane_ln_credit[4]),
    .cfg_gate_en (lane_gate_en[4]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (lane_scan_in[4]),
    .scan_out    (lane_scan_out[4])
  );

  dcmp_lane u_lane5 (
    .clk_core    (clk_core),
    .rst_n       (lane_rst_n[5]),
    .pg_valid    (pg_valid[5]),
    .pg_src      (pg_src),
    .pg_len      (pg_len),
    .pg_dst      (pg_dst),
    .pg_port     (pg_port),
    .pg_ready    (lane_pg_ready[5]),
    .st_done     (lane_st_done[5]),
    .st_status   (lane_st_status[5]),
    .rq_valid    (lane_rq_valid[5]),
    .rq_addr     (lane_rq_addr[5]),
    .rq_stream   (lane_rq_stream[5]),
    .rq_credit   (lane_rq_credit[5]),
    .rd_valid    (rd_valid[5]),
    .rd_data     (rd_data[5 % COLUMNS]),
    .rd_stream   (rd_stream[5 % COLUMNS]),
    .rd_err      (rd_err[5 % COLUMNS]),
    .ln_valid    (lane_ln_valid[5]),
    .ln_data     (lane_ln_data[5]),
    .ln_addr     (lane_ln_addr[5]),
    .ln_port     (lane_ln_port[5]),
    .ln_last     (lane_ln_last[5]),
    .ln_status   (lane_ln_status[5]),
    .ln_credit   (lane_ln_credit[5]),
    .cfg_gate_en (lane_gate_en[5]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (lane_scan_in[5]),
    .scan_out    (lane_scan_out[5])
  );

  if (LANES > 6) begin : g_lane6
    dcmp_lane u_lane6 (
      .clk_core    (clk_core),
      .rst_n       (lane_rst_n[6]),
      .pg_valid    (pg_valid[6]),
      .pg_src      (pg_src),
      .pg_len      (pg_len),
      .pg_dst      (pg_dst),
      .pg_port     (pg_port),
      .pg_ready    (lane_pg_ready[6]),
      .st_done     (lane_st_done[6]),
      .st_status   (lane_st_status[6]),
      .rq_valid    (lane_rq_valid[6]),
      .rq_addr     (lane_rq_addr[6]),
      .rq_stream   (lane_rq_stream[6]),
      .rq_credit   (lane_rq_credit[6]),
      .rd_valid    (rd_valid[6]),
      .rd_data     (rd_data[6 % COLUMNS]),
      .rd_stream   (rd_stream[6 % COLUMNS]),
      .rd_err      (rd_err[6 % COLUMNS]),
      .ln_valid    (lane_ln_valid[6]),
      .ln_data     (lane_ln_data[6]),
      .ln_addr     (lane_ln_addr[6]),
      .ln_port     (lane_ln_port[6]),
      .ln_last     (lane_ln_last[6]),
      .ln_status   (lane_ln_status[6]),
      .ln_credit   (lane_ln_credit[6]),
      .cfg_gate_en (lane_gate_en[6]),
      .scan_en     (scan_en),
      .scan_mode   (scan_mode),
      .scan_in     (lane_scan_in[6]),
      .scan_out    (lane_scan_out[6])
    );
  end

  if (LANES > 7) begin : g_lane7
    dcmp_lane u_lane7 (
      .clk_core    (clk_core),
      .rst_n       (lane_rst_n[7]),
      .pg_valid    (pg_valid[7]),
      .pg_src      (pg_src),
      .pg_len      (pg_len),
      .pg_dst      (pg_dst),
      .pg_port     (pg_port),
      .pg_ready    (lane_pg_ready[7]),
      .st_done     (lane_st_done[7]),
      .st_status   (lane_st_status[7]),
      .rq_valid    (lane_rq_valid[7]),
      .rq_addr     (lane_rq_addr[7]),
      .rq_stream   (lane_rq_stream[7]),
      .rq_credit   (lane_rq_credit[7]),
      .rd_valid    (rd_valid[7]),
      .rd_data     (rd_data[7 % COLUMNS]),
      .rd_stream   (rd_stream[7 % COLUMNS]),
      .rd_err      (rd_err[7 % COLUMNS]),
      .ln_valid    (lane_ln_valid[7]),
      .ln_data     (lane_ln_data[7]),
      .ln_addr     (lane_ln_addr[7]),
      .ln_port     (lane_ln_port[7]),
      .ln_last     (lane_ln_last[7]),
      .ln_status   (lane_ln_status[7]),
      .ln_credit   (lane_ln_credit[7]),
      .cfg_gate_en (lane_gate_en[7]),
      .scan_en     (scan_en),
      .scan_mode   (scan_mode),
      .scan_in     (lane_scan_in[7]),
      .scan_out    (lane_scan_out[7])
    );
  end

endmodule

