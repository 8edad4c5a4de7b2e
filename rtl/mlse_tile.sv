// Szeged-MLSE tile

module mlse_tile
  import mlse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0]                    tile_pos,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out,
  input  logic                          sym_valid,
  input  logic [6*SEGMENT_LENGTH-1:0]   sym_data,
  input  logic                          cfg_we,
  input  logic [LEVEL_BITS-1:0]         cfg_level,
  output logic [2*SEGMENT_LENGTH-1:0]   dec_data,
  input  logic [EASTBOUND_BITS-1:0]     west_lane_in,
  output logic [WESTBOUND_BITS-1:0]     west_lane_out,
  output logic [EASTBOUND_BITS-1:0]     east_lane_out,
  input  logic [WESTBOUND_BITS-1:0]     east_lane_in,
  input  logic [SLOT_BITS-1:0]          west_slot_in,
  output logic [SLOT_BITS-1:0]          west_slot_out,
  output logic [SLOT_BITS-1:0]          east_slot_out,
  input  logic [SLOT_BITS-1:0]          east_slot_in
);

  localparam int ARG_BITS = 32 * PAIRS + 32 * (PAIRS / 2) + 32;

  logic                reset;
  logic [18:0]         valid;
  logic [95:0]         levels;
  logic [3:0]          level;
  logic                has_node;
  logic [2:0]          drive_eastbound;
  logic [3:0]          drive_westbound;
  logic [4:0]          left_slot;
  logic                left_from_east;
  logic [2:0]          left_delay;
  logic [4:0]          right_slot;
  logic                right_from_east;
  logic [2:0]          right_delay;
  logic                start_from_east;
  logic [2:0]          start_delay;
  logic [2:0]          end_delay;
  logic [111:0]        segment_matrix;
  logic [ARG_BITS-1:0] arguments;
  logic [ARG_BITS-1:0] late_arguments;
  logic [31:0]         node_choice;
  logic [1:0]          segment_start;
  logic [1:0]          segment_end;

  assign reset = ~rst_n;

  // scan chains are stitched in the layout
  assign scan_out = 2'b00;

  // valid pipeline
  assign valid[0] = sym_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid[18:1] <= '0;
    end else begin
      valid[18:1] <= valid[17:0];
    end
  end

  mlse_position_decoder u_position (
    .tile_pos        (tile_pos),
    .level           (level),
    .has_node        (has_node),
    .drive_eastbound (drive_eastbound),
    .drive_westbound (drive_westbound),
    .left_slot       (left_slot),
    .left_from_east  (left_from_east),
    .left_delay      (left_delay),
    .right_slot      (right_slot),
    .right_from_east (right_from_east),
    .right_delay     (right_delay),
    .start_from_east (start_from_east),
    .start_delay     (start_delay),
    .end_delay       (end_delay)
  );

  mlse_target_bank u_targets (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (cfg_we),
    .write_levels (cfg_level),
    .levels       (levels)
  );

  mlse_segment_front #(.PAIRS(PAIRS)) u_front (
    .clk            (clk),
    .scan_en        (scan_en),
    .valid          (valid[4:0]),
    .sym_data       (sym_data),
    .levels         (levels),
    .segment_matrix (segment_matrix),
    .arguments      (arguments)
  );

  mlse_tree_node u_node (
    .clk             (clk),
    .scan_en         (scan_en),
    .level           (level),
    .drive_eastbound (drive_eastbound),
    .drive_westbound (drive_westbound),
    .valid           (valid[9:5]),
    .segment_matrix  (segment_matrix),
    .west_lane_in    (west_lane_in),
    .east_lane_in    (east_lane_in),
    .west_lane_out   (west_lane_out),
    .east_lane_out   (east_lane_out),
    .node_choice     (node_choice)
  );

  mlse_node_decision u_decision (
    .clk             (clk),
    .scan_en         (scan_en),
    .tile_pos        (tile_pos),
    .level           (level),
    .has_node        (has_node),
    .left_slot       (left_slot),
    .left_from_east  (left_from_east),
    .left_delay      (left_delay),
    .right_slot      (right_slot),
    .right_from_east (right_from_east),
    .right_delay     (right_delay),
    .start_from_east (start_from_east),
    .start_delay     (start_delay),
    .end_delay       (end_delay),
    .valid           (valid[18:5]),
    .node_choice     (node_choice),
    .west_slot_in    (west_slot_in),
    .east_slot_in    (east_slot_in),
    .west_slot_out   (west_slot_out),
    .east_slot_out   (east_slot_out),
    .segment_start   (segment_start),
    .segment_end     (segment_end)
  );

  mlse_argmin_lines #(.WIDTH(ARG_BITS)) u_lines (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (valid[17:5]),
    .stage5  (arguments),
    .stage18 (late_arguments)
  );

  mlse_resolve #(.PAIRS(PAIRS)) u_resolve (
    .clk           (clk),
    .scan_en       (scan_en),
    .valid         (valid[18]),
    .arguments     (late_arguments),
    .segment_start (segment_start),
    .segment_end   (segment_end),
    .dec_data      (dec_data)
  );

endmodule
