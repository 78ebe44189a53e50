module reg_file
  import orinoco_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  shell_request,
  input  logic                  shell_write,
  input  logic [3:0]            shell_address,
  input  logic [31:0]           shell_wdata,
  output logic                  core_acknowledge,
  output logic [31:0]           core_rdata,
  input  logic                  armed,
  input  logic                  last_beat,
  input  logic                  block_done,
  input  logic                  bist_busy,
  input  logic                  bist_finished,
  input  logic [BANKS-1:0]      bist_fail,
  output logic                  start_accept,
  output logic                  bist_accept,
  output logic [ENTRY_BITS-1:0] next_rows,
  output logic [ENTRY_BITS-1:0] block_rows,
  output logic [31:0]           block_first_row
);

  // request crossing
  logic request_synced;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (shell_request),
    .q   (request_synced)
  );

  // The shell holds write, address and data from before its request rises
  // until the acknowledge, so they are captured once the request is seen.
  logic        captured;
  logic        capture;
  logic        execute;
  logic        access_write;
  logic [3:0]  access_address;
  logic [31:0] access_wdata;

  assign capture = request_synced && !core_acknowledge && !captured && !reset;
  assign execute = captured && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= 1'b0;
    end else begin
      captured <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= shell_write;
      access_address <= shell_address;
      access_wdata <= shell_wdata;
    end
  end

  // The acknowledge and the read data have no core reset, so a core reset
  // never cuts a handshake short. The acknowledge clears itself once the
  // synchronized request is low.
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    core_acknowledge <= request_synced && (core_acknowledge || execute);
    if (execute) begin
      core_rdata <= read_value;
    end
  end

  // decode
  logic [ENTRY_BITS-1:0] rows_shadow;
  logic [31:0]           first_row_shadow;
  logic                  active;
  logic                  done;
  logic                  start_refused;
  logic                  bist_done;
  logic                  bist_refused;

  logic write_access;
  logic start_request;
  logic bist_request;
  logic start_allowed;

  assign write_access = execute && access_write;
  assign start_request = write_access && access_address == REG_CONTROL && access_wdata[0];
  assign bist_request = write_access && access_address == REG_CONTROL && access_wdata[1];
  assign start_allowed = !armed && !active && !bist_busy;
  assign start_accept = start_request && start_allowed;
  assign bist_accept = bist_request && start_allowed && !start_accept;

  // registers and status
  assign next_rows = rows_shadow;

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_shadow <= '0;
      first_row_shadow <= '0;
      block_rows <= '0;
      block_first_row <= '0;
      active <= 1'b0;
      done <= 1'b0;
      start_refused <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      if (write_access && access_address == REG_ROWS) begin
        rows_shadow <= access_wdata[ENTRY_BITS-1:0];
      end
      if (write_access && access_address == REG_FIRST_ROW) begin
        first_row_shadow <= access_wdata;
      end

      if (start_accept) begin
        block_rows <= rows_shadow;
        block_first_row <= first_row_shadow;
      end

      if (last_beat) begin
        active <= 1'b1;
      end else if (block_done) begin
        active <= 1'b0;
      end

      if (start_accept) begin
        done <= 1'b0;
      end else if (block_done) begin
        done <= 1'b1;
      end

      if (start_accept) begin
        start_refused <= 1'b0;
      end else if (start_request) begin
        start_refused <= 1'b1;
      end

      if (bist_accept) begin
        bist_done <= 1'b0;
      end else if (bist_finished) begin
        bist_done <= 1'b1;
      end

      if (bist_accept) begin
        bist_refused <= 1'b0;
      end else if (bist_request) begin
        bist_refused <= 1'b1;
      end
    end
  end

  // read
  logic [31:0] status;

  assign status = {20'd0, bist_fail, 1'b0, bist_refused, bist_done, bist_busy,
                   start_refused, done, active, armed};

  always_comb begin
    case (access_address)
      REG_ID: read_value = {16'h5350, 8'(TILES), 8'(LANES)};
      REG_ROWS: read_value = 32'(rows_shadow);
      REG_FIRST_ROW: read_value = first_row_shadow;
      REG_STATUS: read_value = status;
      REG_BLOCK_ROWS: read_value = 32'(block_rows);
      REG_BLOCK_FIRST_ROW: read_value = block_first_row;
      default: read_value = '0;
    endcase
  end

endmodule
