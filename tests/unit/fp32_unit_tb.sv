module fp32_unit_tb #(
  parameter bit MULTIPLY = 1'b0
);

  localparam int LATENCY = MULTIPLY ? orinoco_pkg::MUL_STAGES : orinoco_pkg::ADD_STAGES;
  localparam int MAX_VECTORS = 1 << 17;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] result;
  logic [31:0] vectors [3 * MAX_VECTORS + 1];

  always #1 clk = !clk;

  if (MULTIPLY) begin : g_mul
    fp32_mul u_dut (
      .clk     (clk),
      .a       (a),
      .b       (b),
      .product (result)
    );
  end else begin : g_add
    fp32_add u_dut (
      .clk (clk),
      .a   (a),
      .b   (b),
      .sum (result)
    );
  end

  initial begin
    string path;
    int    count;
    int    passed;
    int    failed;
    int    expected;

    for (int i = 0; i < $size(vectors); i++) begin
      vectors[i] = '0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no vector file given (+vectors=FILE)");
    end
    $readmemh(path, vectors);
    count = vectors[0];
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "vector file %s holds no usable count (%0d)", path, count);
    end

    passed = 0;
    failed = 0;
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      if (cycle < count) begin
        a = vectors[3 * cycle + 1];
        b = vectors[3 * cycle + 2];
      end
      @(posedge clk);
      #0.5;
      if (cycle >= LATENCY - 1 && cycle - LATENCY + 1 < count) begin
        expected = vectors[3 * (cycle - LATENCY + 1) + 3];
        if (result === expected) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 20) begin
            $display("mismatch: %08x %s %08x gives %08x, expected %08x",
                     vectors[3 * (cycle - LATENCY + 1) + 1], MULTIPLY ? "*" : "+",
                     vectors[3 * (cycle - LATENCY + 1) + 2], result, expected);
          end
        end
      end
    end

    $display("%s: %0d passed, %0d failed", MULTIPLY ? "fp32_mul" : "fp32_add", passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1, "fp32 unit bench failed");
    end
    $finish;
  end

endmodule
