// Szeged-MLSE top testbench

module mlse_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SEGMENT_LENGTH = mlse_pkg::SEGMENT_LENGTH;
  localparam int LATENCY = 20;
  localparam int DECISIONS = 96;
  localparam int VECTOR_DEPTH = 8192;
  localparam int ERROR_LIMIT = 5;
  localparam int WATCHDOG_SLACK = 64;
  localparam int CHAINS = DECISIONS / SEGMENT_LENGTH;

  // Top ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  logic eq_valid;
  logic eq_cfg;
  logic [575:0] eq_data;
  wire fec_valid;
  wire [191:0] fec_data;

  mlse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .eq_valid(eq_valid),
    .eq_cfg(eq_cfg),
    .eq_data(eq_data),
    .fec_valid(fec_valid),
    .fec_data(fec_data)
  );

  // Vectors
  // Input line: last flag, rst_n, eq_cfg, eq_valid, eq_data. Output line: fec_valid known,
  // fec_data known, fec_valid, fec_data. Bit 195 of an output line is never set by the
  // generator, so it marks the entries that the file did not fill.
  logic [579:0] stimulus [VECTOR_DEPTH];
  logic [195:0] expected [VECTOR_DEPTH];

  // Run state, set here because a netlist run may start the bench's variables from random bits
  string test_name = "";
  string case_folder = "tests/cases";
  string suffix = "";
  real period_ns = 0.889;
  int period_ps = 889;
  int high_ps = 444;
  int low_ps = 445;
  int lines = 0;
  int cycles_run = 0;
  int errors = 0;
  int checks = 0;
  int hold_checks = 0;
  bit finished = 0;
  real watchdog_ns = 0.0;

  // Acceptance bookkeeping
  logic [2:0] rst_n_history = '0;
  bit reset_seen = 0;
  bit bookkeeping_live = 0;
  bit overdue_reported = 0;
  int accepted_edges [$];
  int accepted_count = 0;
  int delivered_count = 0;
  int latency_min = 0;
  int latency_max = 0;
  int first_delivery_edge = 0;
  int last_delivery_edge = 0;
  real first_delivery_time = 0.0;
  real last_delivery_time = 0.0;
  real edge_time = 0.0;

  function automatic bit known_case(string name);
    string names [9] = '{"workload", "reset", "packets", "idle", "extremes", "ties", "boundary",
                         "random1", "random2"};
    foreach (names[i]) begin
      if (name == names[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int first_decision_difference(logic [191:0] got, logic [191:0] want);
    for (int i = 0; i < DECISIONS; i++) begin
      if (got[2*i +: 2] !== want[2*i +: 2]) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic finish_run();
    real window_ns;
    real throughput;
    if (finished) begin
      return;
    end
    finished = 1;
    $display("FIGURE cycles %0d", cycles_run);
    if (test_name == "workload" && cycles_run == lines && delivered_count > 0) begin
      window_ns = last_delivery_time - first_delivery_time + period_ps / 1000.0;
      throughput = delivered_count * DECISIONS / window_ns;
      $display("throughput window: edges %0d to %0d, %0d blocks delivered, %0.3f ns",
               first_delivery_edge, last_delivery_edge, delivered_count, window_ns);
      $display("FIGURE throughput_gbd %0.3f", throughput);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("%0d cycles, %0d blocks accepted, %0d delivered, latency %0d to %0d, %0d output checks, %0d hold checks, %0d errors",
             cycles_run, accepted_count, delivered_count, latency_min, latency_max, checks, hold_checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("%s", message);
    end
  endfunction

  // Apply one input line
  task automatic apply_inputs(int cycle);
    logic [579:0] line;
    line = stimulus[cycle];
    rst_n = line[578];
    eq_cfg = line[577];
    eq_valid = line[576];
    eq_data = line[575:0];
  endtask

  // Record the blocks that the top accepts at this edge
  // An edge accepts only when rst_n was high before each of the three edges ahead of it. A low
  // rst_n before edge j leaves edge j normal and holds the internal reset from edge j+1 until
  // the third edge after the release. Blocks in flight are dropped at every edge in reset.
  task automatic accept_block(int cycle);
    logic [579:0] line;
    bit accepting;
    line = stimulus[cycle];
    accepting = &rst_n_history;
    if (!accepting) begin
      accepted_edges.delete();
      overdue_reported = 0;
    end else if (line[576]) begin
      accepted_edges.push_back(cycle);
      accepted_count++;
    end
    bookkeeping_live = reset_seen;
    reset_seen = reset_seen || !line[578];
    rst_n_history = {rst_n_history[1:0], line[578]};
  endtask

  // Check the fixed latency against the accepted blocks
  task automatic check_latency(int cycle);
    int accepted_edge;
    int latency;
    if (!bookkeeping_live || $isunknown(fec_valid)) begin
      return;
    end
    if (fec_valid) begin
      if (accepted_edges.size() == 0) begin
        fail($sformatf("cycle %0d: fec_valid high with no accepted block in flight", cycle));
        return;
      end
      accepted_edge = accepted_edges.pop_front();
      overdue_reported = 0;
      latency = cycle - accepted_edge;
      latency_min = (delivered_count == 0 || latency < latency_min) ? latency : latency_min;
      latency_max = (delivered_count == 0 || latency > latency_max) ? latency : latency_max;
      if (delivered_count == 0) begin
        first_delivery_edge = cycle;
        first_delivery_time = edge_time;
      end
      last_delivery_edge = cycle;
      last_delivery_time = edge_time;
      delivered_count++;
      assert (latency == LATENCY)
      else fail($sformatf("cycle %0d: block accepted at edge %0d delivered after %0d cycles, expected %0d",
                          cycle, accepted_edge, latency, LATENCY));
    end else if (accepted_edges.size() > 0 && !overdue_reported) begin
      if (cycle >= accepted_edges[0] + LATENCY) begin
        overdue_reported = 1;
        fail($sformatf("cycle %0d: block accepted at edge %0d not delivered at edge %0d",
                       cycle, accepted_edges[0], accepted_edges[0] + LATENCY));
      end
    end
  endtask

  // Compare the outputs seen after one edge with the model
  task automatic check_outputs(int cycle);
    logic [195:0] want;
    int index;
    want = expected[cycle];
    if (want[194]) begin
      checks++;
      if ($isunknown(fec_valid)) begin
        fail($sformatf("cycle %0d: fec_valid is %b, expected %b", cycle, fec_valid, want[192]));
      end else if (fec_valid !== want[192]) begin
        fail($sformatf("cycle %0d: fec_valid expected %b, got %b", cycle, want[192], fec_valid));
      end
    end
    if (want[193]) begin
      checks++;
      if ($isunknown(fec_data)) begin
        fail($sformatf("cycle %0d: fec_data has unknown bits, expected %h, got %h",
                       cycle, want[191:0], fec_data));
      end else if (fec_data !== want[191:0]) begin
        index = first_decision_difference(fec_data, want[191:0]);
        fail({$sformatf("cycle %0d: fec_data mismatch (fec_valid %b), first at decision %0d (expected %0d, got %0d)",
                        cycle, fec_valid, index, want[2*index +: 2], fec_data[2*index +: 2]),
              $sformatf("\n  expected %h\n  got      %h", want[191:0], fec_data)});
      end
    end
  endtask

  // Check the output stage's gate: fec_data loads only at an edge that sets fec_valid
  // It holds across idle cycles and resets, so any other change is a wrong enable. The
  // check starts one edge after reset is first applied, when the output registers are known.
  task automatic check_output_hold(int cycle, logic [191:0] held);
    int index;
    if (!bookkeeping_live) begin
      return;
    end
    hold_checks++;
    if (fec_valid !== 1'b1 && fec_data !== held) begin
      index = first_decision_difference(fec_data, held);
      fail($sformatf("cycle %0d: fec_data changed with fec_valid %b, first at decision %0d (%0d to %0d)",
                     cycle, fec_valid, index, held[2*index +: 2], fec_data[2*index +: 2]));
    end
  endtask

  // Read plusargs and vectors
  function automatic bit load_case();
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    suffix = (SEGMENT_LENGTH == 8) ? ".sl8" : "";
    $display("test %s, segment length %0d, period %0d ps", test_name, SEGMENT_LENGTH, period_ps);
    if (!known_case(test_name)) begin
      fail($sformatf("unknown or missing +test=%s", test_name));
      return 0;
    end
    if (SEGMENT_LENGTH != 6 && SEGMENT_LENGTH != 8) begin
      fail($sformatf("no vectors for segment length %0d", SEGMENT_LENGTH));
      return 0;
    end
    if (period_ps < 2) begin
      fail($sformatf("period %f ns is too short", period_ns));
      return 0;
    end

    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      stimulus[i] = '0;
      expected[i] = {1'b1, 195'b0};
    end
    $display("reading %s/%s%s.in.hex and .out.hex", case_folder, test_name, suffix);
    $readmemh({case_folder, "/", test_name, suffix, ".in.hex"}, stimulus);
    $readmemh({case_folder, "/", test_name, suffix, ".out.hex"}, expected);

    // Find the last line and check that both files have it
    lines = 0;
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      if (stimulus[i][579] === 1'b1) begin
        lines = i + 1;
        break;
      end
    end
    if (lines == 0) begin
      fail("input vectors missing or without a last line");
      return 0;
    end
    for (int i = 0; i < lines; i++) begin
      if (expected[i][195] !== 1'b0 || $isunknown(expected[i]) || $isunknown(stimulus[i])) begin
        fail($sformatf("vector line %0d missing or unreadable", i));
        return 0;
      end
    end
    if (lines < VECTOR_DEPTH && expected[lines][195] !== 1'b1) begin
      fail("output vectors are longer than the input vectors");
      return 0;
    end
    return 1;
  endfunction

  // Watchdog
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    if (!finished) begin
      fail($sformatf("watchdog: run not finished after %0.1f ns", watchdog_ns));
      finish_run();
    end
  end

  // Drive every line and check the edge that follows it
  task automatic run_case();
    logic [191:0] held;
    if (!load_case()) begin
      return;
    end
    watchdog_ns = (lines + WATCHDOG_SLACK) * period_ps / 1000.0;

    for (int cycle = 0; cycle < lines; cycle++) begin
      apply_inputs(cycle);
      accept_block(cycle);
      #(low_ps / 1000.0);
      held = fec_data;
      clk = 1;
      edge_time = $realtime;
      #(high_ps / 1000.0);
      clk = 0;
      cycles_run++;
      check_outputs(cycle);
      check_output_hold(cycle, held);
      check_latency(cycle);
      if (errors >= ERROR_LIMIT) begin
        $display("stopping at cycle %0d after %0d errors", cycle, errors);
        return;
      end
      if (cycle % 500 == 499) begin
        $display("cycle %0d of %0d, %0d blocks delivered, %0d errors", cycle + 1, lines,
                 delivered_count, errors);
      end
    end

    // Check that the run delivered every block
    if (checks == 0) begin
      fail("no output was checked");
    end
    if (hold_checks == 0) begin
      fail("fec_data was never checked for holding");
    end
    if (delivered_count == 0) begin
      fail("no block was delivered");
    end
    if (accepted_edges.size() > 0) begin
      fail($sformatf("%0d accepted blocks still in flight at the end", accepted_edges.size()));
    end
  endtask

  initial begin
    clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    eq_valid = 0;
    eq_cfg = 0;
    eq_data = '0;
    run_case();
    finish_run();
  end

endmodule
