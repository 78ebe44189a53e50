module reset_ctrl
  import orinoco_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  output logic             spine_reset,
  output logic [TILES-1:0] tile_rst_n,
  output logic             released,
  output logic             reg_reset
);

  // Reset is held 32 cycles past the synchronizer so that every stage of the
  // pipeline, up to 16 deep, spends at least 16 cycles in reset together.
  localparam int HOLD_CYCLES = 32;

  // core domain
  logic                 core_synced_n;
  localparam int HOLD_BITS = $clog2(HOLD_CYCLES);

  logic [HOLD_BITS-1:0] hold_count;
  logic                 hold_n;
  logic                 stage_n;

  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_synced_n)
  );

  always_ff @(posedge clk) begin
    if (!core_synced_n) begin
      hold_count <= '0;
      hold_n <= 1'b0;
    end else begin
      if (!hold_n) begin
        hold_count <= hold_count + 1'b1;
      end
      hold_n <= hold_n || (hold_count == HOLD_BITS'(HOLD_CYCLES - 1));
    end
  end

  // distribution pipeline
  always_ff @(posedge clk) begin
    stage_n <= hold_n;
    spine_reset <= !stage_n;
    tile_rst_n <= {TILES{stage_n}};
  end

  // The tiles register rst_n at their pins, so the released register rises
  // together with the last tile stage. The synchronizer output also gates it
  // directly, so the port registers clear in the first cycle after it falls.
  logic released_stage;

  always_ff @(posedge clk) begin
    released_stage <= core_synced_n && (&tile_rst_n) && !spine_reset;
  end

  assign released = released_stage && core_synced_n;

  // register clock domain
  logic reg_synced_n;

  sync_2ff u_reg_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_synced_n)
  );

  assign reg_reset = !reg_synced_n;

endmodule
