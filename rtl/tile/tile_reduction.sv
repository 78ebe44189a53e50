module tile_reduction (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [2:0]  info,
  input  logic [31:0] slots [orinoco_pkg::ACC_SLOTS],
  output logic        piece_valid,
  output logic        piece_fixup,
  output logic        piece_kind,
  output logic [31:0] piece_value,
  output logic        piece_empty
);

  localparam int STAGES = orinoco_pkg::ADD_STAGES;

  logic [2*STAGES-1:0] busy;
  logic                reduce_clk;
  logic [2*STAGES-1:0] valid_delayed;
  logic [2:0]          info_delayed;
  logic [31:0]         low_pair;
  logic [31:0]         high_pair;
  logic [31:0]         total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delayed <= '0;
    end else begin
      valid_delayed <= {valid_delayed[2*STAGES-2:0], valid};
    end
  end

  assign busy = {valid_delayed[2*STAGES-2:0], valid};

  clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (busy != '0),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  // (S0 + S1) + (S2 + S3)
  fp32_add u_low (
    .clk (reduce_clk),
    .a   (slots[0]),
    .b   (slots[1]),
    .sum (low_pair)
  );

  fp32_add u_high (
    .clk (reduce_clk),
    .a   (slots[2]),
    .b   (slots[3]),
    .sum (high_pair)
  );

  fp32_add u_total (
    .clk (reduce_clk),
    .a   (low_pair),
    .b   (high_pair),
    .sum (total)
  );

  tile_delay #(
    .WIDTH (3),
    .DEPTH (2 * STAGES)
  ) u_info_delay (
    .clk   (reduce_clk),
    .rst_n (1'b1),
    .in    (info),
    .out   (info_delayed)
  );

  // an empty piece reads +0.0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= valid_delayed[2*STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    piece_fixup <= info_delayed[2];
    piece_kind <= info_delayed[1];
    piece_empty <= info_delayed[0];
    piece_value <= info_delayed[0] ? 32'd0 : total;
  end

endmodule
