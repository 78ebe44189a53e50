module tile_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_add,
  input  logic [1:0]  read_slot,
  input  logic [1:0]  read_bank,
  input  logic        step_valid,
  input  logic        before_present,
  input  logic        after_present,
  input  logic        before_add,
  input  logic [1:0]  before_slot,
  input  logic [1:0]  row_bank,
  input  logic        closing,
  input  logic [2:0]  close_info,
  input  logic [31:0] before_sum,
  input  logic [31:0] after_sum,
  output logic        reduce_valid,
  output logic [2:0]  reduce_info,
  output logic [31:0] reduce_slots [orinoco_pkg::ACC_SLOTS]
);

  localparam int STAGES = orinoco_pkg::ADD_STAGES;
  localparam int SLOTS = orinoco_pkg::ACC_SLOTS;
  localparam int BANKS = 4;

  // rows take the banks in turn. a row's last add lands ADD_STAGES cycles after it closes, and its
  // bank is taken again at the earliest three closes later, which four banks allow for up to three stages.
  if (STAGES > 3) begin : g_stage_check
    $error("accumulator banks assume at most three adder stages");
  end

  logic        add_issue;
  logic        assign_before;
  logic        assign_after;
  logic [1:0]  next_bank;
  logic [31:0] slot_value;
  logic [31:0] add_sum;

  assign add_issue = step_valid && before_present && before_add;
  assign assign_before = step_valid && before_present && !before_add;
  assign assign_after = step_valid && closing && after_present;
  assign next_bank = row_bank + 2'd1;

  // add pipeline tracking
  logic [STAGES-1:0] add_valid;
  logic [1:0]        add_bank [STAGES];
  logic [1:0]        add_slot [STAGES];
  logic [STAGES-1:0] add_closing;
  logic              write_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= '0;
    end else begin
      add_valid <= {add_valid[STAGES-2:0], add_issue};
    end
  end

  always_ff @(posedge clk) begin
    add_bank[0] <= row_bank;
    add_slot[0] <= before_slot;
    add_closing[0] <= closing;
    for (int i = 1; i < STAGES; i++) begin
      add_bank[i] <= add_bank[i - 1];
      add_slot[i] <= add_slot[i - 1];
      add_closing[i] <= add_closing[i - 1];
    end
  end

  // the add of a closing step is forwarded to the reduction and never written back
  assign write_back = add_valid[STAGES-1] && !add_closing[STAGES-1];

  // slot storage
  logic        slot_clk;
  logic [31:0] slots [BANKS][SLOTS];
  logic [SLOTS-1:0] used [BANKS];

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (read_add || step_valid || add_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // The slot for the next step's add is read a cycle early, so an add result that lands in
  // this cycle is forwarded. An assignment never lands on that slot, as checked below.
  logic        read_landing;
  logic [31:0] read_value;

  assign read_landing = write_back && add_bank[STAGES-1] == read_bank && add_slot[STAGES-1] == read_slot;
  assign read_value = read_landing ? add_sum : slots[read_bank][read_slot];

  always_ff @(posedge slot_clk) begin
    slot_value <= read_value;
  end

  fp32_add u_add (
    .clk (slot_clk),
    .a   (slot_value),
    .b   (before_sum),
    .sum (add_sum)
  );

  always_ff @(posedge slot_clk) begin
    if (write_back) begin
      slots[add_bank[STAGES-1]][add_slot[STAGES-1]] <= add_sum;
    end
    if (assign_before) begin
      slots[row_bank][before_slot] <= before_sum;
    end
    if (assign_after) begin
      slots[next_bank][0] <= after_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        used[bank] <= '0;
      end
    end else begin
      if (step_valid && before_present) begin
        used[row_bank][before_slot] <= 1'b1;
      end
      if (step_valid && closing) begin
        used[next_bank] <= {{(SLOTS - 1){1'b0}}, after_present};
      end
    end
  end

  // closed rows wait for their last add
  logic [STAGES-1:0] close_valid;
  logic [1:0]        close_bank [STAGES];
  logic [2:0]        close_info_delayed [STAGES];
  logic [STAGES-1:0] close_forward;
  logic [1:0]        close_slot [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= '0;
      reduce_valid <= 1'b0;
    end else begin
      close_valid <= {close_valid[STAGES-2:0], step_valid && closing};
      reduce_valid <= close_valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    close_bank[0] <= row_bank;
    close_info_delayed[0] <= close_info;
    close_forward[0] <= add_issue;
    close_slot[0] <= before_slot;
    for (int i = 1; i < STAGES; i++) begin
      close_bank[i] <= close_bank[i - 1];
      close_info_delayed[i] <= close_info_delayed[i - 1];
      close_forward[i] <= close_forward[i - 1];
      close_slot[i] <= close_slot[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    reduce_info <= close_info_delayed[STAGES-1];
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (close_forward[STAGES-1] && close_slot[STAGES-1] == 2'(slot)) begin
        reduce_slots[slot] <= add_sum;
      end else if (used[close_bank[STAGES-1]][slot]) begin
        reduce_slots[slot] <= slots[close_bank[STAGES-1]][slot];
      end else begin
        reduce_slots[slot] <= orinoco_pkg::FP32_NEG_ZERO;
      end
    end
  end

  // checks wait for a reset of eight cycles, because the flops of a netlist run start random
  // and the reset pipeline can pulse before the real reset arrives
  bit [3:0] reset_cycles = '0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write_back && assign_before && add_bank[STAGES-1] == row_bank && add_slot[STAGES-1] == before_slot))
        else $error("accumulator slot written twice");
      assert (!(read_add && assign_before && row_bank == read_bank && before_slot == read_slot))
        else $error("accumulator slot assigned in the cycle before its add");
      assert (!(read_add && assign_after && next_bank == read_bank && read_slot == 2'd0))
        else $error("accumulator slot assigned in the cycle before its add");
    end
  end

endmodule
