module tile_multiply_lanes #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [64*LANES-1:0] beat_data,
  output logic [31:0]         products [LANES]
);

  localparam int STAGES = orinoco_pkg::MUL_STAGES;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [STAGES-2:0] busy;
    logic              lane_clk;

    // the gate closes one stage early because the output register is the last to capture
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= '0;
      end else begin
        busy <= (STAGES - 1)'({busy, lane_valid[k]});
      end
    end

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_valid[k] || busy != '0),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    fp32_mul u_multiply (
      .clk     (lane_clk),
      .a       (beat_data[64*k+31:64*k]),
      .b       (beat_data[64*k+63:64*k+32]),
      .product (products[k])
    );
  end

endmodule
