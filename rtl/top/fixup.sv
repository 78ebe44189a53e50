module fixup
  import orinoco_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           load_done,
  input  logic [TILES-1:0]               piece_valid,
  input  logic [TILES-1:0]               piece_kind,
  input  logic [TILES-1:0]               piece_empty,
  input  logic [TILES-1:0][31:0]         piece_value,
  input  logic                           plan_valid,
  input  logic [TILES-1:0][ROW_BITS-1:0] start_row,
  input  logic [TILES-1:0]               has_rows,
  input  logic [TILES-1:0]               has_head,
  input  logic [TILES-1:0]               has_carry,
  input  logic [31:0]                    block_first_row,
  output logic [TILES-1:0]               result_valid,
  output logic [63:0]                    result_data
);

  localparam int WAIT_BITS = $clog2(ADD_STAGES + 1);

  // one head slot and one carry-out slot a tile
  logic [TILES-1:0]       head_valid;
  logic [TILES-1:0]       head_empty;
  logic [TILES-1:0][31:0] head_value;
  logic [TILES-1:0]       carry_valid;
  logic [TILES-1:0]       carry_empty;
  logic [TILES-1:0][31:0] carry_value;
  logic [TILES-1:0]       head_consume;
  logic [TILES-1:0]       carry_consume;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (reset || plan_valid) begin
        head_valid[tile] <= 1'b0;
        carry_valid[tile] <= 1'b0;
      end else begin
        if (piece_valid[tile] && piece_kind[tile] == PIECE_HEAD) begin
          head_valid[tile] <= 1'b1;
        end else if (head_consume[tile]) begin
          head_valid[tile] <= 1'b0;
        end
        if (piece_valid[tile] && piece_kind[tile] == PIECE_CARRY) begin
          carry_valid[tile] <= 1'b1;
        end else if (carry_consume[tile]) begin
          carry_valid[tile] <= 1'b0;
        end
      end
    end
  end

  // slot contents, clock-gated in place of load multiplexers
  for (genvar tile = 0; tile < TILES; tile++) begin : g_slot
    logic        head_clk;
    logic        carry_clk;
    logic        head_empty_word;
    logic [31:0] head_value_word;
    logic        carry_empty_word;
    logic [31:0] carry_value_word;

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (piece_valid[tile] && piece_kind[tile] == PIECE_HEAD),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (piece_valid[tile] && piece_kind[tile] == PIECE_CARRY),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge head_clk) begin
      head_empty_word <= piece_empty[tile];
      head_value_word <= piece_value[tile];
    end

    always_ff @(posedge carry_clk) begin
      carry_empty_word <= piece_empty[tile];
      carry_value_word <= piece_value[tile];
    end

    assign head_empty[tile] = head_empty_word;
    assign head_value[tile] = head_value_word;
    assign carry_empty[tile] = carry_empty_word;
    assign carry_value[tile] = carry_value_word;
  end

  // The walk goes through the tiles in order, the head of a tile before its
  // carry-out, so every split row is summed lowest tile first. A tile that
  // closes rows without a head (start diagonal 0) ends the chain before it,
  // whose pieces are all empty.
  typedef enum logic [2:0] {
    IDLE,
    HEAD,
    CARRY,
    ADD,
    EMIT
  } state_t;

  state_t               state;
  logic [TILES-1:0]     tile;
  logic                 after_head;
  logic                 sum_valid;
  logic [31:0]          sum_value;
  logic [31:0]          operand;
  logic [31:0]          adder_sum;
  logic [WAIT_BITS-1:0] wait_count;
  logic [31:0]          result_row;
  state_t               after_tile;

  // slots and plan of the walk tile
  logic                 tile_head;
  logic                 tile_rows;
  logic                 tile_carry;
  logic                 head_present;
  logic                 carry_present;
  logic                 head_is_empty;
  logic                 carry_is_empty;
  logic [31:0]          head_piece;
  logic [31:0]          carry_piece;
  logic [ROW_BITS-1:0]  tile_start_row;

  always_comb begin
    tile_head = |(has_head & tile);
    tile_rows = |(has_rows & tile);
    tile_carry = |(has_carry & tile);
    head_present = |(head_valid & tile);
    carry_present = |(carry_valid & tile);
    head_is_empty = |(head_empty & tile);
    carry_is_empty = |(carry_empty & tile);
    head_piece = '0;
    carry_piece = '0;
    tile_start_row = '0;
    for (int index = 0; index < TILES; index++) begin
      head_piece = head_piece | (head_value[index] & {32{tile[index]}});
      carry_piece = carry_piece | (carry_value[index] & {32{tile[index]}});
      tile_start_row = tile_start_row | (start_row[index] & {ROW_BITS{tile[index]}});
    end
    after_tile = state_t'(tile[TILES-1] ? IDLE : HEAD);
  end

  logic        piece_present;
  logic        piece_is_empty;
  logic [31:0] piece;

  always_comb begin
    if (state == HEAD) begin
      piece_present = tile_head && head_present;
      piece_is_empty = head_is_empty;
      piece = head_piece;
    end else begin
      piece_present = tile_carry && carry_present;
      piece_is_empty = carry_is_empty;
      piece = carry_piece;
    end
    head_consume = (state == HEAD && piece_present) ? tile : '0;
    carry_consume = (state == CARRY && piece_present) ? tile : '0;
  end

  // operands straight from registers
  fp32_add u_add (
    .clk (clk),
    .a   (sum_value),
    .b   (operand),
    .sum (adder_sum)
  );

  // global index of the head row, ready before EMIT
  always_ff @(posedge clk) begin
    if (state == HEAD) begin
      result_row <= block_first_row + 32'(tile_start_row);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || load_done) begin
      state <= IDLE;
      result_valid <= '0;
    end else begin
      result_valid <= '0;
      case (state)
        IDLE: begin
          if (plan_valid) begin
            tile <= TILES'(1);
            sum_valid <= 1'b0;
            state <= HEAD;
          end
        end
        HEAD: begin
          if (!tile_head) begin
            if (tile_rows) begin
              sum_valid <= 1'b0;
            end
            state <= CARRY;
          end else if (piece_present) begin
            after_head <= 1'b1;
            if (piece_is_empty) begin
              state <= EMIT;
            end else if (!sum_valid) begin
              sum_valid <= 1'b1;
              sum_value <= piece;
              state <= EMIT;
            end else begin
              operand <= piece;
              wait_count <= WAIT_BITS'(ADD_STAGES);
              state <= ADD;
            end
          end
        end
        CARRY: begin
          if (!tile_carry || (piece_present && piece_is_empty)) begin
            tile <= tile << 1;
            state <= after_tile;
          end else if (piece_present) begin
            after_head <= 1'b0;
            if (!sum_valid) begin
              sum_valid <= 1'b1;
              sum_value <= piece;
              tile <= tile << 1;
              state <= after_tile;
            end else begin
              operand <= piece;
              wait_count <= WAIT_BITS'(ADD_STAGES);
              state <= ADD;
            end
          end
        end
        ADD: begin
          // operands stay on the adder until its last stage has the sum
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            sum_value <= adder_sum;
            if (after_head) begin
              state <= EMIT;
            end else begin
              tile <= tile << 1;
              state <= after_tile;
            end
          end
        end
        default: begin
          result_valid <= tile;
          result_data <= {result_row, sum_valid ? sum_value : 32'd0};
          sum_valid <= 1'b0;
          state <= CARRY;
        end
      endcase
    end
  end

endmodule
