// ============================================================================
// xprop_lane_probe.sv : record of a lane's control outputs
// ============================================================================

`timescale 1ns/1ps

module xprop_lane_probe (
  input logic         clk_core,
  input logic         pg_ready,
  input logic         st_done,
  input logic [2:0]   st_status,
  input logic         rq_valid,
  input logic [33:0]  rq_addr,
  input logic [1:0]   rq_stream,
  input logic         ln_valid,
  input logic [127:0] ln_data,
  input logic [35:0]  ln_addr,
  input logic         ln_port,
  input logic         ln_last,
  input logic [2:0]   ln_status
);

  // Control outputs, and for each partner group whether it is known
  // wherever its valid is high. A status line carries no data.
  logic [7:0] watch;

  assign watch = {
    pg_ready,
    st_done,
    rq_valid,
    ln_valid,
    st_done !== 1'b1 || !$isunknown(st_status),
    rq_valid !== 1'b1 || !$isunknown({rq_addr, rq_stream}),
    ln_valid !== 1'b1 || !$isunknown({ln_addr, ln_port, ln_last, ln_status}),
    !(ln_valid === 1'b1 && ln_status === 3'd0) || !$isunknown(ln_data)
  };

  xprop_monitor #(
    .WIDTH (8),
    .NAMES ("pg_ready st_done rq_valid ln_valid st_status@st_done rq_fields@rq_valid ln_fields@ln_valid ln_data@ln_valid")
  ) u_monitor (
    .clk   (clk_core),
    .watch (watch)
  );

endmodule
