// Segment resolve

module mlse_resolve #(
  parameter int PAIRS = 3,
  parameter int ARG_BITS = 32 * PAIRS + 32 * (PAIRS / 2) + 32
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  valid,
  input  logic [ARG_BITS-1:0]   arguments,
  input  logic [1:0]            segment_start,
  input  logic [1:0]            segment_end,
  output logic [4*PAIRS-1:0]    dec_data
);

  logic [4*PAIRS-1:0] path [16];
  logic [4*PAIRS-1:0] decisions;

  function automatic logic [1:0] pick(logic [31:0] choice, logic [1:0] row, logic [1:0] column);
    return {choice[{row, column, 1'b1}], choice[{row, column, 1'b0}]};
  endfunction

  // Trace the segment for all sixteen pairs of start and end states from the
  // held argmins, so that the late boundary states only select a result.
  for (genvar start = 0; start < 4; start++) begin : g_start
    for (genvar finish = 0; finish < 4; finish++) begin : g_end
      logic [1:0] pair_edge [0:PAIRS];
      logic [1:0] middle_state;
      logic [1:0] first_state;

      assign pair_edge[0] = 2'(start);
      assign pair_edge[1] = first_state;
      assign pair_edge[2] = middle_state;
      assign pair_edge[PAIRS] = 2'(finish);

      // states between the pairs, from the segment argmins down
      if (PAIRS == 3) begin : g_six
        assign middle_state = pick(arguments[128 +: 32], 2'(start), 2'(finish));
        assign first_state = pick(arguments[96 +: 32], 2'(start), middle_state);
      end else begin : g_eight
        assign middle_state = pick(arguments[192 +: 32], 2'(start), 2'(finish));
        assign first_state = pick(arguments[128 +: 32], 2'(start), middle_state);
        assign pair_edge[3] = pick(arguments[160 +: 32], middle_state, 2'(finish));
      end

      // the middle symbol of each pair, then its end state
      for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
        assign path[4*start+finish][4*pair +: 2] = pick(arguments[32*pair +: 32], pair_edge[pair], pair_edge[pair+1]);
        assign path[4*start+finish][4*pair+2 +: 2] = pair_edge[pair+1];
      end
    end
  end

  assign decisions = path[{segment_start, segment_end}];

  // stage 19: decision register
  mlse_stage_register #(.WIDTH(4 * PAIRS)) u_decision_stage (
    .clk     (clk),
    .enable  (valid),
    .scan_en (scan_en),
    .d       (decisions),
    .q       (dec_data)
  );

endmodule
