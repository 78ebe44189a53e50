module orinoco_spmv
  import orinoco_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic [TILES-1:0]         gather_valid,
  output logic [TILES-1:0]         gather_ready,
  input  logic [TILES*64*LANES-1:0] gather_data,
  input  logic                     ptr_valid,
  output logic                     ptr_ready,
  input  logic [127:0]             ptr_data,
  output logic                     claim_valid,
  input  logic                     claim_ready,
  output logic [63:0]              claim_data,
  output logic [TILES-1:0]         result_valid,
  input  logic [TILES-1:0]         result_ready,
  output logic [TILES*64-1:0]      result_data,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [3:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // Tiles 0 to 3 form the north row and 4 to 7 the south row, west to east.
  localparam logic [TILES-1:0] EAST_TILES = 8'b1100_1100;
  localparam logic [TILES-1:0] WEST_TILES = 8'b0011_0011;
  localparam logic [TILES-1:0] OUTER_TILES = 8'b1001_1001;

  // resets
  logic             spine_reset;
  logic [TILES-1:0] tile_rst_n;
  logic             released;
  logic             reg_reset;

  reset_ctrl u_reset_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .spine_reset (spine_reset),
    .tile_rst_n  (tile_rst_n),
    .released    (released),
    .reg_reset   (reg_reset)
  );

  // register port
  logic                  shell_request;
  logic                  shell_write;
  logic [3:0]            shell_address;
  logic [31:0]           shell_wdata;
  logic                  core_acknowledge;
  logic [31:0]           core_rdata;
  logic                  armed;
  logic                  last_beat;
  logic                  block_done;
  logic                  bist_busy;
  logic                  bist_finished;
  logic [BANKS-1:0]      bist_fail;
  logic                  start_accept;
  logic                  bist_accept;
  logic [ENTRY_BITS-1:0] next_rows;
  logic [ENTRY_BITS-1:0] block_rows;
  logic [31:0]           block_first_row;

  reg_shell u_reg_shell (
    .reg_clk          (reg_clk),
    .reg_reset        (reg_reset),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .shell_request    (shell_request),
    .shell_write      (shell_write),
    .shell_address    (shell_address),
    .shell_wdata      (shell_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata)
  );

  reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clk              (clk),
    .reset            (spine_reset),
    .shell_request    (shell_request),
    .shell_write      (shell_write),
    .shell_address    (shell_address),
    .shell_wdata      (shell_wdata),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata),
    .armed            (armed),
    .last_beat        (last_beat),
    .block_done       (block_done),
    .bist_busy        (bist_busy),
    .bist_finished    (bist_finished),
    .bist_fail        (bist_fail),
    .start_accept     (start_accept),
    .bist_accept      (bist_accept),
    .next_rows        (next_rows),
    .block_rows       (block_rows),
    .block_first_row  (block_first_row)
  );

  // pointer load
  logic         write_valid;
  logic         write_odd;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         load_done;

  ptr_loader u_ptr_loader (
    .clk           (clk),
    .reset         (spine_reset),
    .released      (released),
    .start_accept  (start_accept),
    .next_rows     (next_rows),
    .ptr_valid     (ptr_valid),
    .ptr_ready     (ptr_ready),
    .ptr_data      (ptr_data),
    .armed         (armed),
    .last_beat     (last_beat),
    .write_valid   (write_valid),
    .write_odd     (write_odd),
    .write_address (write_address),
    .write_data    (write_data),
    .load_done     (load_done)
  );

  // tile-side buses
  logic [TILES-1:0]                 tile_work_valid;
  logic [2:0]                       work_field_west;
  logic [31:0]                      work_data_west;
  logic [2:0]                       work_field_east;
  logic [31:0]                      work_data_east;
  logic [TILES-1:0]                 tile_split_valid;
  logic [TILES-1:0][ROW_BITS-1:0]   tile_split_row;
  logic [TILES-1:0]                 tile_probe_valid;
  logic [TILES-1:0][ENTRY_BITS-1:0] tile_probe_entry;
  logic [TILES-1:0]                 tile_probe_data_valid;
  logic [TILES-1:0]                 tile_rowptr_valid;
  logic [TILES-1:0][63:0]           tile_rowptr_data;
  logic [TILES-1:0]                 tile_rowptr_credit;
  logic [TILES-1:0]                 tile_gather_valid;
  logic [TILES-1:0][64*LANES-1:0]   tile_gather_data;
  logic [TILES-1:0]                 tile_gather_credit;
  logic [TILES-1:0]                 tile_result_valid;
  logic [TILES-1:0][63:0]           tile_result_data;
  logic [TILES-1:0]                 tile_result_credit;
  logic [TILES-1:0]                 tile_fixup_valid;
  logic [TILES-1:0]                 tile_fixup_kind;
  logic [TILES-1:0]                 tile_fixup_empty;
  logic [TILES-1:0][31:0]           tile_fixup_value;

  // distributor
  logic                           read_request;
  logic [ENTRY_BITS-2:0]          read_word_index;
  logic                           read_valid;
  logic [63:0]                    read_word;
  logic [TILES-1:0]               run_valid;
  logic [ENTRY_BITS-2:0]          run_first_word;
  logic [ENTRY_BITS-2:0]          run_last_word;
  logic                           run_empty;
  logic                           claim_offer;
  logic [63:0]                    claim_record;
  logic                           claim_taken;
  logic                           plan_valid;
  logic [TILES-1:0][ROW_BITS-1:0] start_row;
  logic [TILES-1:0][ROW_BITS-1:0] expected_rows;
  logic [TILES-1:0]               has_rows;
  logic [TILES-1:0]               has_head;
  logic [TILES-1:0]               has_carry;
  logic                           distribution_done;

  distributor u_distributor (
    .clk               (clk),
    .reset             (spine_reset),
    .load_done         (load_done),
    .block_rows        (block_rows),
    .block_first_row   (block_first_row),
    .read_request      (read_request),
    .read_word_index   (read_word_index),
    .read_valid        (read_valid),
    .read_word         (read_word),
    .work_valid        (tile_work_valid),
    .work_field_west   (work_field_west),
    .work_data_west    (work_data_west),
    .work_field_east   (work_field_east),
    .work_data_east    (work_data_east),
    .split_valid       (tile_split_valid),
    .split_row         (tile_split_row),
    .run_valid         (run_valid),
    .run_first_word    (run_first_word),
    .run_last_word     (run_last_word),
    .run_empty         (run_empty),
    .claim_offer       (claim_offer),
    .claim_record      (claim_record),
    .claim_taken       (claim_taken),
    .claim_pending     (claim_valid),
    .plan_valid        (plan_valid),
    .start_row         (start_row),
    .expected_rows     (expected_rows),
    .has_rows          (has_rows),
    .has_head          (has_head),
    .has_carry         (has_carry),
    .distribution_done (distribution_done)
  );

  // pointer window
  logic [BANKS-1:0]            bank_enable;
  logic [BANKS-1:0]            bank_write;
  logic [BANKS-1:0][7:0]       bank_address;
  logic [BANKS-1:0][63:0]      bank_write_data;
  logic [BANKS-1:0][63:0]      bank_read_data;
  logic                        test_enable;
  logic                        test_write;
  logic [7:0]                  test_address;
  logic [63:0]                 test_write_data;

  ptr_arbiter #(
    .OUTER_TILES (OUTER_TILES)
  ) u_ptr_arbiter (
    .clk              (clk),
    .reset            (spine_reset),
    .probe_valid      (tile_probe_valid),
    .probe_entry      (tile_probe_entry),
    .probe_data_valid (tile_probe_data_valid),
    .rowptr_valid     (tile_rowptr_valid),
    .rowptr_data      (tile_rowptr_data),
    .rowptr_credit    (tile_rowptr_credit),
    .run_valid        (run_valid),
    .run_first_word   (run_first_word),
    .run_last_word    (run_last_word),
    .run_empty        (run_empty),
    .read_request     (read_request),
    .read_word_index  (read_word_index),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .write_valid      (write_valid),
    .write_odd        (write_odd),
    .write_address    (write_address),
    .write_data       (write_data),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .bank_read_data   (bank_read_data)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x64 u_sram (
      .clk             (clk),
      .enable          (bank_enable[bank]),
      .write           (bank_write[bank]),
      .address         (bank_address[bank]),
      .write_data      (bank_write_data[bank]),
      .read_data       (bank_read_data[bank]),
      .test_select     (bist_busy),
      .test_enable     (test_enable),
      .test_write      (test_write),
      .test_address    (test_address),
      .test_write_data (test_write_data)
    );
  end

  sram_bist u_sram_bist (
    .clk             (clk),
    .reset           (spine_reset),
    .start           (bist_accept),
    .busy            (bist_busy),
    .finished        (bist_finished),
    .fail            (bist_fail),
    .test_enable     (test_enable),
    .test_write      (test_write),
    .test_address    (test_address),
    .test_write_data (test_write_data),
    .read_data       (bank_read_data)
  );

  // west edge
  gather_stage #(
    .LANES      (LANES),
    .EAST_TILES (EAST_TILES)
  ) u_gather_stage (
    .clk                (clk),
    .reset              (spine_reset),
    .released           (released),
    .gather_valid       (gather_valid),
    .gather_ready       (gather_ready),
    .gather_data        (gather_data),
    .claim_valid        (claim_valid),
    .claim_ready        (claim_ready),
    .claim_data         (claim_data),
    .claim_offer        (claim_offer),
    .claim_record       (claim_record),
    .claim_taken        (claim_taken),
    .tile_gather_valid  (tile_gather_valid),
    .tile_gather_data   (tile_gather_data),
    .tile_gather_credit (tile_gather_credit)
  );

  // split rows
  logic [TILES-1:0] fixup_result_valid;
  logic [63:0]      fixup_result_data;

  fixup u_fixup (
    .clk             (clk),
    .reset           (spine_reset),
    .scan_en         (scan_en),
    .load_done       (load_done),
    .piece_valid     (tile_fixup_valid),
    .piece_kind      (tile_fixup_kind),
    .piece_empty     (tile_fixup_empty),
    .piece_value     (tile_fixup_value),
    .plan_valid      (plan_valid),
    .start_row       (start_row),
    .has_rows        (has_rows),
    .has_head        (has_head),
    .has_carry       (has_carry),
    .block_first_row (block_first_row),
    .result_valid    (fixup_result_valid),
    .result_data     (fixup_result_data)
  );

  // east edge
  result_stage #(
    .WEST_TILES (WEST_TILES)
  ) u_result_stage (
    .clk                (clk),
    .reset              (spine_reset),
    .released           (released),
    .scan_en            (scan_en),
    .tile_result_valid  (tile_result_valid),
    .tile_result_data   (tile_result_data),
    .tile_result_credit (tile_result_credit),
    .fixup_valid        (fixup_result_valid),
    .fixup_data         (fixup_result_data),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_data        (result_data),
    .plan_valid         (plan_valid),
    .expected_rows      (expected_rows),
    .distribution_done  (distribution_done),
    .block_done         (block_done)
  );

  // the top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // tiles
  orinoco_tile u_tile_0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .work_valid       (tile_work_valid[0]),
    .work_field       (work_field_west),
    .work_data        (work_data_west),
    .work_split_valid (tile_split_valid[0]),
    .work_split_row   (tile_split_row[0]),
    .probe_valid      (tile_probe_valid[0]),
    .probe_entry      (tile_probe_entry[0]),
    .probe_data_valid (tile_probe_data_valid[0]),
    .rowptr_valid     (tile_rowptr_valid[0]),
    .rowptr_data      (tile_rowptr_data[0]),
    .rowptr_credit    (tile_rowptr_credit[0]),
    .gather_valid     (tile_gather_valid[0]),
    .gather_data      (tile_gather_data[0]),
    .gather_credit    (tile_gather_credit[0]),
    .result_valid     (tile_result_valid[0]),
    .result_data      (tile_result_data[0]),
    .result_credit    (tile_result_credit[0]),
    .fixup_valid      (tile_fixup_valid[0]),
    .fixup_kind       (tile_fixup_kind[0]),
    .fixup_empty      (tile_fixup_empty[0]),
    .fixup_value      (tile_fixup_value[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[0 * TILE_CHAINS +: TILE_CHAINS])
  );

  orinoco_tile u_tile_1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .work_valid       (tile_work_valid[1]),
    .work_field       (work_field_west),
    .work_data        (work_data_west),
    .work_split_valid (tile_split_valid[1]),
    .work_split_row   (tile_split_row[1]),
    .probe_valid      (tile_probe_valid[1]),
    .probe_entry      (tile_probe_entry[1]),
    .probe_data_valid (tile_probe_data_valid[1]),
    .rowptr_valid     (tile_rowptr_valid[1]),
    .rowptr_data      (tile_rowptr_data[1]),
    .rowptr_credit    (tile_rowptr_credit[1]),
    .gather_valid     (tile_gather_valid[1]),
    .gather_data      (tile_gather_data[1]),
    .gather_credit    (tile_gather_credit[1]),
    .result_valid     (tile_result_valid[1]),
    .result_data      (tile_result_data[1]),
    .result_credit    (tile_result_credit[1]),
    .fixup_valid      (tile_fixup_valid[1]),
    .fixup_kind       (tile_fixup_kind[1]),
    .fixup_empty      (tile_fixup_empty[1]),
    .fixup_value      (tile_fixup_value[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[1 * TILE_CHAINS +: TILE_CHAINS])
  );

  orinoco_tile u_tile_2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .work_valid       (tile_work_valid[2]),
    .work_field       (work_field_east),
    .work_data        (work_data_east),
    .work_split_valid (tile_split_valid[2]),
    .work_split_row   (tile_split_row[2]),
    .probe_valid      (tile_probe_valid[2]),
    .probe_entry      (tile_probe_entry[2]),
    .probe_data_valid (tile_probe_data_valid[2]),
    .rowptr_valid     (tile_rowptr_valid[2]),
    .rowptr_data      (tile_rowptr_data[2]),
    .rowptr_credit    (tile_rowptr_credit[2]),
    .gather_valid     (tile_gather_valid[2]),
    .gather_data      (tile_gather_data[2]),
    .gather_credit    (tile_gather_credit[2]),
    .result_valid     (tile_result_valid[2]),
    .result_data      (tile_result_data[2]),
    .result_credit    (tile_result_credit[2]),
    .fixup_valid      (tile_fixup_valid[2]),
    .fixup_kind       (tile_fixup_kind[2]),
    .fixup_empty      (tile_fixup_empty[2]),
    .fixup_value      (tile_fixup_value[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[2 * TILE_CHAINS +: TILE_CHAINS])
  );

  orinoco_tile u_tile_3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .work_valid       (tile_work_valid[3]),
    .work_field       (work_field_east),
    .work_data        (work_data_east),
    .work_split_valid (tile_split_valid[3]),
    .work_split_row   (tile_split_row[3]),
    .probe_valid      (tile_probe_valid[3]),
    .probe_entry      (tile_probe_entry[3]),
    .probe_data_valid (tile_probe_data_valid[3]),
    .rowptr_valid     (tile_rowptr_valid[3]),
    .rowptr_data      (tile_rowptr_data[3]),
    .rowptr_credit    (tile_rowptr_credit[3]),
    .gather_valid     (tile_gather_valid[3]),
    .gather_data      (tile_gather_data[3]),
    .gather_credit    (tile_gather_credit[3]),
    .result_valid     (tile_result_valid[3]),
    .result_data      (tile_result_data[3]),
    .result_credit    (tile_result_credit[3]),
    .fixup_valid      (tile_fixup_valid[3]),
    .fixup_kind       (tile_fixup_kind[3]),
    .fixup_empty      (tile_fixup_empty[3]),
    .fixup_value      (tile_fixup_value[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[3 * TILE_CHAINS +: TILE_CHAINS])
  );

  orinoco_tile u_tile_4 (
    .clk              (clk),
    .rst_n            (tile_rst_n[4]),
    .work_valid       (tile_work_valid[4]),
    .work_field       (work_field_west),
    .work_data        (work_data_west),
    .work_split_valid (tile_split_valid[4]),
    .work_split_row   (tile_split_row[4]),
    .probe_valid      (tile_probe_valid[4]),
    .probe_entry      (tile_probe_entry[4]),
    .probe_data_valid (tile_probe_data_valid[4]),
    .rowptr_valid     (tile_rowptr_valid[4]),
    .rowptr_data      (tile_rowptr_data[4]),
    .rowptr_credit    (tile_rowptr_credit[4]),
    .gather_valid     (tile_gather_valid[4]),
    .gather_data      (tile_gather_data[4]),
    .gather_credit    (tile_gather_credit[4]),
    .result_valid     (tile_result_valid[4]),
    .result_data      (tile_result_data[4]),
    .result_credit    (tile_result_credit[4]),
    .fixup_valid      (tile_fixup_valid[4]),
    .fixup_kind       (tile_fixup_kind[4]),
    .fixup_empty      (tile_fixup_empty[4]),
    .fixup_value      (tile_fixup_value[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[4 * TILE_CHAINS +: TILE_CHAINS])
  );

  orinoco_tile u_tile_5 (
    .clk              (clk),
    .rst_n            (tile_rst_n[5]),
    .work_valid       (tile_work_valid[5]),
    .work_field       (work_field_west),
    .work_data        (work_data_west),
    .work_split_valid (tile_split_valid[5]),
    .work_split_row   (tile_split_row[5]),
    .probe_valid      (tile_probe_valid[5]),
    .probe_entry      (tile_probe_entry[5]),
    .probe_data_valid (tile_probe_data_valid[5]),
    .rowptr_valid     (tile_rowptr_valid[5]),
    .rowptr_data      (tile_rowptr_data[5]),
    .rowptr_credit    (tile_rowptr_credit[5]),
    .gather_valid     (tile_gather_valid[5]),
    .gather_data      (tile_gather_data[5]),
    .gather_credit    (tile_gather_credit[5]),
    .result_valid     (tile_result_valid[5]),
    .result_data      (tile_result_data[5]),
    .result_credit    (tile_result_credit[5]),
    .fixup_valid      (tile_fixup_valid[5]),
    .fixup_kind       (tile_fixup_kind[5]),
    .fixup_empty      (tile_fixup_empty[5]),
    .fixup_value      (tile_fixup_value[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[5 * TILE_CHAINS +: TILE_CHAINS])
  );

  orinoco_tile u_tile_6 (
    .clk              (clk),
    .rst_n            (tile_rst_n[6]),
    .work_valid       (tile_work_valid[6]),
    .work_field       (work_field_east),
    .work_data        (work_data_east),
    .work_split_valid (tile_split_valid[6]),
    .work_split_row   (tile_split_row[6]),
    .probe_valid      (tile_probe_valid[6]),
    .probe_entry      (tile_probe_entry[6]),
    .probe_data_valid (tile_probe_data_valid[6]),
    .rowptr_valid     (tile_rowptr_valid[6]),
    .rowptr_data      (tile_rowptr_data[6]),
    .rowptr_credit    (tile_rowptr_credit[6]),
    .gather_valid     (tile_gather_valid[6]),
    .gather_data      (tile_gather_data[6]),
    .gather_credit    (tile_gather_credit[6]),
    .result_valid     (tile_result_valid[6]),
    .result_data      (tile_result_data[6]),
    .result_credit    (tile_result_credit[6]),
    .fixup_valid      (tile_fixup_valid[6]),
    .fixup_kind       (tile_fixup_kind[6]),
    .fixup_empty      (tile_fixup_empty[6]),
    .fixup_value      (tile_fixup_value[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[6 * TILE_CHAINS +: TILE_CHAINS])
  );

  orinoco_tile u_tile_7 (
    .clk              (clk),
    .rst_n            (tile_rst_n[7]),
    .work_valid       (tile_work_valid[7]),
    .work_field       (work_field_east),
    .work_data        (work_data_east),
    .work_split_valid (tile_split_valid[7]),
    .work_split_row   (tile_split_row[7]),
    .probe_valid      (tile_probe_valid[7]),
    .probe_entry      (tile_probe_entry[7]),
    .probe_data_valid (tile_probe_data_valid[7]),
    .rowptr_valid     (tile_rowptr_valid[7]),
    .rowptr_data      (tile_rowptr_data[7]),
    .rowptr_credit    (tile_rowptr_credit[7]),
    .gather_valid     (tile_gather_valid[7]),
    .gather_data      (tile_gather_data[7]),
    .gather_credit    (tile_gather_credit[7]),
    .result_valid     (tile_result_valid[7]),
    .result_data      (tile_result_data[7]),
    .result_credit    (tile_result_credit[7]),
    .fixup_valid      (tile_fixup_valid[7]),
    .fixup_kind       (tile_fixup_kind[7]),
    .fixup_empty      (tile_fixup_empty[7]),
    .fixup_value      (tile_fixup_value[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7 * TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[7 * TILE_CHAINS +: TILE_CHAINS])
  );

endmodule
