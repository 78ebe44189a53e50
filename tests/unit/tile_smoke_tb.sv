module tile_smoke_tb #(
  parameter int LANES = 3
) (
);

  import orinoco_pkg::*;

  localparam int MAX_WORDS = 1 << 22;
  localparam int TIMEOUT = 200000;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                work_valid = 1'b0;
  logic [2:0]          work_field = '0;
  logic [31:0]         work_data = '0;
  logic                work_split_valid;
  logic [11:0]         work_split_row;
  logic                probe_valid;
  logic [10:0]         probe_entry;
  logic                probe_data_valid = 1'b0;
  logic                rowptr_valid = 1'b0;
  logic [63:0]         rowptr_data = '0;
  logic                rowptr_credit;
  logic                gather_valid = 1'b0;
  logic [64*LANES-1:0] gather_data = '0;
  logic                gather_credit;
  logic                result_valid;
  logic [63:0]         result_data;
  logic                result_credit = 1'b0;
  logic                fixup_valid;
  logic                fixup_kind;
  logic                fixup_empty;
  logic [31:0]         fixup_value;
  logic [7:0]          scan_out;

  always #1 clk = !clk;

  orinoco_tile #(
    .LANES (LANES)
  ) u_tile (
    .clk              (clk),
    .rst_n            (rst_n),
    .work_valid       (work_valid),
    .work_field       (work_field),
    .work_data        (work_data),
    .work_split_valid (work_split_valid),
    .work_split_row   (work_split_row),
    .probe_valid      (probe_valid),
    .probe_entry      (probe_entry),
    .probe_data_valid (probe_data_valid),
    .rowptr_valid     (rowptr_valid),
    .rowptr_data      (rowptr_data),
    .rowptr_credit    (rowptr_credit),
    .gather_valid     (gather_valid),
    .gather_data      (gather_data),
    .gather_credit    (gather_credit),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_credit    (result_credit),
    .fixup_valid      (fixup_valid),
    .fixup_kind       (fixup_kind),
    .fixup_empty      (fixup_empty),
    .fixup_value      (fixup_value),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  logic [31:0] words [MAX_WORDS];
  int          cursor;
  int          passed = 0;
  int          failed = 0;
  int          stall_percent = 0;
  int          cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [31:0] take();
    take = words[cursor];
    cursor++;
  endfunction

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // window for probes
  logic [31:0] window [2048];

  initial begin
    forever begin
      @(posedge clk);
      if (probe_valid) begin
        automatic logic [10:0] entry = probe_entry;
        repeat (2) @(posedge clk);
        probe_data_valid <= 1'b1;
        rowptr_data <= {window[{entry[10:1], 1'b1}], window[{entry[10:1], 1'b0}]};
        @(posedge clk);
        probe_data_valid <= 1'b0;
      end
    end
  end

  // spine credits
  int pointer_credits = POINTER_DEPTH;
  int gather_credits = GATHER_DEPTH;
  int result_returns = 0;

  always @(posedge clk) begin
    if (rowptr_credit) pointer_credits++;
    if (gather_credit) gather_credits++;
  end

  initial begin
    forever begin
      @(posedge clk);
      result_credit <= 1'b0;
      if (result_returns > 0 && $urandom_range(99) >= stall_percent) begin
        result_returns--;
        result_credit <= 1'b1;
      end
    end
  end

  // expected outputs of the current job
  int          result_count;
  int          results_seen;
  logic [31:0] expected_rows [4096];
  logic [31:0] expected_values [4096];
  logic [2:0]  expected_head;
  logic [2:0]  expected_carry;
  logic [31:0] expected_head_value;
  logic [31:0] expected_carry_value;
  int          pieces_seen;
  int          first_beat_cycle;
  int          first_result_cycle;

  always @(posedge clk) begin
    if (result_valid) begin
      result_returns++;
      if (results_seen == 0) begin
        first_result_cycle <= cycle;
      end
      if (results_seen < result_count) begin
        check(result_data == {expected_rows[results_seen], expected_values[results_seen]},
              $sformatf("result %0d is %016x, expected %08x %08x", results_seen, result_data,
                        expected_rows[results_seen], expected_values[results_seen]));
      end else begin
        check(1'b0, $sformatf("unexpected result %016x", result_data));
      end
      results_seen++;
    end
    if (fixup_valid) begin
      pieces_seen++;
      if (fixup_kind == PIECE_HEAD) begin
        check(expected_head[0] && fixup_empty == expected_head[1] && (fixup_empty || fixup_value == expected_head_value),
              $sformatf("head piece empty %0d value %08x, expected present %0d empty %0d value %08x",
                        fixup_empty, fixup_value, expected_head[0], expected_head[1], expected_head_value));
      end else begin
        check(expected_carry[0] && fixup_empty == expected_carry[1] && (fixup_empty || fixup_value == expected_carry_value),
              $sformatf("carry piece empty %0d value %08x, expected present %0d empty %0d value %08x",
                        fixup_empty, fixup_value, expected_carry[0], expected_carry[1], expected_carry_value));
      end
    end
  end

  task automatic write_field(input logic [2:0] field, input logic [31:0] value);
    work_valid <= 1'b1;
    work_field <= field;
    work_data <= value;
    @(posedge clk);
    work_valid <= 1'b0;
  endtask

  initial begin
    string path;
    int    jobs;

    for (int i = 0; i < MAX_WORDS; i++) begin
      words[i] = '0;
    end
    if (!$value$plusargs("jobs=%s", path)) begin
      $fatal(1, "no job file given (+jobs=FILE)");
    end
    void'($value$plusargs("stall=%d", stall_percent));
    $readmemh(path, words);
    cursor = 0;
    jobs = take();
    if (jobs <= 0) begin
      $fatal(1, "job file %s holds no jobs", path);
    end

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int job = 0; job < jobs; job++) begin
      logic [31:0] rows;
      logic [31:0] nonzeros;
      logic [31:0] base;
      logic [31:0] first_row;
      logic [31:0] diagonal;
      logic [31:0] end_row;
      logic [31:0] end_nonzero;
      logic [31:0] start_row;
      int          window_size;
      int          word_count;
      int          beat_count;
      int          word_start;
      int          beat_start;
      int          start_cycle;
      int          wait_cycles;

      check(take() == LANES, "job built for another LANES value");
      rows = take();
      nonzeros = take();
      base = take();
      first_row = take();
      diagonal = take();
      end_row = take();
      end_nonzero = take();
      start_row = take();
      window_size = take();
      for (int i = 0; i < window_size; i++) begin
        window[i] = take();
      end
      word_count = take();
      word_start = cursor;
      cursor += 2 * word_count;
      beat_count = take();
      beat_start = cursor;
      cursor += 2 * LANES * beat_count;
      result_count = take();
      for (int i = 0; i < result_count; i++) begin
        expected_rows[i] = take();
        expected_values[i] = take();
      end
      expected_head[0] = take() != 0;
      expected_head[1] = take() != 0;
      expected_head_value = take();
      expected_carry[0] = take() != 0;
      expected_carry[1] = take() != 0;
      expected_carry_value = take();
      results_seen = 0;
      pieces_seen = 0;

      // search
      write_field(FIELD_BASE, base);
      write_field(FIELD_ROWS, rows);
      write_field(FIELD_NNZ, nonzeros);
      write_field(FIELD_FIRST_ROW, first_row);
      write_field(FIELD_DIAG, diagonal);
      wait_cycles = 0;
      while (!work_split_valid && wait_cycles < TIMEOUT) begin
        @(posedge clk);
        wait_cycles++;
      end
      check(work_split_valid && work_split_row == start_row[11:0],
            $sformatf("job %0d: split row %0d, expected %0d", job, work_split_row, start_row));
      @(posedge clk);

      // stream
      write_field(FIELD_END_ROW, end_row);
      write_field(FIELD_END_NNZ, end_nonzero);
      start_cycle = cycle;
      fork
        begin
          for (int i = 0; i < word_count; i++) begin
            while (pointer_credits == 0 || $urandom_range(99) < stall_percent) @(posedge clk);
            rowptr_valid <= 1'b1;
            rowptr_data <= {words[word_start + 2 * i + 1], words[word_start + 2 * i]};
            pointer_credits--;
            @(posedge clk);
            rowptr_valid <= 1'b0;
            @(posedge clk);
          end
        end
        begin
          for (int i = 0; i < beat_count; i++) begin
            while (gather_credits == 0 || $urandom_range(99) < stall_percent) @(posedge clk);
            gather_valid <= 1'b1;
            if (i == 0) begin
              first_beat_cycle = cycle;
            end
            for (int lane = 0; lane < LANES; lane++) begin
              gather_data[64*lane +: 64] <= {words[beat_start + 2 * (LANES * i + lane) + 1],
                                             words[beat_start + 2 * (LANES * i + lane)]};
            end
            gather_credits--;
            @(posedge clk);
            gather_valid <= 1'b0;
          end
        end
      join

      wait_cycles = 0;
      while ((results_seen < result_count || pieces_seen < int'(expected_head[0]) + int'(expected_carry[0]))
             && wait_cycles < TIMEOUT) begin
        @(posedge clk);
        wait_cycles++;
      end
      check(wait_cycles < TIMEOUT, $sformatf("job %0d timed out with %0d of %0d results", job, results_seen, result_count));
      if (beat_count > 8) begin
        $display("job %0d: %0d nonzeros in %0d cycles, first result %0d cycles after the first beat", job,
                 end_nonzero - (diagonal - start_row), cycle - start_cycle, first_result_cycle - first_beat_cycle);
      end
      repeat (40) @(posedge clk);
      check(results_seen == result_count && pieces_seen == int'(expected_head[0]) + int'(expected_carry[0]),
            $sformatf("job %0d: %0d results and %0d pieces after the drain", job, results_seen, pieces_seen));
    end

    $display("tile_smoke: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tile smoke bench failed");
    end
    $finish;
  end

endmodule
