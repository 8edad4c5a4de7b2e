// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 16;
`else
  localparam int Chains = 2;
`endif
`ifdef MLSE_SEGMENT_LENGTH
  localparam int SegmentLength = `MLSE_SEGMENT_LENGTH;
`else
  localparam int SegmentLength = 6;
`endif
  localparam realtime HalfPeriod = 2.5ns;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

`ifdef SCAN_TOP
  logic eq_valid;
  logic eq_cfg;
  logic [575:0] eq_data;

  mlse_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .eq_valid(eq_valid),
    .eq_cfg(eq_cfg),
    .eq_data(eq_data),
    .fec_valid(),
    .fec_data()
  );

  // Change every functional input, which shifting must ignore
  task automatic scramble_inputs();
    eq_valid = 1'($urandom());
    eq_cfg = 1'($urandom());
    foreach (eq_data[i]) eq_data[i] = 1'($urandom());
  endtask
`else
  logic [3:0] tile_pos;
  logic sym_valid;
  logic [6*SegmentLength-1:0] sym_data;
  logic cfg_we;
  logic [95:0] cfg_level;
  logic [335:0] west_lane_in;
  logic [447:0] east_lane_in;
  logic [33:0] west_slot_in;
  logic [33:0] east_slot_in;

  mlse_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tile_pos(tile_pos),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .cfg_we(cfg_we),
    .cfg_level(cfg_level),
    .dec_data(),
    .west_lane_in(west_lane_in),
    .west_lane_out(),
    .east_lane_out(),
    .east_lane_in(east_lane_in),
    .west_slot_in(west_slot_in),
    .west_slot_out(),
    .east_slot_out(),
    .east_slot_in(east_slot_in)
  );

  // Change every functional input, which shifting must ignore
  task automatic scramble_inputs();
    tile_pos = 4'($urandom());
    sym_valid = 1'($urandom());
    cfg_we = 1'($urandom());
    foreach (sym_data[i]) sym_data[i] = 1'($urandom());
    foreach (cfg_level[i]) cfg_level[i] = 1'($urandom());
    foreach (west_lane_in[i]) west_lane_in[i] = 1'($urandom());
    foreach (east_lane_in[i]) east_lane_in[i] = 1'($urandom());
    foreach (west_slot_in[i]) west_slot_in[i] = 1'($urandom());
    foreach (east_slot_in[i]) east_slot_in[i] = 1'($urandom());
  endtask
`endif

  int unsigned length [Chains];
  int unsigned matched [Chains];
  int unsigned mismatched [Chains];
  int first_miss [Chains];
  logic [Chains-1:0] sent [];
  int unsigned cycles;
  int unsigned failed;

  initial begin
    // Read the chain lengths
    // A chain without a length was not traced and is left out.
    cycles = 0;
    for (int c = 0; c < Chains; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        length[c] = 0;
      end
      if (2 * length[c] > cycles) begin
        cycles = 2 * length[c];
      end
      matched[c] = 0;
      mismatched[c] = 0;
      first_miss[c] = -1;
    end
    sent = new[cycles];
    $display("Shifting %0d chains for %0d cycles with scan_en high", Chains, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the next bit of each chain while the clock is low
      for (int c = 0; c < Chains; c++) begin
        sent[cycle][c] = 1'($urandom());
      end
      scan_in = sent[cycle];
      scramble_inputs();

      #HalfPeriod clk = 1'b1;
      #HalfPeriod clk = 1'b0;

      // Compare what has passed through each chain after this edge
      // A bit driven before edge t leaves after edge t+L-1, inverted once per flop.
      for (int c = 0; c < Chains; c++) begin
        if (cycle + 1 >= length[c] && cycle + 1 < 2 * length[c]) begin
          if (scan_out[c] === (sent[cycle + 1 - length[c]][c] ^ length[c][0])) begin
            matched[c]++;
          end else begin
            mismatched[c]++;
            if (first_miss[c] < 0) begin
              first_miss[c] = cycle + 1 - length[c];
            end
          end
        end
      end
      if (cycle % 1000 == 999) begin
        $display("  %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int c = 0; c < Chains; c++) begin
      if (length[c] == 0) begin
        $display("CHAIN %0d SKIP: no length given", c);
      end else if (mismatched[c] == 0 && matched[c] == length[c]) begin
        $display("CHAIN %0d PASS: %0d flops, all %0d bits out after %0d cycles, inverted %0d",
                 c, length[c], matched[c], length[c], length[c][0]);
      end else begin
        failed++;
        $display("CHAIN %0d FAIL: %0d flops, %0d of %0d bits wrong after %0d cycles, first wrong bit %0d",
                 c, length[c], mismatched[c], length[c], length[c], first_miss[c]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, Chains);
    end
    $finish;
  end

endmodule
