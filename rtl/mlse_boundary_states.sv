// Block boundary states

module mlse_boundary_states (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [13:11] valid,
  input  logic [27:0] metrics,
  input  logic [7:0]  survivors,
  output logic [1:0]  start_state,
  output logic [1:0]  end_state
);

  logic [1:0] best;
  logic [1:0] pick;
  logic [1:0] best_stage12;
  logic [1:0] pick_stage12;
  logic [1:0] best_stage13;
  logic [1:0] pick_stage13;
  logic [1:0] decided_end;
  logic       first_block;
  logic       gated_clk;

  function automatic logic is_less(logic [6:0] x, logic [6:0] y);
    logic [6:0] difference;
    difference = x - y;
    return difference[6];
  endfunction

  // best state of the metrics in place, ties to the lower state
  always_comb begin
    logic [6:0] low_value;
    logic [6:0] high_value;
    logic [1:0] low_state;
    logic [1:0] high_state;

    low_state = is_less(metrics[7 +: 7], metrics[0 +: 7]) ? 2'd1 : 2'd0;
    high_state = is_less(metrics[21 +: 7], metrics[14 +: 7]) ? 2'd3 : 2'd2;
    low_value = metrics[7*low_state +: 7];
    high_value = metrics[7*high_state +: 7];
    best = is_less(high_value, low_value) ? high_state : low_state;
  end

  assign pick = survivors[2*best +: 2];

  // stage 12 and 13: best state and its survivor
  mlse_stage_register #(.WIDTH(4)) u_stage12 (
    .clk     (clk),
    .enable  (valid[11]),
    .scan_en (scan_en),
    .d       ({best, pick}),
    .q       ({best_stage12, pick_stage12})
  );

  mlse_stage_register #(.WIDTH(4)) u_stage13 (
    .clk     (clk),
    .enable  (valid[12]),
    .scan_en (scan_en),
    .d       ({best_stage12, pick_stage12}),
    .q       ({best_stage13, pick_stage13})
  );

  // Look past one idle slot: the first valid block of the next two slots
  // decides the end state, and its own metrics are still in place when it
  // is the second.
  always_comb begin
    if (valid[12]) begin
      decided_end = pick_stage12;
    end else if (valid[11]) begin
      decided_end = pick;
    end else begin
      decided_end = best_stage13;
    end
  end

  // stage 14: the block's start and end states
  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid[13] | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      start_state <= 2'd0;
      end_state <= 2'd0;
      first_block <= 1'b1;
    end else begin
      start_state <= first_block ? pick_stage13 : end_state;
      end_state <= decided_end;
      first_block <= 1'b0;
    end
  end

endmodule
