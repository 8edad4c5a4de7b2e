// State-metric update

module mlse_state_metrics (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         valid,
  input  logic [111:0] block_matrix,
  output logic [27:0]  metrics,
  output logic [7:0]   survivors
);

  logic [111:0] metric_rows;
  logic [111:0] product;
  logic [31:0]  choice;
  logic [27:0]  next_metrics;
  logic [7:0]   next_survivors;
  logic         gated_clk;

  // Spread the metric vector over the rows of a matrix, so that the product's
  // column c is min over a of metrics[a] + block_matrix[a][c] in every row.
  for (genvar a = 0; a < 4; a++) begin : g_row
    for (genvar b = 0; b < 4; b++) begin : g_column
      assign metric_rows[7*(4*a+b) +: 7] = metrics[7*b +: 7];
    end
  end

  mlse_minplus #(.LEFT_BITS(7), .RIGHT_BITS(7), .WIDTH(7)) u_update (
    .left    (metric_rows),
    .right   (block_matrix),
    .product (product),
    .choice  (choice)
  );

  assign next_metrics = product[27:0];
  assign next_survivors = choice[7:0];

  // open the gate in reset too, so that the metrics clear
  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      metrics <= '0;
    end else begin
      metrics <= next_metrics;
    end
  end

  always_ff @(posedge gated_clk) begin
    survivors <= next_survivors;
  end

endmodule
