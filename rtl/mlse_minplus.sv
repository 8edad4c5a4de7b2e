// 4x4 min-plus product

module mlse_minplus #(
  parameter int LEFT_BITS = 7,
  parameter int RIGHT_BITS = 7,
  parameter int WIDTH = 7,
  parameter bit MODULO = 1'b1
) (
  input  logic [16*LEFT_BITS-1:0]  left,
  input  logic [16*RIGHT_BITS-1:0] right,
  output logic [16*WIDTH-1:0]      product,
  output logic [31:0]              choice
);

  // Modulo entries compare by the sign of their difference, which is exact
  // while the two candidates differ by less than half the range.
  function automatic logic is_less(logic [WIDTH-1:0] x, logic [WIDTH-1:0] y);
    logic [WIDTH-1:0] difference;
    difference = x - y;
    if (MODULO) begin
      return difference[WIDTH-1];
    end
    return x < y;
  endfunction

  for (genvar a = 0; a < 4; a++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic [WIDTH-1:0] candidate [4];
      logic [WIDTH-1:0] low_pair;
      logic [WIDTH-1:0] high_pair;
      logic             low_choice;
      logic             high_choice;
      logic             take_high;

      // add the four paths through b
      for (genvar b = 0; b < 4; b++) begin : g_path
        assign candidate[b] = WIDTH'(left[LEFT_BITS*(4*a+b) +: LEFT_BITS]) + WIDTH'(right[RIGHT_BITS*(4*b+c) +: RIGHT_BITS]);
      end

      // pick the smallest, ties to the lower b
      assign low_choice = is_less(candidate[1], candidate[0]);
      assign high_choice = is_less(candidate[3], candidate[2]);
      assign low_pair = low_choice ? candidate[1] : candidate[0];
      assign high_pair = high_choice ? candidate[3] : candidate[2];
      assign take_high = is_less(high_pair, low_pair);
      assign product[WIDTH*(4*a+c) +: WIDTH] = take_high ? high_pair : low_pair;
      assign choice[2*(4*a+c) +: 2] = take_high ? {1'b1, high_choice} : {1'b0, low_choice};
    end
  end

endmodule
