// ============================================================================
// dcmp_axi_read.sv : AXI4 read manager shared by the lanes
// ============================================================================

module dcmp_axi_read #(
  parameter  int LANES   = 8,
  localparam int COLUMNS = (LANES + 1) / 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,

  // AXI4 AR channel
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  output logic [39:0]      m_axi_araddr,
  output logic [4:0]       m_axi_arid,
  output logic [7:0]       m_axi_arlen,
  output logic [2:0]       m_axi_arsize,
  output logic [1:0]       m_axi_arburst,

  // AXI4 R channel
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,
  input  logic [255:0]     m_axi_rdata,
  input  logic [4:0]       m_axi_rid,
  input  logic [1:0]       m_axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             m_axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // Lane requests
  input  logic [LANES-1:0] rq_valid,
  input  logic [33:0]      rq_addr [LANES],
  input  logic [1:0]       rq_stream [LANES],
  output logic [LANES-1:0] rq_credit,

  // Read beats to the lanes, one copy for each column of lanes
  output logic [LANES-1:0]   rd_valid,
  output logic [255:0]       rd_data [COLUMNS],
  output logic [1:0]         rd_stream [COLUMNS],
  output logic [COLUMNS-1:0] rd_err
);

  // Request as it travels: address bits 39:6, lane, stream
  localparam int INFO_BITS  = 39;
  localparam int NORTH_FIFO = 2;
  localparam int AR_CREDITS = NORTH_FIFO + 1;

  // ==========================================================================
  // Request queues, two a lane, next to each lane
  // ==========================================================================

  logic [LANES-1:0]     request;
  logic [LANES-1:0]     grant_q;
  logic [35:0]          head [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_queue
    logic [35:0] entry [2];
    logic        write_ptr;
    logic        read_ptr;
    logic [1:0]  count;
    logic        credit_q;

    always_ff @(posedge clk) begin
      if (rq_valid[k]) begin
        entry[write_ptr] <= {rq_addr[k], rq_stream[k]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= 1'b0;
        read_ptr  <= 1'b0;
        count     <= 2'd0;
        credit_q  <= 1'b0;
      end else begin
        write_ptr <= write_ptr ^ rq_valid[k];
        read_ptr  <= read_ptr ^ grant_q[k];
        count     <= count + 2'(rq_valid[k]) - 2'(grant_q[k]);
        credit_q  <= grant_q[k];
      end
    end

    assign head[k]      = entry[read_ptr];
    assign request[k]   = (count != 2'd0);
    assign rq_credit[k] = credit_q;
  end

  // ==========================================================================
  // Grant, centre of the spine
  // ==========================================================================

  logic [LANES-1:0] upper;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] grant;
  logic [1:0]       credits;
  logic             north_credit;

  // A granted request leaves its queue in the next cycle, so its lane
  // waits for one
  assign eligible = request & ~grant_q;
  assign grant    = (credits != 2'd0) ? round_robin(eligible, upper) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      upper   <= '1;
      credits <= 2'(AR_CREDITS);
    end else begin
      grant_q <= grant;
      if (grant != '0) begin
        upper <= ~((grant << 1) - LANES'(1));
      end
      credits <= credits - 2'(grant != '0) + 2'(north_credit);
    end
  end

  // Spine register: the granted lane's request, selected at the centre so
  // that lane data crosses the spine once in the cycle
  logic                 spine_valid;
  logic [INFO_BITS-1:0] spine_info;
  logic [INFO_BITS-1:0] selected;

  always_comb begin
    selected = '0;
    for (int k = 0; k < LANES; k++) begin
      if (grant_q[k]) begin
        selected = selected | {head[k][35:2], 3'(k), head[k][1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= (grant_q != '0);
    end
  end

  always_ff @(posedge clk) begin
    spine_info <= selected;
  end

  // ==========================================================================
  // AR boundary registers, north strip
  // ==========================================================================

  // The output register and a two-entry queue behind it, filled by credit.
  // AXI needs ARVALID held until ARREADY, so m_axi_arready enables the
  // output register directly, which is the only logic it drives.
  logic                 out_valid;
  logic [INFO_BITS-1:0] out_info;
  logic [INFO_BITS-1:0] north_fifo [NORTH_FIFO];
  logic                 north_write_ptr;
  logic                 north_read_ptr;
  logic [1:0]           north_count;
  logic                 handshake;
  logic                 load;
  logic                 north_empty;
  logic                 push;
  logic                 pop;

  assign handshake   = out_valid && port_enable && m_axi_arready;
  assign load        = !out_valid || handshake;
  assign north_empty = (north_count == 2'd0);
  assign pop         = load && !north_empty;
  assign push        = spine_valid && !(load && north_empty);

  // The entry is written whenever a request arrives, so that ready reaches
  // only the pointers. A request that goes straight to the output register
  // leaves the pointer where it is.
  always_ff @(posedge clk) begin
    if (spine_valid) begin
      north_fifo[north_write_ptr] <= spine_info;
    end
    if (load) begin
      out_info <= north_empty ? spine_info : north_fifo[north_read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      north_write_ptr <= 1'b0;
      north_read_ptr  <= 1'b0;
      north_count     <= 2'd0;
      north_credit    <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= !north_empty || spine_valid;
      end
      north_write_ptr <= north_write_ptr ^ push;
      north_read_ptr  <= north_read_ptr ^ pop;
      north_count     <= north_count + 2'(push) - 2'(pop);
      north_credit    <= handshake;
    end
  end

  assign m_axi_arvalid = out_valid && port_enable;
  assign m_axi_araddr  = {out_info[38:5], 6'd0};
  assign m_axi_arid    = out_info[4:0];
  assign m_axi_arlen   = 8'd1;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;

  // ==========================================================================
  // R channel
  // ==========================================================================

  // North strip: inputs straight into flops, with the ready that was shown
  logic         r_valid_n;
  logic         r_ready_shown;
  logic [255:0] r_data_n;
  logic [4:0]   r_id_n;
  logic [1:0]   r_resp_n;
  logic         accepted;

  assign m_axi_rready = port_enable;

  always_ff @(posedge clk) begin
    r_valid_n     <= m_axi_rvalid;
    r_ready_shown <= m_axi_rready;
    r_data_n      <= m_axi_rdata;
    r_id_n        <= m_axi_rid;
    r_resp_n      <= m_axi_rresp;
  end

  assign accepted = r_valid_n && r_ready_shown;

  // Spine: a valid for each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        rd_valid[k] <= accepted && (r_id_n[4:2] == 3'(k));
      end
    end
  end

  // The beat register has a copy for each column of lanes, placed in the
  // spine between the column's south and north lane, so that a scan flop
  // drives only the two lanes facing it. A single copy for all lanes must
  // drive wires across the whole die and misses the cycle. The copies load
  // in every cycle, because a lane takes a beat only with its rd_valid, and
  // an enable would have to reach every copy from the north strip.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [255:0] beat_data;
    logic [1:0]   beat_stream;
    logic         beat_err;

    always_ff @(posedge clk) begin
      beat_data   <= r_data_n;
      beat_stream <= r_id_n[1:0];
      beat_err    <= (r_resp_n != 2'b00);
    end

    assign rd_data[c]   = beat_data;
    assign rd_stream[c] = beat_stream;
    assign rd_err[c]    = beat_err;
  end

  // ==========================================================================
  // Round robin
  // ==========================================================================

  // Picks the first request at or above the pointer, else the first request
  function automatic logic [LANES-1:0] round_robin(
    input logic [LANES-1:0] candidates,
    input logic [LANES-1:0] above
  );
    logic [LANES-1:0] masked;
    masked = candidates & above;
    if (masked != '0) begin
      round_robin = masked & (~masked + LANES'(1));
    end else begin
      round_robin = candidates & (~candidates + LANES'(1));
    end
  endfunction

endmodule
