// ============================================================================
// dcmp_concentrator.sv : lane lines paired into beats for two fill ports
// ============================================================================

module dcmp_concentrator #(
  parameter int LANES = 8,
  parameter int LINE_CREDITS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,

  // Lines from the lanes
  input  logic [LANES-1:0] ln_valid,
  input  logic [127:0]     ln_data [LANES],
  input  logic [35:0]      ln_addr [LANES],
  input  logic [LANES-1:0] ln_port,
  input  logic [LANES-1:0] ln_last,
  input  logic [2:0]       ln_status [LANES],
  output logic [LANES-1:0] ln_credit,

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

  output logic             busy
);

  // Line: data, address bits 39:4, port, last, status. A lane's queue
  // holds as many lines as the lane has credits.
  localparam int LINE_BITS     = 169;
  localparam int LINE_DEPTH    = LINE_CREDITS;
  localparam int POINTER_BITS  = $clog2(LINE_DEPTH);
  localparam int COUNT_BITS    = $clog2(LINE_DEPTH + 1);
  // Beat: data, address bits 39:4, last, status
  localparam int BEAT_BITS     = 296;
  // A beat's credit comes back five cycles after its grant: grant, spine
  // register, south register, port transfer, credit register.
  localparam int SOUTH_FIFO    = 4;
  localparam int SOUTH_CREDITS = SOUTH_FIFO + 1;

  logic [LANES-1:0]     request;
  logic [LANES-1:0]     request_port;
  logic [LANES-1:0]     request_status;
  logic [LANES-1:0]     lane_holding;
  logic [LANES-1:0]     take;

  // Lane outputs toward the centre of the spine
  logic [255:0]         beat_data [LANES];
  logic [34:0]          beat_pair_addr [LANES];
  logic [35:0]          beat_head_addr [LANES];
  logic [3:0]           beat_ending [LANES];

  // ==========================================================================
  // Line queues and pair registers, next to each lane
  // ==========================================================================

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [LINE_BITS-1:0]    line [LINE_DEPTH];
    logic [POINTER_BITS-1:0] write_ptr;
    logic [POINTER_BITS-1:0] read_ptr;
    logic [COUNT_BITS-1:0]   count;
    logic                    pair_valid;
    logic [127:0]            pair_data;
    logic [34:0]             pair_addr;
    logic                    credit_q;

    // Head of the queue
    logic [127:0] head_data;
    logic [35:0]  head_addr;
    logic         head_port;
    logic         head_last;
    logic [2:0]   head_status;
    logic         head_valid;
    logic         head_is_status;
    logic         pair_load;
    logic         pop;

    // Each entry is compared with the pointer, so that a depth other than a
    // power of two leaves no read past the end, which synthesis would leave
    // undefined and the equivalence checker could not prove.
    always_comb begin
      {head_data, head_addr, head_port, head_last, head_status} = '0;
      for (int entry = 0; entry < LINE_DEPTH; entry++) begin
        if (read_ptr == POINTER_BITS'(entry)) begin
          {head_data, head_addr, head_port, head_last, head_status} = line[entry];
        end
      end
    end

    // Line after the head
    logic [POINTER_BITS-1:0] next_ptr;
    logic [3:0]              next_ending;
    logic                    next_is_status;
    logic                    pair_ahead;

    assign next_ptr = (read_ptr == POINTER_BITS'(LINE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;

    always_comb begin
      next_ending = '0;
      for (int entry = 0; entry < LINE_DEPTH; entry++) begin
        if (next_ptr == POINTER_BITS'(entry)) begin
          next_ending = line[entry][3:0];
        end
      end
    end

    assign head_valid     = (count != '0);
    assign head_is_status = head_last && (head_status != 3'd0);
    assign next_is_status = next_ending[3] && (next_ending[2:0] != 3'd0);
    assign pair_load      = head_valid && !pair_valid && !head_is_status;
    assign pop            = pair_load || take[k];

    // A lane that loads its pair register with a second data line queued
    // requests in the same cycle, because that line is at the head by the take
    assign pair_ahead = pair_load && (count >= COUNT_BITS'(2)) && !next_is_status;

    // The lane's output goes straight into the queue
    always_ff @(posedge clk) begin
      if (ln_valid[k]) begin
        line[write_ptr] <= {ln_data[k], ln_addr[k], ln_port[k], ln_last[k], ln_status[k]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
        credit_q  <= 1'b0;
      end else begin
        if (ln_valid[k]) begin
          write_ptr <= (write_ptr == POINTER_BITS'(LINE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        end
        if (pop) begin
          read_ptr <= (read_ptr == POINTER_BITS'(LINE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        end
        count    <= count + COUNT_BITS'(ln_valid[k]) - COUNT_BITS'(pop);
        credit_q <= pop;
      end
    end

    // Pair register holds line 2k until line 2k+1 is at the head. A status
    // line empties it, so that an aborted page leaves no half beat.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid <= 1'b0;
      end else if (take[k]) begin
        pair_valid <= 1'b0;
      end else if (pair_load) begin
        pair_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (pair_load) begin
        pair_data <= head_data;
        pair_addr <= head_addr[35:1];
      end
    end

    // The beat is read at the take, a cycle after the grant. After an early
    // grant the pair register is loaded in between and the head has moved
    // on to the line after it.
    assign beat_data[k]      = {head_data, pair_data};
    assign beat_pair_addr[k] = pair_addr;
    assign beat_head_addr[k] = head_addr;
    assign beat_ending[k]    = {head_last, head_status};

    assign request[k]        = head_valid && (pair_valid || head_is_status || pair_ahead);
    assign request_port[k]   = head_port;
    assign request_status[k] = head_is_status;
    assign lane_holding[k]   = head_valid || pair_valid;
    assign ln_credit[k]      = credit_q;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [LANES-1:0]     grant_data_q [2];
  logic [LANES-1:0]     grant_status_q [2];
  logic [2:0]           credits [2];
  logic [1:0]           fill_ready;
  logic [1:0]           fill_valid;
  logic [BEAT_BITS-1:0] fill_beat [2];

  // A granted lane is taken in the next cycle and keeps its request up
  // until then
  assign take       = grant_data_q[0] | grant_data_q[1] | grant_status_q[0] | grant_status_q[1];
  assign fill_ready = {fill1_ready, fill0_ready};

  for (genvar p = 0; p < 2; p++) begin : g_port

    // Grant, centre of the spine
    logic [LANES-1:0] candidates;
    logic [LANES-1:0] upper;
    logic [LANES-1:0] grant;
    logic             south_credit;

    assign candidates = request & (p == 0 ? ~request_port : request_port) & ~take;
    assign grant      = (credits[p] != 3'd0) ? round_robin(candidates, upper) : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_data_q[p]   <= '0;
        grant_status_q[p] <= '0;
        upper             <= '1;
        credits[p]        <= 3'(SOUTH_CREDITS);
      end else begin
        grant_data_q[p]   <= grant & ~request_status;
        grant_status_q[p] <= grant & request_status;
        if (grant != '0) begin
          upper <= ~((grant << 1) - LANES'(1));
        end
        credits[p] <= credits[p] - 3'(grant != '0) + 3'(south_credit);
      end
    end

    // Spine register: the granted lane's beat, selected at the centre so
    // that lane data crosses the spine once in the cycle. A status beat
    // carries data 0 and the address from the status line.
    logic                 spine_valid;
    logic [BEAT_BITS-1:0] spine_beat;
    logic [255:0]         select_data;
    logic [35:0]          select_addr;
    logic [3:0]           select_ending;

    always_comb begin
      select_data   = '0;
      select_addr   = '0;
      select_ending = '0;
      for (int k = 0; k < LANES; k++) begin
        if (grant_data_q[p][k]) begin
          select_data = select_data | beat_data[k];
          select_addr = select_addr | {beat_pair_addr[k], 1'b0};
        end
        if (grant_status_q[p][k]) begin
          select_addr = select_addr | beat_head_addr[k];
        end
        if (grant_data_q[p][k] || grant_status_q[p][k]) begin
          select_ending = select_ending | beat_ending[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spine_valid <= 1'b0;
      end else begin
        spine_valid <= (grant_data_q[p] != '0) || (grant_status_q[p] != '0);
      end
    end

    always_ff @(posedge clk) begin
      spine_beat <= {select_data, select_addr, select_ending};
    end

    // South strip: the output register and a queue behind it, filled by
    // credit. The port's ready enables the output register directly.
    logic                 out_valid;
    logic [BEAT_BITS-1:0] out_beat;
    logic [BEAT_BITS-1:0] south_fifo [SOUTH_FIFO];
    logic [1:0]           south_write_ptr;
    logic [1:0]           south_read_ptr;
    logic [2:0]           south_count;
    logic                 handshake;
    logic                 load;
    logic                 south_empty;
    logic                 push;
    logic                 pop;

    assign handshake   = out_valid && port_enable && fill_ready[p];
    assign load        = !out_valid || handshake;
    assign south_empty = (south_count == 3'd0);
    assign pop         = load && !south_empty;
    assign push        = spine_valid && !(load && south_empty);

    // The entry is written whenever a beat arrives, so that ready reaches
    // only the pointers and the output register
    always_ff @(posedge clk) begin
      if (spine_valid) begin
        south_fifo[south_write_ptr] <= spine_beat;
      end
      if (load) begin
        out_beat <= south_empty ? spine_beat : south_fifo[south_read_ptr];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid       <= 1'b0;
        south_write_ptr <= 2'd0;
        south_read_ptr  <= 2'd0;
        south_count     <= 3'd0;
        south_credit    <= 1'b0;
      end else begin
        if (load) begin
          out_valid <= !south_empty || spine_valid;
        end
        south_write_ptr <= south_write_ptr + 2'(push);
        south_read_ptr  <= south_read_ptr + 2'(pop);
        south_count     <= south_count + 3'(push) - 3'(pop);
        south_credit    <= handshake;
      end
    end

    assign fill_valid[p] = out_valid && port_enable;
    assign fill_beat[p]  = out_beat;
  end

  assign fill0_valid  = fill_valid[0];
  assign fill0_data   = fill_beat[0][295:40];
  assign fill0_addr   = {fill_beat[0][39:4], 4'd0};
  assign fill0_last   = fill_beat[0][3];
  assign fill0_status = fill_beat[0][2:0];

  assign fill1_valid  = fill_valid[1];
  assign fill1_data   = fill_beat[1][295:40];
  assign fill1_addr   = {fill_beat[1][39:4], 4'd0};
  assign fill1_last   = fill_beat[1][3];
  assign fill1_status = fill_beat[1][2:0];

  // Busy while a lane holds a line or a beat holds a port's credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (lane_holding != '0)
           || (credits[0] != 3'(SOUTH_CREDITS))
           || (credits[1] != 3'(SOUTH_CREDITS));
    end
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
