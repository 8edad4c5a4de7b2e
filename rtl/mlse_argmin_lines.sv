// Argmin delay lines

module mlse_argmin_lines #(
  parameter int WIDTH = 160
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [17:5]      valid,
  input  logic [WIDTH-1:0] stage5,
  output logic [WIDTH-1:0] stage18
);

  logic [WIDTH-1:0] line [5:18];

  assign line[5] = stage5;

  // hold each block's argmins until its resolve at stage 19
  for (genvar stage = 6; stage <= 18; stage++) begin : g_stage
    mlse_stage_register #(.WIDTH(WIDTH)) u_stage (
      .clk     (clk),
      .enable  (valid[stage-1]),
      .scan_en (scan_en),
      .d       (line[stage-1]),
      .q       (line[stage])
    );
  end

  assign stage18 = line[18];

endmodule
