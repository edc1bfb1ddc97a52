// ============================================================================
// dcmp_dispatch.sv : descriptor queue and page dispatch
// ============================================================================

module dcmp_dispatch #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,

  // Descriptor port
  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [39:0]      desc_src,
  input  logic [19:0]      desc_len,
  input  logic [39:0]      desc_dst,
  input  logic             desc_port,

  // Settings and status
  input  logic             ctrl_enable,
  input  logic [LANES-1:0] lane_mask,
  output logic [LANES-1:0] lane_busy,
  output logic [2:0]       queue_depth,
  output logic             busy,

  // Lanes, from the top's lane registers
  input  logic [LANES-1:0] lane_pg_ready,
  input  logic [LANES-1:0] lane_st_done,

  // Page commands
  output logic [LANES-1:0] pg_valid,
  output logic [39:0]      pg_src,
  output logic [19:0]      pg_len,
  output logic [39:0]      pg_dst,
  output logic             pg_port
);

  localparam int DEPTH     = 4;
  localparam int DESC_BITS = 101;

  // ==========================================================================
  // Descriptor boundary registers
  // ==========================================================================

  // The port's inputs go straight into flops. The ready that was shown is
  // sampled with them, so that the transfer is recognised a cycle later.
  logic                 desc_valid_q;
  logic                 ready_shown;
  logic [DESC_BITS-1:0] desc_q;
  logic                 accept;

  always_ff @(posedge clk) begin
    desc_valid_q <= desc_valid;
    desc_q       <= {desc_src, desc_len, desc_dst, desc_port};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_shown <= 1'b0;
    end else begin
      ready_shown <= desc_ready;
    end
  end

  assign accept = desc_valid_q && ready_shown;

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  logic [DESC_BITS-1:0] queue [DEPTH];
  logic [1:0]           write_ptr;
  logic [1:0]           read_ptr;
  logic [2:0]           count;
  logic                 ready_q;
  logic                 dispatch;
  logic [2:0]           committed;

  always_ff @(posedge clk) begin
    if (accept) begin
      queue[write_ptr] <= desc_q;
    end
  end

  // Ready is registered, so it counts the descriptor in the boundary
  // register and one more that may be accepted while it is shown.
  assign committed = count + 3'(accept) + 3'(ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
      ready_q   <= 1'b0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (dispatch) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count   <= count + 3'(accept) - 3'(dispatch);
      ready_q <= ctrl_enable && (committed < 3'(DEPTH));
    end
  end

  assign desc_ready  = ready_q && port_enable;
  assign queue_depth = count;

  // ==========================================================================
  // Lane choice
  // ==========================================================================

  // Lane state, registered again at the west end
  logic [LANES-1:0] ready_d;
  logic [LANES-1:0] done_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_d <= '0;
      done_d  <= '0;
    end else begin
      ready_d <= lane_pg_ready;
      done_d  <= lane_st_done;
    end
  end

  // Pages held by each lane, 0 to 2
  logic [1:0]       pages [LANES];
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] empty_lanes;
  logic [LANES-1:0] single_lanes;
  logic [LANES-1:0] upper;
  logic [LANES-1:0] grant;

  // A lane that holds two pages is in neither set
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      eligible[k]     = lane_mask[k] && ready_d[k];
      empty_lanes[k]  = eligible[k] && (pages[k] == 2'd0);
      single_lanes[k] = eligible[k] && (pages[k] == 2'd1);
      lane_busy[k]    = (pages[k] != 2'd0);
    end
  end

  // Round robin over lanes without a page first, then over lanes with one
  always_comb begin
    grant = '0;
    if (ctrl_enable && (count != 3'd0)) begin
      if (empty_lanes != '0) begin
        grant = round_robin(empty_lanes, upper);
      end else begin
        grant = round_robin(single_lanes, upper);
      end
    end
  end

  assign dispatch = (grant != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
      for (int k = 0; k < LANES; k++) begin
        pages[k] <= 2'd0;
      end
    end else begin
      if (dispatch) begin
        upper <= ~((grant << 1) - LANES'(1));
      end
      for (int k = 0; k < LANES; k++) begin
        pages[k] <= pages[k] + 2'(grant[k]) - 2'(done_d[k]);
      end
    end
  end

  assign busy = accept || (count != 3'd0) || (lane_busy != '0);

  // ==========================================================================
  // Page command, two stages
  // ==========================================================================

  // The first stage is at the west end and the second in the spine, close
  // to the lanes, so that the command crosses the spine in a cycle of its
  // own.
  logic [LANES-1:0]     select_q;
  logic [DESC_BITS-1:0] command_q;
  logic [DESC_BITS-1:0] command_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
      pg_valid <= '0;
    end else begin
      select_q <= grant;
      pg_valid <= select_q;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      command_q <= queue[read_ptr];
    end
    if (select_q != '0) begin
      command_out <= command_q;
    end
  end

  assign {pg_src, pg_len, pg_dst, pg_port} = command_out;

  // ==========================================================================
  // Round robin
  // ==========================================================================

  // Picks the first request at or above the pointer, else the first request
  function automatic logic [LANES-1:0] round_robin(
    input logic [LANES-1:0] request,
    input logic [LANES-1:0] above
  );
    logic [LANES-1:0] masked;
    masked = request & above;
    if (masked != '0) begin
      round_robin = masked & (~masked + LANES'(1));
    end else begin
      round_robin = request & (~request + LANES'(1));
    end
  endfunction

endmodule
