// Configuration packet decoder

module mlse_config_decoder (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         packet_valid,
  input  logic [143:0] packet,
  output logic         cfg_we,
  output logic [95:0]  cfg_level
);

  localparam logic [5:0] TARGET_PACKET = 6'b100101;

  logic [5:0] check;
  logic       well_formed;

  // XOR of the sixteen level fields
  always_comb begin
    check = '0;
    for (int field = 0; field < 16; field++) begin
      check = check ^ packet[6*field +: 6];
    end
  end

  assign well_formed = (packet[96 +: 6] == TARGET_PACKET) & (packet[102 +: 6] == check) & ~|packet[108 +: 36];

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_we <= 1'b0;
    end else begin
      cfg_we <= packet_valid & well_formed;
    end
  end

  mlse_stage_register #(.WIDTH(96)) u_levels (
    .clk     (clk),
    .enable  (packet_valid),
    .scan_en (scan_en),
    .d       (packet[95:0]),
    .q       (cfg_level)
  );

endmodule
