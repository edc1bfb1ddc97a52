// ============================================================================
// dcmp_top_scan_tb.sv : scan shift through the top netlist's chains
// ============================================================================

`timescale 1ns/1ps

module dcmp_top_scan_tb;

  import scan_run::*;

  // Both clocks shift at the same rate, and no chain mixes them
  logic clk = 1'b0;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // Top in shift mode, resets released, functional inputs idle
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  dcmp_top dut (
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .pclk          (clk),
    .presetn       (1'b1),
    .desc_valid    (1'b0),
    .desc_ready    (),
    .desc_src      (40'd0),
    .desc_len      (20'd0),
    .desc_dst      (40'd0),
    .desc_port     (1'b0),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (),
    .m_axi_arid    (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rdata   (256'd0),
    .m_axi_rid     (5'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .fill0_valid   (),
    .fill0_ready   (1'b0),
    .fill0_data    (),
    .fill0_addr    (),
    .fill0_last    (),
    .fill0_status  (),
    .fill1_valid   (),
    .fill1_ready   (1'b0),
    .fill1_data    (),
    .fill1_addr    (),
    .fill1_last    (),
    .fill1_status  (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .irq           (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_driver #(
    .CHAINS (CHAINS)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
