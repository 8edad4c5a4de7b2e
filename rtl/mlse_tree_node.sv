// Tree node and matrix lanes

module mlse_tree_node (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [3:0]   level,
  input  logic [2:0]   drive_eastbound,
  input  logic [3:0]   drive_westbound,
  input  logic [9:5]   valid,
  input  logic [111:0] segment_matrix,
  input  logic [335:0] west_lane_in,
  input  logic [447:0] east_lane_in,
  output logic [447:0] west_lane_out,
  output logic [335:0] east_lane_out,
  output logic [31:0]  node_choice
);

  logic [111:0] west_operand;
  logic [111:0] east_operand;
  logic [111:0] west_root_operand;
  logic [111:0] east_root_operand;
  logic [111:0] product;
  logic [31:0]  choice;
  logic [111:0] node_matrix;

  // Register the root's operands at stage 9: the level 3 lanes cross three
  // tiles, which leaves no time for the product in the same cycle.
  mlse_stage_register #(.WIDTH(2 * 112)) u_root_operands (
    .clk     (clk),
    .enable  (level[3] & valid[8]),
    .scan_en (scan_en),
    .d       ({west_lane_in[224 +: 112], east_lane_in[336 +: 112]}),
    .q       ({west_root_operand, east_root_operand})
  );

  // select operands by level
  assign west_operand = ({112{level[0]}} & segment_matrix)
                      | ({112{level[1]}} & west_lane_in[0 +: 112])
                      | ({112{level[2]}} & west_lane_in[112 +: 112])
                      | ({112{level[3]}} & west_root_operand);
  assign east_operand = ({112{level[0]}} & east_lane_in[0 +: 112])
                      | ({112{level[1]}} & east_lane_in[112 +: 112])
                      | ({112{level[2]}} & east_lane_in[224 +: 112])
                      | ({112{level[3]}} & east_root_operand);

  mlse_minplus #(.LEFT_BITS(7), .RIGHT_BITS(7), .WIDTH(7)) u_product (
    .left    (west_operand),
    .right   (east_operand),
    .product (product),
    .choice  (choice)
  );

  // register at stage 5 + level, and the root at stage 10
  mlse_stage_register #(.WIDTH(112 + 32)) u_node_stage (
    .clk     (clk),
    .enable  (|(level & {valid[9], valid[7], valid[6], valid[5]})),
    .scan_en (scan_en),
    .d       ({product, choice}),
    .q       ({node_matrix, node_choice})
  );

  // drive or pass each lane
  for (genvar lane = 0; lane < 3; lane++) begin : g_eastbound
    assign east_lane_out[112*lane +: 112] = drive_eastbound[lane] ? node_matrix : west_lane_in[112*lane +: 112];
  end

  assign west_lane_out[0 +: 112] = drive_westbound[0] ? segment_matrix : east_lane_in[0 +: 112];

  for (genvar lane = 1; lane < 4; lane++) begin : g_westbound
    assign west_lane_out[112*lane +: 112] = drive_westbound[lane] ? node_matrix : east_lane_in[112*lane +: 112];
  end

endmodule
