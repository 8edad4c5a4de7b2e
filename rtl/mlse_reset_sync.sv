// Reset synchronizer

module mlse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage_n;

  // clear at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage_n <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      sync_rst_n <= first_stage_n;
    end
  end

endmodule
