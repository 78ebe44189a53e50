module tile_tree_node (
  input  logic        clk,
  input  logic [31:0] left_before,
  input  logic [31:0] left_after,
  input  logic        left_has_after,
  input  logic [31:0] right_before,
  input  logic [31:0] right_after,
  input  logic        right_has_after,
  output logic [31:0] before_value,
  output logic [31:0] after_value,
  output logic        has_after
);

  localparam int STAGES = orinoco_pkg::ADD_STAGES;

  // before lanes always precede after lanes, and at most one side needs a real add.
  // the other side is passed on unchanged, which equals adding -0.0 to it.
  logic        add_after;
  logic [31:0] sum;
  logic [31:0] passed;
  logic        passed_after;

  assign add_after = left_has_after;

  fp32_add u_add (
    .clk (clk),
    .a   (add_after ? left_after : left_before),
    .b   (add_after ? right_after : right_before),
    .sum (sum)
  );

  tile_delay #(
    .WIDTH (34),
    .DEPTH (STAGES)
  ) u_pass_delay (
    .clk   (clk),
    .rst_n (1'b1),
    .in    ({add_after ? left_before : right_after,
             add_after,
             left_has_after || right_has_after}),
    .out   ({passed, passed_after, has_after})
  );

  assign before_value = passed_after ? passed : sum;
  assign after_value = passed_after ? sum : passed;

endmodule
