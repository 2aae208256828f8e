// Wakeup stage: bypass register, token assembly, output queue and bank re-reads.
module srb_wakeup #(
  parameter  int QUEUE_DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 2),
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH)
) (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          gate_force,
  input  logic          head_take_any,
  input  logic          free_next,

  // BYPASS CAPTURE, DECIDED IN THIS CYCLE
  input  logic [1:0]    capture_early,    // a critical sector lands on the channel, written or not
  input  logic          capture_valid,
  input  logic          capture_channel,
  input  logic [6:0]    capture_slot,
  input  logic [255:0]  channel_data0,
  input  logic [255:0]  channel_data1,

  // PICKED WAKEUP, TABLE READ CYCLE
  input  logic          pick_fire,
  input  logic          pick_valid,
  input  logic [6:0]    pick_slot,
  input  logic [3:0]    pick_first,
  input  logic [3:0]    pick_count,
  input  logic          pick_error,
  input  logic [7:0]    pick_requester,
  input  logic [1:0]    pick_critical,
  output logic          header_read,
  output logic          waiter_read_a,
  output logic          waiter_read_b,

  // TABLE DATA, ONE CYCLE LATER
  input  logic [15:0]   header_token,
  input  logic [63:0]   waiter_data_a,
  input  logic [63:0]   waiter_data_b,
  input  logic [2:0]    join_valid,
  input  logic [20:0]   join_slots,
  input  logic [8:0]    join_positions,
  input  logic [47:0]   join_tokens,

  // RE-READ OF THE CRITICAL SECTOR
  output logic          reread_request,
  output logic [6:0]    reread_slot,
  output logic [1:0]    reread_sector,
  output logic [7:0]    reread_bank,
  input  logic          reread_grant,
  input  logic [255:0]  read_even_data,
  input  logic [255:0]  read_odd_data,

  // FREE REPORT
  input  logic          free_valid,
  input  logic [6:0]    free_slot,

  // WAKEUPS NOT YET TRANSFERRED
  output logic [COUNT_WIDTH-1:0]   inflight,
  output logic                     stage_valid,
  output logic [6:0]               stage_slot,
  output logic [QUEUE_DEPTH-1:0]   entry_valid,
  output logic [7*QUEUE_DEPTH-1:0] entry_slots,

  // WAKEUP PORT
  output logic          wake_valid,
  input  logic          wake_ready,
  output logic          wake_error,
  output logic [255:0]  wake_data,
  output logic [127:0]  wake_token,
  output logic [7:0]    wake_token_valid,
  output logic [6:0]    wake_slot,
  output logic [7:0]    wake_requester,
  output logic          wake_done
);

  logic         enable_q;
  logic         wake_clk;

  logic         bypass_valid_q;
  logic [6:0]   bypass_slot_q;
  logic [255:0] bypass_data_q;
  logic         bypass_hit;
  logic         bypass_hold;
  logic         bypass_load;
  logic         load_channel;
  logic [7:0]   pick_positions;

  logic         stage_hit_q;
  logic         stage_error_q;
  logic [7:0]   stage_positions_q;
  logic [7:0]   stage_requester_q;
  logic [1:0]   stage_critical_q;
  logic [15:0]  assembled [8];

  logic [COUNT_WIDTH-1:0] count_q;
  logic         entry_ready_q     [QUEUE_DEPTH];
  logic         entry_requested_q [QUEUE_DEPTH];
  logic         entry_error_q     [QUEUE_DEPTH];
  logic [6:0]   entry_slot_q      [QUEUE_DEPTH];
  logic [1:0]   entry_critical_q  [QUEUE_DEPTH];
  logic [7:0]   entry_requester_q [QUEUE_DEPTH];
  logic [7:0]   entry_positions_q [QUEUE_DEPTH];
  logic [127:0] entry_tokens_q    [QUEUE_DEPTH];
  logic [255:0] entry_data_q      [QUEUE_DEPTH];
  logic         entry_ready       [QUEUE_DEPTH];  // including data that arrives in this cycle
  logic         entry_requested   [QUEUE_DEPTH];  // including a grant in this cycle
  logic [255:0] entry_data        [QUEUE_DEPTH];
  logic         push;
  logic         pop;

  logic         reread_found;
  logic [INDEX_WIDTH-1:0] reread_entry;
  logic [INDEX_WIDTH-1:0] request_entry_q;
  logic         tag1_valid_q;
  logic [INDEX_WIDTH-1:0] tag1_entry_q;
  logic         tag1_odd_q;
  logic         tag2_valid_q;
  logic [INDEX_WIDTH-1:0] tag2_entry_q;
  logic         tag2_odd_q;
  logic [255:0] reread_data;

  // WAKE GATE
  always_ff @(posedge core_clk) begin
    enable_q <= head_take_any || pick_fire || pick_valid || stage_valid || (count_q != '0)
                || tag1_valid_q || tag2_valid_q || free_next || gate_force || !rst_n;
  end

  srb_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (wake_clk)
  );

  // TABLE READS FOR THE PICKED RANGE
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      pick_positions[position] = (4'(position) >= pick_first) && (4'(position) < pick_count);
    end
  end

  assign header_read   = pick_valid && pick_positions[0];
  assign waiter_read_a = pick_valid && |(pick_positions & 8'b1010_1010);
  assign waiter_read_b = pick_valid && |(pick_positions & 8'b0101_0100);
  assign bypass_hit    = bypass_valid_q && (bypass_slot_q == pick_slot) && !pick_error;

  // BYPASS REGISTER
  // A hit holds the register for one more cycle, until the output queue has copied it. The data
  // loads on every landing of a critical sector, before the slot state has decided whether the
  // sector is written, to keep that decision off the 256 loads. The register is valid only when
  // the sector written is the one loaded. Otherwise the wakeup reads the sector again from its bank.
  assign bypass_hold  = pick_valid && bypass_hit;
  assign load_channel = !capture_early[0];
  assign bypass_load  = (|capture_early) && !bypass_hold;

  always_ff @(posedge wake_clk) begin
    if (!rst_n)
      bypass_valid_q <= 1'b0;
    else if (bypass_load)
      bypass_valid_q <= capture_valid && (capture_channel == load_channel);
    else if (free_valid && (free_slot == bypass_slot_q))
      bypass_valid_q <= 1'b0;
  end

  always_ff @(posedge wake_clk) begin
    if (bypass_load) begin
      bypass_slot_q <= capture_slot;
      bypass_data_q <= load_channel ? channel_data1 : channel_data0;
    end
  end

  // ASSEMBLY STAGE
  always_ff @(posedge wake_clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= pick_valid;
  end

  always_ff @(posedge wake_clk) begin
    if (pick_valid) begin
      stage_slot        <= pick_slot;
      stage_hit_q       <= bypass_hit;
      stage_error_q     <= pick_error;
      stage_positions_q <= pick_positions;
      stage_requester_q <= pick_requester;
      stage_critical_q  <= pick_critical;
    end
  end

  // A join still in the queue supplies its own position, which the macro word may lack
  always_comb begin
    assembled[0] = header_token;
    assembled[1] = waiter_data_a[15:0];
    assembled[2] = waiter_data_b[15:0];
    assembled[3] = waiter_data_a[31:16];
    assembled[4] = waiter_data_b[31:16];
    assembled[5] = waiter_data_a[47:32];
    assembled[6] = waiter_data_b[47:32];
    assembled[7] = waiter_data_a[63:48];
    for (int entry = 0; entry < 3; entry++) begin
      for (int position = 0; position < 8; position++) begin
        if (join_valid[entry] && (join_slots[entry*7 +: 7] == stage_slot)
            && (join_positions[entry*3 +: 3] == 3'(position)))
          assembled[position] = join_tokens[entry*16 +: 16];
      end
    end
  end

  // OUTPUT QUEUE
  // The pick keeps picked and untransferred wakeups at QUEUE_DEPTH at most, so a push always has room.
  // Entry 0 drives the wakeup port, and every transfer moves the entries down by one, so the
  // port is driven from registers. Re-read tags follow their entry down.
  assign push = stage_valid;
  assign pop  = wake_valid && wake_ready;

  // The synchronised reset asserts asynchronously, so wake_valid drops at once
  assign wake_valid = rst_n && entry_valid[0] && entry_ready_q[0];

  always_ff @(posedge wake_clk) begin
    if (!rst_n)
      count_q <= '0;
    else
      count_q <= count_q - COUNT_WIDTH'(pop) + COUNT_WIDTH'(push);
  end

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      logic arrives;
      arrives                = tag2_valid_q && (tag2_entry_q == INDEX_WIDTH'(entry));
      entry_ready[entry]     = entry_ready_q[entry] || arrives;
      entry_requested[entry] = entry_requested_q[entry] || (reread_grant && (request_entry_q == INDEX_WIDTH'(entry)));
      entry_data[entry]      = arrives ? reread_data : entry_data_q[entry];
    end
  end

  // NEXT ENTRIES WITH AND WITHOUT A TRANSFER
  // Both outcomes are made from registers, and the transfer selects between them in the last
  // gate, because the input delay of wake_ready leaves it little of the cycle to reach about
  // 3,300 registers.
  logic         keep_valid     [QUEUE_DEPTH];
  logic         keep_ready     [QUEUE_DEPTH];
  logic         keep_requested [QUEUE_DEPTH];
  logic         keep_load      [QUEUE_DEPTH];
  logic         move_valid     [QUEUE_DEPTH];
  logic         move_ready     [QUEUE_DEPTH];
  logic         move_requested [QUEUE_DEPTH];
  logic         move_load      [QUEUE_DEPTH];
  logic [255:0] keep_data      [QUEUE_DEPTH];
  logic [255:0] move_data      [QUEUE_DEPTH];

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      int above;
      above = (entry < QUEUE_DEPTH - 1) ? entry + 1 : entry;

      keep_load[entry]      = push && (count_q == COUNT_WIDTH'(entry));
      keep_valid[entry]     = keep_load[entry] || entry_valid[entry];
      keep_ready[entry]     = keep_load[entry] ? (stage_hit_q || stage_error_q) : entry_ready[entry];
      keep_requested[entry] = !keep_load[entry] && entry_requested[entry];
      keep_data[entry]      = (keep_load[entry] && stage_hit_q) ? bypass_data_q : entry_data[entry];

      move_load[entry] = push && (count_q == COUNT_WIDTH'(entry + 1));
      if (move_load[entry]) begin
        move_valid[entry]     = 1'b1;
        move_ready[entry]     = stage_hit_q || stage_error_q;
        move_requested[entry] = 1'b0;
      end else if (entry == QUEUE_DEPTH - 1) begin
        move_valid[entry]     = 1'b0;
        move_ready[entry]     = entry_ready_q[entry];
        move_requested[entry] = entry_requested_q[entry];
      end else begin
        move_valid[entry]     = entry_valid[above];
        move_ready[entry]     = entry_ready[above];
        move_requested[entry] = entry_requested[above];
      end
      move_data[entry] = (move_load[entry] && stage_hit_q) ? bypass_data_q : entry_data[above];
    end
  end

  // CONTROL OF EACH ENTRY
  always_ff @(posedge wake_clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (!rst_n) begin
        entry_valid[entry]       <= 1'b0;
        entry_ready_q[entry]     <= 1'b0;
        entry_requested_q[entry] <= 1'b0;
      end else begin
        entry_valid[entry]       <= pop ? move_valid[entry] : keep_valid[entry];
        entry_ready_q[entry]     <= pop ? move_ready[entry] : keep_ready[entry];
        entry_requested_q[entry] <= pop ? move_requested[entry] : keep_requested[entry];
      end
    end
  end

  // FIELDS OF EACH ENTRY
  always_ff @(posedge wake_clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      int above;
      above = (entry < QUEUE_DEPTH - 1) ? entry + 1 : entry;
      if (!rst_n) begin
        entry_error_q[entry]     <= 1'b0;
        entry_slot_q[entry]      <= '0;
        entry_critical_q[entry]  <= '0;
        entry_requester_q[entry] <= '0;
        entry_positions_q[entry] <= '0;
      end else if (pop ? move_load[entry] : keep_load[entry]) begin
        entry_error_q[entry]     <= stage_error_q;
        entry_slot_q[entry]      <= stage_slot;
        entry_critical_q[entry]  <= stage_critical_q;
        entry_requester_q[entry] <= stage_requester_q;
        entry_positions_q[entry] <= stage_positions_q;
      end else if (pop && (entry < QUEUE_DEPTH - 1)) begin
        entry_error_q[entry]     <= entry_error_q[above];
        entry_slot_q[entry]      <= entry_slot_q[above];
        entry_critical_q[entry]  <= entry_critical_q[above];
        entry_requester_q[entry] <= entry_requester_q[above];
        entry_positions_q[entry] <= entry_positions_q[above];
      end
    end
  end

  always_ff @(posedge wake_clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      int above;
      above = (entry < QUEUE_DEPTH - 1) ? entry + 1 : entry;
      if (pop ? move_load[entry] : keep_load[entry])
        entry_tokens_q[entry] <= {assembled[7], assembled[6], assembled[5], assembled[4],
                                  assembled[3], assembled[2], assembled[1], assembled[0]};
      else if (pop && (entry < QUEUE_DEPTH - 1))
        entry_tokens_q[entry] <= entry_tokens_q[above];

      entry_data_q[entry] <= pop ? move_data[entry] : keep_data[entry];
    end
  end

  // RE-READ OF THE OLDEST ENTRY WITHOUT DATA
  // The request is registered, to keep the queue off the bank schedule path. The entry granted
  // in this cycle is left out of the search, as its requested flag is set only at this edge. An
  // entry without data is never entry 0 at a transfer, so its number stays positive.
  always_comb begin
    reread_found = 1'b0;
    reread_entry = '0;
    for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
      if (entry_valid[entry] && !entry_ready_q[entry] && !entry_requested[entry]) begin
        reread_found = 1'b1;
        reread_entry = INDEX_WIDTH'(entry);
      end
    end
  end

  always_ff @(posedge wake_clk) begin
    if (!rst_n)
      reread_request <= 1'b0;
    else
      reread_request <= reread_found;
  end

  always_ff @(posedge wake_clk) begin
    request_entry_q <= reread_entry - INDEX_WIDTH'(pop);
    reread_slot     <= entry_slot_q[reread_entry];
    reread_sector   <= entry_critical_q[reread_entry];
    reread_bank     <= 8'd1 << {entry_slot_q[reread_entry][0], entry_critical_q[reread_entry]};
  end

  always_ff @(posedge wake_clk) begin
    if (!rst_n) begin
      tag1_valid_q <= 1'b0;
      tag2_valid_q <= 1'b0;
    end else begin
      tag1_valid_q <= reread_request && reread_grant;
      tag2_valid_q <= tag1_valid_q;
    end
  end

  always_ff @(posedge wake_clk) begin
    tag1_entry_q <= request_entry_q - INDEX_WIDTH'(pop);
    tag2_entry_q <= tag1_entry_q - INDEX_WIDTH'(pop);
    tag1_odd_q   <= reread_sector[0];
    tag2_odd_q   <= tag1_odd_q;
  end

  assign reread_data = tag2_odd_q ? read_odd_data : read_even_data;

  // PORT
  assign wake_error       = entry_error_q[0];
  assign wake_data        = entry_data_q[0];
  assign wake_token       = entry_tokens_q[0];
  assign wake_token_valid = entry_positions_q[0];
  assign wake_slot        = entry_slot_q[0];
  assign wake_requester   = entry_requester_q[0];

  always_ff @(posedge wake_clk) begin
    if (!rst_n)
      wake_done <= 1'b0;
    else
      wake_done <= pop;
  end

  // STATUS FOR THE PICK AND THE FREE CHECK
  assign inflight = COUNT_WIDTH'(stage_valid) + count_q;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_slots[entry*7 +: 7] = entry_slot_q[entry];
    end
  end

endmodule
