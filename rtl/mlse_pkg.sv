// Szeged-MLSE shared definitions

package mlse_pkg;

`ifdef MLSE_SEGMENT_LENGTH
  localparam int SEGMENT_LENGTH = `MLSE_SEGMENT_LENGTH;
`else
  localparam int SEGMENT_LENGTH = 6;
`endif

  localparam int BLOCK_SYMBOLS = 96;
  localparam int TILES = BLOCK_SYMBOLS / SEGMENT_LENGTH;
  localparam int PAIRS = SEGMENT_LENGTH / 2;
  localparam int SYMBOL_BITS = 6;
  localparam int METRIC_BITS = 7;
  localparam int LANE_BITS = 16 * METRIC_BITS;
  localparam int EASTBOUND_BITS = 3 * LANE_BITS;
  localparam int WESTBOUND_BITS = 4 * LANE_BITS;
  localparam int SLOT_BITS = 34;
  localparam int LEVEL_BITS = 16 * SYMBOL_BITS;

  // min-plus identity: 0 on the diagonal, 32 elsewhere
  function automatic logic [LANE_BITS-1:0] identity_matrix();
    logic [LANE_BITS-1:0] matrix;
    for (int a = 0; a < 4; a++) begin
      for (int c = 0; c < 4; c++) begin
        matrix[METRIC_BITS*(4*a+c) +: METRIC_BITS] = (a == c) ? 7'd0 : 7'd32;
      end
    end
    return matrix;
  endfunction

  // reset levels t[a][b] = 5 L(b) + 2 L(a)
  function automatic logic [LEVEL_BITS-1:0] default_levels();
    logic [LEVEL_BITS-1:0] levels;
    int level;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        level = 5 * (2 * b - 3) + 2 * (2 * a - 3);
        levels[SYMBOL_BITS*(4*a+b) +: SYMBOL_BITS] = SYMBOL_BITS'(level);
      end
    end
    return levels;
  endfunction

endpackage
