// Output register below one tile

module mlse_output_slice #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             valid,
  input  logic [WIDTH-1:0] dec_data,
  output logic [WIDTH-1:0] fec_data
);

  mlse_stage_register #(.WIDTH(WIDTH)) u_data (
    .clk     (clk),
    .enable  (valid),
    .scan_en (scan_en),
    .d       (dec_data),
    .q       (fec_data)
  );

endmodule
