// Symbols to segment matrix

module mlse_segment_front #(
  parameter int PAIRS = 3,
  parameter int ARG_BITS = 32 * PAIRS + 32 * (PAIRS / 2) + 32
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [4:0]            valid,
  input  logic [12*PAIRS-1:0]   sym_data,
  input  logic [95:0]           levels,
  output logic [111:0]          segment_matrix,
  output logic [ARG_BITS-1:0]   arguments
);

  localparam int SYMBOLS = 2 * PAIRS;
  localparam int PAIR_BITS = 96 + 32;

  logic [6*SYMBOLS-1:0]  symbols;
  logic [80*SYMBOLS-1:0] metrics_next;
  logic [80*SYMBOLS-1:0] metrics;
  logic [96*PAIRS-1:0]   pair_matrix_next;
  logic [32*PAIRS-1:0]   pair_choice_next;
  logic [96*PAIRS-1:0]   pair_matrix;
  logic [32*PAIRS-1:0]   pair_choice;

  // stage 1: symbols
  mlse_stage_register #(.WIDTH(6 * SYMBOLS)) u_symbols (
    .clk     (clk),
    .enable  (valid[0]),
    .scan_en (scan_en),
    .d       (sym_data),
    .q       (symbols)
  );

  // stage 2: branch metrics
  for (genvar index = 0; index < SYMBOLS; index++) begin : g_metrics
    mlse_branch_metrics u_metrics (
      .symbol  (symbols[6*index +: 6]),
      .levels  (levels),
      .metrics (metrics_next[80*index +: 80])
    );
  end

  mlse_stage_register #(.WIDTH(80 * SYMBOLS)) u_metric_stage (
    .clk     (clk),
    .enable  (valid[1]),
    .scan_en (scan_en),
    .d       (metrics_next),
    .q       (metrics)
  );

  // stage 3: pair products
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    mlse_minplus #(.LEFT_BITS(5), .RIGHT_BITS(5), .WIDTH(6)) u_product (
      .left    (metrics[160*pair +: 80]),
      .right   (metrics[160*pair+80 +: 80]),
      .product (pair_matrix_next[96*pair +: 96]),
      .choice  (pair_choice_next[32*pair +: 32])
    );
  end

  mlse_stage_register #(.WIDTH(PAIRS * PAIR_BITS)) u_pair_stage (
    .clk     (clk),
    .enable  (valid[2]),
    .scan_en (scan_en),
    .d       ({pair_matrix_next, pair_choice_next}),
    .q       ({pair_matrix, pair_choice})
  );

  // stages 4 and 5: segment reduction
  if (PAIRS == 3) begin : g_six
    logic [111:0] front_next;
    logic [31:0]  front_choice_next;
    logic [111:0] front;
    logic [31:0]  front_choice;
    logic [95:0]  last_pair;
    logic [95:0]  pair_choice_late;
    logic [111:0] segment_next;
    logic [31:0]  segment_choice_next;

    mlse_minplus #(.LEFT_BITS(6), .RIGHT_BITS(6), .WIDTH(7)) u_front (
      .left    (pair_matrix[0 +: 96]),
      .right   (pair_matrix[96 +: 96]),
      .product (front_next),
      .choice  (front_choice_next)
    );

    mlse_stage_register #(.WIDTH(112 + 32 + 96 + 96)) u_front_stage (
      .clk     (clk),
      .enable  (valid[3]),
      .scan_en (scan_en),
      .d       ({front_next, front_choice_next, pair_matrix[192 +: 96], pair_choice}),
      .q       ({front, front_choice, last_pair, pair_choice_late})
    );

    mlse_minplus #(.LEFT_BITS(7), .RIGHT_BITS(6), .WIDTH(7)) u_segment (
      .left    (front),
      .right   (last_pair),
      .product (segment_next),
      .choice  (segment_choice_next)
    );

    mlse_stage_register #(.WIDTH(112 + ARG_BITS)) u_segment_stage (
      .clk     (clk),
      .enable  (valid[4]),
      .scan_en (scan_en),
      .d       ({segment_next, segment_choice_next, front_choice, pair_choice_late}),
      .q       ({segment_matrix, arguments})
    );
  end else begin : g_eight
    logic [111:0] front_next;
    logic [31:0]  front_choice_next;
    logic [111:0] back_next;
    logic [31:0]  back_choice_next;
    logic [111:0] front;
    logic [31:0]  front_choice;
    logic [111:0] back;
    logic [31:0]  back_choice;
    logic [127:0] pair_choice_late;
    logic [111:0] segment_next;
    logic [31:0]  segment_choice_next;

    mlse_minplus #(.LEFT_BITS(6), .RIGHT_BITS(6), .WIDTH(7)) u_front (
      .left    (pair_matrix[0 +: 96]),
      .right   (pair_matrix[96 +: 96]),
      .product (front_next),
      .choice  (front_choice_next)
    );

    mlse_minplus #(.LEFT_BITS(6), .RIGHT_BITS(6), .WIDTH(7)) u_back (
      .left    (pair_matrix[192 +: 96]),
      .right   (pair_matrix[288 +: 96]),
      .product (back_next),
      .choice  (back_choice_next)
    );

    mlse_stage_register #(.WIDTH(2 * (112 + 32) + 128)) u_front_stage (
      .clk     (clk),
      .enable  (valid[3]),
      .scan_en (scan_en),
      .d       ({front_next, front_choice_next, back_next, back_choice_next, pair_choice}),
      .q       ({front, front_choice, back, back_choice, pair_choice_late})
    );

    mlse_minplus #(.LEFT_BITS(7), .RIGHT_BITS(7), .WIDTH(7)) u_segment (
      .left    (front),
      .right   (back),
      .product (segment_next),
      .choice  (segment_choice_next)
    );

    mlse_stage_register #(.WIDTH(112 + ARG_BITS)) u_segment_stage (
      .clk     (clk),
      .enable  (valid[4]),
      .scan_en (scan_en),
      .d       ({segment_next, segment_choice_next, back_choice, front_choice, pair_choice_late}),
      .q       ({segment_matrix, arguments})
    );
  end

endmodule
