module tile_result_out #(
  parameter int PLACES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] first_row,
  input  logic        piece_valid,
  input  logic        piece_fixup,
  input  logic        piece_kind,
  input  logic [31:0] piece_value,
  input  logic        piece_empty,
  input  logic        spine_credit,
  output logic        result_valid,
  output logic [63:0] result_data,
  output logic        fixup_valid,
  output logic        fixup_kind,
  output logic        fixup_empty,
  output logic [31:0] fixup_value
);

  localparam int INDEX_BITS = $clog2(PLACES);
  localparam int SPINE_PLACES = orinoco_pkg::RESULT_DEPTH;
  localparam int SPINE_BITS = $clog2(SPINE_PLACES + 1);

  // result buffer, one place for every result in flight
  logic                  push;
  logic                  pop;
  logic                  storage_clk;
  logic [31:0]           storage [PLACES];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic [SPINE_BITS-1:0] spine_places;
  logic [31:0]           next_row;

  assign push = piece_valid && !piece_fixup;
  assign pop = count != '0 && spine_places != '0;

  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    storage[write_index] <= piece_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      spine_places <= SPINE_BITS'(SPINE_PLACES);
      result_valid <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
      spine_places <= spine_places
                    + (spine_credit ? SPINE_BITS'(1) : SPINE_BITS'(0))
                    - (pop ? SPINE_BITS'(1) : SPINE_BITS'(0));
      result_valid <= pop;
    end
  end

  // row index counts up from the first result row
  always_ff @(posedge clk) begin
    if (start) begin
      next_row <= first_row;
    end else if (pop) begin
      next_row <= next_row + 32'd1;
    end
    if (pop) begin
      result_data <= {next_row, storage[read_index]};
    end
  end

  // fix-up pieces
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixup_valid <= 1'b0;
    end else begin
      fixup_valid <= piece_valid && piece_fixup;
    end
  end

  always_ff @(posedge clk) begin
    fixup_kind <= piece_kind;
    fixup_empty <= piece_empty;
    fixup_value <= piece_value;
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
      assert (!(push && count == (INDEX_BITS + 1)'(PLACES))) else $error("result buffer overflow");
      assert (!(spine_credit && !pop && spine_places == SPINE_BITS'(SPINE_PLACES))) else $error("result credit overflow");
    end
  end

endmodule
