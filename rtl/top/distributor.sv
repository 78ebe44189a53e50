module distributor
  import orinoco_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           load_done,
  input  logic [ENTRY_BITS-1:0]          block_rows,
  input  logic [31:0]                    block_first_row,
  output logic                           read_request,
  output logic [ENTRY_BITS-2:0]          read_word_index,
  input  logic                           read_valid,
  input  logic [63:0]                    read_word,
  output logic [TILES-1:0]               work_valid,
  output logic [2:0]                     work_field_west,
  output logic [31:0]                    work_data_west,
  output logic [2:0]                     work_field_east,
  output logic [31:0]                    work_data_east,
  input  logic [TILES-1:0]               split_valid,
  input  logic [TILES-1:0][ROW_BITS-1:0] split_row,
  output logic [TILES-1:0]               run_valid,
  output logic [ENTRY_BITS-2:0]          run_first_word,
  output logic [ENTRY_BITS-2:0]          run_last_word,
  output logic                           run_empty,
  output logic                           claim_offer,
  output logic [63:0]                    claim_record,
  input  logic                           claim_taken,
  input  logic                           claim_pending,
  output logic                           plan_valid,
  output logic [TILES-1:0][ROW_BITS-1:0] start_row,
  output logic [TILES-1:0][ROW_BITS-1:0] expected_rows,
  output logic [TILES-1:0]               has_rows,
  output logic [TILES-1:0]               has_head,
  output logic [TILES-1:0]               has_carry,
  output logic                           distribution_done
);

  localparam int TILE_BITS = $clog2(TILES);
  localparam int PATH_BITS = COUNT_BITS + 1;

  typedef enum logic [3:0] {
    IDLE,
    READ_BASE,
    WAIT_BASE,
    READ_LAST,
    WAIT_LAST,
    NONZEROS,
    LENGTH,
    BROADCAST,
    DIAGONAL,
    COLLECT,
    SPLIT,
    PLAN,
    SEND,
    FINISH
  } state_t;

  state_t                             state;
  logic [TILE_BITS-1:0]               tile;
  logic [1:0]                         field;
  logic [31:0]                        base;
  logic [31:0]                        last;
  logic [COUNT_BITS-1:0]              nonzeros;
  logic [PATH_BITS-1:0]               length;
  logic [PATH_BITS+TILE_BITS-1:0]     product;
  logic [PATH_BITS-1:0]               diagonal;
  logic [TILES-1:0][PATH_BITS-1:0]    position;
  logic [TILES-1:0]                   diagonal_positive;
  logic [TILES-1:0]                   known;
  logic [TILE_BITS-1:0]               claim_tile;
  logic [63:0]                        claim_build;
  logic                               claims_sent;
  logic                               end_second;
  logic                               ends_sent;

  // The position of a tile holds its start diagonal until the splits are in,
  // and its start nonzero j = d - i after that.
  logic [TILES-1:0][ROW_BITS-1:0]     end_row;
  logic [TILES-1:0][PATH_BITS-1:0]    end_position;

  always_comb begin
    for (int index = 0; index < TILES; index++) begin
      if (index == TILES - 1) begin
        end_row[index] = ROW_BITS'(block_rows);
        end_position[index] = PATH_BITS'(nonzeros);
      end else begin
        end_row[index] = start_row[index + 1];
        end_position[index] = position[index + 1];
      end
      expected_rows[index] = end_row[index] - start_row[index];
      has_rows[index] = expected_rows[index] != 0;
      has_head[index] = diagonal_positive[index] && has_rows[index];
      has_carry[index] = end_row[index] != ROW_BITS'(block_rows);
    end
  end

  assign diagonal = product[PATH_BITS+TILE_BITS-1:TILE_BITS];

  // claim record of the next tile in line
  logic [TILE_BITS-1:0] build_tile;

  always_comb begin
    build_tile = (state == PLAN) ? '0 : claim_tile + 1'b1;
    claim_build[31:0] = base + 32'(position[build_tile]);
    claim_build[60:32] = COUNT_BITS'(end_position[build_tile] - position[build_tile]);
    claim_build[63:61] = build_tile;
  end

  // first work stage
  logic [TILES-1:0] work_valid_first;
  logic [2:0]       work_field_first;
  logic [31:0]      work_data_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      tile <= '0;
      field <= '0;
      known <= '0;
      read_request <= 1'b0;
      work_valid_first <= '0;
      run_valid <= '0;
      claim_offer <= 1'b0;
      plan_valid <= 1'b0;
      distribution_done <= 1'b0;
    end else begin
      read_request <= 1'b0;
      work_valid_first <= '0;
      run_valid <= '0;
      plan_valid <= 1'b0;
      distribution_done <= 1'b0;

      for (int index = 0; index < TILES; index++) begin
        if (split_valid[index]) begin
          known[index] <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (load_done) begin
            state <= READ_BASE;
            known <= '0;
          end
        end
        READ_BASE: begin
          read_request <= 1'b1;
          read_word_index <= '0;
          state <= WAIT_BASE;
        end
        WAIT_BASE: begin
          if (read_valid) begin
            base <= read_word[31:0];
            state <= READ_LAST;
          end
        end
        READ_LAST: begin
          read_request <= 1'b1;
          read_word_index <= block_rows[ENTRY_BITS-1:1];
          state <= WAIT_LAST;
        end
        WAIT_LAST: begin
          if (read_valid) begin
            last <= block_rows[0] ? read_word[63:32] : read_word[31:0];
            state <= NONZEROS;
          end
        end
        NONZEROS: begin
          nonzeros <= COUNT_BITS'(last - base);
          state <= LENGTH;
        end
        LENGTH: begin
          length <= PATH_BITS'(block_rows) + PATH_BITS'(nonzeros);
          product <= '0;
          field <= '0;
          state <= BROADCAST;
        end
        BROADCAST: begin
          work_valid_first <= '1;
          case (field)
            2'd0: begin
              work_field_first <= FIELD_BASE;
              work_data_first <= base;
            end
            2'd1: begin
              work_field_first <= FIELD_ROWS;
              work_data_first <= 32'(block_rows);
            end
            2'd2: begin
              work_field_first <= FIELD_NNZ;
              work_data_first <= 32'(nonzeros);
            end
            default: begin
              work_field_first <= FIELD_FIRST_ROW;
              work_data_first <= block_first_row;
            end
          endcase
          field <= field + 1'b1;
          if (field == 2'd3) begin
            tile <= '0;
            state <= DIAGONAL;
          end
        end
        DIAGONAL: begin
          // d(t) = floor(t L / 8), with t L built up by adding L once a tile
          work_valid_first <= TILES'(1) << tile;
          work_field_first <= FIELD_DIAG;
          work_data_first <= 32'(diagonal);
          position[tile] <= diagonal;
          diagonal_positive[tile] <= diagonal != 0;
          if (diagonal == 0) begin
            known[tile] <= 1'b1;
          end
          product <= product + (PATH_BITS + TILE_BITS)'(length);
          tile <= tile + 1'b1;
          if (tile == TILE_BITS'(TILES - 1)) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (&known) begin
            tile <= '0;
            state <= SPLIT;
          end
        end
        SPLIT: begin
          position[tile] <= position[tile] - PATH_BITS'(start_row[tile]);
          tile <= tile + 1'b1;
          if (tile == TILE_BITS'(TILES - 1)) begin
            plan_valid <= 1'b1;
            state <= PLAN;
          end
        end
        PLAN: begin
          claim_tile <= '0;
          claim_record <= claim_build;
          claim_offer <= 1'b1;
          claims_sent <= 1'b0;
          tile <= '0;
          end_second <= 1'b0;
          ends_sent <= 1'b0;
          state <= SEND;
        end
        SEND: begin
          // claims on the claim port and end splits on the work bus, side by side
          if (claim_offer && claim_taken) begin
            if (claim_tile == TILE_BITS'(TILES - 1)) begin
              claim_offer <= 1'b0;
              claims_sent <= 1'b1;
            end else begin
              claim_tile <= claim_tile + 1'b1;
              claim_record <= claim_build;
            end
          end
          if (!ends_sent) begin
            work_valid_first <= TILES'(1) << tile;
            end_second <= !end_second;
            if (!end_second) begin
              work_field_first <= FIELD_END_ROW;
              work_data_first <= 32'(end_row[tile]);
            end else begin
              work_field_first <= FIELD_END_NNZ;
              work_data_first <= 32'(end_position[tile]);
              run_valid <= TILES'(1) << tile;
              tile <= tile + 1'b1;
              ends_sent <= tile == TILE_BITS'(TILES - 1);
            end
          end
          if (claims_sent && ends_sent) begin
            state <= FINISH;
          end
        end
        default: begin
          if (!claim_pending) begin
            distribution_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // splits
  always_ff @(posedge clk) begin
    for (int index = 0; index < TILES; index++) begin
      if (split_valid[index]) begin
        start_row[index] <= split_row[index];
      end else if (state == DIAGONAL && tile == TILE_BITS'(index) && diagonal == 0) begin
        start_row[index] <= '0;
      end
    end
  end

  // pointer run of the tile, entries i0 + 1 to i1
  always_ff @(posedge clk) begin
    if (state == SEND && end_second) begin
      run_first_word <= (ENTRY_BITS - 1)'((start_row[tile] + 1'b1) >> 1);
      run_last_word <= (ENTRY_BITS - 1)'(end_row[tile] >> 1);
      run_empty <= end_row[tile] == start_row[tile];
    end
  end

  // second work stage, one copy for each half of the spine
  always_ff @(posedge clk) begin
    if (reset) begin
      work_valid <= '0;
    end else begin
      work_valid <= work_valid_first;
    end
    work_field_west <= work_field_first;
    work_data_west <= work_data_first;
    work_field_east <= work_field_first;
    work_data_east <= work_data_first;
  end

endmodule
