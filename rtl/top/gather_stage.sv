module gather_stage
  import orinoco_pkg::*;
#(
  parameter int               LANES = 3,
  parameter logic [TILES-1:0] EAST_TILES = 8'b1100_1100
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            released,
  input  logic [TILES-1:0]                gather_valid,
  output logic [TILES-1:0]                gather_ready,
  input  logic [TILES*64*LANES-1:0]       gather_data,
  output logic                            claim_valid,
  input  logic                            claim_ready,
  output logic [63:0]                     claim_data,
  input  logic                            claim_offer,
  input  logic [63:0]                     claim_record,
  output logic                            claim_taken,
  output logic [TILES-1:0]                tile_gather_valid,
  output logic [TILES-1:0][64*LANES-1:0]  tile_gather_data,
  input  logic [TILES-1:0]                tile_gather_credit
);

  localparam int TILE_BITS = $clog2(TILES);
  localparam int CREDIT_BITS = $clog2(GATHER_DEPTH + 1);

  // claim port
  // The port register reloads in the cycle of its transfer, and the
  // distributor moves to the next record at the same edge, so claims leave
  // one a cycle while claim_ready is high.
  logic claim_transfer;
  logic claim_filled;

  assign claim_transfer = claim_valid && claim_ready;
  assign claim_taken = claim_offer && released && (!claim_valid || claim_ready);
  assign claim_filled = claim_data[60:32] != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_valid <= 1'b0;
    end else begin
      claim_valid <= released && (claim_taken || (claim_valid && !claim_ready));
    end
    if (claim_taken) begin
      claim_data <= claim_record;
    end
  end

  // streams
  logic [TILES-1:0]                  transfer;
  logic [TILES-1:0]                  west_valid;
  logic [TILES-1:0][64*LANES-1:0]    west_data;
  logic [TILES-1:0]                  credit_return;
  logic [TILES-1:0][CREDIT_BITS-1:0] credits;
  logic [TILES-1:0][COUNT_BITS-1:0]  nonzeros_left;

  assign transfer = gather_valid & gather_ready;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic                   claimed;
    logic [CREDIT_BITS-1:0] credits_kept;
    logic [CREDIT_BITS-1:0] credits_spent;
    logic [COUNT_BITS-1:0]  nonzeros_spent;
    logic                   beats_left;
    logic                   space_left;

    assign claimed = claim_transfer && claim_data[63:61] == TILE_BITS'(tile);

    // west-edge input register
    always_ff @(posedge clk) begin
      if (reset) begin
        west_valid[tile] <= 1'b0;
      end else begin
        west_valid[tile] <= transfer[tile];
      end
      west_data[tile] <= gather_data[tile*64*LANES +: 64*LANES];
    end

    // mid-spine stage for the eastern tiles
    if (EAST_TILES[tile]) begin : g_east
      logic                middle_valid;
      logic [64*LANES-1:0] middle_data;
      logic                middle_credit;

      always_ff @(posedge clk) begin
        if (reset) begin
          middle_valid <= 1'b0;
          middle_credit <= 1'b0;
        end else begin
          middle_valid <= west_valid[tile];
          middle_credit <= tile_gather_credit[tile];
        end
        middle_data <= west_data[tile];
      end

      assign tile_gather_valid[tile] = middle_valid;
      assign tile_gather_data[tile] = middle_data;
      assign credit_return[tile] = middle_credit;
    end else begin : g_west
      assign tile_gather_valid[tile] = west_valid[tile];
      assign tile_gather_data[tile] = west_data[tile];
      assign credit_return[tile] = tile_gather_credit[tile];
    end

    // nonzeros left, counted down by LANES a beat
    // Both outcomes of a beat are formed from registers, so the late port
    // inputs (the transfer and claim_ready) only choose between them.
    always_comb begin
      credits_kept = credits[tile] + CREDIT_BITS'(credit_return[tile]);
      credits_spent = credits_kept - 1'b1;
      nonzeros_spent = (nonzeros_left[tile] > COUNT_BITS'(LANES))
                     ? nonzeros_left[tile] - COUNT_BITS'(LANES) : '0;
      if (claimed) begin
        beats_left = claim_filled;
      end else if (transfer[tile]) begin
        beats_left = nonzeros_left[tile] > COUNT_BITS'(LANES);
      end else begin
        beats_left = nonzeros_left[tile] != '0;
      end
      space_left = transfer[tile] ? credits_spent != '0 : credits_kept != '0;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        credits[tile] <= CREDIT_BITS'(GATHER_DEPTH);
        nonzeros_left[tile] <= '0;
        gather_ready[tile] <= 1'b0;
      end else begin
        credits[tile] <= transfer[tile] ? credits_spent : credits_kept;
        if (claimed) begin
          nonzeros_left[tile] <= claim_data[60:32];
        end else if (transfer[tile]) begin
          nonzeros_left[tile] <= nonzeros_spent;
        end
        gather_ready[tile] <= released && beats_left && space_left;
      end
    end
  end

endmodule
