// Boundary slot delay

module mlse_slot_delay (
  input  logic       clk,
  input  logic [1:0] state,
  input  logic [2:0] delay,
  output logic [1:0] delayed
);

  logic [1:0] line [1:4];

  // Runs every cycle: the tap matches the fixed pipeline distance, and the
  // consumer loads only for valid blocks.
  always_ff @(posedge clk) begin
    line[1] <= state;
    for (int index = 2; index <= 4; index++) begin
      line[index] <= line[index-1];
    end
  end

  always_comb begin
    case (delay)
      3'd0: delayed = state;
      3'd1: delayed = line[1];
      3'd2: delayed = line[2];
      3'd3: delayed = line[3];
      default: delayed = line[4];
    endcase
  end

endmodule
