// shift-mode models of the kit cells on the scan, scan-enable and clock paths,
// written from their Liberty functions

// scan flop, QN only
module SDFHx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output QN
);

  reg state;

  always @(posedge CLK) begin
    state <= SE ? SI : D;
  end

  assign QN = !state;

endmodule

// clock gate, enable latched while CLK is low
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// buffers of every flavour, which the tree, the hold repair and the threshold swaps use
module BUFx2_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module BUFx3_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module BUFx4_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module BUFx4f_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module BUFx5_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module BUFx6f_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module BUFx8_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module BUFx10_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module BUFx12_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module BUFx12f_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module BUFx16f_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module BUFx24_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module BUFx2_ASAP7_75t_SL (input A, output Y);
  assign Y = A;
endmodule

module BUFx3_ASAP7_75t_SL (input A, output Y);
  assign Y = A;
endmodule

module BUFx4_ASAP7_75t_SL (input A, output Y);
  assign Y = A;
endmodule

module BUFx4f_ASAP7_75t_SL (input A, output Y);
  assign Y = A;
endmodule

module BUFx5_ASAP7_75t_SL (input A, output Y);
  assign Y = A;
endmodule

module BUFx6f_ASAP7_75t_SL (input A, output Y);
  assign Y = A;
endmodule

module BUFx8_ASAP7_75t_SL (input A, output Y);
  assign Y = A;
endmodule

module BUFx10_ASAP7_75t_SL (input A, output Y);
  assign Y = A;
endmodule

module BUFx12_ASAP7_75t_SL (input A, output Y);
  assign Y = A;
endmodule

module BUFx12f_ASAP7_75t_SL (input A, output Y);
  assign Y = A;
endmodule

module BUFx16f_ASAP7_75t_SL (input A, output Y);
  assign Y = A;
endmodule

module BUFx24_ASAP7_75t_SL (input A, output Y);
  assign Y = A;
endmodule

module BUFx2_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module BUFx3_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module BUFx4_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module BUFx4f_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module BUFx5_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module BUFx6f_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module BUFx8_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module BUFx10_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module BUFx12_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module BUFx12f_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module BUFx16f_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module BUFx24_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule
