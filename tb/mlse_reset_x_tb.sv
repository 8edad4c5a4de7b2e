// Four-state reset check

module mlse_reset_x_tb;

  import mlse_pkg::*;

  logic                       clk;
  logic                       rst_n;
  logic                       scan_en;
  logic [TILES-1:0]           scan_in;
  logic [TILES-1:0]           scan_out;
  logic                       eq_valid;
  logic                       eq_cfg;
  logic [BLOCK_SYMBOLS*6-1:0] eq_data;
  logic                       fec_valid;
  logic [BLOCK_SYMBOLS*2-1:0] fec_data;
  int                         unknown_cycles;

  mlse_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .eq_valid  (eq_valid),
    .eq_cfg    (eq_cfg),
    .eq_data   (eq_data),
    .fec_valid (fec_valid),
    .fec_data  (fec_data)
  );

  initial begin
    clk = 1'b0;
    forever #444 clk = ~clk;
  end

  // check every control output after each edge once reset has acted
  task automatic check_controls(input int cycle);
    if ($isunknown(fec_valid) || $isunknown(scan_out)) begin
      unknown_cycles++;
      $error("cycle %0d: fec_valid=%b scan_out=%b unknown after reset", cycle, fec_valid, scan_out);
    end
  endtask

  initial begin
    unknown_cycles = 0;
    scan_en = 1'b0;
    scan_in = '0;
    eq_cfg = 1'b0;
    eq_valid = 1'b0;
    eq_data = 'x;

    // hold reset from power-up with the data bus unknown
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #200 rst_n = 1'b1;
    $display("reset released; checking control outputs");
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(posedge clk);
      #10 check_controls(cycle);
    end

    // blocks and idle slots with unknown symbols
    for (int cycle = 8; cycle < 60; cycle++) begin
      @(negedge clk);
      eq_valid = (cycle % 5) != 0;
      @(posedge clk);
      #10 check_controls(cycle);
    end

    // reset again in mid-traffic
    @(negedge clk);
    rst_n = 1'b0;
    for (int cycle = 60; cycle < 90; cycle++) begin
      @(negedge clk);
      if (cycle == 66) rst_n = 1'b1;
      @(posedge clk);
      #10 check_controls(cycle);
    end

    if (unknown_cycles == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $display("RESET X CHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

endmodule
