`timescale 1ns / 1ps

module orinoco_spmv_tb #(
  parameter int LANES = 3
);

  localparam int TILES = 8;
  localparam int BEAT_BITS = 64 * LANES;
  localparam int SCAN_CHAINS = 81;
  localparam int MAX_ROWS = 2047;
  localparam int MAX_BLOCKS = 64;
  localparam int CASE_WORDS = 1 << 20;
  localparam int MAX_ERRORS = 20;
  localparam int REGISTER_TIMEOUT = 2000;
  localparam int STALL_LIMIT = 20000;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 0.37;
  localparam real REG_DRIVE_NS = 0.8;
  localparam real MIN_NNZ_PER_CYCLE = 21.6;

  // register map
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_ROWS = 4'd1;
  localparam logic [3:0] REG_FIRST_ROW = 4'd2;
  localparam logic [3:0] REG_CONTROL = 4'd3;
  localparam logic [3:0] REG_STATUS = 4'd4;
  localparam logic [3:0] REG_BLOCK_ROWS = 4'd5;
  localparam logic [3:0] REG_BLOCK_FIRST_ROW = 4'd6;
  localparam logic [31:0] ID_VALUE = {16'h5350, 8'(TILES), 8'(LANES)};
  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_BIST = 32'h2;

  // status bits
  localparam int ARMED = 0;
  localparam int ACTIVE = 1;
  localparam int DONE = 2;
  localparam int START_REFUSED = 3;
  localparam int BIST_BUSY = 4;
  localparam int BIST_DONE = 5;
  localparam int BIST_REFUSED = 6;
  localparam logic [31:0] STATUS_DEFINED = 32'h0000_0F7F;

  // random streams
  localparam int STREAM_POINTER = 0;
  localparam int STREAM_CLAIM = 1;
  localparam int STREAM_GATHER = 2;
  localparam int STREAM_RESULT = STREAM_GATHER + TILES;
  localparam int STREAM_FILL = STREAM_RESULT + TILES;
  localparam int STREAM_PAUSE = STREAM_FILL + 1;
  localparam int STREAMS = STREAM_PAUSE + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [TILES-1:0] gather_valid = '0;
  logic [TILES-1:0] gather_ready;
  logic [TILES*BEAT_BITS-1:0] gather_data = '0;
  logic ptr_valid = 1'b0;
  logic ptr_ready;
  logic [127:0] ptr_data = '0;
  logic claim_valid;
  logic claim_ready = 1'b0;
  logic [63:0] claim_data;
  logic [TILES-1:0] result_valid;
  logic [TILES-1:0] result_ready = '0;
  logic [TILES*64-1:0] result_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  orinoco_spmv dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .gather_valid(gather_valid),
    .gather_ready(gather_ready),
    .gather_data(gather_data),
    .ptr_valid(ptr_valid),
    .ptr_ready(ptr_ready),
    .ptr_data(ptr_data),
    .claim_valid(claim_valid),
    .claim_ready(claim_ready),
    .claim_data(claim_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.0;
  real drive_ns = 0.2;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 5.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // A test can stretch one low phase of reg_clk, which moves every later register request
  // against clk.
  real reg_clock_delay_ns = 0.0;

  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
      if (reg_clock_delay_ns > 0.0) begin
        #(reg_clock_delay_ns);
        reg_clock_delay_ns = 0.0;
      end
    end
  end

  function automatic real edge_ns();
    return $realtime + period_ns / 2.0;
  endfunction

  // errors
  int errors = 0;
  bit stopping = 1'b0;

  function automatic void fail(string message);
    if (stopping)
      return;
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      abandon("too many errors");
  endfunction

  function automatic void abandon(string message);
    if (stopping)
      return;
    stopping = 1'b1;
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // random numbers
  logic [31:0] random_state [STREAMS];

  function automatic void seed_random(int seed);
    for (int stream = 0; stream < STREAMS; stream++)
      random_state[stream] = 32'h9E37_79B9 * (stream + 1) ^ 32'(seed) * 32'h85EB_CA6B | 32'h1;
  endfunction

  function automatic logic [31:0] random_next(int stream);
    logic [31:0] state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic bit chance(int stream, int percent);
    if (percent <= 0)
      return 1'b0;
    return (random_next(stream) % 100) < 32'(percent);
  endfunction

  // case file
  logic [32:0] case_memory [CASE_WORDS];
  int case_length = 0;
  int block_count = 0;
  int block_rows [MAX_BLOCKS];
  logic [31:0] block_first_row [MAX_BLOCKS];
  int block_pointers [MAX_BLOCKS];
  int block_nnz [MAX_BLOCKS];
  int block_values [MAX_BLOCKS];
  int block_claims [MAX_BLOCKS];
  int block_results [MAX_BLOCKS];

  function automatic logic [31:0] case_word(int index);
    if (index < 0 || index >= case_length)
      abandon($sformatf("case file ends before word %0d", index));
    return case_memory[index][31:0];
  endfunction

  function automatic logic [31:0] pointer_entry(int block_index, int entry);
    return case_word(block_pointers[block_index] + entry);
  endfunction

  function automatic logic [31:0] claim_first(int block_index, int tile);
    return case_word(block_claims[block_index] + 2 * tile);
  endfunction

  function automatic logic [31:0] claim_size(int block_index, int tile);
    return case_word(block_claims[block_index] + 2 * tile + 1);
  endfunction

  function automatic int result_port(int block_index, int row);
    return int'(case_word(block_results[block_index] + 2 * row));
  endfunction

  function automatic logic [31:0] result_sum(int block_index, int row);
    return case_word(block_results[block_index] + 2 * row + 1);
  endfunction

  task automatic load_case(string name);
    string path = {"tests/cases/", name, ".hex"};
    int at;
    logic [31:0] total;

    for (int index = 0; index < CASE_WORDS; index++)
      case_memory[index] = {1'b1, 32'h0};
    $readmemh(path, case_memory);
    while (case_length < CASE_WORDS && !case_memory[case_length][32])
      case_length++;
    if (case_length == 0) begin
      abandon({"cannot read ", path});
      return;
    end

    block_count = int'(case_word(0));
    if (block_count < 1 || block_count > MAX_BLOCKS)
      abandon($sformatf("%s: %0d blocks", path, block_count));
    at = 1;
    for (int b = 0; b < block_count && !stopping; b++) begin
      block_rows[b] = int'(case_word(at));
      block_first_row[b] = case_word(at + 1);
      if (block_rows[b] < 0 || block_rows[b] > MAX_ROWS)
        abandon($sformatf("%s: block %0d has %0d rows", path, b, block_rows[b]));
      block_pointers[b] = at + 2;
      for (int row = 0; row < block_rows[b]; row++)
        if (pointer_entry(b, row + 1) < pointer_entry(b, row))
          abandon($sformatf("%s: block %0d pointers decrease at row %0d", path, b, row));
      at += 3 + block_rows[b];

      block_nnz[b] = int'(case_word(at));
      if (32'(block_nnz[b]) != pointer_entry(b, block_rows[b]) - pointer_entry(b, 0) || block_nnz[b] >= (1 << 29))
        abandon($sformatf("%s: block %0d nonzero count %0d does not match its pointers", path, b, block_nnz[b]));
      block_values[b] = at + 1;
      at += 1 + 2 * block_nnz[b];

      block_claims[b] = at;
      total = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (claim_first(b, tile) != pointer_entry(b, 0) + total)
          abandon($sformatf("%s: block %0d claim %0d does not follow the previous one", path, b, tile));
        total += claim_size(b, tile);
      end
      if (total != 32'(block_nnz[b]))
        abandon($sformatf("%s: block %0d claims cover %0d of %0d nonzeros", path, b, total, block_nnz[b]));
      at += 2 * TILES;

      block_results[b] = at;
      for (int row = 0; row < block_rows[b]; row++)
        if (result_port(b, row) < 0 || result_port(b, row) >= TILES)
          abandon($sformatf("%s: block %0d row %0d on port %0d", path, b, row, result_port(b, row)));
      at += 2 * block_rows[b];
    end
    if (stopping)
      return;
    if (at != case_length)
      abandon($sformatf("%s: %0d words, %0d expected", path, case_length, at));
    $display("case %s: %0d blocks", name, block_count);
  endtask

  // block under way
  int block = 0;
  bit block_started = 1'b0;
  int pointer_beats = 0;
  int pointer_sent = 0;
  int pointer_offered = -1;
  int pointer_stop = -1;
  bit pointer_decoy = 1'b0;
  int claims_received = 0;
  int claim_start [TILES];
  int claim_count [TILES];
  int gather_beats [TILES];
  int gather_sent [TILES];
  int gather_offered [TILES];
  int results_received = 0;
  bit row_done [MAX_ROWS];
  int head_row [TILES];
  int last_row [TILES];
  real start_ns = 0.0;
  real stream_first_ns = -1.0;
  real stream_last_ns = -1.0;
  real last_result_ns = -1.0;
  int streamed_nnz = 0;

  // traffic settings
  int pointer_idle = 0;
  int claim_idle = 0;
  int claim_rise = 0;
  int gather_idle [TILES];
  int result_stall [TILES];
  bit result_pauses = 1'b0;
  bit pauses_drawn = 1'b0;
  int pause_delay [TILES];
  int pause_left [TILES];
  logic [TILES-1:0] result_hold = '0;
  bit hold_end = 1'b0;
  bit hold_reached = 1'b0;
  bit hold_last = 1'b0;
  bit last_row_held = 1'b0;

  function automatic void begin_block(int b);
    block = b;
    block_started = 1'b1;
    pointer_beats = block_rows[b] / 4 + 1;
    pointer_sent = 0;
    pointer_offered = -1;
    claims_received = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      claim_start[tile] = 0;
      claim_count[tile] = 0;
      gather_beats[tile] = 0;
      gather_sent[tile] = 0;
      gather_offered[tile] = -1;
      head_row[tile] = -1;
      last_row[tile] = -1;
    end
    for (int row = 0; row < MAX_ROWS; row++)
      row_done[row] = 1'b0;
    for (int row = block_rows[b] - 1; row >= 0; row--)
      if (result_port(b, row) != 0)
        head_row[result_port(b, row)] = row;
    results_received = 0;
    stream_first_ns = -1.0;
    stream_last_ns = -1.0;
    last_result_ns = -1.0;
    streamed_nnz = 0;
    hold_reached = 1'b0;
    hold_last = 1'b0;
    last_row_held = 1'b0;
    pauses_drawn = 1'b0;
    for (int port = 0; port < TILES; port++)
      pause_left[port] = 0;
  endfunction

  function automatic void abort_block();
    block_started = 1'b0;
    pointer_offered = -1;
    for (int tile = 0; tile < TILES; tile++)
      gather_offered[tile] = -1;
  endfunction

  function automatic bit block_finished();
    return block_started && results_received == block_rows[block];
  endfunction

  // beats offered by the gather engine
  function automatic logic [127:0] pointer_beat(int b, int beat);
    logic [127:0] data = '0;
    for (int lane = 0; lane < 4; lane++)
      if (4 * beat + lane <= block_rows[b])
        data[32*lane +: 32] = pointer_entry(b, 4 * beat + lane);
    return data;
  endfunction

  function automatic logic [BEAT_BITS-1:0] gather_beat(int tile, int beat);
    logic [BEAT_BITS-1:0] data;
    int position;
    int nonzero;
    for (int lane = 0; lane < LANES; lane++) begin
      position = LANES * beat + lane;
      nonzero = claim_start[tile] + position;
      if (position < claim_count[tile])
        data[64*lane +: 64] = {case_word(block_values[block] + 2 * nonzero + 1), case_word(block_values[block] + 2 * nonzero)};
      else
        data[64*lane +: 64] = {random_next(STREAM_FILL), random_next(STREAM_FILL)};
    end
    return data;
  endfunction

  // transfers seen by the gather engine and the result writer
  function automatic void take_claim(logic [63:0] data);
    int tile = claims_received;
    logic [31:0] first = claim_first(block, tile);
    logic [31:0] size = claim_size(block, tile);
    if (data[63:61] != 3'(tile) || data[31:0] != first || data[60:32] != size[28:0])
      fail($sformatf("claim %0d of block %0d: got tile %0d first %0d count %0d, expected first %0d count %0d",
                     tile, block, data[63:61], data[31:0], data[60:32], first, size));
    claim_start[tile] = int'(first - pointer_entry(block, 0));
    claim_count[tile] = int'(size);
    gather_beats[tile] = (claim_count[tile] + LANES - 1) / LANES;
    claims_received++;
  endfunction

  function automatic void take_gather(int tile);
    int left = claim_count[tile] - LANES * gather_sent[tile];
    streamed_nnz += left < LANES ? left : LANES;
    if (stream_first_ns < 0.0)
      stream_first_ns = edge_ns();
    stream_last_ns = edge_ns();
    gather_sent[tile]++;
  endfunction

  function automatic void take_result(int port, logic [63:0] data);
    logic [31:0] index = data[63:32] - block_first_row[block];
    int row;
    if (index >= 32'(block_rows[block])) begin
      fail($sformatf("port %0d: row %0d is outside block %0d (first row %0d, %0d rows)",
                     port, data[63:32], block, block_first_row[block], block_rows[block]));
      return;
    end
    row = int'(index);
    if (row_done[row]) begin
      fail($sformatf("port %0d: row %0d of block %0d delivered twice", port, row, block));
      return;
    end
    row_done[row] = 1'b1;
    results_received++;
    last_result_ns = edge_ns();
    if (port != result_port(block, row))
      fail($sformatf("row %0d of block %0d on port %0d, expected port %0d", row, block, port, result_port(block, row)));
    if (data[31:0] != result_sum(block, row))
      fail($sformatf("row %0d of block %0d on port %0d: sum %h, expected %h", row, block, port, data[31:0], result_sum(block, row)));
    if (row != head_row[port]) begin
      if (row <= last_row[port])
        fail($sformatf("port %0d: row %0d of block %0d after row %0d", port, row, block, last_row[port]));
      last_row[port] = row;
    end
  endfunction

  // clk side monitor
  // Outputs are sampled at the falling edge, where every registered output is settled,
  // and the transfers found there take place at the next rising edge.
  bit checks_on = 1'b0;
  bit previous_claim_waiting = 1'b0;
  logic [63:0] previous_claim_data = '0;
  logic [TILES-1:0] previous_result_waiting = '0;
  logic [TILES*64-1:0] previous_result_data = '0;
  int stall_cycles = 0;

  // Rising clk edges since rst_n last fell. The outputs sampled before edge reset_edges + 1 decide
  // the transfers of that edge, and the ports are in reset from edge CORE_QUIET_EDGE on.
  localparam int CORE_QUIET_EDGE = 4;
  localparam int RESET_WINDOW = 64;
  localparam int MEASURE_EDGES = 16;
  int reset_edges = RESET_WINDOW;
  int loud_edge = 0;
  logic [MEASURE_EDGES:0] claim_edges = '0;

  always @(negedge rst_n) begin
    abort_block();
    reset_edges = 0;
    loud_edge = 0;
    claim_edges = '0;
  end

  always @(posedge clk)
    if (reset_edges < RESET_WINDOW)
      reset_edges++;

  function automatic string after_reset();
    if (reset_edges >= RESET_WINDOW)
      return "";
    return $sformatf(" at rising edge %0d after rst_n fell", reset_edges + 1);
  endfunction

  always @(negedge clk) begin
    bit moved;
    bit pointer_open;
    bit claim_open;
    bit results_open;

    moved = 1'b0;

    // outputs after the fall of rst_n, for the reset tests
    if (reset_edges < MEASURE_EDGES) begin
      if (ptr_ready || claim_valid || gather_ready != '0 || result_valid != '0)
        loud_edge = reset_edges + 1;
      if (claim_valid && claim_ready)
        claim_edges[reset_edges + 1] = 1'b1;
    end

    if (reset_edges < CORE_QUIET_EDGE - 1) begin
      previous_claim_waiting = 1'b0;
      previous_result_waiting = '0;
    end else if (checks_on) begin
      pointer_open = block_started && pointer_sent < pointer_beats;
      claim_open = block_started && pointer_sent == pointer_beats && claims_received < TILES;
      results_open = block_started && results_received < block_rows[block];

      // outputs allowed
      if (ptr_ready && !pointer_open)
        fail($sformatf("ptr_ready high with no pointer beat due (ptr_valid %0b)%s", ptr_valid, after_reset()));
      if (claim_valid && claim_ready && !claim_open)
        fail({"claim transferred with no claim due", after_reset()});
      else if (claim_valid && !claim_open)
        fail({"claim_valid high with no claim due", after_reset()});
      for (int tile = 0; tile < TILES; tile++)
        if (gather_ready[tile] && !(block_started && gather_sent[tile] < gather_beats[tile]))
          fail($sformatf("gather_ready[%0d] high with no claimed beat left (gather_valid %0b)%s", tile, gather_valid[tile],
                         after_reset()));
      for (int port = 0; port < TILES; port++)
        if (result_valid[port] && !results_open)
          fail($sformatf("result_valid[%0d] high outside a block (%0d rows delivered)%s", port, results_received,
                         after_reset()));

      // held offers
      if (previous_claim_waiting && (!claim_valid || claim_data != previous_claim_data))
        fail("claim offer changed before it was taken");
      for (int port = 0; port < TILES; port++)
        if (previous_result_waiting[port] && (!result_valid[port] || result_data[64*port +: 64] != previous_result_data[64*port +: 64]))
          fail($sformatf("result offer on port %0d changed before it was taken", port));

      // transfers at the next rising edge
      if (ptr_valid && ptr_ready && pointer_open && !pointer_decoy) begin
        if (pointer_offered != pointer_sent)
          fail("pointer beat taken that was not offered");
        pointer_sent++;
        moved = 1'b1;
      end
      for (int tile = 0; tile < TILES; tile++)
        if (gather_valid[tile] && gather_ready[tile] && block_started && gather_sent[tile] < gather_beats[tile]) begin
          take_gather(tile);
          moved = 1'b1;
        end
      if (claim_valid && claim_ready && claim_open) begin
        take_claim(claim_data);
        moved = 1'b1;
      end
      for (int port = 0; port < TILES; port++)
        if (result_valid[port] && result_ready[port] && block_started && results_received < block_rows[block]) begin
          take_result(port, result_data[64*port +: 64]);
          moved = 1'b1;
        end

      if (hold_end && block_started && !hold_reached && results_received < block_rows[block]
          && block_rows[block] - results_received <= TILES) begin
        result_hold = '1;
        hold_reached = 1'b1;
      end
      if (hold_last && !last_row_held && block_started && results_received + 1 == block_rows[block]) begin
        result_hold = '1;
        last_row_held = 1'b1;
      end

      previous_claim_waiting = claim_valid && !claim_ready;
      previous_claim_data = claim_data;
      previous_result_waiting = result_valid & ~result_ready;
      previous_result_data = result_data;

      if (moved || !block_started || block_finished())
        stall_cycles = 0;
      else if (++stall_cycles > STALL_LIMIT)
        abandon($sformatf("block %0d stalled for %0d cycles: %0d of %0d beats, %0d claims, %0d of %0d rows",
                          block, STALL_LIMIT, pointer_sent, pointer_beats, claims_received, results_received, block_rows[block]));
    end
  end

  // gather engine and result writer
  // Every valid and ready input is held high while rst_n is low and in the first cycle after it
  // rises, so that a ready raised too early shows as a transfer.
  logic rst_n_at_edge;

  always @(posedge clk) begin
    bit hold;
    bit paused;
    rst_n_at_edge = rst_n;
    #(drive_ns);
    hold = !rst_n || !rst_n_at_edge;

    if (hold)
      ptr_valid = 1'b1;
    else if (pointer_decoy) begin
      ptr_valid = 1'b1;
      ptr_data = {random_next(STREAM_FILL), random_next(STREAM_FILL), random_next(STREAM_FILL), random_next(STREAM_FILL)};
    end else if (block_started && pointer_sent < pointer_beats) begin
      if (!(ptr_valid && pointer_offered == pointer_sent)) begin
        if ((pointer_stop >= 0 && pointer_sent >= pointer_stop) || chance(STREAM_POINTER, pointer_idle)) begin
          ptr_valid = 1'b0;
          pointer_offered = -1;
        end else begin
          ptr_data = pointer_beat(block, pointer_sent);
          ptr_valid = 1'b1;
          pointer_offered = pointer_sent;
        end
      end
    end else begin
      ptr_valid = 1'b0;
      pointer_offered = -1;
    end

    if (claim_rise > 0 && reset_edges < RESET_WINDOW)
      claim_ready = reset_edges + 1 >= claim_rise;
    else
      claim_ready = hold || !chance(STREAM_CLAIM, claim_idle);

    for (int tile = 0; tile < TILES; tile++) begin
      if (hold)
        gather_valid[tile] = 1'b1;
      else if (block_started && gather_sent[tile] < gather_beats[tile]) begin
        if (!(gather_valid[tile] && gather_offered[tile] == gather_sent[tile])) begin
          if (chance(STREAM_GATHER + tile, gather_idle[tile])) begin
            gather_valid[tile] = 1'b0;
            gather_offered[tile] = -1;
          end else begin
            gather_data[BEAT_BITS*tile +: BEAT_BITS] = gather_beat(tile, gather_sent[tile]);
            gather_valid[tile] = 1'b1;
            gather_offered[tile] = gather_sent[tile];
          end
        end
      end else begin
        gather_valid[tile] = 1'b0;
        gather_offered[tile] = -1;
      end
    end

    // Every result port pauses for a few hundred cycles early in the stream phase, so that its
    // tile fills the spine's result buffer and its own, and has to stop closing rows.
    if (result_pauses && block_started && !pauses_drawn && claims_received == TILES) begin
      pauses_drawn = 1'b1;
      for (int port = 0; port < TILES; port++) begin
        pause_delay[port] = int'(random_next(STREAM_PAUSE) % 64);
        pause_left[port] = 200 + int'(random_next(STREAM_PAUSE) % 250);
      end
    end

    for (int port = 0; port < TILES; port++) begin
      paused = 1'b0;
      if (hold_reached)
        pause_left[port] = 0;
      if (pause_left[port] > 0) begin
        if (pause_delay[port] > 0)
          pause_delay[port]--;
        else begin
          pause_left[port]--;
          paused = 1'b1;
        end
      end
      result_ready[port] = hold || (!result_hold[port] && !paused && !chance(STREAM_RESULT + port, result_stall[port]));
    end
  end

  // software on the register port
  int reg_grace = 0;
  bit register_abort = 1'b0;
  bit register_done = 1'b0;
  real request_ns = 0.0;
  int register_linger = 0;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  bit memory_test_started = 1'b0;

  // register latency, counted in rising reg_clk edges from the rise of reg_req to the rise of reg_ack
  int reg_edges = 0;
  int request_edge = 0;
  int ack_edge = 0;
  int latency_fewest = 0;
  int latency_most = 0;
  int latency_count = 0;

  always @(posedge reg_clk)
    reg_edges++;

  always @(posedge reg_ack)
    ack_edge = reg_edges;

  always @(negedge rst_n)
    memory_test_started = 1'b0;

  always @(negedge reg_rst_n) begin
    register_abort = 1'b1;
    reg_req = 1'b0;
    reg_grace = 3;
  end

  always @(negedge reg_clk) begin
    if (reg_grace > 0)
      reg_grace--;
    else if (checks_on) begin
      if (!reg_rst_n && reg_ack)
        fail("reg_ack high during a register port reset");
      if (reg_ack && !previous_ack && !reg_req && !previous_req)
        fail("reg_ack raised with no request");
      if (!reg_ack && previous_ack && reg_req && reg_rst_n)
        fail("reg_ack fell while reg_req was still high");
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
  end

  task automatic register_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, input bit immediate = 1'b0);
    int cycles = 0;
    read_data = '0;
    register_done = 1'b0;
    register_abort = 1'b0;
    if (!immediate) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_ns = $realtime;
    request_edge = reg_edges;

    while (!register_abort) begin
      @(negedge reg_clk);
      if (register_abort || reg_ack)
        break;
      if (++cycles > REGISTER_TIMEOUT)
        abandon($sformatf("no acknowledge for register %0d", address));
    end
    if (register_abort)
      return;
    read_data = reg_rdata;
    if (latency_count == 0 || ack_edge - request_edge < latency_fewest)
      latency_fewest = ack_edge - request_edge;
    if (latency_count == 0 || ack_edge - request_edge > latency_most)
      latency_most = ack_edge - request_edge;
    latency_count++;

    repeat (register_linger) begin
      @(negedge reg_clk);
      if (register_abort)
        return;
    end
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    if (register_abort)
      return;
    reg_req = 1'b0;
    cycles = 0;
    while (!register_abort) begin
      @(negedge reg_clk);
      if (register_abort || !reg_ack)
        break;
      if (++cycles > REGISTER_TIMEOUT)
        abandon($sformatf("acknowledge for register %0d stays high", address));
    end
    register_done = !register_abort;
  endtask

  task automatic write_register(logic [3:0] address, logic [31:0] data, bit immediate = 1'b0);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored, immediate);
  endtask

  task automatic read_register(logic [3:0] address, output logic [31:0] data, input bit immediate = 1'b0);
    register_access(1'b0, address, '0, data, immediate);
  endtask

  task automatic expect_register(logic [3:0] address, logic [31:0] expected, string what, bit immediate = 1'b0);
    logic [31:0] data;
    read_register(address, data, immediate);
    if (register_done && data != expected)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
    if (!register_done)
      return;
    if ((status & ~STATUS_DEFINED) != 0)
      fail($sformatf("STATUS %h has undefined bits set", status));
    if (status[DONE] && (status[ARMED] || status[ACTIVE]))
      fail($sformatf("STATUS %h shows DONE with ARMED or ACTIVE", status));
    if (memory_test_started && !status[BIST_BUSY] && !status[BIST_DONE])
      fail($sformatf("STATUS %h after an accepted BIST_START shows neither BIST_BUSY nor BIST_DONE", status));
    if (status[DONE] && block_started) begin
      if (results_received != block_rows[block])
        fail($sformatf("DONE with %0d of %0d rows of block %0d transferred", results_received, block_rows[block], block));
      for (int tile = 0; tile < TILES; tile++)
        if (gather_sent[tile] != gather_beats[tile])
          fail($sformatf("DONE with %0d of %0d beats of tile %0d taken", gather_sent[tile], gather_beats[tile], tile));
    end
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] status;
    read_status(status);
    if (register_done && (status & mask) != expected)
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, expected, mask));
  endtask

  function automatic logic [31:0] bit_mask(int position);
    return 32'h1 << position;
  endfunction

  task automatic wait_done(int b);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      if (++polls > 100000)
        abandon($sformatf("block %0d never shows DONE", b));
    end while (!status[DONE]);
    $display("block %0d done at %0.1f ns: %0d rows, %0d nonzeros, %0d cycles from START to the last row",
             b, $realtime, block_rows[b], block_nnz[b], int'((last_result_ns - start_ns) / period_ns));
    expect_register(REG_BLOCK_ROWS, 32'(block_rows[b]), "BLOCK_ROWS at DONE");
    expect_register(REG_BLOCK_FIRST_ROW, block_first_row[b], "BLOCK_FIRST_ROW at DONE");
  endtask

  // blocks
  task automatic prepare_block(int b, bit immediate = 1'b0);
    write_register(REG_ROWS, 32'(block_rows[b]), immediate);
    write_register(REG_FIRST_ROW, block_first_row[b]);
  endtask

  task automatic start_block(int b);
    if (block_started && !block_finished())
      fail($sformatf("block %0d started while block %0d is open", b, block));
    if (block_started && claims_received != TILES)
      fail($sformatf("block %0d started with %0d claims of block %0d taken", b, claims_received, block));
    begin_block(b);
    write_register(REG_CONTROL, CONTROL_START);
    start_ns = request_ns;
  endtask

  // Results are held back on every port while the last few rows of the block are due, so that
  // DONE and a refused START are seen while rows are still in flight. The ports are then opened
  // one at a time until a single row is left, which must still keep DONE low.
  task automatic check_held_end(int b, int next_block);
    while (!hold_reached && !block_finished())
      @(posedge clk);
    if (block_finished())
      return;
    repeat (100) @(posedge clk);
    expect_status(bit_mask(DONE) | bit_mask(ACTIVE) | bit_mask(ARMED), bit_mask(ACTIVE), "results held back");
    if (next_block >= 0) begin
      prepare_block(next_block);
      expect_register(REG_ROWS, 32'(block_rows[next_block]), "ROWS written while draining");
    end
    write_register(REG_CONTROL, CONTROL_START);
    expect_status(bit_mask(DONE) | bit_mask(ACTIVE) | bit_mask(START_REFUSED), bit_mask(ACTIVE) | bit_mask(START_REFUSED),
                  "START while ACTIVE");
    expect_register(REG_BLOCK_ROWS, 32'(block_rows[b]), "BLOCK_ROWS after refused START");
    expect_register(REG_BLOCK_FIRST_ROW, block_first_row[b], "BLOCK_FIRST_ROW after refused START");

    hold_last = 1'b1;
    for (int round = 0; !last_row_held && round < 64; round++)
      for (int port = 0; port < TILES && !last_row_held; port++) begin
        result_hold = ~(TILES'(1) << port);
        repeat (20) @(posedge clk);
        if (!last_row_held)
          result_hold = '1;
        @(posedge clk);
      end
    if (!last_row_held)
      fail($sformatf("block %0d: %0d of %0d rows delivered with results held back", b, results_received, block_rows[b]));
    repeat (40) @(posedge clk);
    expect_status(bit_mask(DONE) | bit_mask(ACTIVE), bit_mask(ACTIVE), "one row held back");
    result_hold = '0;
  endtask

  task automatic run_block(int b, bit immediate = 1'b0, int held_cycles = 0);
    prepare_block(b, immediate);
    if (held_cycles > 0)
      result_hold = '1;
    start_block(b);
    if (held_cycles > 0) begin
      repeat (held_cycles) @(posedge clk);
      result_hold = '0;
    end
    if (hold_end && block_rows[b] > 0)
      check_held_end(b, -1);
    wait_done(b);
  endtask

  task automatic run_all_blocks();
    for (int b = 0; b < block_count; b++)
      run_block(b);
  endtask

  task automatic core_reset(int cycles, real fall_ns = -1.0);
    @(posedge clk);
    #(fall_ns < 0.0 ? drive_ns / 2.0 : fall_ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(drive_ns / 2.0);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(int cycles);
    @(posedge reg_clk);
    #(REG_DRIVE_NS / 2.0);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(REG_DRIVE_NS / 2.0);
    reg_rst_n = 1'b1;
  endtask

  function automatic void random_traffic();
    pointer_idle = 5 + int'(random_next(STREAM_FILL) % 40);
    claim_idle = 10 + int'(random_next(STREAM_FILL) % 60);
    for (int tile = 0; tile < TILES; tile++)
      gather_idle[tile] = 3 * tile + int'(random_next(STREAM_FILL) % 50);
    for (int port = 0; port < TILES; port++)
      result_stall[port] = 5 * port + int'(random_next(STREAM_FILL) % 40);
  endfunction

  function automatic int largest_block();
    int best = 0;
    for (int b = 1; b < block_count; b++)
      if (block_rows[b] + block_nnz[b] > block_rows[best] + block_nnz[best])
        best = b;
    return best;
  endfunction

  // tests
  task automatic test_workload();
    real stream_cycles;
    real block_cycles;
    real nnz_per_cycle;
    run_block(0);
    stream_cycles = (stream_last_ns - stream_first_ns) / period_ns + 1.0;
    block_cycles = (last_result_ns - start_ns) / period_ns;
    nnz_per_cycle = real'(streamed_nnz) / stream_cycles;
    $display("FIGURE nnz_per_cycle %0.3f", nnz_per_cycle);
    $display("FIGURE stream_start_ns %0.3f", stream_first_ns);
    $display("FIGURE stream_end_ns %0.3f", stream_last_ns);
    $display("FIGURE block_nnz_per_cycle %0.3f", real'(block_nnz[0]) / block_cycles);
    $display("FIGURE cycles %0d", int'(block_cycles));
    if (streamed_nnz != block_nnz[0])
      fail($sformatf("%0d of %0d nonzeros streamed", streamed_nnz, block_nnz[0]));
    if (nnz_per_cycle < MIN_NNZ_PER_CYCLE)
      fail($sformatf("stream phase reaches %0.3f nonzeros a cycle, below %0.1f", nnz_per_cycle, MIN_NNZ_PER_CYCLE));
    for (int b = 1; b < block_count; b++)
      run_block(b);
  endtask

  task automatic test_back_to_back();
    random_traffic();
    hold_end = 1'b1;
    prepare_block(0);

    // START while ARMED
    pointer_stop = 0;
    start_block(0);
    expect_status(bit_mask(ARMED) | bit_mask(START_REFUSED), bit_mask(ARMED), "first block armed");
    write_register(REG_CONTROL, CONTROL_START);
    expect_status(bit_mask(ARMED) | bit_mask(ACTIVE) | bit_mask(START_REFUSED), bit_mask(ARMED) | bit_mask(START_REFUSED),
                  "START while ARMED");
    expect_register(REG_BLOCK_ROWS, 32'(block_rows[0]), "BLOCK_ROWS after START while ARMED");
    pointer_stop = -1;

    for (int b = 0; b < block_count; b++) begin
      if (block_rows[b] > 0)
        check_held_end(b, b + 1 < block_count ? b + 1 : -1);
      else if (b + 1 < block_count)
        prepare_block(b + 1);
      wait_done(b);
      if (b + 1 < block_count) begin
        start_block(b + 1);
        expect_status(bit_mask(START_REFUSED), '0, "START right after DONE");
      end
    end
  endtask

  task automatic test_core_reset();
    real fall_points [2] = '{0.25, 0.95};
    int load_block = largest_block();
    int stream_block = block_count > 1 ? (load_block + 1) % block_count : load_block;
    int total;
    int streamed;
    int sum;
    int idle;

    // reset in the middle of a pointer load
    prepare_block(load_block);
    pointer_stop = (block_rows[load_block] / 4 + 1) / 2;
    start_block(load_block);
    while (pointer_sent < pointer_stop)
      @(posedge clk);
    repeat (3) @(posedge clk);
    $display("core reset during the pointer load of block %0d after %0d of %0d beats", load_block, pointer_sent, pointer_beats);
    core_reset(2);
    pointer_stop = -1;
    expect_register(REG_ROWS, '0, "ROWS after core reset");
    expect_status('1, '0, "STATUS after core reset");
    expect_register(REG_BLOCK_ROWS, '0, "BLOCK_ROWS after core reset");
    run_block(stream_block, 1'b0, 400);

    // reset in the stream phase with results held back
    prepare_block(load_block);
    result_hold = '1;
    start_block(load_block);
    while (claims_received < TILES)
      @(posedge clk);
    total = 0;
    for (int tile = 0; tile < TILES; tile++)
      total += gather_beats[tile];
    idle = 0;
    streamed = 0;
    while (3 * streamed < total && idle < 200) begin
      @(posedge clk);
      sum = 0;
      for (int tile = 0; tile < TILES; tile++)
        sum += gather_sent[tile];
      idle = sum == streamed ? idle + 1 : 0;
      streamed = sum;
    end
    $display("core reset in the stream phase of block %0d after %0d of %0d beats, %0d rows out",
             load_block, streamed, total, results_received);
    core_reset(2);
    result_hold = '0;
    run_block(load_block, 1'b0, 300);

    // register write held through a long core reset
    write_register(REG_ROWS, 32'd5);
    fork
      core_reset(30);
      begin
        repeat (4) @(posedge clk);
        write_register(REG_FIRST_ROW, 32'h600D_0001);
      end
    join
    expect_register(REG_FIRST_ROW, 32'h600D_0001, "write made during core reset");
    expect_register(REG_ROWS, '0, "ROWS written before core reset");

    // reset while claims are waiting
    claim_idle = 100;
    prepare_block(stream_block);
    start_block(stream_block);
    while (!(claim_valid === 1'b1 && pointer_sent == pointer_beats))
      @(posedge clk);
    repeat (10) @(posedge clk);
    $display("core reset with claim %0d of block %0d waiting", claims_received, stream_block);
    core_reset(2);
    claim_idle = 0;
    run_block(stream_block);

    // claim held with claim_ready low through a core reset
    // claim_ready rises at a later edge, so a claim port that is still valid shows as a transfer.
    // The fall of rst_n comes early in a cycle and just before an edge.
    claim_idle = 100;
    foreach (fall_points[point])
      for (int rise = 2; rise <= 7; rise++) begin
        prepare_block(stream_block);
        start_block(stream_block);
        while (!(claim_valid === 1'b1 && pointer_sent == pointer_beats))
          @(posedge clk);
        repeat (3) @(posedge clk);
        claim_rise = rise;
        core_reset(2, fall_points[point] * period_ns);
        repeat (MEASURE_EDGES) @(posedge clk);
        $display("core reset %0.2f ns after a clk edge, claim_ready high from edge %0d: claims taken at edges %s, outputs low from edge %0d",
                 fall_points[point] * period_ns, rise, edge_list(claim_edges), loud_edge + 1);
        claim_rise = 0;
      end
    claim_idle = 0;
    run_block(stream_block);
  endtask

  function automatic string edge_list(logic [MEASURE_EDGES:0] edges);
    string text = "";
    for (int edge_number = 1; edge_number <= MEASURE_EDGES; edge_number++)
      if (edges[edge_number])
        text = {text, text == "" ? "" : " ", $sformatf("%0d", edge_number)};
    return text == "" ? "none" : text;
  endfunction

  task automatic test_register_reset();
    logic [31:0] data;
    int b = largest_block();

    // register reset during a block and during a status read
    random_traffic();
    prepare_block(b);
    start_block(b);
    while (claims_received < TILES && !block_finished())
      @(posedge clk);
    fork
      read_register(REG_STATUS, data);
      begin
        wait (reg_req === 1'b1);
        @(posedge reg_clk);
        register_reset(3);
      end
    join
    expect_register(REG_ROWS, 32'(block_rows[b]), "ROWS after register reset", 1'b1);
    expect_register(REG_BLOCK_FIRST_ROW, block_first_row[b], "BLOCK_FIRST_ROW after register reset");
    wait_done(b);

    // register reset during a write
    write_register(REG_FIRST_ROW, 32'h0000_1234);
    fork
      write_register(REG_FIRST_ROW, 32'h0000_5678);
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(posedge reg_clk);
        register_reset(2);
      end
    join
    read_register(REG_FIRST_ROW, data, 1'b1);
    if (data != 32'h0000_1234 && data != 32'h0000_5678)
      fail($sformatf("FIRST_ROW reads %h after a write cut by a register reset", data));

    // core reset at every point of a register handshake
    // The request is kept high for a while after the acknowledge, so that an acknowledge that
    // the reset cuts short shows at the port.
    register_linger = 6;
    for (int offset = 0; offset < 32; offset++) begin
      fork
        if (offset % 2 == 0)
          expect_register(REG_ID, ID_VALUE, $sformatf("ID read cut by core reset %0d cycles in", offset));
        else
          write_register(REG_FIRST_ROW, 32'h0000_0100 + offset);
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(posedge clk);
          core_reset(2);
        end
      join
      if (!register_done)
        fail($sformatf("register access cut by core reset %0d cycles in did not finish", offset));
      if (offset % 2 == 1) begin
        read_register(REG_FIRST_ROW, data);
        if (data != 0 && data != 32'h0000_0100 + offset)
          fail($sformatf("FIRST_ROW reads %h after a write cut by core reset %0d cycles in", data, offset));
      end
    end

    register_linger = 0;
    random_traffic();
    run_block(b);
    run_block(block_count > 1 ? (b + 1) % block_count : b);
  endtask

  task automatic start_memory_test();
    pointer_decoy = 1'b1;
    write_register(REG_CONTROL, CONTROL_BIST);
    memory_test_started = 1'b1;
  endtask

  task automatic finish_memory_test();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_status(status);
      if (++polls > 10000)
        abandon("memory test never finishes");
    end while (!status[BIST_DONE]);
    if (status[BIST_BUSY] || status[11:8] != 0)
      fail($sformatf("memory test ends with STATUS %h", status));
    pointer_decoy = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic test_bist();
    int b = largest_block();

    // registers after reset
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_status('1, '0, "STATUS after reset");
    expect_register(REG_ROWS, '0, "ROWS after reset");
    expect_register(REG_FIRST_ROW, '0, "FIRST_ROW after reset");
    expect_register(REG_BLOCK_ROWS, '0, "BLOCK_ROWS after reset");
    expect_register(REG_BLOCK_FIRST_ROW, '0, "BLOCK_FIRST_ROW after reset");
    write_register(REG_ROWS, 32'hFFFF_FFFF);
    expect_register(REG_ROWS, 32'h0000_07FF, "ROWS masked to 11 bits");
    write_register(REG_ROWS, 32'h8000_0805);
    expect_register(REG_ROWS, 32'h0000_0005, "ROWS masked to 11 bits");
    write_register(REG_FIRST_ROW, 32'hA5C3_5A3C);
    expect_register(REG_FIRST_ROW, 32'hA5C3_5A3C, "FIRST_ROW");
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    write_register(REG_BLOCK_ROWS, 32'h3);
    write_register(REG_BLOCK_FIRST_ROW, 32'h3);
    expect_register(REG_BLOCK_ROWS, '0, "BLOCK_ROWS after a write");
    expect_register(REG_BLOCK_FIRST_ROW, '0, "BLOCK_FIRST_ROW after a write");
    expect_register(REG_CONTROL, '0, "CONTROL");
    for (int address = 7; address < 16; address++) begin
      write_register(4'(address), 32'hFFFF_FFFF);
      expect_register(4'(address), '0, "unmapped register");
    end
    expect_status('1, '0, "STATUS after register writes");

    // memory test with a pointer beat offered throughout
    start_memory_test();
    expect_status(bit_mask(BIST_BUSY) | bit_mask(BIST_DONE) | bit_mask(BIST_REFUSED) | bit_mask(ARMED), bit_mask(BIST_BUSY),
                  "memory test started");
    write_register(REG_CONTROL, CONTROL_START);
    expect_status(bit_mask(START_REFUSED) | bit_mask(BIST_BUSY) | bit_mask(ARMED) | bit_mask(ACTIVE),
                  bit_mask(START_REFUSED) | bit_mask(BIST_BUSY), "START during memory test");
    write_register(REG_CONTROL, CONTROL_BIST);
    expect_status(bit_mask(BIST_REFUSED) | bit_mask(BIST_BUSY), bit_mask(BIST_REFUSED) | bit_mask(BIST_BUSY),
                  "BIST_START during memory test");
    finish_memory_test();
    run_block(b);
    expect_status(bit_mask(START_REFUSED) | bit_mask(BIST_REFUSED) | bit_mask(BIST_DONE),
                  bit_mask(BIST_REFUSED) | bit_mask(BIST_DONE), "first block after memory test");

    // memory test over a loaded window
    start_memory_test();
    expect_status(bit_mask(BIST_BUSY) | bit_mask(BIST_DONE) | bit_mask(BIST_REFUSED), bit_mask(BIST_BUSY),
                  "second memory test started");
    finish_memory_test();
    sweep_memory_test_end();

    // BIST_START while ARMED and while ACTIVE
    prepare_block(b);
    pointer_stop = 0;
    start_block(b);
    write_register(REG_CONTROL, CONTROL_BIST);
    expect_status(bit_mask(ARMED) | bit_mask(BIST_BUSY) | bit_mask(BIST_REFUSED), bit_mask(ARMED) | bit_mask(BIST_REFUSED),
                  "BIST_START while ARMED");
    pointer_stop = -1;
    while (claims_received < TILES)
      @(posedge clk);
    result_hold = '1;
    repeat (20) @(posedge clk);
    write_register(REG_CONTROL, CONTROL_BIST);
    expect_status(bit_mask(ACTIVE) | bit_mask(BIST_BUSY) | bit_mask(DONE), bit_mask(ACTIVE), "BIST_START while ACTIVE");
    result_hold = '0;
    wait_done(b);

    // START and BIST_START in one write
    start_memory_test();
    finish_memory_test();
    random_traffic();
    prepare_block(b);
    begin_block(b);
    write_register(REG_CONTROL, CONTROL_START | CONTROL_BIST);
    start_ns = request_ns;
    expect_status(bit_mask(BIST_BUSY) | bit_mask(BIST_REFUSED) | bit_mask(START_REFUSED), bit_mask(BIST_REFUSED),
                  "START and BIST_START together");
    wait_done(b);
    run_block(block_count > 1 ? (b + 1) % block_count : b);
  endtask

  // STATUS reads in every clk cycle around the end of the memory test
  // reg_clk runs at exactly four clk periods, so every request meets clk at the same phase and the
  // polls of one test land in one clk cycle of every four at most. The test is therefore repeated
  // with reg_clk stretched by one more clk period between BIST_START and the first read, until the
  // reads have landed in every cycle between two polls.
  task automatic sweep_memory_test_end();
    localparam int SPAN = 8192;
    bit read_at [SPAN];
    logic [31:0] status;
    real start_request_ns;
    int repeats = 1;
    int spacing = 0;
    int previous;
    int delay;
    int busy_last = -1;
    int done_first = SPAN;

    latency_count = 0;
    for (int shift = 0; shift < repeats; shift++) begin
      start_memory_test();
      start_request_ns = request_ns;
      reg_clock_delay_ns = shift * period_ns;
      previous = -1;
      do begin
        read_status(status);
        delay = int'((request_ns - start_request_ns) / period_ns);
        if (delay >= SPAN)
          abandon($sformatf("memory test still running %0d cycles after BIST_START", delay));
        read_at[delay] = 1'b1;
        if (status[BIST_BUSY] && delay > busy_last)
          busy_last = delay;
        if (status[BIST_DONE] && delay < done_first)
          done_first = delay;
        if (previous >= 0 && delay - previous > spacing)
          spacing = delay - previous;
        previous = delay;
      end while (!status[BIST_DONE]);
      if (status[BIST_BUSY] || status[11:8] != 0)
        fail($sformatf("memory test %0d ends with STATUS %h", shift, status));
      if (shift == 0)
        repeats = spacing;
    end
    pointer_decoy = 1'b0;

    for (int cycle = done_first - spacing; cycle < done_first + spacing; cycle++)
      if (cycle >= 0 && !read_at[cycle])
        fail($sformatf("no STATUS read landed %0d clk cycles after BIST_START", cycle));
    $display("memory test: BIST_BUSY last read %0d and BIST_DONE first read %0d clk cycles after BIST_START (%0d tests, polls %0d cycles apart)",
             busy_last, done_first, repeats, spacing);
    $display("register accesses of the memory tests: reg_ack rose %0d to %0d rising reg_clk edges after reg_req (%0d accesses)",
             latency_fewest, latency_most, latency_count);
    repeat (2) @(posedge clk);
  endtask

  // run
  initial begin
    string test_name;
    string case_name;
    int seed;

    seed = 1;

    for (int tile = 0; tile < TILES; tile++) begin
      claim_start[tile] = 0;
      claim_count[tile] = 0;
      gather_beats[tile] = 0;
      gather_sent[tile] = 0;
      gather_offered[tile] = -1;
      gather_idle[tile] = 0;
      result_stall[tile] = 0;
      pause_delay[tile] = 0;
      pause_left[tile] = 0;
      head_row[tile] = -1;
      last_row[tile] = -1;
    end
    if (!$value$plusargs("test=%s", test_name) || !$value$plusargs("case=%s", case_name)) begin
      abandon("+test and +case must be given");
      forever @(posedge clk);
    end
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    load_case(case_name);
    if (stopping)
      forever @(posedge clk);

    // power-on reset
    repeat (24) @(posedge clk);
    checks_on = 1'b1;
    repeat (16) @(posedge clk);
    #(drive_ns / 2.0);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #(REG_DRIVE_NS / 2.0);
    reg_rst_n = 1'b1;

    case (test_name)
      "workload": test_workload();
      "random": begin
        random_traffic();
        result_pauses = 1'b1;
        hold_end = 1'b1;
        run_all_blocks();
      end
      "edges": begin
        hold_end = 1'b1;
        run_all_blocks();
      end
      "b2b": test_back_to_back();
      "core_reset": test_core_reset();
      "register_reset": test_register_reset();
      "bist": test_bist();
      "fp_special": run_all_blocks();
      "plain": begin
        expect_register(REG_ID, ID_VALUE, "ID");
        run_all_blocks();
      end
      default: begin
        abandon({"unknown test ", test_name});
        forever @(posedge clk);
      end
    endcase

    repeat (50) @(posedge clk);
    if (block_started && !block_finished())
      fail($sformatf("block %0d ends with %0d of %0d rows", block, results_received, block_rows[block]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    real limit_us;
    limit_us = 2000.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    abandon($sformatf("watchdog: run still going after %0.1f us", limit_us));
  end

endmodule
