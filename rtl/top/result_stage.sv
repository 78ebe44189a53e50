module result_stage
  import orinoco_pkg::*;
#(
  parameter logic [TILES-1:0] WEST_TILES = 8'b0011_0011
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           released,
  input  logic                           scan_en,
  input  logic [TILES-1:0]               tile_result_valid,
  input  logic [TILES-1:0][63:0]         tile_result_data,
  output logic [TILES-1:0]               tile_result_credit,
  input  logic [TILES-1:0]               fixup_valid,
  input  logic [63:0]                    fixup_data,
  output logic [TILES-1:0]               result_valid,
  input  logic [TILES-1:0]               result_ready,
  output logic [TILES*64-1:0]            result_data,
  input  logic                           plan_valid,
  input  logic [TILES-1:0][ROW_BITS-1:0] expected_rows,
  input  logic                           distribution_done,
  output logic                           block_done
);

  localparam int PLACE_BITS = $clog2(RESULT_DEPTH);

  logic [TILES-1:0] taken;
  logic [TILES-1:0] port_done;

  assign taken = result_valid & result_ready;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_port
    logic        arrive_valid;
    logic [63:0] arrive_data;
    logic        credit;

    // mid-spine stage for the western tiles
    if (WEST_TILES[tile]) begin : g_west
      logic        middle_valid;
      logic [63:0] middle_data;
      logic        middle_credit;

      always_ff @(posedge clk) begin
        if (reset) begin
          middle_valid <= 1'b0;
          middle_credit <= 1'b0;
        end else begin
          middle_valid <= tile_result_valid[tile];
          middle_credit <= credit;
        end
        middle_data <= tile_result_data[tile];
      end

      assign arrive_valid = middle_valid;
      assign arrive_data = middle_data;
      assign tile_result_credit[tile] = middle_credit;
    end else begin : g_east
      assign arrive_valid = tile_result_valid[tile];
      assign arrive_data = tile_result_data[tile];
      assign tile_result_credit[tile] = credit;
    end

    // buffer of RESULT_DEPTH places
    logic [RESULT_DEPTH-1:0][63:0] places;
    logic [RESULT_DEPTH-1:0]       write_place;
    logic [RESULT_DEPTH-1:0]       read_place;
    logic [63:0]                   head_word;
    logic [PLACE_BITS:0]           filled;
    logic                          slot_valid;
    logic [63:0]                   slot_data;
    logic                          output_free;
    logic                          load_slot;
    logic                          load_place;

    assign output_free = !result_valid[tile] || taken[tile];
    assign load_slot = output_free && slot_valid;
    assign load_place = output_free && !slot_valid && filled != 0;

    // place pointers are one-hot, and the fix-up slot goes first
    always_comb begin
      head_word = slot_data & {64{slot_valid}};
      for (int place = 0; place < RESULT_DEPTH; place++) begin
        head_word = head_word | (places[place] & {64{read_place[place] && !slot_valid}});
      end
    end

    // Every place, the fix-up slot and the output register have their own
    // clock gate, which replaces a load multiplexer on each of their flops.
    for (genvar place = 0; place < RESULT_DEPTH; place++) begin : g_place
      logic        place_clk;
      logic [63:0] word;

      clock_gate u_place_gate (
        .clk         (clk),
        .enable      (arrive_valid && write_place[place]),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        word <= arrive_data;
      end

      assign places[place] = word;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_place <= RESULT_DEPTH'(1);
        read_place <= RESULT_DEPTH'(1);
        filled <= '0;
        slot_valid <= 1'b0;
        credit <= 1'b0;
        result_valid[tile] <= 1'b0;
      end else begin
        if (arrive_valid) begin
          write_place <= {write_place[RESULT_DEPTH-2:0], write_place[RESULT_DEPTH-1]};
        end
        if (load_place) begin
          read_place <= {read_place[RESULT_DEPTH-2:0], read_place[RESULT_DEPTH-1]};
        end
        filled <= filled + (PLACE_BITS + 1)'(arrive_valid) - (PLACE_BITS + 1)'(load_place);
        if (fixup_valid[tile]) begin
          slot_valid <= 1'b1;
        end else if (load_slot) begin
          slot_valid <= 1'b0;
        end
        credit <= load_place;
        result_valid[tile] <= released && (load_slot || load_place || !output_free);
      end
    end

    logic        slot_clk;
    logic        output_clk;
    logic [63:0] output_word;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (fixup_valid[tile]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (load_slot || load_place),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= fixup_data;
    end

    always_ff @(posedge output_clk) begin
      output_word <= head_word;
    end

    assign result_data[tile*64 +: 64] = output_word;

    // rows still to leave this port
    logic [ROW_BITS-1:0] rows_left;

    always_ff @(posedge clk) begin
      if (reset) begin
        rows_left <= '0;
      end else if (plan_valid) begin
        rows_left <= expected_rows[tile];
      end else if (taken[tile]) begin
        rows_left <= rows_left - 1'b1;
      end
    end

    assign port_done[tile] = rows_left == 0 || (rows_left == 1 && taken[tile]);

    assert property (@(posedge clk) disable iff (reset) !(taken[tile] && rows_left == 0));
  end

  // The block is done in the cycle of its last transfer, so ACTIVE falls at
  // that edge. With no rows it is done once the distribution has finished.
  logic counting;
  logic distributed;

  assign block_done = counting && distributed && (&port_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      counting <= 1'b0;
      distributed <= 1'b0;
    end else begin
      if (plan_valid) begin
        counting <= 1'b1;
        distributed <= 1'b0;
      end else if (block_done) begin
        counting <= 1'b0;
      end
      if (distribution_done) begin
        distributed <= 1'b1;
      end
    end
  end

endmodule
