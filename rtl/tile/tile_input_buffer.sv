module tile_input_buffer #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [64*LANES-1:0]   push_data,
  input  logic                  pop,
  output logic                  present,
  output logic [64*LANES-1:0]   head_data,
  output logic                  credit
);

  localparam int DEPTH = orinoco_pkg::GATHER_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic                  storage_clk;
  logic [64*LANES-1:0]   storage [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;

  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    storage[write_index] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
      credit <= pop;
    end
  end

  assign present = count != '0;

  // issue register, loaded every cycle with the beat of the step decided in that cycle
  always_ff @(posedge clk) begin
    head_data <= storage[read_index];
  end

  // checks wait for a reset of eight cycles, because the flops of a netlist run start random
  // and the reset pipeline can pulse before the real reset arrives
  bit [3:0] reset_cycles = '0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && count == (INDEX_BITS + 1)'(DEPTH))) else $error("input buffer overflow");
      assert (!(pop && count == '0)) else $error("input buffer underflow");
    end
  end

endmodule
