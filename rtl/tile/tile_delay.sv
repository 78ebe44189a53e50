module tile_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  if (DEPTH == 0) begin : g_wire
    assign out = in;
  end else begin : g_stages
    logic [WIDTH-1:0] stages [DEPTH];

    always_ff @(posedge clk) begin
      if (RESET && !rst_n) begin
        for (int i = 0; i < DEPTH; i++) begin
          stages[i] <= '0;
        end
      end else begin
        stages[0] <= in;
        for (int i = 1; i < DEPTH; i++) begin
          stages[i] <= stages[i - 1];
        end
      end
    end

    assign out = stages[DEPTH - 1];
  end

endmodule
