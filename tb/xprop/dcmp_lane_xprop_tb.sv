// ============================================================================
// dcmp_lane_xprop_tb.sv : lane netlist from X through a minimum reset
// ============================================================================

`timescale 1ns/1ps

module dcmp_lane_xprop_tb;

  import xprop_run::*;

  logic clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  // Outputs
  logic         pg_ready;
  logic         st_done;
  logic [2:0]   st_status;
  logic         rq_valid;
  logic [33:0]  rq_addr;
  logic [1:0]   rq_stream;
  logic         ln_valid;
  logic [127:0] ln_data;
  logic [35:0]  ln_addr;
  logic         ln_port;
  logic         ln_last;
  logic [2:0]   ln_status;
  logic [3:0]   scan_out;

  // Every input idle and known from the start, reset asserted
  logic rst_n = 1'b0;

  dcmp_lane dut (
    .clk_core    (clk),
    .rst_n       (rst_n),
    .pg_valid    (1'b0),
    .pg_src      (40'd0),
    .pg_len      (20'd0),
    .pg_dst      (40'd0),
    .pg_port     (1'b0),
    .pg_ready    (pg_ready),
    .st_done     (st_done),
    .st_status   (st_status),
    .rq_valid    (rq_valid),
    .rq_addr     (rq_addr),
    .rq_stream   (rq_stream),
    .rq_credit   (1'b0),
    .rd_valid    (1'b0),
    .rd_data     (256'd0),
    .rd_stream   (2'd0),
    .rd_err      (1'b0),
    .ln_valid    (ln_valid),
    .ln_data     (ln_data),
    .ln_addr     (ln_addr),
    .ln_port     (ln_port),
    .ln_last     (ln_last),
    .ln_status   (ln_status),
    .ln_credit   (1'b0),
    .cfg_gate_en (GATE_EN),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // Outputs of the lane, and the samples from which they are checked
  logic check_core = 1'b0;

  xprop_lane_probe u_probe (
    .clk_core  (clk),
    .pg_ready  (pg_ready),
    .st_done   (st_done),
    .st_status (st_status),
    .rq_valid  (rq_valid),
    .rq_addr   (rq_addr),
    .rq_stream (rq_stream),
    .ln_valid  (ln_valid),
    .ln_data   (ln_data),
    .ln_addr   (ln_addr),
    .ln_port   (ln_port),
    .ln_last   (ln_last),
    .ln_status (ln_status)
  );

  xprop_monitor #(
    .WIDTH (1),
    .NAMES ("check_core")
  ) u_monitor (
    .clk   (clk),
    .watch (check_core)
  );

  // The synchronous reset is low for its minimum count of rising edges.
  // The check runs from the sample that the last of them leaves.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    check_core = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    #(CORE_PERIOD_NS / 4.0);
    $display("XPROP DONE %0d", u_monitor.cycle - 1);
    $finish;
  end

endmodule
