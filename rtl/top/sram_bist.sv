module sram_bist
  import orinoco_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   start,
  output logic                   busy,
  output logic                   finished,
  output logic [BANKS-1:0]       fail,
  output logic                   test_enable,
  output logic                   test_write,
  output logic [7:0]             test_address,
  output logic [63:0]            test_write_data,
  input  logic [BANKS-1:0][63:0] read_data
);

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       paired;
  logic       descending;
  logic       inverted;
  logic       last_address;
  logic       read_step;
  logic [1:0] drain;

  assign paired = element != 0 && element != LAST_ELEMENT;
  assign descending = element == 3 || element == 4;
  assign inverted = element == 2 || element == 4;
  assign last_address = descending ? address == 8'd0 : address == 8'(BANK_WORDS - 1);
  assign read_step = element != 0 && !second;

  assign test_enable = running;
  assign test_write = !read_step;
  assign test_address = address;
  assign test_write_data = {64{(element != 0) && !inverted}};

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      running <= 1'b0;
      finished <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      drain <= '0;
    end else begin
      finished <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        running <= 1'b1;
        element <= '0;
        second <= 1'b0;
        address <= '0;
      end else if (running) begin
        if (paired && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!last_address) begin
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (element == LAST_ELEMENT) begin
            running <= 1'b0;
            drain <= 2'd2;
          end else begin
            element <= element + 1'b1;
            address <= (element == 2 || element == 3) ? 8'(BANK_WORDS - 1) : 8'd0;
          end
        end
      end else if (drain != 0) begin
        drain <= drain - 1'b1;
        // The register file registers finished, so it leads the fall of
        // busy by one cycle and STATUS shows BIST_DONE as BIST_BUSY clears.
        if (drain == 2) begin
          finished <= 1'b1;
        end
        if (drain == 1) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // compare, one cycle after the read
  logic        check;
  logic [63:0] expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      check <= 1'b0;
      fail <= '0;
    end else begin
      check <= running && read_step;
      if (start) begin
        fail <= '0;
      end else if (check) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          fail[bank] <= fail[bank] || read_data[bank] != expected;
        end
      end
    end
    expected <= {64{inverted}};
  end

endmodule
