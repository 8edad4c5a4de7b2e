// Target level bank

module mlse_target_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write,
  input  logic [95:0] write_levels,
  output logic [95:0] levels
);

  logic gated_clk;

  // open the gate in reset too, so that the defaults load
  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      levels <= mlse_pkg::default_levels();
    end else begin
      levels <= write_levels;
    end
  end

endmodule
