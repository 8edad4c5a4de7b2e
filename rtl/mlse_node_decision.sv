// Node decision and boundary slots

module mlse_node_decision (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  tile_pos,
  input  logic [3:0]  level,
  input  logic        has_node,
  input  logic [4:0]  left_slot,
  input  logic        left_from_east,
  input  logic [2:0]  left_delay,
  input  logic [4:0]  right_slot,
  input  logic        right_from_east,
  input  logic [2:0]  right_delay,
  input  logic        start_from_east,
  input  logic [2:0]  start_delay,
  input  logic [2:0]  end_delay,
  input  logic [18:5] valid,
  input  logic [31:0] node_choice,
  input  logic [33:0] west_slot_in,
  input  logic [33:0] east_slot_in,
  output logic [33:0] west_slot_out,
  output logic [33:0] east_slot_out,
  output logic [1:0]  segment_start,
  output logic [1:0]  segment_end
);

  logic [31:0] choice_line [0:11];
  logic [31:0] choice_tap;
  logic [1:0]  left_state;
  logic [1:0]  right_state;
  logic [1:0]  left_delayed;
  logic [1:0]  right_delayed;
  logic [1:0]  decision;
  logic [1:0]  start_state;
  logic [1:0]  end_state;
  logic [4:0]  own_slot;

  assign choice_line[0] = node_choice;

  // hold the node argmins; the line moves with the node's own level
  for (genvar index = 1; index <= 11; index++) begin : g_line
    localparam int ROOT_VALID = (9 + index > 18) ? 18 : 9 + index;

    mlse_stage_register #(.WIDTH(32)) u_stage (
      .clk     (clk),
      .enable  (|(level & {valid[ROOT_VALID], valid[7+index], valid[6+index], valid[5+index]})),
      .scan_en (scan_en),
      .d       (choice_line[index-1]),
      .q       (choice_line[index])
    );
  end

  // level l reads its argmins at stage 18 - l
  assign choice_tap = ({32{level[0]}} & choice_line[11])
                    | ({32{level[1]}} & choice_line[9])
                    | ({32{level[2]}} & choice_line[7])
                    | ({32{level[3]}} & choice_line[4]);

  // one slot of a bus; codes past slot 15 read nothing
  function automatic logic [1:0] slot_of(logic [33:0] bus, logic [4:0] slot);
    logic [1:0] state;
    state = 2'd0;
    for (int index = 0; index < 17; index++) begin
      if (slot == 5'(index)) begin
        state = bus[2*index +: 2];
      end
    end
    return state;
  endfunction

  // read the boundary slots from the bus that comes from their source
  assign left_state = left_from_east ? slot_of(east_slot_in, left_slot) : slot_of(west_slot_in, left_slot);
  assign right_state = right_from_east ? slot_of(east_slot_in, right_slot) : slot_of(west_slot_in, right_slot);

  mlse_slot_delay u_left_delay (
    .clk     (clk),
    .state   (left_state),
    .delay   (left_delay),
    .delayed (left_delayed)
  );

  mlse_slot_delay u_right_delay (
    .clk     (clk),
    .state   (right_state),
    .delay   (right_delay),
    .delayed (right_delayed)
  );

  // decide this tile's end state at stage 19 - l
  mlse_stage_register #(.WIDTH(2)) u_decision_stage (
    .clk     (clk),
    .enable  (|(level & {valid[14], valid[15], valid[16], valid[17]})),
    .scan_en (scan_en),
    .d       ({choice_tap[{left_delayed, right_delayed, 1'b1}], choice_tap[{left_delayed, right_delayed, 1'b0}]}),
    .q       (decision)
  );

  // put the decision into its slot on both buses
  assign own_slot = {1'b0, tile_pos} + 5'd1;

  for (genvar slot = 0; slot < 17; slot++) begin : g_slot
    logic drive;

    assign drive = has_node & (own_slot == 5'(slot));
    assign west_slot_out[2*slot +: 2] = drive ? decision : east_slot_in[2*slot +: 2];
    assign east_slot_out[2*slot +: 2] = drive ? decision : west_slot_in[2*slot +: 2];
  end

  // start and end of the tile's own segment for the resolve
  assign start_state = start_from_east ? east_slot_in[2*tile_pos +: 2] : west_slot_in[2*tile_pos +: 2];
  assign end_state = has_node ? decision : west_slot_in[32 +: 2];

  mlse_slot_delay u_start_delay (
    .clk     (clk),
    .state   (start_state),
    .delay   (start_delay),
    .delayed (segment_start)
  );

  mlse_slot_delay u_end_delay (
    .clk     (clk),
    .state   (end_state),
    .delay   (end_delay),
    .delayed (segment_end)
  );

endmodule
