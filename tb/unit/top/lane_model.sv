// ============================================================================
// lane_model.sv : behavioural lane for the top-level unit test
// ============================================================================

// Stands in for dcmp_lane with the same ports. It reads the bursts that the
// page command asks for, checks their data, then sends the page's lines and
// its end status. Its reset has three stages, as the top assumes.

/* verilator lint_off DECLFILENAME */
module dcmp_lane
  import tb_top_pkg::*;
#(
  parameter int LINE_CREDITS = `LANE_LINE_CREDITS
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         pg_valid,
  input  logic [39:0]  pg_src,
  input  logic [19:0]  pg_len,
  input  logic [39:0]  pg_dst,
  input  logic         pg_port,
  output logic         pg_ready,
  output logic         st_done,
  output logic [2:0]   st_status,
  output logic         rq_valid,
  output logic [33:0]  rq_addr,
  output logic [1:0]   rq_stream,
  input  logic         rq_credit,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  input  logic [1:0]   rd_stream,
  input  logic         rd_err,
  output logic         ln_valid,
  output logic [127:0] ln_data,
  output logic [35:0]  ln_addr,
  output logic         ln_port,
  output logic         ln_last,
  output logic [2:0]   ln_status,
  input  logic         ln_credit,
  input  logic         cfg_gate_en,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  typedef struct {
    logic [39:0] src;
    logic [19:0] len;
    logic [39:0] dst;
    logic        port;
  } command_t;

  logic [2:0] reset_pipe;
  logic       running;

  always_ff @(posedge clk_core) begin
    reset_pipe <= {reset_pipe[1:0], rst_n};
  end

  assign running  = reset_pipe[2];
  assign scan_out = scan_in;

  command_t    slots [$];
  logic [39:0] expected_beat [4][$];
  int          phase;
  int          requests_sent;
  int          beats_left;
  int          lines_sent;
  int          rq_credits;
  int          ln_credits;
  int          pages_done;

  always @(posedge clk_core) begin
    pg_ready <= running;
    rq_valid <= 1'b0;
    ln_valid <= 1'b0;
    st_done  <= 1'b0;
    if (!running) begin
      if (pg_valid) begin
        $display("ERROR: %m got a page command in reset");
        model_errors++;
      end
      slots.delete();
      for (int s = 0; s < 4; s++) begin
        expected_beat[s].delete();
      end
      phase      = 0;
      rq_credits = 2;
      ln_credits = LINE_CREDITS;
    end else begin
      if (pg_valid) begin
        if (slots.size() >= 2) begin
          $display("ERROR: %m got a third page");
          model_errors++;
        end
        slots.push_back('{pg_src, pg_len, pg_dst, pg_port});
      end
      if (rq_credit) begin
        rq_credits++;
      end
      if (ln_credit) begin
        ln_credits++;
      end
      if (rq_credits > 2 || ln_credits > LINE_CREDITS) begin
        $display("ERROR: %m holds %0d request and %0d line credits", rq_credits, ln_credits);
        model_errors++;
      end
      if (rd_valid) begin
        check_beat();
      end
      step();
    end
  end

  task automatic check_beat();
    logic [39:0] addr;
    if (expected_beat[rd_stream].size() == 0) begin
      $display("ERROR: %m got an unexpected beat on stream %0d", rd_stream);
      model_errors++;
    end else begin
      addr = expected_beat[rd_stream].pop_front();
      if (rd_data != memory_beat(addr) || rd_err) begin
        $display("ERROR: %m beat for %h has wrong data", addr);
        model_errors++;
      end
      beats_left--;
    end
  endtask

  task automatic step();
    command_t   command;
    int         lines;
    logic [2:0] status;
    int         bursts;
    logic [1:0] stream;
    if (slots.size() == 0) begin
      return;
    end
    command = slots[0];
    lines   = int'(command.len[11:0]);
    status  = command.len[14:12];
    bursts  = int'(command.len[17:15]);
    case (phase)
      0: begin
        requests_sent = 0;
        beats_left    = 2 * bursts;
        lines_sent    = 0;
        phase         = 1;
      end
      1: begin
        if (requests_sent < bursts && rq_credits > 0) begin
          stream    = 2'(requests_sent);
          rq_valid  <= 1'b1;
          rq_addr   <= command.src[39:6] + 34'(requests_sent);
          rq_stream <= stream;
          expected_beat[stream].push_back({command.src[39:6] + 34'(requests_sent), 6'd0});
          expected_beat[stream].push_back({command.src[39:6] + 34'(requests_sent), 6'd32});
          requests_sent++;
          rq_credits--;
        end else if (requests_sent == bursts && beats_left == 0) begin
          phase = 2;
        end
      end
      2: begin
        if (ln_credits > 0) begin
          ln_valid <= 1'b1;
          ln_port  <= command.port;
          ln_credits--;
          if (lines_sent < lines) begin
            ln_data   <= line_pattern(command.dst[39:4] + 36'(lines_sent));
            ln_addr   <= command.dst[39:4] + 36'(lines_sent);
            ln_last   <= (status == 3'd0) && (lines_sent == lines - 1);
            ln_status <= 3'd0;
          end else begin
            ln_data   <= '0;
            ln_addr   <= command.dst[39:4];
            ln_last   <= 1'b1;
            ln_status <= status;
          end
          lines_sent++;
          if ((status == 3'd0 && lines_sent == lines) || lines_sent == lines + 1) begin
            phase = 3;
          end
        end
      end
      default: begin
        st_done   <= 1'b1;
        st_status <= status;
        pages_done++;
        void'(slots.pop_front());
        phase = 0;
      end
    endcase
  endtask

endmodule
