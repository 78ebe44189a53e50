module ptr_loader
  import orinoco_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  released,
  input  logic                  start_accept,
  input  logic [ENTRY_BITS-1:0] next_rows,
  input  logic                  ptr_valid,
  output logic                  ptr_ready,
  input  logic [127:0]          ptr_data,
  output logic                  armed,
  output logic                  last_beat,
  output logic                  write_valid,
  output logic                  write_odd,
  output logic [7:0]            write_address,
  output logic [127:0]          write_data,
  output logic                  load_done
);

  localparam int BEAT_BITS = ENTRY_BITS - 2;

  logic                 taken;
  logic [BEAT_BITS:0]   beats_left;
  logic [BEAT_BITS-1:0] beat_index;

  assign taken = ptr_valid && ptr_ready;
  assign last_beat = taken && beats_left == 1;

  // port and beat count
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      ptr_ready <= 1'b0;
      beats_left <= '0;
      beat_index <= '0;
    end else begin
      if (start_accept) begin
        armed <= 1'b1;
        beats_left <= (BEAT_BITS + 1)'(((ENTRY_BITS + 1)'(next_rows) + (ENTRY_BITS + 1)'(4)) >> 2);
        beat_index <= '0;
      end else if (taken) begin
        armed <= !last_beat;
        beats_left <= beats_left - 1'b1;
        beat_index <= beat_index + 1'b1;
      end
      ptr_ready <= released && (start_accept || (armed && !last_beat));
    end
  end

  // west-edge input register
  logic                 input_valid;
  logic                 input_last;
  logic [BEAT_BITS-1:0] input_index;
  logic [127:0]         input_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= taken;
      input_last <= last_beat;
    end
    input_index <= beat_index;
    input_data <= ptr_data;
  end

  // bank write, two words a beat
  logic write_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
      load_done <= 1'b0;
    end else begin
      write_valid <= input_valid;
      write_last <= input_valid && input_last;
      load_done <= write_last;
    end
    write_odd <= input_index[0];
    write_address <= input_index[BEAT_BITS-1:1];
    write_data <= input_data;
  end

endmodule
