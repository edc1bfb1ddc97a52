// ============================================================================
// dcmp_line_asm.sv : partial line, line output by credit, status line
// ============================================================================

module dcmp_line_asm #(
  parameter int LINE_CREDITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Page control
  input  logic         chunk_start,
  input  logic         chunk_first,
  input  logic [39:0]  page_dst,
  input  logic         page_port,
  input  logic         abort,
  input  logic [2:0]   abort_status,
  output logic         page_end,

  // Bytes from the copy engine
  input  logic         merge_valid,
  input  logic [127:0] merge_data,
  input  logic [15:0]  merge_mask,
  input  logic         merge_line_end,
  input  logic         merge_page_end,
  output logic [127:0] partial_data,
  output logic [127:0] line_data,

  // Line budget
  input  logic         line_reserve,
  output logic         line_room,
  input  logic         copy_idle,

  // Line output
  output logic         ln_valid,
  output logic [127:0] ln_data,
  output logic [35:0]  ln_addr,
  output logic         ln_port,
  output logic         ln_last,
  output logic [2:0]   ln_status,
  input  logic         ln_credit
);

  localparam int CREDIT_BITS = $clog2(LINE_CREDITS + 1);

  typedef enum logic [1:0] {
    PAGE_IDLE,
    PAGE_OPEN,
    PAGE_STATUS
  } page_state_t;

  // Clock gate
  logic gated_clk;
  logic gate_enable;

  dcmp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Page state
  // An abort is taken in any state but the status state: the partial line
  // and the write queue are dropped, and one status line ends the page. An
  // abort before the page's first chunk takes the destination from page_dst
  // and page_port as they stand.
  page_state_t            page_state;
  logic                   page_begin;
  logic                   abort_taken;
  logic                   line_send;
  logic                   status_send;
  logic [35:0]            page_base;
  logic                   port;
  logic [2:0]             status;
  logic [CREDIT_BITS-1:0] ln_credit_count;

  assign page_begin  = chunk_start && chunk_first && !abort;
  assign abort_taken = abort && page_state != PAGE_STATUS;
  assign line_send   = merge_valid && merge_line_end && page_state == PAGE_OPEN && !abort;
  assign status_send = page_state == PAGE_STATUS && ln_credit_count != '0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      page_state <= PAGE_IDLE;
    end else if (abort_taken) begin
      page_state <= PAGE_STATUS;
    end else if (page_begin) begin
      page_state <= PAGE_OPEN;
    end else if (status_send || (line_send && merge_page_end)) begin
      page_state <= PAGE_IDLE;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (page_begin || (abort_taken && page_state == PAGE_IDLE)) begin
      page_base <= page_dst[39:4];
      port      <= page_port;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (abort_taken) begin
      status <= abort_status;
    end
  end

  // Partial line
  logic [35:0] line_addr;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      line_data[lane*8 +: 8] = merge_mask[lane] ? merge_data[lane*8 +: 8] : partial_data[lane*8 +: 8];
    end
  end

  // The bytes of a piece beyond the completed line start the next one, and
  // the rest of merge_data is overwritten before that line completes.
  always_ff @(posedge gated_clk) begin
    if (merge_valid) begin
      partial_data <= merge_line_end ? merge_data : line_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (page_begin) begin
      line_addr <= page_dst[39:4];
    end else if (line_send) begin
      line_addr <= line_addr + 36'd1;
    end
  end

  // Credits
  // ln_credit_count holds the concentrator's free slots. line_free also
  // subtracts the lines reserved by issued operations and not yet sent, so
  // a line never waits for a credit inside the pipeline. An abort comes
  // only with the pipeline empty, and line_free is set to the slots that the
  // concentrator has free.
  logic [CREDIT_BITS-1:0] credit_next;
  logic [CREDIT_BITS-1:0] line_free;

  assign credit_next = ln_credit_count
                     - CREDIT_BITS'(line_send || status_send)
                     + CREDIT_BITS'(ln_credit);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ln_credit_count <= CREDIT_BITS'(LINE_CREDITS);
      line_free       <= CREDIT_BITS'(LINE_CREDITS);
    end else begin
      ln_credit_count <= credit_next;
      if (abort_taken) begin
        line_free <= credit_next;
      end else begin
        line_free <= line_free
                   - CREDIT_BITS'(line_reserve)
                   - CREDIT_BITS'(status_send)
                   + CREDIT_BITS'(ln_credit);
      end
    end
  end

  // A line reserved in the last cycle is not yet counted in line_free, and a
  // credit returned in this cycle is counted at once
  logic [CREDIT_BITS-1:0] line_free_now;

  assign line_free_now = line_free + CREDIT_BITS'(ln_credit);
  assign line_room     = line_reserve ? (line_free_now >= CREDIT_BITS'(2)) : (line_free_now != '0);

  // Line output
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ln_valid <= 1'b0;
      page_end <= 1'b0;
    end else begin
      ln_valid <= line_send || status_send;
      page_end <= status_send || (line_send && merge_page_end);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ln_last   <= 1'b0;
      ln_status <= 3'd0;
      ln_port   <= 1'b0;
    end else if (status_send) begin
      ln_last   <= 1'b1;
      ln_status <= status;
      ln_port   <= port;
    end else if (line_send) begin
      ln_last   <= merge_page_end;
      ln_status <= 3'd0;
      ln_port   <= port;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (status_send) begin
      ln_data <= 128'd0;
      ln_addr <= page_base;
    end else if (line_send) begin
      ln_data <= line_data;
      ln_addr <= line_addr;
    end
  end

  assign gate_enable = chunk_start
                    || abort
                    || ln_credit
                    || page_state != PAGE_IDLE
                    || ln_valid
                    || page_end;

  // Checks
  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!(line_send && ln_credit_count == '0));
      assert (!(merge_valid && page_state != PAGE_OPEN && !abort));
      assert (!(page_begin && page_state != PAGE_IDLE));
      assert (!(ln_credit && ln_credit_count == CREDIT_BITS'(LINE_CREDITS)));
      assert (line_free <= ln_credit_count);
      assert (!(copy_idle && line_free != ln_credit_count));
    end
  end

endmodule
