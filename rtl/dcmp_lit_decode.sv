// ============================================================================
// dcmp_lit_decode.sv : literal streams A and B on one table
// ============================================================================

module dcmp_lit_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  // Stream A window
  input  logic        a_ready,
  input  logic [63:0] a_window,
  input  logic [11:0] a_avail,
  output logic        a_adv_valid,
  output logic [6:0]  a_adv_bits,

  // Stream B window
  input  logic        b_ready,
  input  logic [63:0] b_window,
  input  logic [11:0] b_avail,
  output logic        b_adv_valid,
  output logic [6:0]  b_adv_bits,

  // Literal table
  output logic        table_ce,
  output logic [7:0]  table_addr,
  input  logic [63:0] table_rdata,

  // Literal FIFOs
  output logic        lit_a_valid,
  output logic [7:0]  lit_a_data,
  output logic        lit_a_over,
  input  logic        lit_a_pop,
  output logic        lit_b_valid,
  output logic [7:0]  lit_b_data,
  output logic        lit_b_over,
  input  logic        lit_b_pop
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_WINDOW,
    S_ADDR,
    S_DATA
  } step_t;

  // Table slot, stream A addresses in even cycles and B in odd ones
  logic slot;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  // Stream inputs and outputs
  logic        stream_ready  [2];
  logic [63:0] stream_window [2];
  logic [11:0] stream_avail  [2];
  logic        stream_adv    [2];
  logic [6:0]  stream_bits   [2];
  logic        stream_fire   [2];
  logic [9:0]  stream_peek   [2];
  logic        fifo_valid    [2];
  logic [7:0]  fifo_data     [2];
  logic        fifo_over     [2];
  logic        fifo_pop      [2];

  assign stream_ready[0]  = a_ready;
  assign stream_window[0] = a_window;
  assign stream_avail[0]  = a_avail;
  assign stream_ready[1]  = b_ready;
  assign stream_window[1] = b_window;
  assign stream_avail[1]  = b_avail;
  assign fifo_pop[0]      = lit_a_pop;
  assign fifo_pop[1]      = lit_b_pop;

  assign a_adv_valid = stream_adv[0];
  assign a_adv_bits  = stream_bits[0];
  assign b_adv_valid = stream_adv[1];
  assign b_adv_bits  = stream_bits[1];
  assign lit_a_valid = fifo_valid[0];
  assign lit_a_data  = fifo_data[0];
  assign lit_a_over  = fifo_over[0];
  assign lit_b_valid = fifo_valid[1];
  assign lit_b_data  = fifo_data[1];
  assign lit_b_over  = fifo_over[1];

  // Table address by slot
  assign table_ce   = stream_fire[0] || stream_fire[1];
  assign table_addr = slot ? stream_peek[1][9:2] : stream_peek[0][9:2];

  for (genvar s = 0; s < 2; s++) begin : g_stream

    step_t       step;
    logic [63:0] window_q;
    logic        entry_valid;
    logic [3:0]  entry_length;
    logic [7:0]  entry_symbol;
    logic [1:0]  select_q;
    logic [2:0]  fifo_count;
    logic [7:0]  fifo_symbol [4];
    logic        fifo_past   [4];

    // Second cycle: advance by the code length, peek the next code
    logic        room;
    logic        push;
    logic        over;

    assign stream_peek[s] = 10'((window_q << entry_length) >> 54);
    assign room           = (fifo_count != 3'd4);
    assign stream_fire[s] = (step == S_ADDR) && (slot == 1'(s)) && (!entry_valid || room);
    assign push           = stream_fire[s] && entry_valid;
    assign over           = (stream_avail[s][11:4] == 8'd0) && (entry_length > stream_avail[s][3:0]);
    assign stream_adv[s]  = push;
    assign stream_bits[s] = {3'b000, entry_length};

    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        step        <= S_IDLE;
        entry_valid <= 1'b0;
      end else begin
        case (step)
          S_IDLE: begin
            step <= S_WINDOW;
          end
          S_WINDOW: begin
            if (stream_ready[s]) begin
              step <= S_ADDR;
            end
          end
          S_ADDR: begin
            if (stream_fire[s]) begin
              step <= S_DATA;
            end
          end
          S_DATA: begin
            entry_valid <= 1'b1;
            step        <= stream_ready[s] ? S_ADDR : S_WINDOW;
          end
          default: begin
            step <= S_IDLE;
          end
        endcase
      end
    end

    // First cycle: select the entry of the table word
    always_ff @(posedge clk) begin
      if (step == S_DATA) begin
        entry_length <= table_rdata[16*select_q + 8 +: 4];
        entry_symbol <= table_rdata[16*select_q +: 8];
      end else if (step == S_IDLE) begin
        entry_length <= 4'd0;
      end
      if (stream_fire[s]) begin
        select_q <= stream_peek[s][1:0];
      end
      if ((step == S_WINDOW || step == S_DATA) && stream_ready[s]) begin
        window_q <= stream_window[s];
      end
    end

    // FIFO, head in entry 0
    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        fifo_count <= 3'd0;
      end else begin
        fifo_count <= fifo_count + 3'(push) - 3'(fifo_pop[s]);
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < 4; e++) begin
        if (push && (3'(e) == fifo_count - 3'(fifo_pop[s]))) begin
          fifo_symbol[e] <= entry_symbol;
          fifo_past[e]   <= over;
        end else if (fifo_pop[s] && (e < 3)) begin
          fifo_symbol[e] <= fifo_symbol[(e < 3) ? e + 1 : e];
          fifo_past[e]   <= fifo_past[(e < 3) ? e + 1 : e];
        end
      end
    end

    assign fifo_valid[s] = (fifo_count != 3'd0);
    assign fifo_data[s]  = fifo_symbol[0];
    assign fifo_over[s]  = fifo_past[0];

  end

endmodule
