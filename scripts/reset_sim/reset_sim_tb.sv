`timescale 1ns / 1ps

module reset_sim_tb;

  localparam int TILES = 8;
  localparam int LANES = 3;
  localparam int BEAT_BITS = 64 * LANES;
  localparam int SCAN_CHAINS = 81;
  localparam real REG_PHASE_NS = 0.37;
  localparam real REG_DRIVE_NS = 0.8;

  // Both resets are held for 24 clk cycles (six reg_clk cycles). The core
  // outputs are checked from 64 cycles after rst_n rises, which covers the
  // two synchronizer stages, the 32-cycle stretch and a reset pipeline of up
  // to 16 stages with margin.
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 64;
  localparam int IDLE_CYCLES = 200;
  localparam int REGISTER_TIMEOUT = 2000;
  localparam int SIMULATION_LIMIT_NS = 100000;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_ROWS = 4'd1;
  localparam logic [3:0] REG_FIRST_ROW = 4'd2;
  localparam logic [3:0] REG_STATUS = 4'd4;
  localparam logic [31:0] ID_VALUE = 32'h5350_0803;
  localparam logic [31:0] ROWS_VALUE = 32'h0000_05A5;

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
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .gather_valid (gather_valid),
    .gather_ready (gather_ready),
    .gather_data  (gather_data),
    .ptr_valid    (ptr_valid),
    .ptr_ready    (ptr_ready),
    .ptr_data     (ptr_data),
    .claim_valid  (claim_valid),
    .claim_ready  (claim_ready),
    .claim_data   (claim_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  always #0.5 clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #2.0 reg_clk = ~reg_clk;
  end

  // output checks
  // Each output is sampled at every falling clk edge. Core outputs count from
  // core_window on and register port outputs from register_window on.
  localparam int OUTPUTS = 7;
  localparam int CORE_OUTPUTS = 5;

  string output_name [OUTPUTS] = '{"gather_ready", "ptr_ready", "claim_valid", "result_valid",
                                   "scan_out", "reg_ack", "reg_rdata"};
  int    samples [OUTPUTS];
  int    unknown_samples [OUTPUTS];
  real   first_unknown_ns [OUTPUTS];
  real   last_unknown_ns [OUTPUTS];
  logic  core_window = 1'b0;
  logic  register_window = 1'b0;
  logic  [OUTPUTS-1:0] unknown;
  int    failures = 0;

  always_comb begin
    unknown[0] = $isunknown(gather_ready);
    unknown[1] = $isunknown(ptr_ready);
    unknown[2] = $isunknown(claim_valid);
    unknown[3] = $isunknown(result_valid);
    unknown[4] = $isunknown(scan_out);
    unknown[5] = $isunknown(reg_ack);
    unknown[6] = $isunknown(reg_rdata);
  end

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown_samples[index] = 0;
      first_unknown_ns[index] = -1.0;
      last_unknown_ns[index] = -1.0;
    end
  end

  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        last_unknown_ns[index] = $realtime;
      end
      if (index < CORE_OUTPUTS ? core_window : register_window) begin
        samples[index]++;
        if (unknown[index]) begin
          unknown_samples[index]++;
          if (first_unknown_ns[index] < 0.0) begin
            first_unknown_ns[index] = $realtime;
          end
        end
      end
    end
  end

  // traffic inputs
  // With +busy_reset the valid and ready inputs are high through the reset
  // and the first cycle after it, otherwise they stay low. A high ready can
  // flush an unreset register that a low one leaves unknown, and the other
  // way round, so the runner does both.
  task automatic drive_traffic(input logic level);
    gather_valid = {TILES{level}};
    ptr_valid = level;
    claim_ready = level;
    result_ready = {TILES{level}};
    for (int word = 0; word < TILES * BEAT_BITS / 32; word++) begin
      gather_data[word*32 +: 32] = $urandom;
    end
    for (int word = 0; word < 4; word++) begin
      ptr_data[word*32 +: 32] = $urandom;
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      scan_in[chain] = $urandom % 2;
    end
  endtask

  // register access
  task automatic register_access(input logic write, input logic [3:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;

    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        $display("reset_sim: no acknowledge for register %0d within %0d reg_clk cycles", address, REGISTER_TIMEOUT);
        $display("reset_sim timeout");
        $finish;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;

    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        $display("reset_sim: acknowledge of register %0d stays high for %0d reg_clk cycles", address, REGISTER_TIMEOUT);
        $display("reset_sim timeout");
        $finish;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic check_read(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value === expected) begin
      $display("check %s pass %08h", name, value);
    end else begin
      $display("check %s fail %08h, expected %08h", name, value, expected);
      failures++;
    end
  endtask

  // sequence
  logic [31:0] read_data;

  initial begin
    drive_traffic($test$plusargs("busy_reset"));
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    register_window = 1'b1;
    $display("reset_sim: resets released at %0.1f ns", $realtime);

    @(posedge clk);
    #0.2;
    drive_traffic(1'b0);
  end

  initial begin
    wait (rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk);
    core_window = 1'b1;
    $display("reset_sim: core outputs checked from %0.1f ns", $realtime);
  end

  // The first access starts in the first reg_clk cycle after reg_rst_n rises,
  // while the core is still in reset, so it must be held and done after it.
  initial begin
    wait (reg_rst_n === 1'b1);
    register_access(1'b1, REG_ROWS, ROWS_VALUE, read_data);
    register_access(1'b0, REG_ROWS, '0, read_data);
    check_read("read_rows", read_data, ROWS_VALUE);
    register_access(1'b0, REG_ID, '0, read_data);
    check_read("read_id", read_data, ID_VALUE);
    register_access(1'b0, REG_STATUS, '0, read_data);
    check_read("read_status", read_data, 32'h0);
    register_access(1'b0, REG_FIRST_ROW, '0, read_data);
    check_read("read_first_row", read_data, 32'h0);

    wait (core_window === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    report();
    $finish;
  end

  initial begin
    #(SIMULATION_LIMIT_NS);
    $display("reset_sim: simulation limit of %0d ns reached", SIMULATION_LIMIT_NS);
    $display("reset_sim timeout");
    $finish;
  end

  task automatic report();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $display("check %s fail no samples", output_name[index]);
        failures++;
      end else if (unknown_samples[index] != 0) begin
        $display("check %s fail unknown in %0d of %0d samples, first at %0.1f ns, last at %0.1f ns",
                 output_name[index], unknown_samples[index], samples[index], first_unknown_ns[index],
                 last_unknown_ns[index]);
        failures++;
      end else if (last_unknown_ns[index] < 0.0) begin
        $display("check %s pass %0d samples, never unknown", output_name[index], samples[index]);
      end else begin
        $display("check %s pass %0d samples, last unknown at %0.1f ns", output_name[index], samples[index],
                 last_unknown_ns[index]);
      end
    end
    $display("reset_sim end, %0d failures", failures);
  endtask

endmodule
