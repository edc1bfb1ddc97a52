// ============================================================================
// dcmp_apb_regs.sv : APB bridge, handshake and register file
// ============================================================================

module dcmp_apb_regs #(
  parameter int LANES = 8
) (
  // APB side, pclk
  input  logic             pclk,
  input  logic             pclk_rst_n,
  input  logic             apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             apb_penable,
  input  logic [11:0]      apb_paddr,
  input  logic [2:0]       apb_pprot,
  input  logic [31:0]      apb_pwdata,
  input  logic [3:0]       apb_pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             apb_pwrite,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             irq,

  // Core side, clk_core
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_rst_n,
  input  logic             ports_open,

  // Page status from the lanes
  input  logic [LANES-1:0] st_done,
  input  logic [2:0]       st_status [LANES],

  // Status inputs
  input  logic             busy,
  input  logic [LANES-1:0] lane_busy,
  input  logic [2:0]       queue_depth,

  // Settings
  output logic             ctrl_enable,
  output logic             ctrl_gate_en,
  output logic [LANES-1:0] lane_mask
);

  localparam logic [31:0]      BLOCK_ID   = 32'h4443_0100;
  localparam logic [LANES-1:0] LANES_ALL  = {LANES{1'b1}};
  localparam int               COUNT_BITS = 4;

  // ==========================================================================
  // Bridge, pclk
  // ==========================================================================

  logic        request_q;
  logic        ack_sync;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [9:0]       hold_addr;
  logic [1:0]       hold_low;
  logic [LANES-1:0] hold_mask;
  logic [1:0]       hold_strb;
  logic             hold_write;
  logic             start;

  // Core answer, held stable while the acknowledge is high
  logic        ack_q;
  logic [31:0] answer_data;
  logic        answer_error;

  dcmp_sync u_ack_sync (
    .clk (pclk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // A new request waits for the acknowledge of the previous one to fall,
  // which also covers a bridge that left reset with the core half still
  // finishing a dropped access.
  assign start = apb_psel && !request_q && !pready_q && !ack_sync;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
    end else begin
      pready_q <= request_q && ack_sync;
      if (start) begin
        request_q <= 1'b1;
      end else if (ack_sync) begin
        request_q <= 1'b0;
      end
      if (request_q && ack_sync) begin
        prdata_q  <= answer_data;
        pslverr_q <= answer_error;
      end
    end
  end

  // Access held for the core half, only the bits that registers use
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_addr  <= apb_paddr[11:2];
      hold_low   <= apb_pwdata[1:0];
      hold_mask  <= apb_pwdata[8 +: LANES];
      hold_strb  <= apb_pstrb[1:0];
      hold_write <= apb_pwrite;
    end
  end

  assign apb_pready  = pready_q && pclk_rst_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // ==========================================================================
  // Handshake, clk_core, reset by presetn
  // ==========================================================================

  logic request_sync;
  logic access;
  logic [31:0] read_value;

  dcmp_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  // The pclk reset clears the request only at its first pclk edge, and the
  // synchronizer passes that on two cycles later. An access is taken only
  // out of reset, since ack_q held low would repeat it at every edge. The
  // reset is registered first, so that its asynchronous assertion never
  // reaches the register file's write enables within a cycle.
  logic handshake_run;

  always_ff @(posedge clk) begin
    handshake_run <= handshake_rst_n;
  end

  assign access = request_sync && !ack_q && handshake_run;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!request_sync) begin
      ack_q <= 1'b0;
    end
  end

  // While the core is in reset every access ends with an error, reads
  // return 0 and writes have no effect
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      answer_data  <= 32'd0;
      answer_error <= 1'b0;
    end else if (access) begin
      answer_data  <= (ports_open && !hold_write) ? read_value : 32'd0;
      answer_error <= !ports_open;
    end
  end

  // ==========================================================================
  // Register file, clk_core, reset by the core reset
  // ==========================================================================

  logic                  write;
  logic [2:0]            word;
  logic                  in_range;
  logic                  write_ctrl;
  logic                  write_irq_status;
  logic                  write_irq_enable;
  logic                  write_pages_ok;
  logic                  write_pages_err;

  assign write    = access && hold_write && ports_open;
  assign word     = hold_addr[2:0];
  assign in_range = (hold_addr[9:3] == 7'd0);

  assign write_ctrl       = write && in_range && (word == 3'd1);
  assign write_irq_status = write && in_range && (word == 3'd3);
  assign write_irq_enable = write && in_range && (word == 3'd4);
  assign write_pages_ok   = write && in_range && (word == 3'd5);
  assign write_pages_err  = write && in_range && (word == 3'd6);

  // Page endings
  // Several lanes can end a page in one cycle, so the endings are counted in
  // a stage of their own before they reach the counters.
  logic [LANES-1:0]      done_d;
  logic [2:0]            status_d [LANES];
  logic [COUNT_BITS-1:0] ok_count;
  logic [COUNT_BITS-1:0] err_count;
  logic                  err_found;
  logic [2:0]            err_lane;
  logic [2:0]            err_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_d <= '0;
    end else begin
      done_d <= st_done;
    end
  end

  always_ff @(posedge clk) begin
    status_d <= st_status;
  end

  // Lowest lane with an error
  logic       err_any;
  logic [2:0] err_lowest;

  always_comb begin
    err_any    = 1'b0;
    err_lowest = 3'd0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (done_d[k] && (status_d[k] != 3'd0)) begin
        err_any    = 1'b1;
        err_lowest = 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ok_count  <= '0;
      err_count <= '0;
      err_found <= 1'b0;
    end else begin
      ok_count  <= count_ok(done_d, status_d);
      err_count <= count_err(done_d, status_d);
      err_found <= err_any;
    end
  end

  always_ff @(posedge clk) begin
    err_lane   <= err_lowest;
    err_status <= status_d[err_lowest];
  end

  // Registers
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [31:0] pages_ok;
  logic [31:0] pages_err;
  logic [2:0]  last_error_status;
  logic [2:0]  last_error_lane;
  logic [1:0]  irq_set;
  logic [1:0]  irq_clear;
  logic        irq_core;

  assign irq_set   = {(err_count != '0), (ok_count != '0)};
  assign irq_clear = (write_irq_status && hold_strb[0]) ? hold_low : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable       <= 1'b1;
      ctrl_gate_en      <= 1'b0;
      lane_mask         <= LANES_ALL;
      irq_status        <= 2'b00;
      irq_enable        <= 2'b00;
      pages_ok          <= 32'd0;
      pages_err         <= 32'd0;
      last_error_status <= 3'd0;
      last_error_lane   <= 3'd0;
      irq_core          <= 1'b0;
    end else begin
      if (write_ctrl && hold_strb[0]) begin
        ctrl_enable  <= hold_low[0];
        ctrl_gate_en <= hold_low[1];
      end
      if (write_ctrl && hold_strb[1]) begin
        lane_mask <= hold_mask;
      end
      if (write_irq_enable && hold_strb[0]) begin
        irq_enable <= hold_low;
      end

      // A bit set by a page in the cycle of its clear stays set
      irq_status <= (irq_status & ~irq_clear) | irq_set;

      // Any write clears a counter, and a page counted in the same cycle
      // is kept
      pages_ok  <= write_pages_ok ? 32'(ok_count) : pages_ok + 32'(ok_count);
      pages_err <= write_pages_err ? 32'(err_count) : pages_err + 32'(err_count);

      if (err_found) begin
        last_error_status <= err_status;
        last_error_lane   <= err_lane;
      end

      irq_core <= |(irq_status & irq_enable);
    end
  end

  // Read
  logic [7:0] lane_busy_field;

  always_comb begin
    lane_busy_field = 8'd0;
    lane_busy_field[LANES-1:0] = lane_busy;
  end

  always_comb begin
    read_value = 32'd0;
    if (in_range) begin
      case (word)
        3'd0: read_value = BLOCK_ID;
        3'd1: read_value = {16'd0, 8'(lane_mask), 6'd0, ctrl_gate_en, ctrl_enable};
        3'd2: read_value = {13'd0, queue_depth, lane_busy_field, 7'd0, busy};
        3'd3: read_value = {30'd0, irq_status};
        3'd4: read_value = {30'd0, irq_enable};
        3'd5: read_value = pages_ok;
        3'd6: read_value = pages_err;
        default: read_value = {21'd0, last_error_lane, 5'd0, last_error_status};
      endcase
    end
  end

  // ==========================================================================
  // Interrupt, pclk
  // ==========================================================================

  logic irq_sync;
  logic irq_q;

  dcmp_sync u_irq_sync (
    .clk (pclk),
    .d   (irq_core),
    .q   (irq_sync)
  );

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  assign irq = irq_q;

  // ==========================================================================
  // Counting functions
  // ==========================================================================

  function automatic logic [COUNT_BITS-1:0] count_ok(
    input logic [LANES-1:0] done,
    input logic [2:0]       status [LANES]
  );
    count_ok = '0;
    for (int k = 0; k < LANES; k++) begin
      count_ok = count_ok + COUNT_BITS'(done[k] && (status[k] == 3'd0));
    end
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_err(
    input logic [LANES-1:0] done,
    input logic [2:0]       status [LANES]
  );
    count_err = '0;
    for (int k = 0; k < LANES; k++) begin
      count_err = count_err + COUNT_BITS'(done[k] && (status[k] != 3'd0));
    end
  endfunction

endmodule
