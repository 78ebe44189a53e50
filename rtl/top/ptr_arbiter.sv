module ptr_arbiter
  import orinoco_pkg::*;
#(
  parameter logic [TILES-1:0] OUTER_TILES = 8'b1001_1001
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic [TILES-1:0]                 probe_valid,
  input  logic [TILES-1:0][ENTRY_BITS-1:0] probe_entry,
  output logic [TILES-1:0]                 probe_data_valid,
  output logic [TILES-1:0]                 rowptr_valid,
  output logic [TILES-1:0][63:0]           rowptr_data,
  input  logic [TILES-1:0]                 rowptr_credit,
  input  logic [TILES-1:0]                 run_valid,
  input  logic [ENTRY_BITS-2:0]            run_first_word,
  input  logic [ENTRY_BITS-2:0]            run_last_word,
  input  logic                             run_empty,
  input  logic                             read_request,
  input  logic [ENTRY_BITS-2:0]            read_word_index,
  output logic                             read_valid,
  output logic [63:0]                      read_word,
  input  logic                             write_valid,
  input  logic                             write_odd,
  input  logic [7:0]                       write_address,
  input  logic [127:0]                     write_data,
  output logic [BANKS-1:0]                 bank_enable,
  output logic [BANKS-1:0]                 bank_write,
  output logic [BANKS-1:0][7:0]            bank_address,
  output logic [BANKS-1:0][63:0]           bank_write_data,
  input  logic [BANKS-1:0][63:0]           bank_read_data
);

  localparam int WORD_BITS = ENTRY_BITS - 1;
  localparam int CREDIT_BITS = $clog2(POINTER_DEPTH + 1);

  // repeaters toward the outer tiles
  logic [TILES-1:0]      probe_in_valid;
  logic [ENTRY_BITS-1:0] probe_in_entry [TILES];
  logic [TILES-1:0]      credit_in;
  logic [TILES-1:0]      return_probe;
  logic [TILES-1:0]      return_stream;
  logic [63:0]           return_data [TILES];

  for (genvar tile = 0; tile < TILES; tile++) begin : g_repeater
    if (OUTER_TILES[tile]) begin : g_outer
      logic                  probe_valid_stage;
      logic [ENTRY_BITS-1:0] probe_entry_stage;
      logic                  credit_stage;
      logic                  probe_return_stage;
      logic                  stream_return_stage;
      logic [63:0]           data_return_stage;

      always_ff @(posedge clk) begin
        if (reset) begin
          probe_valid_stage <= 1'b0;
          credit_stage <= 1'b0;
          probe_return_stage <= 1'b0;
          stream_return_stage <= 1'b0;
        end else begin
          probe_valid_stage <= probe_valid[tile];
          credit_stage <= rowptr_credit[tile];
          probe_return_stage <= return_probe[tile];
          stream_return_stage <= return_stream[tile];
        end
        probe_entry_stage <= probe_entry[tile];
        data_return_stage <= return_data[tile];
      end

      assign probe_in_valid[tile] = probe_valid_stage;
      assign probe_in_entry[tile] = probe_entry_stage;
      assign credit_in[tile] = credit_stage;
      assign probe_data_valid[tile] = probe_return_stage;
      assign rowptr_valid[tile] = stream_return_stage;
      assign rowptr_data[tile] = data_return_stage;
    end else begin : g_inner
      assign probe_in_valid[tile] = probe_valid[tile];
      assign probe_in_entry[tile] = probe_entry[tile];
      assign credit_in[tile] = rowptr_credit[tile];
      assign probe_data_valid[tile] = return_probe[tile];
      assign rowptr_valid[tile] = return_stream[tile];
      assign rowptr_data[tile] = return_data[tile];
    end
  end

  // probe capture, edge 1
  logic [TILES-1:0] pending;
  logic [BANKS-1:0] pending_bank [TILES];
  logic [7:0]       pending_address [TILES];
  logic [TILES-1:0] probe_grant;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (reset) begin
        pending[tile] <= 1'b0;
      end else begin
        pending[tile] <= probe_in_valid[tile] || (pending[tile] && !probe_grant[tile]);
      end
      if (probe_in_valid[tile]) begin
        pending_bank[tile] <= BANKS'(1) << probe_in_entry[tile][2:1];
        pending_address[tile] <= probe_in_entry[tile][ENTRY_BITS-1:3];
      end
    end
  end

  // stream state per tile
  logic [TILES-1:0]       streaming;
  logic [WORD_BITS-1:0]   next_word [TILES];
  logic [WORD_BITS-1:0]   last_word [TILES];
  logic [CREDIT_BITS-1:0] credits [TILES];
  logic [TILES-1:0]       stream_grant;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (reset) begin
        streaming[tile] <= 1'b0;
        credits[tile] <= CREDIT_BITS'(POINTER_DEPTH);
      end else begin
        if (run_valid[tile]) begin
          streaming[tile] <= !run_empty;
        end else if (stream_grant[tile] && next_word[tile] == last_word[tile]) begin
          streaming[tile] <= 1'b0;
        end
        credits[tile] <= credits[tile] - CREDIT_BITS'(stream_grant[tile])
                       + CREDIT_BITS'(credit_in[tile]);
      end
      if (run_valid[tile]) begin
        next_word[tile] <= run_first_word;
        last_word[tile] <= run_last_word;
      end else if (stream_grant[tile]) begin
        next_word[tile] <= next_word[tile] + 1'b1;
      end
    end
  end

  // stream turns
  // In cycle c bank b serves tile ((b - c / 2) mod 4) + 4 (c mod 2), so a tile
  // has a turn every second cycle, at bank (t + c / 2) mod 4. Whether it can
  // use the turn is settled in the cycle before, in which it cannot be granted,
  // so only a credit or a new run can change its state in between.
  logic [2:0]       rotation;
  logic [2:0]       rotation_next;
  logic [TILES-1:0] stream_ready;
  logic [TILES-1:0] stream_ready_next;

  assign rotation_next = rotation + 1'b1;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (run_valid[tile]) begin
        stream_ready_next[tile] = !run_empty
                                && run_first_word[1:0] == 2'(tile + 32'(rotation_next[2:1]));
      end else begin
        stream_ready_next[tile] = streaming[tile]
                                && next_word[tile][1:0] == 2'(tile + 32'(rotation_next[2:1]));
      end
      stream_ready_next[tile] = stream_ready_next[tile]
                              && rotation_next[0] == (tile >= BANKS)
                              && (credits[tile] != 0 || credit_in[tile]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotation <= '0;
      stream_ready <= '0;
    end else begin
      rotation <= rotation_next;
      stream_ready <= stream_ready_next;
    end
  end

  // bank requests
  logic [TILES-1:0] probe_request [BANKS];
  logic [TILES-1:0] probe_winner [BANKS];
  logic [TILES-1:0] probe_after [BANKS];
  logic [TILES-1:0] stream_request [BANKS];
  logic [BANKS-1:0] probe_found;
  logic [BANKS-1:0] stream_found;
  logic [BANKS-1:0] write_hit;
  logic [BANKS-1:0] read_hit;
  logic [BANKS-1:0] grant_read;
  logic [BANKS-1:0] grant_stream;
  logic [BANKS-1:0] grant_probe;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [TILES-1:0] probe_later;

    always_comb begin
      write_hit[bank] = write_valid && write_odd == bank[1];
      read_hit[bank] = read_request && read_word_index[1:0] == bank[1:0];

      for (int tile = 0; tile < TILES; tile++) begin
        probe_request[bank][tile] = pending[tile] && pending_bank[tile][bank];
        stream_request[bank][tile] = stream_ready[tile] && next_word[tile][1:0] == bank[1:0];
      end
      stream_found[bank] = |stream_request[bank];

      // round robin, starting after the tile served last
      probe_later = probe_request[bank] & probe_after[bank];
      probe_found[bank] = |probe_request[bank];
      if (|probe_later) begin
        probe_winner[bank] = probe_later & ~above_any(probe_later);
      end else begin
        probe_winner[bank] = probe_request[bank] & ~above_any(probe_request[bank]);
      end

      // priority: load, distributor read, stream, probe
      grant_read[bank] = !write_hit[bank] && read_hit[bank];
      grant_stream[bank] = !write_hit[bank] && !read_hit[bank] && stream_found[bank];
      grant_probe[bank] = !write_hit[bank] && !read_hit[bank] && !stream_found[bank]
                        && probe_found[bank];
    end

    // bank port, sampled at edge 2
    always_comb begin
      bank_enable[bank] = write_hit[bank] || read_hit[bank] || stream_found[bank]
                        || probe_found[bank];
      bank_write[bank] = write_hit[bank];
      bank_write_data[bank] = bank[0] ? write_data[127:64] : write_data[63:0];
      if (write_hit[bank]) begin
        bank_address[bank] = write_address;
      end else if (read_hit[bank]) begin
        bank_address[bank] = read_word_index[WORD_BITS-1:2];
      end else if (stream_found[bank]) begin
        bank_address[bank] = '0;
        for (int tile = 0; tile < TILES; tile++) begin
          bank_address[bank] = bank_address[bank]
                             | (next_word[tile][WORD_BITS-1:2] & {8{stream_request[bank][tile]}});
        end
      end else begin
        bank_address[bank] = '0;
        for (int tile = 0; tile < TILES; tile++) begin
          bank_address[bank] = bank_address[bank]
                             | (pending_address[tile] & {8{probe_winner[bank][tile]}});
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        probe_after[bank] <= '0;
      end else if (grant_probe[bank]) begin
        probe_after[bank] <= above_any(probe_winner[bank]);
      end
    end
  end

  always_comb begin
    stream_grant = '0;
    probe_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (grant_stream[bank]) begin
        stream_grant = stream_grant | stream_request[bank];
      end
      if (grant_probe[bank]) begin
        probe_grant = probe_grant | probe_winner[bank];
      end
    end
  end

  // bank select for the read registers, edge 2
  logic [BANKS-1:0] select [TILES];
  logic [TILES-1:0] select_probe;
  logic [TILES-1:0] select_stream;
  logic [BANKS-1:0] read_select;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        select[tile][bank] <= !reset
                           && ((grant_probe[bank] && probe_winner[bank][tile])
                            || (grant_stream[bank] && stream_request[bank][tile]));
      end
    end
    if (reset) begin
      select_probe <= '0;
      select_stream <= '0;
      read_select <= '0;
    end else begin
      select_probe <= probe_grant;
      select_stream <= stream_grant;
      read_select <= grant_read;
    end
  end

  // Read registers beside the banks, edge 3. This cycle carries the macro
  // access, the wire from the bank and the bank-select multiplexer.
  logic [63:0] bank_word [BANKS];
  logic [63:0] selected_word [TILES];
  logic [63:0] read_selected;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_word
    assign bank_word[bank] = bank_read_data[bank];
  end

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      selected_word[tile] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        selected_word[tile] = selected_word[tile] | (bank_word[bank] & {64{select[tile][bank]}});
      end
    end
    read_selected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_selected = read_selected | (bank_word[bank] & {64{read_select[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_probe <= '0;
      return_stream <= '0;
      read_valid <= 1'b0;
    end else begin
      return_probe <= select_probe;
      return_stream <= select_stream;
      read_valid <= |read_select;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      return_data[tile] <= selected_word[tile];
    end
    read_word <= read_selected;
  end

  // A probe alone on its bank is granted in its first cycle at the arbiter,
  // so its data leaves two cycles later, three through a repeater.
  logic [TILES-1:0] probe_alone;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      probe_alone[tile] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pending_bank[tile][bank]) begin
          probe_alone[tile] = pending[tile] && probe_request[bank] == (TILES'(1) << tile);
        end
      end
    end
  end

  // The round trip is checked once a reset of at least eight cycles has been seen. The
  // flops of a netlist run start random, so the reset pipeline can pulse before the real
  // reset reaches the arbiter.
  bit [3:0] reset_cycles = '0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_round_trip
    localparam int RETURN_CYCLES = OUTER_TILES[tile] ? 3 : 2;
    assert property (@(posedge clk) disable iff (reset || !reset_seen)
      $past(probe_alone[tile], RETURN_CYCLES) -> probe_data_valid[tile]);
  end

  // bit t is set when a bit below t is set
  function automatic logic [TILES-1:0] above_any(input logic [TILES-1:0] tiles);
    logic [TILES-1:0] below;
    below[0] = 1'b0;
    for (int tile = 1; tile < TILES; tile++) begin
      below[tile] = below[tile - 1] || tiles[tile - 1];
    end
    return below;
  endfunction

endmodule
