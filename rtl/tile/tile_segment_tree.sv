module tile_segment_tree #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid,
  input  logic [31:0]      products [LANES],
  input  logic [LANES-1:0] before_lanes,
  input  logic [LANES-1:0] after_lanes,
  output logic [31:0]      before_sum,
  output logic [31:0]      after_sum
);

  localparam logic [31:0] NEG_ZERO = orinoco_pkg::FP32_NEG_ZERO;
  localparam int LEVELS = (LANES > 2) ? 2 : 1;
  localparam int STAGES = LEVELS * orinoco_pkg::ADD_STAGES;

  logic [STAGES-2:0] busy;
  logic              tree_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (STAGES - 1)'({busy, valid});
    end
  end

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (valid || busy != '0),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  // leaves, a lane outside a group gives -0.0
  logic [31:0] leaf_before [LANES];
  logic [31:0] leaf_after [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_leaf
    assign leaf_before[k] = before_lanes[k] ? products[k] : NEG_ZERO;
    assign leaf_after[k] = after_lanes[k] ? products[k] : NEG_ZERO;
  end

  if (LANES == 2) begin : g_two
    tile_tree_node u_root (
      .clk              (tree_clk),
      .left_before      (leaf_before[0]),
      .left_after       (leaf_after[0]),
      .left_has_after   (after_lanes[0]),
      .right_before     (leaf_before[1]),
      .right_after      (leaf_after[1]),
      .right_has_after  (after_lanes[1]),
      .before_value     (before_sum),
      .after_value      (after_sum),
      .has_after        ()
    );
  end else if (LANES == 3) begin : g_three
    // (q0 + q1) + q2
    logic [31:0] pair_before;
    logic [31:0] pair_after;
    logic        pair_has_after;
    logic [31:0] last_before;
    logic [31:0] last_after;
    logic        last_has_after;

    tile_tree_node u_pair (
      .clk              (tree_clk),
      .left_before      (leaf_before[0]),
      .left_after       (leaf_after[0]),
      .left_has_after   (after_lanes[0]),
      .right_before     (leaf_before[1]),
      .right_after      (leaf_after[1]),
      .right_has_after  (after_lanes[1]),
      .before_value     (pair_before),
      .after_value      (pair_after),
      .has_after        (pair_has_after)
    );

    tile_delay #(
      .WIDTH (65),
      .DEPTH (orinoco_pkg::ADD_STAGES)
    ) u_last_delay (
      .clk   (tree_clk),
      .rst_n (1'b1),
      .in    ({leaf_before[2], leaf_after[2], after_lanes[2]}),
      .out   ({last_before, last_after, last_has_after})
    );

    tile_tree_node u_root (
      .clk              (tree_clk),
      .left_before      (pair_before),
      .left_after       (pair_after),
      .left_has_after   (pair_has_after),
      .right_before     (last_before),
      .right_after      (last_after),
      .right_has_after  (last_has_after),
      .before_value     (before_sum),
      .after_value      (after_sum),
      .has_after        ()
    );
  end else begin : g_four
    // (q0 + q1) + (q2 + q3)
    logic [31:0] pair_before [2];
    logic [31:0] pair_after [2];
    logic        pair_has_after [2];

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
      tile_tree_node u_pair (
        .clk              (tree_clk),
        .left_before      (leaf_before[2*pair]),
        .left_after       (leaf_after[2*pair]),
        .left_has_after   (after_lanes[2*pair]),
        .right_before     (leaf_before[2*pair+1]),
        .right_after      (leaf_after[2*pair+1]),
        .right_has_after  (after_lanes[2*pair+1]),
        .before_value     (pair_before[pair]),
        .after_value      (pair_after[pair]),
        .has_after        (pair_has_after[pair])
      );
    end

    tile_tree_node u_root (
      .clk              (tree_clk),
      .left_before      (pair_before[0]),
      .left_after       (pair_after[0]),
      .left_has_after   (pair_has_after[0]),
      .right_before     (pair_before[1]),
      .right_after      (pair_after[1]),
      .right_has_after  (pair_has_after[1]),
      .before_value     (before_sum),
      .after_value      (after_sum),
      .has_after        ()
    );
  end

endmodule
