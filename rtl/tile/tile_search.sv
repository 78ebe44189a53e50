module tile_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] base,
  input  logic [11:0] rows,
  input  logic [28:0] nonzeros,
  input  logic [29:0] diagonal,
  output logic        probe_valid,
  output logic [10:0] probe_entry,
  input  logic        probe_data_valid,
  input  logic [63:0] probe_data,
  output logic        split_valid,
  output logic [11:0] split_row,
  output logic [29:0] split_nonzero
);

  typedef enum logic [2:0] {
    IDLE,
    BOUNDS,
    LOOP,
    ISSUE,
    WAIT,
    SUBTRACT,
    COMPARE,
    FINISH
  } state_t;

  state_t      state;
  logic        low_negative;
  logic [11:0] low_start;
  logic        diagonal_above_rows;
  logic [11:0] low;
  logic [11:0] high;
  logic [11:0] middle;
  logic [29:0] target;
  logic [31:0] pointer;
  logic [31:0] offset;
  logic        reached;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      probe_valid <= 1'b0;
      split_valid <= 1'b0;
    end else begin
      probe_valid <= 1'b0;
      split_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= BOUNDS;
          end
        end

        // interval [max(0, d - N), min(d, R)]
        BOUNDS: begin
          state <= LOOP;
        end

        LOOP: begin
          if (low == high) begin
            state <= FINISH;
          end else begin
            state <= ISSUE;
          end
        end

        ISSUE: begin
          probe_valid <= 1'b1;
          state <= WAIT;
        end

        WAIT: begin
          if (probe_data_valid) begin
            state <= SUBTRACT;
          end
        end

        SUBTRACT: begin
          state <= COMPARE;
        end

        COMPARE: begin
          state <= LOOP;
        end

        FINISH: begin
          split_valid <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (start) begin
        state <= BOUNDS;
      end
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (start) begin
      low_negative <= diagonal < {1'b0, nonzeros};
      low_start <= 12'(diagonal - {1'b0, nonzeros});
      diagonal_above_rows <= diagonal >= {18'd0, rows};
    end

    if (state == BOUNDS) begin
      low <= low_negative ? 12'd0 : low_start;
      high <= diagonal_above_rows ? rows : diagonal[11:0];
    end

    if (state == LOOP) begin
      middle <= 12'((13'(low) + 13'(high)) >> 1);
    end

    if (state == ISSUE) begin
      probe_entry <= 11'(middle + 12'd1);
      target <= diagonal - {18'd0, middle};
    end

    if (state == WAIT && probe_data_valid) begin
      pointer <= probe_entry[0] ? probe_data[63:32] : probe_data[31:0];
    end

    if (state == SUBTRACT) begin
      offset <= pointer - base;
    end

    if (state == COMPARE) begin
      if (reached) begin
        high <= middle;
      end else begin
        low <= middle + 12'd1;
      end
    end

    if (state == FINISH) begin
      split_row <= low;
      split_nonzero <= diagonal - {18'd0, low};
    end
  end

  assign reached = offset >= {2'b00, target};

endmodule
