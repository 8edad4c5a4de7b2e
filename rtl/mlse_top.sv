// Szeged-MLSE top

module mlse_top
  import mlse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [TILES-1:0]             scan_in,
  output logic [TILES-1:0]             scan_out,
  input  logic                         eq_valid,
  input  logic                         eq_cfg,
  input  logic [BLOCK_SYMBOLS*6-1:0]   eq_data,
  output logic                         fec_valid,
  output logic [BLOCK_SYMBOLS*2-1:0]   fec_data
);

  localparam int SYMBOL_WIDTH = 6 * SEGMENT_LENGTH;
  localparam int DECISION_WIDTH = 2 * SEGMENT_LENGTH;
  localparam logic [LANE_BITS-1:0] IDENTITY = identity_matrix();

  logic                        sync_rst_n;
  logic                        internal_rst_n;
  logic                        reset;
  logic [19:0]                 valid;
  logic                        packet_valid;
  logic                        cfg_we;
  logic [95:0]                 cfg_level;
  logic [BLOCK_SYMBOLS*6-1:0]  symbols;
  logic [TILES-1:0]            sym_valid;
  logic [27:0]                 metrics;
  logic [7:0]                  survivors;
  logic [1:0]                  start_state;
  logic [1:0]                  end_state;
  logic [EASTBOUND_BITS-1:0]   eastbound_in [TILES];
  logic [EASTBOUND_BITS-1:0]   eastbound_out [TILES];
  logic [WESTBOUND_BITS-1:0]   westbound_in [TILES];
  logic [WESTBOUND_BITS-1:0]   westbound_out [TILES];
  logic [SLOT_BITS-1:0]        east_slots_in [TILES];
  logic [SLOT_BITS-1:0]        east_slots_out [TILES];
  logic [SLOT_BITS-1:0]        west_slots_in [TILES];
  logic [SLOT_BITS-1:0]        west_slots_out [TILES];
  logic [BLOCK_SYMBOLS*2-1:0]  decisions;
  logic                        deliver;

  // reset synchronizer, then one register that resets the top and every tile
  mlse_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    internal_rst_n <= sync_rst_n;
  end

  assign reset = ~internal_rst_n;

  // valid pipeline and packet flag
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      packet_valid <= 1'b0;
    end else begin
      valid <= {valid[18:0], eq_valid};
      packet_valid <= eq_cfg & ~eq_valid;
    end
  end

  // input registers, one slice above each tile
  for (genvar tile = 0; tile < TILES; tile++) begin : g_input
    mlse_input_slice #(.WIDTH(SYMBOL_WIDTH)) u_slice (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .eq_valid  (eq_valid),
      .eq_cfg    (eq_cfg),
      .eq_data   (eq_data[SYMBOL_WIDTH*tile +: SYMBOL_WIDTH]),
      .sym_valid (sym_valid[tile]),
      .sym_data  (symbols[SYMBOL_WIDTH*tile +: SYMBOL_WIDTH])
    );
  end

  // packet fields sit in symbol slots 36 to 59
  mlse_config_decoder u_config (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .packet_valid (packet_valid),
    .packet       (symbols[6*36 +: 144]),
    .cfg_we       (cfg_we),
    .cfg_level    (cfg_level)
  );

  // tile row, tile 0 at the west end
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic [1:0] tile_scan_in;
    logic [1:0] tile_scan_out;

    assign tile_scan_in = {tile_scan_out[0], scan_in[tile]};
    assign scan_out[tile] = tile_scan_out[1];

    mlse_tile u_tile (
      .clk           (clk),
      .rst_n         (internal_rst_n),
      .scan_en       (scan_en),
      .tile_pos      (4'(tile)),
      .scan_in       (tile_scan_in),
      .scan_out      (tile_scan_out),
      .sym_valid     (sym_valid[tile]),
      .sym_data      (symbols[SYMBOL_WIDTH*tile +: SYMBOL_WIDTH]),
      .cfg_we        (cfg_we),
      .cfg_level     (cfg_level),
      .dec_data      (decisions[DECISION_WIDTH*tile +: DECISION_WIDTH]),
      .west_lane_in  (eastbound_in[tile]),
      .west_lane_out (westbound_out[tile]),
      .east_lane_out (eastbound_out[tile]),
      .east_lane_in  (westbound_in[tile]),
      .west_slot_in  (east_slots_in[tile]),
      .west_slot_out (west_slots_out[tile]),
      .east_slot_out (east_slots_out[tile]),
      .east_slot_in  (west_slots_in[tile])
    );
  end

  // lanes between neighbours; open inputs carry the identity
  for (genvar tile = 0; tile < TILES; tile++) begin : g_lane
    if (tile == 0) begin : g_west_end
      assign eastbound_in[tile] = {3{IDENTITY}};
    end else if (tile == 8) begin : g_root_cut
      assign eastbound_in[tile] = {IDENTITY, eastbound_out[tile-1][0 +: 2*LANE_BITS]};
    end else begin : g_east
      assign eastbound_in[tile] = eastbound_out[tile-1];
    end

    if (tile == TILES - 1) begin : g_east_end
      assign westbound_in[tile] = {4{IDENTITY}};
    end else begin : g_west
      assign westbound_in[tile] = westbound_out[tile+1];
    end
  end

  // Boundary buses. The top drives slots -1 and 15 into both buses at every
  // tile: passed along the row they would cross up to eight tiles in a cycle.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_slot
    logic [29:0] from_west;
    logic [29:0] from_east;

    if (tile == 0) begin : g_west_end
      assign from_west = '0;
    end else begin : g_east
      assign from_west = east_slots_out[tile-1][2 +: 30];
    end

    if (tile == TILES - 1) begin : g_east_end
      assign from_east = '0;
    end else begin : g_west
      assign from_east = west_slots_out[tile+1][2 +: 30];
    end

    assign east_slots_in[tile] = {end_state, from_west, start_state};
    assign west_slots_in[tile] = {end_state, from_east, start_state};
  end

  // root matrix leaves tile 7 on its level 3 east lane at stage 10
  mlse_state_metrics u_metrics (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .valid        (valid[10]),
    .block_matrix (eastbound_out[7][2*LANE_BITS +: LANE_BITS]),
    .metrics      (metrics),
    .survivors    (survivors)
  );

  mlse_boundary_states u_boundary (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .valid       (valid[13:11]),
    .metrics     (metrics),
    .survivors   (survivors),
    .start_state (start_state),
    .end_state   (end_state)
  );

  // output registers, one slice below each tile
  always_ff @(posedge clk) begin
    if (reset) begin
      fec_valid <= 1'b0;
    end else begin
      fec_valid <= deliver;
    end
  end

  // decisions change only with fec_valid, so a block lost to reset never shows
  assign deliver = valid[19] & ~reset;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_output
    mlse_output_slice #(.WIDTH(DECISION_WIDTH)) u_slice (
      .clk      (clk),
      .scan_en  (scan_en),
      .valid    (deliver),
      .dec_data (decisions[DECISION_WIDTH*tile +: DECISION_WIDTH]),
      .fec_data (fec_data[DECISION_WIDTH*tile +: DECISION_WIDTH])
    );
  end

endmodule
