// ============================================================================
// tb_top_pkg.sv : data patterns shared by the top test and lane model
// ============================================================================

package tb_top_pkg;

  // Errors found by the lane models
  int model_errors = 0;

  // A page command's length field tells the lane model what to do:
  // bits 11:0 good lines, 14:12 end status, 17:15 read bursts.
  function automatic logic [19:0] model_len(int lines, logic [2:0] status, int bursts);
    return {2'd0, 3'(bursts), status, 12'(lines)};
  endfunction

  // Content of memory at a 32-byte beat address
  function automatic logic [255:0] memory_beat(logic [39:0] addr);
    logic [255:0] beat;
    for (int w = 0; w < 8; w++) begin
      beat[32*w +: 32] = addr[36:5] * 32'h9E37_79B1 + 32'(w) * 32'h0101_0101;
    end
    return beat;
  endfunction

  // Content the lane model writes to a 16-byte line address
  function automatic logic [127:0] line_pattern(logic [35:0] line);
    return {line[31:0] * 32'h85EB_CA6B, line[31:0] ^ 32'hA5A5_5A5A, ~line[31:0], line[31:0] + 32'h1234_5678};
  endfunction

endpackage
