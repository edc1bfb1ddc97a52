// ============================================================================
// dcmp_tok_decode.sv : token stream lookup and token FIFO
// ============================================================================

module dcmp_tok_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  // Token stream window
  input  logic        ready,
  input  logic [63:0] window,
  input  logic [11:0] avail,
  output logic        adv_valid,
  output logic [6:0]  adv_bits,

  // Token table
  output logic        table_ce,
  output logic [7:0]  table_addr,
  input  logic [63:0] table_rdata,

  // Token FIFO
  output logic        tok_valid,
  output logic [7:0]  tok_sym,
  output logic [5:0]  tok_total,
  output logic [41:0] tok_bits,
  output logic        tok_over,
  input  logic        tok_pop
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_WINDOW,
    S_ADDR,
    S_DATA
  } step_t;

  step_t       step;
  logic [63:0] window_q;
  logic        entry_valid;
  logic [5:0]  entry_total;
  logic [7:0]  entry_symbol;
  logic [1:0]  select_q;
  logic [2:0]  fifo_count;
  logic [7:0]  fifo_symbol [4];
  logic [5:0]  fifo_length [4];
  logic [41:0] fifo_window [4];
  logic        fifo_past   [4];

  // Second cycle: advance by the total bits, peek the next code
  logic [9:0]  peek;
  logic        room;
  logic        fire;
  logic        push;
  logic        over;

  assign peek        = 10'((window_q << entry_total) >> 54);
  assign room        = (fifo_count != 3'd4) || tok_pop;
  assign fire        = (step == S_ADDR) && (!entry_valid || room);
  assign push        = fire && entry_valid;
  assign over        = (avail[11:6] == 6'd0) && (entry_total > avail[5:0]);
  assign adv_valid   = push;
  assign adv_bits    = {1'b0, entry_total};
  assign table_ce    = fire;
  assign table_addr  = peek[9:2];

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
          if (ready) begin
            step <= S_ADDR;
          end
        end
        S_ADDR: begin
          if (fire) begin
            step <= S_DATA;
          end
        end
        S_DATA: begin
          entry_valid <= 1'b1;
          step        <= ready ? S_ADDR : S_WINDOW;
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
      entry_total  <= table_rdata[16*select_q + 8 +: 6];
      entry_symbol <= table_rdata[16*select_q +: 8];
    end else if (step == S_IDLE) begin
      entry_total <= 6'd0;
    end
    if (fire) begin
      select_q <= peek[1:0];
    end
    if ((step == S_WINDOW || step == S_DATA) && ready) begin
      window_q <= window;
    end
  end

  // FIFO, head in entry 0
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= fifo_count + 3'(push) - 3'(tok_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (push && (3'(e) == fifo_count - 3'(tok_pop))) begin
        fifo_symbol[e] <= entry_symbol;
        fifo_length[e] <= entry_total;
        fifo_window[e] <= window_q[63:22];
        fifo_past[e]   <= over;
      end else if (tok_pop && (e < 3)) begin
        fifo_symbol[e] <= fifo_symbol[(e < 3) ? e + 1 : e];
        fifo_length[e] <= fifo_length[(e < 3) ? e + 1 : e];
        fifo_window[e] <= fifo_window[(e < 3) ? e + 1 : e];
        fifo_past[e]   <= fifo_past[(e < 3) ? e + 1 : e];
      end
    end
  end

  assign tok_valid = (fifo_count != 3'd0);
  assign tok_sym   = fifo_symbol[0];
  assign tok_total = fifo_length[0];
  assign tok_bits  = fifo_window[0];
  assign tok_over  = fifo_past[0];

endmodule
