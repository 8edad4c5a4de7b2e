// Branch metrics of one symbol

module mlse_branch_metrics (
  input  logic [5:0]  symbol,
  input  logic [95:0] levels,
  output logic [79:0] metrics
);

  for (genvar branch = 0; branch < 16; branch++) begin : g_branch
    logic [6:0] error;
    logic [5:0] magnitude;
    logic [4:0] square;

    // subtract in seven bits, then fold the sign
    assign error = {symbol[5], symbol} - {levels[6*branch+5], levels[6*branch +: 6]};
    assign magnitude = error[6] ? 6'(-error) : error[5:0];

    // squares from 6 up saturate at 31
    always_comb begin
      case (magnitude)
        6'd0: square = 5'd0;
        6'd1: square = 5'd1;
        6'd2: square = 5'd4;
        6'd3: square = 5'd9;
        6'd4: square = 5'd16;
        6'd5: square = 5'd25;
        default: square = 5'd31;
      endcase
    end

    assign metrics[5*branch +: 5] = square;
  end

endmodule
