// ============================================================================
// dcmp_lane_scan_tb.sv : scan shift through the lane netlist's chains
// ============================================================================

`timescale 1ns/1ps

module dcmp_lane_scan_tb;

  import scan_run::*;

  // Shift clock
  logic clk = 1'b0;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // Lane in shift mode, functional inputs idle
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  dcmp_lane dut (
    .clk_core    (clk),
    .rst_n       (1'b1),
    .pg_valid    (1'b0),
    .pg_src      (40'd0),
    .pg_len      (20'd0),
    .pg_dst      (40'd0),
    .pg_port     (1'b0),
    .pg_ready    (),
    .st_done     (),
    .st_status   (),
    .rq_valid    (),
    .rq_addr     (),
    .rq_stream   (),
    .rq_credit   (1'b0),
    .rd_valid    (1'b0),
    .rd_data     (256'd0),
    .rd_stream   (2'd0),
    .rd_err      (1'b0),
    .ln_valid    (),
    .ln_data     (),
    .ln_addr     (),
    .ln_port     (),
    .ln_last     (),
    .ln_status   (),
    .ln_credit   (1'b0),
    .cfg_gate_en (1'b0),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_driver #(
    .CHAINS (CHAINS)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
