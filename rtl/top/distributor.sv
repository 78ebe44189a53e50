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
    PLAN,
    END_ROWS,
    END_NONZEROS,
    CLAIMS,
    FINISH
  } state_t;

  state_t                          state;
  logic [1:0]                      field;
  logic [31:0]                     base;
  logic [31:0]                     last;
  logic [COUNT_BITS-1:0]           nonzeros;
  logic [PATH_BITS-1:0]            length;
  logic [PATH_BITS+TILE_BITS-1:0]  product;
  logic [PATH_BITS-1:0]            diagonal;
  logic                            diagonal_zero;
  logic [TILES-1:0]                diagonal_positive;
  logic [TILES-1:0]                known;

  // One-hot walk over the tiles, with bit TILES for the step after the last.
  // It selects the per-tile registers by AND-OR, so that no binary index fans
  // out across the tile arrays.
  logic [TILES:0]                  walk;

  // A tile's position holds its start diagonal d, then the nonzero index j of
  // its end split, then the nonzero count of its claim.
  logic [TILES-1:0][PATH_BITS-1:0] position;

  assign diagonal = product[PATH_BITS+TILE_BITS-1:TILE_BITS];
  assign diagonal_zero = diagonal == '0;

  // end split of the walk tile
  logic [ROW_BITS-1:0]  next_row;
  logic [PATH_BITS-1:0] next_diagonal;
  logic [PATH_BITS-1:0] next_nonzero;

  always_comb begin
    next_row = walk[TILES-1] ? ROW_BITS'(block_rows) : '0;
    next_diagonal = walk[TILES-1] ? length : '0;
    next_nonzero = '0;
    for (int index = 0; index < TILES - 1; index++) begin
      next_row = next_row | (start_row[index + 1] & {ROW_BITS{walk[index]}});
      next_diagonal = next_diagonal | (position[index + 1] & {PATH_BITS{walk[index]}});
    end
    for (int index = 0; index < TILES; index++) begin
      next_nonzero = next_nonzero | (position[index] & {PATH_BITS{walk[index]}});
    end
  end

  // splits of the tile one step behind the walk
  logic [ROW_BITS-1:0]  walk_start_row;
  logic [ROW_BITS-1:0]  walk_end_row;
  logic [PATH_BITS-1:0] walk_end_diagonal;
  logic [PATH_BITS-1:0] walk_start_nonzero;
  logic [PATH_BITS-1:0] walk_end_nonzero;

  // claims
  logic [TILES-1:0]      claim_next;
  logic [COUNT_BITS-1:0] next_count;

  always_comb begin
    next_count = '0;
    for (int index = 0; index < TILES; index++) begin
      next_count = next_count | (COUNT_BITS'(position[index]) & {COUNT_BITS{claim_next[index]}});
    end
  end

  // first work stage
  logic [TILES-1:0] work_valid_first;
  logic [2:0]       work_field_first;
  logic [31:0]      work_data_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      field <= '0;
      walk <= '0;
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
            walk <= (TILES + 1)'(1);
            state <= DIAGONAL;
          end
        end
        DIAGONAL: begin
          // d(t) = floor(t L / 8), with t L built up by adding L once a tile
          work_valid_first <= walk[TILES-1:0];
          work_field_first <= FIELD_DIAG;
          work_data_first <= 32'(diagonal);
          for (int index = 0; index < TILES; index++) begin
            if (walk[index]) begin
              diagonal_positive[index] <= !diagonal_zero;
              if (diagonal_zero) begin
                known[index] <= 1'b1;
              end
            end
          end
          product <= product + (PATH_BITS + TILE_BITS)'(length);
          walk <= walk << 1;
          if (walk[TILES-1]) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (&known) begin
            state <= PLAN;
          end
        end
        PLAN: begin
          plan_valid <= 1'b1;
          walk <= (TILES + 1)'(1);
          walk_end_row <= '0;
          state <= END_ROWS;
        end
        END_ROWS: begin
          // End rows and pointer runs go out one tile a cycle, well ahead of
          // the claims, so that every pointer FIFO has words when the first
          // beats arrive.
          walk_start_row <= walk_end_row;
          walk_end_row <= next_row;
          walk_end_diagonal <= next_diagonal;
          if (!walk[0]) begin
            work_valid_first <= walk[TILES:1];
            work_field_first <= FIELD_END_ROW;
            work_data_first <= 32'(walk_end_row);
            run_valid <= walk[TILES:1];
          end
          if (walk[TILES]) begin
            walk <= (TILES + 1)'(1);
            walk_end_nonzero <= '0;
            state <= END_NONZEROS;
          end else begin
            walk <= walk << 1;
          end
        end
        END_NONZEROS: begin
          walk_start_nonzero <= walk_end_nonzero;
          walk_end_nonzero <= next_nonzero;
          if (!walk[TILES]) begin
            work_valid_first <= walk[TILES-1:0];
            work_field_first <= FIELD_END_NNZ;
            work_data_first <= 32'(next_nonzero);
            walk <= walk << 1;
          end else begin
            claim_record <= {TILE_BITS'(0), position[0][COUNT_BITS-1:0], base};
            claim_next <= TILES'(2);
            claim_offer <= 1'b1;
            state <= CLAIMS;
          end
        end
        CLAIMS: begin
          // one claim a cycle, each starting where the one before ends
          if (claim_taken) begin
            if (claim_record[63:61] == TILE_BITS'(TILES - 1)) begin
              claim_offer <= 1'b0;
              state <= FINISH;
            end else begin
              claim_record[63:61] <= claim_record[63:61] + 1'b1;
              claim_record[60:32] <= next_count;
              claim_record[31:0] <= claim_record[31:0] + 32'(claim_record[60:32]);
              claim_next <= claim_next << 1;
            end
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

  // start diagonals, end nonzeros, claim counts
  always_ff @(posedge clk) begin
    for (int index = 0; index < TILES; index++) begin
      if (state == DIAGONAL && walk[index]) begin
        position[index] <= diagonal;
      end else if (state == END_ROWS && walk[index + 1]) begin
        position[index] <= walk_end_diagonal - PATH_BITS'(walk_end_row);
      end else if (state == END_NONZEROS && walk[index + 1]) begin
        position[index] <= walk_end_nonzero - walk_start_nonzero;
      end
    end
  end

  // splits
  always_ff @(posedge clk) begin
    for (int index = 0; index < TILES; index++) begin
      if (split_valid[index]) begin
        start_row[index] <= split_row[index];
      end else if (state == DIAGONAL && walk[index] && diagonal_zero) begin
        start_row[index] <= '0;
      end
    end
  end

  // shares, fixed once every split is in
  logic [TILES-1:0][ROW_BITS-1:0] end_row;

  always_comb begin
    for (int index = 0; index < TILES - 1; index++) begin
      end_row[index] = start_row[index + 1];
    end
    end_row[TILES-1] = ROW_BITS'(block_rows);
  end

  always_ff @(posedge clk) begin
    if (state == PLAN) begin
      for (int index = 0; index < TILES; index++) begin
        expected_rows[index] <= end_row[index] - start_row[index];
        has_rows[index] <= end_row[index] != start_row[index];
        has_head[index] <= diagonal_positive[index] && end_row[index] != start_row[index];
        has_carry[index] <= end_row[index] != ROW_BITS'(block_rows);
      end
    end
  end

  // pointer run, entries i0 + 1 to i1, beside its run_valid
  always_ff @(posedge clk) begin
    if (state == END_ROWS) begin
      run_first_word <= (ENTRY_BITS - 1)'((walk_start_row + 1'b1) >> 1);
      run_last_word <= (ENTRY_BITS - 1)'(walk_end_row >> 1);
      run_empty <= walk_end_row == walk_start_row;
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
