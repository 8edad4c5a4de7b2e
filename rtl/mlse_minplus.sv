// 4x4 min-plus product

module mlse_minplus #(
  parameter int LEFT_BITS = 7,
  parameter int RIGHT_BITS = 7,
  parameter int WIDTH = 7
) (
  input  logic [16*LEFT_BITS-1:0]  left,
  input  logic [16*RIGHT_BITS-1:0] right,
  output logic [16*WIDTH-1:0]      product,
  output logic [31:0]              choice
);

  for (genvar a = 0; a < 4; a++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic [6:0]       left_term [4];
      logic [6:0]       right_term [4];
      logic [WIDTH-1:0] candidate [4];
      logic [3:0][3:0]  later_less;
      logic [3:0]       wins;

      // add the four paths through b
      for (genvar b = 0; b < 4; b++) begin : g_path
        assign left_term[b] = 7'(left[LEFT_BITS*(4*a+b) +: LEFT_BITS]);
        assign right_term[b] = 7'(right[RIGHT_BITS*(4*b+c) +: RIGHT_BITS]);
        assign candidate[b] = WIDTH'(left_term[b] + right_term[b]);
      end

      // Compare every pair straight from the four terms, so that no sum sits
      // ahead of a comparison. Candidates differ by at most 62, so the sign
      // of their 7-bit difference orders them, modulo entries included.
      for (genvar low = 0; low < 3; low++) begin : g_low
        for (genvar high = low + 1; high < 4; high++) begin : g_high
          logic [6:0] difference;

          assign difference = left_term[high] + right_term[high] - left_term[low] - right_term[low];
          assign later_less[low][high] = difference[6];
        end
      end

      // the smallest wins, ties to the lower b
      assign wins[0] = ~later_less[0][1] & ~later_less[0][2] & ~later_less[0][3];
      assign wins[1] = later_less[0][1] & ~later_less[1][2] & ~later_less[1][3];
      assign wins[2] = later_less[0][2] & later_less[1][2] & ~later_less[2][3];
      assign wins[3] = later_less[0][3] & later_less[1][3] & later_less[2][3];

      assign product[WIDTH*(4*a+c) +: WIDTH] = ({WIDTH{wins[0]}} & candidate[0])
                                             | ({WIDTH{wins[1]}} & candidate[1])
                                             | ({WIDTH{wins[2]}} & candidate[2])
                                             | ({WIDTH{wins[3]}} & candidate[3]);
      assign choice[2*(4*a+c) +: 2] = {wins[2] | wins[3], wins[1] | wins[3]};
    end
  end

endmodule
