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
  logic [TILES-1:0] last_held;
  logic [TILES-1:0] finish_if_ready;
  logic [TILES-1:0] finish_if_stalled;

  assign taken = result_valid & result_ready;

  // checks wait for a reset of eight cycles, because the flops of a netlist run start random
  // and the reset pipeline can pulse before the real reset arrives
  bit [3:0] reset_cycles = '0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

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
    logic                          valid_if_ready;
    logic                          valid_if_stalled;
    logic [PLACE_BITS:0]           filled_if_ready;
    logic [PLACE_BITS:0]           filled_if_stalled;

    assign output_free = !result_valid[tile] || taken[tile];
    assign load_slot = output_free && slot_valid;
    assign load_place = output_free && !slot_valid && filled != 0;

    // The next values that follow are prepared for a transfer and for a stall, so that
    // result_ready only selects between them and its path from the input port stays short.
    assign valid_if_ready = released && (slot_valid || filled != 0);
    assign valid_if_stalled = released && (result_valid[tile] || slot_valid || filled != 0);

    // The fill count is selected with gates rather than a multiplexer, because synthesis
    // would otherwise share the two adders and put result_ready in front of the adder.
    assign filled_if_ready = filled + (PLACE_BITS + 1)'(arrive_valid)
                           - (PLACE_BITS + 1)'(!slot_valid && filled != 0);
    assign filled_if_stalled = filled + (PLACE_BITS + 1)'(arrive_valid)
                             - (PLACE_BITS + 1)'(!result_valid[tile] && !slot_valid && filled != 0);

    // place pointers are one-hot, and the fix-up slot goes first
    always_comb begin
      head_word = slot_data & {64{slot_valid}};
      for (int place = 0; place < RESULT_DEPTH; place++) begin
        head_word = head_word | (places[place] & {64{read_place[place] && !slot_valid}});
      end
    end

    // Every place and the fix-up slot have their own clock gate, which
    // replaces a load multiplexer on each of their flops.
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
        filled <= (filled_if_ready & {(PLACE_BITS + 1){result_ready[tile]}})
                | (filled_if_stalled & {(PLACE_BITS + 1){!result_ready[tile]}});
        if (fixup_valid[tile]) begin
          slot_valid <= 1'b1;
        end else if (load_slot) begin
          slot_valid <= 1'b0;
        end
        credit <= load_place;
        result_valid[tile] <= result_ready[tile] ? valid_if_ready : valid_if_stalled;
      end
    end

    logic        slot_clk;
    logic [63:0] output_word;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (fixup_valid[tile]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= fixup_data;
    end

    // The output register has no clock gate, because a gate's clock comes about 150 ps
    // ahead of its registers and result_ready arrives late from the port. Its next word is
    // prepared for a transfer and for a stall, and result_ready only selects between them.
    logic [63:0] word_if_ready;
    logic [63:0] word_if_stalled;

    assign word_if_ready = (slot_valid || filled != 0) ? head_word : output_word;
    assign word_if_stalled = (!result_valid[tile] && (slot_valid || filled != 0)) ? head_word : output_word;

    always_ff @(posedge clk) begin
      output_word <= result_ready[tile] ? word_if_ready : word_if_stalled;
    end

    assign result_data[tile*64 +: 64] = output_word;

    // rows still to leave this port
    logic [ROW_BITS-1:0] rows_left;
    logic [ROW_BITS-1:0] rows_if_ready;
    logic [ROW_BITS-1:0] rows_if_stalled;
    logic                last_if_ready;
    logic                last_if_stalled;

    assign rows_if_ready = plan_valid ? expected_rows[tile] : rows_left - ROW_BITS'(result_valid[tile]);
    assign rows_if_stalled = plan_valid ? expected_rows[tile] : rows_left;
    assign last_if_ready = rows_if_ready == ROW_BITS'(1) && valid_if_ready;
    assign last_if_stalled = rows_if_stalled == ROW_BITS'(1) && valid_if_stalled;
    assign finish_if_ready[tile] = rows_if_ready == '0 || last_if_ready;
    assign finish_if_stalled[tile] = rows_if_stalled == '0 || last_if_stalled;

    always_ff @(posedge clk) begin
      if (reset) begin
        rows_left <= '0;
        last_held[tile] <= 1'b0;
      end else if (result_ready[tile]) begin
        rows_left <= rows_if_ready;
        last_held[tile] <= last_if_ready;
      end else begin
        rows_left <= rows_if_stalled;
        last_held[tile] <= last_if_stalled;
      end
    end

    assert property (@(posedge clk) disable iff (reset || !reset_seen) !(taken[tile] && rows_left == 0));
  end

  // The block is done in the cycle of its last transfer, so ACTIVE falls at
  // that edge. With no rows it is done once the distribution has finished.
  // ports_finishing is set once the distribution has finished and every port has
  // no row left or holds its last row in the output register.
  logic counting;
  logic distributed;
  logic distributed_next;
  logic ports_finishing;

  assign block_done = counting && ports_finishing && (&(~last_held | result_ready));
  assign distributed_next = distribution_done || (distributed && !plan_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      counting <= 1'b0;
      distributed <= 1'b0;
      ports_finishing <= 1'b0;
    end else begin
      if (plan_valid) begin
        counting <= 1'b1;
      end else if (block_done) begin
        counting <= 1'b0;
      end
      distributed <= distributed_next;
      ports_finishing <= distributed_next
                         && (&((finish_if_ready & result_ready) | (finish_if_stalled & ~result_ready)));
    end
  end

endmodule
