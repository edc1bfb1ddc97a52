// ============================================================================
// dcmp_lane.sv : lane stand-in holding only its scan chains
// ============================================================================

`timescale 1ns/1ps

module dcmp_lane (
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

  import scan_run::*;

  // Functional outputs idle
  assign pg_ready  = 1'b0;
  assign st_done   = 1'b0;
  assign st_status = 3'd0;
  assign rq_valid  = 1'b0;
  assign rq_addr   = 34'd0;
  assign rq_stream = 2'd0;
  assign ln_valid  = 1'b0;
  assign ln_data   = 128'd0;
  assign ln_addr   = 36'd0;
  assign ln_port   = 1'b0;
  assign ln_last   = 1'b0;
  assign ln_status = 3'd0;

  // Chains of the lane's lengths. Each flip-flop of the lane shifts from
  // SI to QN, so every stage inverts.
  logic [LANE_CHAIN_MAX-1:0] chain [4];

  always_ff @(posedge clk_core) begin
    if (scan_en) begin
      for (int part = 0; part < 4; part++) begin
        chain[part] <= ~{chain[part][LANE_CHAIN_MAX-2:0], scan_in[part]};
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      scan_out[part] = chain[part][LANE_CHAIN_LENGTH[part]-1];
    end
  end

  // First change of each chain input between known values, which the check
  // compares with the place of this lane's chains in the top's chain
  logic [3:0] last_in;
  logic [3:0] reported = '0;

  always @(posedge clk_core) begin
    for (int part = 0; part < 4; part++) begin
      if (!reported[part] && !$isunknown(last_in[part]) && !$isunknown(scan_in[part])
          && last_in[part] != scan_in[part]) begin
        $display("SCAN ARRIVAL %m %0d %0.3f", part, $realtime);
        reported[part] = 1'b1;
      end
    end
    last_in = scan_in;
  end

endmodule
