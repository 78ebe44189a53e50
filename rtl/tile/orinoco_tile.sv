module orinoco_tile #(
  parameter int LANES = orinoco_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                work_valid,
  input  logic [2:0]          work_field,
  input  logic [31:0]         work_data,
  output logic                work_split_valid,
  output logic [11:0]         work_split_row,
  output logic                probe_valid,
  output logic [10:0]         probe_entry,
  input  logic                probe_data_valid,
  input  logic                rowptr_valid,
  input  logic [63:0]         rowptr_data,
  output logic                rowptr_credit,
  input  logic                gather_valid,
  input  logic [64*LANES-1:0] gather_data,
  output logic                gather_credit,
  output logic                result_valid,
  output logic [63:0]         result_data,
  input  logic                result_credit,
  output logic                fixup_valid,
  output logic                fixup_kind,
  output logic                fixup_empty,
  output logic [31:0]         fixup_value,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  import orinoco_pkg::*;

  if (LANES < 2 || LANES > 4) begin : g_lanes_check
    $error("orinoco_tile supports 2 to 4 lanes");
  end

  localparam int TREE_STAGES = ((LANES > 2) ? 2 : 1) * ADD_STAGES;
  localparam int QUEUE_DEPTH = 6;
  localparam int RESULT_PLACES = 32;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // input port registers
  logic                reset_n;
  logic                in_work_valid;
  logic [2:0]          in_work_field;
  logic [31:0]         in_work_data;
  logic                in_probe_data_valid;
  logic                in_rowptr_valid;
  logic [63:0]         in_rowptr_data;
  logic                in_gather_valid;
  logic [64*LANES-1:0] in_gather_data;
  logic                in_result_credit;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_work_valid <= 1'b0;
      in_probe_data_valid <= 1'b0;
      in_rowptr_valid <= 1'b0;
      in_gather_valid <= 1'b0;
      in_result_credit <= 1'b0;
    end else begin
      in_work_valid <= work_valid;
      in_probe_data_valid <= probe_data_valid;
      in_rowptr_valid <= rowptr_valid;
      in_gather_valid <= gather_valid;
      in_result_credit <= result_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_work_field <= work_field;
    in_work_data <= work_data;
    in_rowptr_data <= rowptr_data;
    in_gather_data <= gather_data;
  end

  // work fields
  logic [31:0] base;
  logic [11:0] rows;
  logic [28:0] nonzeros;
  logic [31:0] first_row;
  logic [29:0] diagonal;
  logic [11:0] end_row;
  logic [29:0] end_nonzero;
  logic        search_start;
  logic        stream_setup;

  always_ff @(posedge clk) begin
    if (in_work_valid) begin
      case (in_work_field)
        FIELD_BASE: base <= in_work_data;
        FIELD_ROWS: rows <= in_work_data[11:0];
        FIELD_NNZ: nonzeros <= in_work_data[28:0];
        FIELD_FIRST_ROW: first_row <= in_work_data;
        FIELD_DIAG: diagonal <= in_work_data[29:0];
        FIELD_END_ROW: end_row <= in_work_data[11:0];
        FIELD_END_NNZ: end_nonzero <= in_work_data[29:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      search_start <= 1'b0;
      stream_setup <= 1'b0;
    end else begin
      search_start <= in_work_valid && in_work_field == FIELD_DIAG;
      stream_setup <= in_work_valid && in_work_field == FIELD_END_NNZ;
    end
  end

  // split search
  logic        split_valid;
  logic [11:0] start_row;
  logic [29:0] start_nonzero;
  logic        out_probe_valid;
  logic [10:0] out_probe_entry;

  tile_search u_search (
    .clk              (clk),
    .rst_n            (reset_n),
    .start            (search_start),
    .base             (base),
    .rows             (rows),
    .nonzeros         (nonzeros),
    .diagonal         (diagonal),
    .probe_valid      (out_probe_valid),
    .probe_entry      (out_probe_entry),
    .probe_data_valid (in_probe_data_valid),
    .probe_data       (in_rowptr_data),
    .split_valid      (split_valid),
    .split_row        (start_row),
    .split_nonzero    (start_nonzero)
  );

  // stream setup, one add or compare per stage
  logic [31:0] pointer_offset;
  logic [31:0] share_first_row;
  logic [28:0] share_nonzeros;
  logic [11:0] share_row_ends;
  logic        share_has_carry;
  logic        share_has_head;
  logic [31:0] result_first_row;
  logic [1:0]  setup_step;
  logic        stream_start;

  always_ff @(posedge clk) begin
    if (split_valid) begin
      pointer_offset <= base + {2'b00, start_nonzero};
      share_first_row <= first_row + {20'd0, start_row};
    end
    if (stream_setup) begin
      share_nonzeros <= 29'(end_nonzero - start_nonzero);
      share_row_ends <= end_row - start_row;
      share_has_carry <= end_row < rows;
    end
    if (setup_step[0]) begin
      share_has_head <= diagonal != 30'd0 && share_row_ends != 12'd0;
    end
    if (setup_step[1]) begin
      result_first_row <= share_first_row + {31'd0, share_has_head};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      setup_step <= '0;
      stream_start <= 1'b0;
    end else begin
      setup_step <= {setup_step[0], stream_setup};
      stream_start <= setup_step[1];
    end
  end

  // pointer FIFO
  logic        out_rowptr_credit;
  logic        entry_valid;
  logic [29:0] entry_position;
  logic        entry_taken;

  tile_pointer_fifo #(
    .ENTRY_CREDITS (QUEUE_DEPTH)
  ) u_pointer_fifo (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .push           (in_rowptr_valid),
    .push_data      (in_rowptr_data),
    .credit         (out_rowptr_credit),
    .start          (stream_start),
    .skip_low       (!start_row[0]),
    .entries        (share_row_ends),
    .offset         (pointer_offset),
    .entry_valid    (entry_valid),
    .entry_position (entry_position),
    .entry_taken    (entry_taken)
  );

  // input buffer
  logic                beat_present;
  logic                beat_pop;
  logic [64*LANES-1:0] beat_data;
  logic                out_gather_credit;

  tile_input_buffer #(
    .LANES (LANES)
  ) u_input_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (in_gather_valid),
    .push_data (in_gather_data),
    .pop       (beat_pop),
    .present   (beat_present),
    .head_data (beat_data),
    .credit    (out_gather_credit)
  );

  // merge control
  logic             step_valid;
  logic [LANES-1:0] before_lanes;
  logic [LANES-1:0] after_lanes;
  logic             before_add;
  logic [1:0]       before_slot;
  logic [1:0]       row_bank;
  logic             closing;
  logic             close_fixup;
  logic             close_kind;
  logic             close_empty;
  logic             out_result_valid;

  tile_merge_control #(
    .LANES         (LANES),
    .QUEUE_DEPTH   (QUEUE_DEPTH),
    .RESULT_PLACES (RESULT_PLACES)
  ) u_merge_control (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (stream_start),
    .nonzeros       (share_nonzeros),
    .row_ends       (share_row_ends),
    .has_head       (share_has_head),
    .has_carry      (share_has_carry),
    .entry_valid    (entry_valid),
    .entry_position (entry_position),
    .entry_taken    (entry_taken),
    .beat_present   (beat_present),
    .beat_pop       (beat_pop),
    .result_release (out_result_valid),
    .step_valid     (step_valid),
    .before_lanes   (before_lanes),
    .after_lanes    (after_lanes),
    .before_add     (before_add),
    .before_slot    (before_slot),
    .row_bank       (row_bank),
    .closing        (closing),
    .close_fixup    (close_fixup),
    .close_kind     (close_kind),
    .close_empty    (close_empty)
  );

  // multiply lanes
  logic [31:0] products [LANES];

  tile_multiply_lanes #(
    .LANES (LANES)
  ) u_multiply_lanes (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .lane_valid ({LANES{step_valid}} & (before_lanes | after_lanes)),
    .beat_data  (beat_data),
    .products   (products)
  );

  // step descriptor follows the data
  localparam int DESCRIPTOR_BITS = 2 * LANES + 9;

  logic [DESCRIPTOR_BITS-1:0] descriptor;
  logic [DESCRIPTOR_BITS-1:0] tree_descriptor;
  logic [DESCRIPTOR_BITS-1:0] read_descriptor;
  logic [DESCRIPTOR_BITS-1:0] accumulate_descriptor;
  logic                       tree_valid;
  logic                       read_valid;
  logic                       accumulate_valid;

  assign descriptor = {before_lanes, after_lanes, before_add, before_slot, row_bank, closing,
                       close_fixup, close_kind, close_empty};

  tile_delay #(
    .WIDTH (DESCRIPTOR_BITS),
    .DEPTH (MUL_STAGES)
  ) u_tree_descriptor (
    .clk   (clk),
    .rst_n (reset_n),
    .in    (descriptor),
    .out   (tree_descriptor)
  );

  // the accumulator reads its slot one cycle ahead of the step
  tile_delay #(
    .WIDTH (DESCRIPTOR_BITS),
    .DEPTH (TREE_STAGES - 1)
  ) u_read_descriptor (
    .clk   (clk),
    .rst_n (reset_n),
    .in    (tree_descriptor),
    .out   (read_descriptor)
  );

  tile_delay #(
    .WIDTH (DESCRIPTOR_BITS),
    .DEPTH (1)
  ) u_accumulate_descriptor (
    .clk   (clk),
    .rst_n (reset_n),
    .in    (read_descriptor),
    .out   (accumulate_descriptor)
  );

  tile_delay #(
    .WIDTH (1),
    .DEPTH (MUL_STAGES),
    .RESET (1'b1)
  ) u_tree_valid (
    .clk   (clk),
    .rst_n (reset_n),
    .in    (step_valid),
    .out   (tree_valid)
  );

  tile_delay #(
    .WIDTH (1),
    .DEPTH (TREE_STAGES - 1),
    .RESET (1'b1)
  ) u_read_valid (
    .clk   (clk),
    .rst_n (reset_n),
    .in    (tree_valid),
    .out   (read_valid)
  );

  tile_delay #(
    .WIDTH (1),
    .DEPTH (1),
    .RESET (1'b1)
  ) u_accumulate_valid (
    .clk   (clk),
    .rst_n (reset_n),
    .in    (read_valid),
    .out   (accumulate_valid)
  );

  // segmented tree
  logic [31:0] before_sum;
  logic [31:0] after_sum;

  tile_segment_tree #(
    .LANES (LANES)
  ) u_segment_tree (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .valid        (tree_valid),
    .products     (products),
    .before_lanes (tree_descriptor[DESCRIPTOR_BITS-1 -: LANES]),
    .after_lanes  (tree_descriptor[DESCRIPTOR_BITS-LANES-1 -: LANES]),
    .before_sum   (before_sum),
    .after_sum    (after_sum)
  );

  // accumulator and reduction
  logic [LANES-1:0] accumulate_before_lanes;
  logic [LANES-1:0] accumulate_after_lanes;
  logic             accumulate_before_add;
  logic             read_add;
  logic [1:0]       read_before_slot;
  logic [1:0]       read_row_bank;
  logic [1:0]       accumulate_before_slot;
  logic [1:0]       accumulate_row_bank;
  logic             accumulate_closing;
  logic [2:0]       accumulate_close_info;
  logic             reduce_valid;
  logic [2:0]       reduce_info;
  logic [31:0]      reduce_slots [ACC_SLOTS];

  assign {accumulate_before_lanes, accumulate_after_lanes, accumulate_before_add, accumulate_before_slot,
          accumulate_row_bank, accumulate_closing, accumulate_close_info} = accumulate_descriptor;
  assign read_add = read_valid && read_descriptor[DESCRIPTOR_BITS-1 -: LANES] != '0 && read_descriptor[8];
  assign read_before_slot = read_descriptor[7:6];
  assign read_row_bank = read_descriptor[5:4];

  tile_accumulator u_accumulator (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .read_add       (read_add),
    .read_slot      (read_before_slot),
    .read_bank      (read_row_bank),
    .step_valid     (accumulate_valid),
    .before_present (accumulate_before_lanes != '0),
    .after_present  (accumulate_after_lanes != '0),
    .before_add     (accumulate_before_add),
    .before_slot    (accumulate_before_slot),
    .row_bank       (accumulate_row_bank),
    .closing        (accumulate_closing),
    .close_info     (accumulate_close_info),
    .before_sum     (before_sum),
    .after_sum      (after_sum),
    .reduce_valid   (reduce_valid),
    .reduce_info    (reduce_info),
    .reduce_slots   (reduce_slots)
  );

  logic        piece_valid;
  logic        piece_fixup;
  logic        piece_kind;
  logic [31:0] piece_value;
  logic        piece_empty;

  tile_reduction u_reduction (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .valid       (reduce_valid),
    .info        (reduce_info),
    .slots       (reduce_slots),
    .piece_valid (piece_valid),
    .piece_fixup (piece_fixup),
    .piece_kind  (piece_kind),
    .piece_value (piece_value),
    .piece_empty (piece_empty)
  );

  // result and fix-up out
  logic [63:0] out_result_data;
  logic        out_fixup_valid;
  logic        out_fixup_kind;
  logic        out_fixup_empty;
  logic [31:0] out_fixup_value;

  tile_result_out #(
    .PLACES (RESULT_PLACES)
  ) u_result_out (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .start        (stream_start),
    .first_row    (result_first_row),
    .piece_valid  (piece_valid),
    .piece_fixup  (piece_fixup),
    .piece_kind   (piece_kind),
    .piece_value  (piece_value),
    .piece_empty  (piece_empty),
    .spine_credit (in_result_credit),
    .result_valid (out_result_valid),
    .result_data  (out_result_data),
    .fixup_valid  (out_fixup_valid),
    .fixup_kind   (out_fixup_kind),
    .fixup_empty  (out_fixup_empty),
    .fixup_value  (out_fixup_value)
  );

  // output port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      work_split_valid <= 1'b0;
      probe_valid <= 1'b0;
      rowptr_credit <= 1'b0;
      gather_credit <= 1'b0;
      result_valid <= 1'b0;
      fixup_valid <= 1'b0;
    end else begin
      work_split_valid <= split_valid;
      probe_valid <= out_probe_valid;
      rowptr_credit <= out_rowptr_credit;
      gather_credit <= out_gather_credit;
      result_valid <= out_result_valid;
      fixup_valid <= out_fixup_valid;
    end
  end

  always_ff @(posedge clk) begin
    work_split_row <= start_row;
    probe_entry <= out_probe_entry;
    result_data <= out_result_data;
    fixup_kind <= out_fixup_kind;
    fixup_empty <= out_fixup_empty;
    fixup_value <= out_fixup_value;
  end

endmodule
