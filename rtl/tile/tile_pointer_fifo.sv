module tile_pointer_fifo #(
  parameter int ENTRY_CREDITS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        credit,
  input  logic        start,
  input  logic        skip_low,
  input  logic [11:0] entries,
  input  logic [31:0] offset,
  output logic        entry_valid,
  output logic [29:0] entry_position,
  input  logic        entry_taken
);

  localparam int DEPTH = orinoco_pkg::POINTER_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(ENTRY_CREDITS + 1);

  // word storage
  logic                  storage_clk;
  logic [63:0]           storage [DEPTH];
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

  // unpack one entry a cycle
  logic [11:0]            entries_left;
  logic                   high_half;
  logic [CREDIT_BITS-1:0] entry_space;
  logic                   emit;
  logic                   pop;

  assign emit = entries_left != 12'd0 && count != '0 && (entry_space != '0 || entry_taken);
  assign pop = emit && (high_half || entries_left == 12'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      credit <= 1'b0;
      entries_left <= '0;
      high_half <= 1'b0;
      entry_space <= CREDIT_BITS'(ENTRY_CREDITS);
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
      credit <= pop;

      if (start) begin
        entries_left <= entries;
        high_half <= skip_low;
      end else if (emit) begin
        entries_left <= entries_left - 12'd1;
        high_half <= !high_half;
      end

      entry_space <= entry_space + CREDIT_BITS'(entry_taken) - CREDIT_BITS'(emit);
    end
  end

  // convert to share position
  logic        unpacked_valid;
  logic [31:0] unpacked_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpacked_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      unpacked_valid <= emit;
      entry_valid <= unpacked_valid;
    end
  end

  always_ff @(posedge clk) begin
    unpacked_pointer <= high_half ? storage[read_index][63:32] : storage[read_index][31:0];
    entry_position <= 30'(unpacked_pointer - offset);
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
      assert (!(push && count == (INDEX_BITS + 1)'(DEPTH))) else $error("pointer fifo overflow");
      assert (!(entry_taken && !emit && entry_space == CREDIT_BITS'(ENTRY_CREDITS))) else $error("entry credit overflow");
    end
  end

endmodule
