// Branch metrics of one symbol

module mlse_branch_metrics (
  input  logic [5:0]  symbol,
  input  logic [95:0] levels,
  output logic [79:0] metrics
);

  for (genvar branch = 0; branch < 16; branch++) begin : g_branch
    logic [6:0] error;
    logic       near;
    logic [4:0] square;

    // subtract in seven bits
    assign error = {symbol[5], symbol} - {levels[6*branch+5], levels[6*branch +: 6]};

    // Errors from -5 to 5 square below 31; the rest saturate. The low four
    // bits name the error within that window, so no magnitude is formed.
    assign near = ((error[6:3] == 4'b0000) & (error[2:0] <= 3'd5)) | ((error[6:3] == 4'b1111) & (error[2:0] >= 3'd3));

    always_comb begin
      case (error[3:0])
        4'd0: square = 5'd0;
        4'd1, 4'd15: square = 5'd1;
        4'd2, 4'd14: square = 5'd4;
        4'd3, 4'd13: square = 5'd9;
        4'd4, 4'd12: square = 5'd16;
        default: square = 5'd25;
      endcase
    end

    assign metrics[5*branch +: 5] = near ? square : 5'd31;
  end

endmodule
