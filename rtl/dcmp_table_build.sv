// ============================================================================
// dcmp_table_build.sv : literal and token lookup table builder
// ============================================================================

module dcmp_table_build (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gate_en,

  // Control
  input  logic        start,
  input  logic        stop,
  output logic        busy,
  output logic [2:0]  status,

  // Literal description on stream A
  input  logic        lit_ready,
  input  logic [63:0] lit_window,
  input  logic [11:0] lit_avail,
  output logic        lit_adv_valid,
  output logic [6:0]  lit_adv_bits,

  // Token description on the token stream
  input  logic        tok_ready,
  input  logic [63:0] tok_window,
  input  logic [11:0] tok_avail,
  output logic        tok_adv_valid,
  output logic [6:0]  tok_adv_bits,

  // Table writes
  output logic        lit_we,
  output logic [7:0]  lit_addr,
  output logic [63:0] lit_wdata,
  output logic        tok_we,
  output logic [7:0]  tok_addr,
  output logic [63:0] tok_wdata
);

  localparam logic [2:0] STATUS_OK       = 3'd0;
  localparam logic [2:0] STATUS_BAD_CODE = 3'd2;
  localparam logic [2:0] STATUS_OVERRUN  = 3'd3;

  typedef enum logic [3:0] {
    S_IDLE,
    S_COUNT0,
    S_COUNT1,
    S_COUNT2,
    S_SUM,
    S_TOTAL,
    S_CHECK,
    S_FILL,
    S_DONE
  } step_t;

  // Clock gate, open during a build, in reset and while gating is not allowed
  logic side_busy [2];
  logic gate_enable;
  logic gclk;

  assign busy        = side_busy[0] || side_busy[1] || lit_we || tok_we;
  assign gate_enable = start || stop || busy || !gate_en || !rst_n;

  dcmp_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Side inputs
  logic        side_ready  [2];
  logic [63:0] side_window [2];
  logic [11:0] side_avail  [2];
  logic        side_adv    [2];
  logic [6:0]  side_bits   [2];
  logic        side_we     [2];
  logic [7:0]  side_addr   [2];
  logic [63:0] side_wdata  [2];
  logic [2:0]  side_status [2];

  assign side_ready[0]  = lit_ready;
  assign side_window[0] = lit_window;
  assign side_avail[0]  = lit_avail;
  assign side_ready[1]  = tok_ready;
  assign side_window[1] = tok_window;
  assign side_avail[1]  = tok_avail;

  assign lit_adv_valid = side_adv[0];
  assign lit_adv_bits  = side_bits[0];
  assign lit_we        = side_we[0];
  assign lit_addr      = side_addr[0];
  assign lit_wdata     = side_wdata[0];
  assign tok_adv_valid = side_adv[1];
  assign tok_adv_bits  = side_bits[1];
  assign tok_we        = side_we[1];
  assign tok_addr      = side_addr[1];
  assign tok_wdata     = side_wdata[1];

  // The literal description comes first in decoding order
  assign status = (side_status[0] != STATUS_OK) ? side_status[0] : side_status[1];

  for (genvar side = 0; side < 2; side++) begin : g_side

    step_t       step;
    logic [7:0]  count [10];
    logic [9:0]  nonzero;
    logic        count_over;
    logic [17:0] kraft_high;
    logic [17:0] kraft_mid;
    logic [17:0] kraft_low;
    logic [9:0]  total_high;
    logic [9:0]  total_low;
    logic [11:0] symbol_room;
    logic [3:0]  length;
    logic [7:0]  left;
    logic [7:0]  word;
    logic [7:0]  repeat_mask;
    logic [2:0]  result;

    function automatic logic [7:0] count_of(input logic [3:0] code_length);
      count_of = 8'd0;
      for (int l = 1; l <= 10; l++) begin
        if (code_length == 4'(l)) begin
          count_of = count[l-1];
        end
      end
    endfunction

    // Window bytes, first byte read in bits 63:56
    logic [7:0] byte_at [4];

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        byte_at[b] = side_window[side][63 - 8*b -: 8];
      end
    end

    // Code description checks
    logic [17:0] kraft;
    logic [9:0]  total;
    logic        code_complete;
    logic        code_small;
    logic        code_fits;
    logic [9:0]  symbol_total;
    logic [3:0]  first_length;

    assign kraft = kraft_high + kraft_mid + kraft_low;
    assign total = total_high + total_low;
    assign code_fits = ({symbol_total, 3'b000} <= 13'(symbol_room));

    always_comb begin
      first_length = 4'd0;
      for (int l = 10; l >= 1; l--) begin
        if (nonzero[l-1]) begin
          first_length = 4'(l);
        end
      end
    end

    // Next length with symbols, above the current one
    logic [3:0] next_length;

    always_comb begin
      next_length = 4'd0;
      for (int l = 10; l >= 1; l--) begin
        if (nonzero[l-1] && (4'(l) > length)) begin
          next_length = 4'(l);
        end
      end
    end

    // Word of four entries
    // A word holds one symbol of up to 8 bits, two of 9 bits, a 9-bit
    // symbol and two of 10 bits, or four of 10 bits.
    logic       symbol_last;
    logic       short_code;
    logic       nine_pair;
    logic       nine_single;
    logic [7:0] entry_symbol [4];
    logic [3:0] entry_length [4];
    logic [2:0] word_bytes;

    assign symbol_last = ((word & repeat_mask) == repeat_mask);
    assign short_code  = (length <= 4'd8);
    assign nine_pair   = (length == 4'd9) && (left >= 8'd2);
    assign nine_single = (length == 4'd9) && (left == 8'd1);

    always_comb begin
      if (short_code) begin
        for (int e = 0; e < 4; e++) begin
          entry_symbol[e] = byte_at[0];
          entry_length[e] = length;
        end
        word_bytes = symbol_last ? 3'd1 : 3'd0;
      end else if (nine_pair) begin
        entry_symbol[0] = byte_at[0];
        entry_symbol[1] = byte_at[0];
        entry_symbol[2] = byte_at[1];
        entry_symbol[3] = byte_at[1];
        for (int e = 0; e < 4; e++) begin
          entry_length[e] = 4'd9;
        end
        word_bytes = 3'd2;
      end else if (nine_single) begin
        entry_symbol[0] = byte_at[0];
        entry_symbol[1] = byte_at[0];
        entry_symbol[2] = byte_at[1];
        entry_symbol[3] = byte_at[2];
        entry_length[0] = 4'd9;
        entry_length[1] = 4'd9;
        entry_length[2] = 4'd10;
        entry_length[3] = 4'd10;
        word_bytes = 3'd3;
      end else begin
        for (int e = 0; e < 4; e++) begin
          entry_symbol[e] = byte_at[e];
          entry_length[e] = 4'd10;
        end
        word_bytes = 3'd4;
      end
    end

    // Entries
    // A token entry holds its total bits: code, offset, literal run and
    // match length (the format document, sections 4 and 5).
    logic [63:0] entries;

    always_comb begin
      for (int e = 0; e < 4; e++) begin
        logic [3:0] offset_class;
        logic [1:0] run_class;
        logic [1:0] match_class;
        logic [5:0] extra;
        offset_class = entry_symbol[e][7:4];
        run_class    = entry_symbol[e][3:2];
        match_class  = entry_symbol[e][1:0];
        extra = 6'd0;
        if (side == 1) begin
          if (match_class != 2'd0) begin
            extra = {2'b00, offset_class};
          end
          case (run_class)
            2'd2:    extra = extra + 6'd2;
            2'd3:    extra = extra + 6'd8;
            default: extra = extra + 6'd0;
          endcase
          case (match_class)
            2'd1:    extra = extra + 6'd2;
            2'd2:    extra = extra + 6'd4;
            2'd3:    extra = extra + 6'd10;
            default: extra = extra + 6'd0;
          endcase
        end
        entries[16*e +: 16] = {2'b00, 6'(entry_length[e]) + extra, entry_symbol[e]};
      end
    end

    // Steps
    logic fill_fire;

    assign fill_fire = (step == S_FILL) && side_ready[side];

    always_comb begin
      side_adv[side]  = 1'b0;
      side_bits[side] = 7'd0;
      case (step)
        S_COUNT0, S_COUNT1: begin
          side_adv[side]  = side_ready[side];
          side_bits[side] = 7'd32;
        end
        S_COUNT2: begin
          side_adv[side]  = side_ready[side];
          side_bits[side] = 7'd16;
        end
        S_FILL: begin
          side_adv[side]  = fill_fire;
          side_bits[side] = {1'b0, word_bytes, 3'b000};
        end
        default: begin
          side_adv[side]  = 1'b0;
          side_bits[side] = 7'd0;
        end
      endcase
    end

    always_ff @(posedge gclk) begin
      if (!rst_n || stop) begin
        step <= S_IDLE;
      end else begin
        case (step)
          S_IDLE: begin
            if (start) begin
              step <= S_COUNT0;
            end
          end
          S_COUNT0: begin
            if (side_ready[side]) begin
              step <= S_COUNT1;
            end
          end
          S_COUNT1: begin
            if (side_ready[side]) begin
              step <= S_COUNT2;
            end
          end
          S_COUNT2: begin
            if (side_ready[side]) begin
              step <= S_SUM;
            end
          end
          S_SUM: begin
            step <= S_TOTAL;
          end
          S_TOTAL: begin
            step <= S_CHECK;
          end
          S_CHECK: begin
            if (count_over || !code_complete || !code_small || !code_fits) begin
              step <= S_DONE;
            end else begin
              step <= S_FILL;
            end
          end
          S_FILL: begin
            if (fill_fire && (word == 8'd255)) begin
              step <= S_DONE;
            end
          end
          S_DONE: begin
            if (start) begin
              step <= S_COUNT0;
            end
          end
          default: begin
            step <= S_IDLE;
          end
        endcase
      end
    end

    assign side_busy[side] = (step != S_IDLE) && (step != S_DONE);

    // Counts and checks
    always_ff @(posedge gclk) begin
      case (step)
        S_COUNT0: begin
          if (side_ready[side]) begin
            count[0]   <= byte_at[0];
            count[1]   <= byte_at[1];
            count[2]   <= byte_at[2];
            count[3]   <= byte_at[3];
            count_over <= (side_avail[side] < 12'd80);
          end
        end
        S_COUNT1: begin
          if (side_ready[side]) begin
            count[4] <= byte_at[0];
            count[5] <= byte_at[1];
            count[6] <= byte_at[2];
            count[7] <= byte_at[3];
          end
        end
        S_COUNT2: begin
          if (side_ready[side]) begin
            count[8] <= byte_at[0];
            count[9] <= byte_at[1];
          end
        end
        S_SUM: begin
          kraft_high  <= {1'b0, count[0], 9'd0} + {2'b0, count[1], 8'd0}
                         + {3'b0, count[2], 7'd0};
          kraft_mid   <= {4'b0, count[3], 6'd0} + {5'b0, count[4], 5'd0}
                         + {6'b0, count[5], 4'd0};
          kraft_low   <= {7'b0, count[6], 3'd0} + {8'b0, count[7], 2'd0}
                         + {9'b0, count[8], 1'd0} + {10'b0, count[9]};
          total_high  <= 10'(count[0]) + 10'(count[1]) + 10'(count[2])
                         + 10'(count[3]) + 10'(count[4]);
          total_low   <= 10'(count[5]) + 10'(count[6]) + 10'(count[7])
                         + 10'(count[8]) + 10'(count[9]);
          for (int l = 1; l <= 10; l++) begin
            nonzero[l-1] <= (count[l-1] != 8'd0);
          end
        end
        S_TOTAL: begin
          code_complete <= (kraft == 18'd1024);
          code_small    <= (total <= 10'd256);
          symbol_total  <= total;
          symbol_room   <= side_avail[side];
        end
        default: begin
        end
      endcase
    end

    // Result of the build
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        result <= STATUS_OK;
      end else if (step == S_IDLE || step == S_DONE) begin
        if (start) begin
          result <= STATUS_OK;
        end
      end else if (step == S_CHECK) begin
        if (count_over) begin
          result <= STATUS_OVERRUN;
        end else if (!code_complete || !code_small) begin
          result <= STATUS_BAD_CODE;
        end else if (!code_fits) begin
          result <= STATUS_OVERRUN;
        end
      end
    end

    assign side_status[side] = result;

    // Fill walk over the code lengths
    always_ff @(posedge gclk) begin
      if (step == S_CHECK) begin
        length      <= first_length;
        left        <= count_of(first_length);
        repeat_mask <= 8'hFF >> first_length;
        word        <= 8'd0;
      end else if (fill_fire) begin
        word <= word + 8'd1;
        if (short_code) begin
          if (symbol_last) begin
            if (left == 8'd1) begin
              length      <= next_length;
              left        <= count_of(next_length);
              repeat_mask <= 8'hFF >> next_length;
            end else begin
              left <= left - 8'd1;
            end
          end
        end else if (nine_pair) begin
          if (left == 8'd2) begin
            length <= next_length;
            left   <= count_of(next_length);
          end else begin
            left <= left - 8'd2;
          end
        end else if (nine_single) begin
          length <= 4'd10;
          left   <= count[9] - 8'd2;
        end else begin
          left <= left - 8'd4;
        end
      end
    end

    // Table write registers
    always_ff @(posedge gclk) begin
      if (!rst_n || stop) begin
        side_we[side] <= 1'b0;
      end else begin
        side_we[side] <= fill_fire;
      end
    end

    always_ff @(posedge gclk) begin
      if (fill_fire) begin
        side_addr[side]  <= word;
        side_wdata[side] <= entries;
      end
    end

  end

endmodule
