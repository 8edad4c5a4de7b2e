// Input register above one tile

module mlse_input_slice #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             eq_valid,
  input  logic             eq_cfg,
  input  logic [WIDTH-1:0] eq_data,
  output logic             sym_valid,
  output logic [WIDTH-1:0] sym_data
);

  // own copy of the block valid for this tile
  always_ff @(posedge clk) begin
    if (reset) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= eq_valid;
    end
  end

  // packet fields load like symbols
  mlse_stage_register #(.WIDTH(WIDTH)) u_data (
    .clk     (clk),
    .enable  (eq_valid | eq_cfg),
    .scan_en (scan_en),
    .d       (eq_data),
    .q       (sym_data)
  );

endmodule
