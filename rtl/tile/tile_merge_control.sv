module tile_merge_control #(
  parameter int LANES = 3,
  parameter int QUEUE_DEPTH = 6,
  parameter int RESULT_PLACES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [28:0]      nonzeros,
  input  logic [11:0]      row_ends,
  input  logic             has_head,
  input  logic             has_carry,
  input  logic             entry_valid,
  input  logic [29:0]      entry_position,
  output logic             entry_taken,
  input  logic             beat_present,
  output logic             beat_pop,
  input  logic             result_release,
  output logic             step_valid,
  output logic [LANES-1:0] before_lanes,
  output logic [LANES-1:0] after_lanes,
  output logic             before_add,
  output logic [1:0]       before_slot,
  output logic [1:0]       row_bank,
  output logic             closing,
  output logic             close_fixup,
  output logic             close_kind,
  output logic             close_empty
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int PLACE_BITS = $clog2(RESULT_PLACES + 1);

  // row-end lookahead, queue[0] is e(k) and queue[1] is e(k+1)
  logic [29:0]           queue [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] queue_count;

  // stream state
  logic                  active;
  logic                  finished;
  logic [29:0]           beat_end;
  logic [29:0]           beat_end_next;
  logic [29:0]           positions_left;
  logic [2:0]            beat_start_low;
  logic [2:0]            lane;
  logic [11:0]           closes_left;
  logic                  head_pending;
  logic                  carry_pending;
  logic [2:0]            segments;
  logic [1:0]            bank;
  logic [PLACE_BITS-1:0] result_places;

  // the wide row-end compares are made on the next state at the end of a cycle and kept in flags,
  // which keeps them off the step decision path.
  logic                  head_within;
  logic                  second_within;
  logic                  exhausted;
  logic                  last_beat;

  // step decision
  logic [2:0]       high_lane;
  logic [2:0]       split;
  logic             head_known;
  logic             second_known;
  logic             head_closes;
  logic             second_closes;
  logic             take_after;
  logic             continuing;
  logic             finishing;
  logic             advance;
  logic [LANES-1:0] before_mask;
  logic [LANES-1:0] after_mask;
  logic             needs_beat;
  logic             needs_place;
  logic             issue;
  logic             consume;

  always_comb begin
    high_lane = last_beat ? positions_left[2:0] : 3'(LANES);
    split = queue[0][2:0] - beat_start_low;

    head_known = queue_count != '0;
    second_known = queue_count >= COUNT_BITS'(2) || closes_left == 12'd1;
    head_closes = closes_left != 12'd0 && head_known && head_within;
    second_closes = closes_left != 12'd1 && second_within;
    take_after = head_closes && !second_closes;
    continuing = (closes_left == 12'd0 || (head_known && !head_closes)) && !exhausted;
    finishing = closes_left == 12'd0 && exhausted && !finished;
    advance = !exhausted && (continuing || take_after);

    for (int i = 0; i < LANES; i++) begin
      before_mask[i] = !exhausted && 3'(i) >= lane && 3'(i) < (head_closes ? split : high_lane);
      after_mask[i] = !exhausted && take_after && 3'(i) >= split && 3'(i) < high_lane;
    end
    needs_beat = (before_mask | after_mask) != '0;
    needs_place = head_closes && !head_pending;

    issue = active
         && ((head_closes && second_known) || continuing || finishing)
         && (beat_present || !needs_beat)
         && (result_places != '0 || !needs_place);
    consume = issue && head_closes;
    beat_pop = issue && advance;
  end

  // lookahead queue and beat position
  logic [COUNT_BITS-1:0] queue_fill;
  logic [29:0]           queue_next [QUEUE_DEPTH];
  logic [29:0]           beat_end_new;
  logic [29:0]           positions_left_new;

  assign queue_fill = consume ? queue_count - COUNT_BITS'(1) : queue_count;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (entry_valid && COUNT_BITS'(i) == queue_fill) begin
        queue_next[i] = entry_position;
      end else if (consume && i + 1 < QUEUE_DEPTH) begin
        queue_next[i] = queue[(i + 1) % QUEUE_DEPTH];
      end else begin
        queue_next[i] = queue[i];
      end
    end

    if (start) begin
      beat_end_new = 30'(LANES);
      positions_left_new = {1'b0, nonzeros};
    end else if (beat_pop) begin
      beat_end_new = beat_end_next;
      positions_left_new = last_beat ? 30'd0 : positions_left - 30'(LANES);
    end else begin
      beat_end_new = beat_end;
      positions_left_new = positions_left;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue[i] <= queue_next[i];
    end
    beat_end <= beat_end_new;
    positions_left <= positions_left_new;
    head_within <= queue_next[0] <= beat_end_new;
    second_within <= queue_next[1] <= beat_end_new;
    exhausted <= positions_left_new == 30'd0;
    last_beat <= positions_left_new <= 30'(LANES);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      entry_taken <= 1'b0;
    end else begin
      queue_count <= queue_fill + (entry_valid ? COUNT_BITS'(1) : COUNT_BITS'(0));
      entry_taken <= consume;
    end
  end

  // state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      finished <= 1'b0;
      bank <= 2'd0;
      result_places <= PLACE_BITS'(RESULT_PLACES);
      step_valid <= 1'b0;
    end else begin
      step_valid <= issue && (head_closes || needs_beat || (finishing && carry_pending));
      result_places <= result_places
                     + (result_release ? PLACE_BITS'(1) : PLACE_BITS'(0))
                     - (issue && needs_place ? PLACE_BITS'(1) : PLACE_BITS'(0));

      if (start) begin
        active <= 1'b1;
        finished <= 1'b0;
      end else if (issue && finishing) begin
        active <= 1'b0;
        finished <= 1'b1;
      end

      if (issue && (head_closes || (finishing && carry_pending))) begin
        bank <= bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat_end_next <= 30'(2 * LANES);
      beat_start_low <= 3'd0;
      lane <= 3'd0;
      closes_left <= row_ends;
      head_pending <= has_head;
      carry_pending <= has_carry;
      segments <= 3'd0;
    end else if (issue) begin
      if (advance) begin
        beat_end_next <= beat_end_next + 30'(LANES);
        beat_start_low <= beat_end[2:0];
        lane <= 3'd0;
      end else if (head_closes) begin
        lane <= split;
      end

      if (head_closes) begin
        closes_left <= closes_left - 12'd1;
        head_pending <= 1'b0;
        segments <= (after_mask != '0) ? 3'd1 : 3'd0;
      end else if (before_mask != '0) begin
        segments <= {segments[2] || segments[1:0] == 2'd3, segments[1:0] + 2'd1};
      end
    end
  end

  // step descriptor
  always_ff @(posedge clk) begin
    before_lanes <= before_mask;
    after_lanes <= after_mask;
    before_add <= segments[2];
    before_slot <= segments[1:0];
    row_bank <= bank;
    closing <= head_closes || finishing;
    close_fixup <= head_pending || finishing;
    close_kind <= finishing ? orinoco_pkg::PIECE_CARRY : orinoco_pkg::PIECE_HEAD;
    close_empty <= segments == 3'd0 && before_mask == '0;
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
      assert (!(entry_valid && queue_fill == COUNT_BITS'(QUEUE_DEPTH))) else $error("row-end queue overflow");
      assert (!(result_release && result_places == PLACE_BITS'(RESULT_PLACES))) else $error("result place overflow");
    end
  end

endmodule
