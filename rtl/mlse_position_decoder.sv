// Tile position decoder

module mlse_position_decoder (
  input  logic [3:0] tile_pos,
  output logic [3:0] level,
  output logic       has_node,
  output logic [2:0] drive_eastbound,
  output logic [3:0] drive_westbound,
  output logic [4:0] left_slot,
  output logic       left_from_east,
  output logic [2:0] left_delay,
  output logic [4:0] right_slot,
  output logic       right_from_east,
  output logic [2:0] right_delay,
  output logic       start_from_east,
  output logic [2:0] start_delay,
  output logic [2:0] end_delay
);

  logic [24:0] route;

  // node level from the trailing ones of the position
  assign level[0] = ~tile_pos[0];
  assign level[1] = tile_pos[0] & ~tile_pos[1];
  assign level[2] = &tile_pos[1:0] & ~tile_pos[2];
  assign level[3] = &tile_pos[2:0] & ~tile_pos[3];
  assign has_node = |level;

  // lanes this tile drives
  assign drive_westbound[0] = tile_pos[0];
  assign drive_eastbound[0] = level[0] & ~tile_pos[1];
  assign drive_westbound[1] = level[0] & tile_pos[1];
  assign drive_eastbound[1] = level[1] & ~tile_pos[2];
  assign drive_westbound[2] = level[1] & tile_pos[2];
  assign drive_eastbound[2] = (level[2] & ~tile_pos[3]) | level[3];
  assign drive_westbound[3] = level[2] & tile_pos[3];

  // Slot indices count from slot -1 at index 0. Delays take each slot from
  // the cycle after its source decides it to the cycle before its use.
  always_comb begin
    case (tile_pos)
      4'd0:  route = {5'd0,  1'b1, 3'd3, 5'd2,  1'b1, 3'd0, 1'b1, 3'd4, 3'd0};
      4'd1:  route = {5'd0,  1'b1, 3'd2, 5'd4,  1'b1, 3'd0, 1'b0, 3'd0, 3'd1};
      4'd2:  route = {5'd2,  1'b0, 3'd0, 5'd4,  1'b1, 3'd1, 1'b0, 3'd1, 3'd0};
      4'd3:  route = {5'd0,  1'b1, 3'd1, 5'd8,  1'b1, 3'd0, 1'b0, 3'd0, 3'd2};
      4'd4:  route = {5'd4,  1'b0, 3'd1, 5'd6,  1'b1, 3'd0, 1'b0, 3'd2, 3'd0};
      4'd5:  route = {5'd4,  1'b0, 3'd0, 5'd8,  1'b1, 3'd1, 1'b0, 3'd0, 3'd1};
      4'd6:  route = {5'd6,  1'b0, 3'd0, 5'd8,  1'b1, 3'd2, 1'b0, 3'd1, 3'd0};
      4'd7:  route = {5'd0,  1'b1, 3'd0, 5'd16, 1'b1, 3'd0, 1'b0, 3'd0, 3'd3};
      4'd8:  route = {5'd8,  1'b0, 3'd2, 5'd10, 1'b1, 3'd0, 1'b0, 3'd3, 3'd0};
      4'd9:  route = {5'd8,  1'b0, 3'd1, 5'd12, 1'b1, 3'd0, 1'b0, 3'd0, 3'd1};
      4'd10: route = {5'd10, 1'b0, 3'd0, 5'd12, 1'b1, 3'd1, 1'b0, 3'd1, 3'd0};
      4'd11: route = {5'd8,  1'b0, 3'd0, 5'd16, 1'b0, 3'd1, 1'b0, 3'd0, 3'd2};
      4'd12: route = {5'd12, 1'b0, 3'd1, 5'd14, 1'b1, 3'd0, 1'b0, 3'd2, 3'd0};
      4'd13: route = {5'd12, 1'b0, 3'd0, 5'd16, 1'b0, 3'd2, 1'b0, 3'd0, 3'd1};
      4'd14: route = {5'd14, 1'b0, 3'd0, 5'd16, 1'b0, 3'd3, 1'b0, 3'd1, 3'd0};
      // Tile 15 has no node. Its unused boundary reads point at slot 15, which
      // it reads anyway for its end state, so that no other slot reaches it.
      default: route = {5'd16, 1'b0, 3'd0, 5'd16, 1'b0, 3'd0, 1'b0, 3'd0, 3'd4};
    endcase
  end

  assign {left_slot, left_from_east, left_delay, right_slot, right_from_east, right_delay, start_from_east, start_delay, end_delay} = route;

endmodule
