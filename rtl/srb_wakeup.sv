// Wakeup stage: bypass register, token assembly, output queue and bank re-reads.
module srb_wakeup #(
  parameter  int QUEUE_DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 2)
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
  input  logic [2:0]    reread_select,    // bank of the data that arrives in this cycle
  input  logic [2047:0] bank_read_data,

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

  localparam int RING = QUEUE_DEPTH - 1;
  localparam int RING_WIDTH = $clog2(RING);
  localparam int RING_COUNT_WIDTH = $clog2(RING + 1);
  localparam logic [RING_WIDTH-1:0] RING_LAST = RING_WIDTH'(RING - 1);

  logic                        push;
  logic                        pop;
  logic                        stage_ready;
  logic [127:0]                stage_tokens;

  logic                        head_valid_q;
  logic                        head_ready_q;
  logic                        head_requested_q;
  logic                        head_error_q;
  logic [6:0]                  head_slot_q;
  logic [1:0]                  head_critical_q;
  logic [7:0]                  head_requester_q;
  logic [7:0]                  head_positions_q;
  logic [127:0]                head_tokens_q;
  logic [255:0]                head_data_q;
  logic                        head_arrives;
  logic                        head_granted;
  logic                        head_load;

  logic [RING-1:0]             ring_valid_q;
  logic [RING-1:0]             ring_ready_q;
  logic [RING-1:0]             ring_requested_q;
  logic                        ring_error_q      [RING];
  logic [6:0]                  ring_slot_q       [RING];
  logic [1:0]                  ring_critical_q   [RING];
  logic [7:0]                  ring_requester_q  [RING];
  logic [7:0]                  ring_positions_q  [RING];
  logic [127:0]                ring_tokens_q     [RING];
  logic [255:0]                ring_data_q       [RING];
  logic [RING_WIDTH-1:0]       ring_read_q;
  logic [RING_WIDTH-1:0]       ring_write_q;
  logic [RING_COUNT_WIDTH-1:0] ring_count_q;
  logic [RING-1:0]             ring_arrives;
  logic [RING-1:0]             ring_granted;
  logic                        ring_empty;
  logic                        ring_move;        // the oldest ring entry moves into the head
  logic                        ring_push;        // the assembled wakeup enters the ring

  logic                        next_valid;       // candidate for the head
  logic                        next_ready;
  logic                        next_requested;
  logic                        next_error;
  logic [6:0]                  next_slot;
  logic [1:0]                  next_critical;
  logic [7:0]                  next_requester;
  logic [7:0]                  next_positions;
  logic [127:0]                next_tokens;
  logic [255:0]                next_data;

  logic                        reread_found;
  logic                        reread_head;
  logic [RING_WIDTH-1:0]       reread_index;
  logic                        request_head_q;
  logic [RING_WIDTH-1:0]       request_index_q;
  logic                        tag1_valid_q;
  logic                        tag1_head_q;
  logic [RING_WIDTH-1:0]       tag1_index_q;
  logic                        tag2_valid_q;
  logic                        tag2_head_q;
  logic [RING_WIDTH-1:0]       tag2_index_q;
  logic [255:0]                reread_data;

  function automatic logic [RING_WIDTH-1:0] ring_next(input logic [RING_WIDTH-1:0] index);
    return (index == RING_LAST) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [RING_WIDTH-1:0] ring_offset(input logic [RING_WIDTH-1:0] index, input int offset);
    int sum;
    sum = int'(index) + offset;
    return RING_WIDTH'((sum >= RING) ? sum - RING : sum);
  endfunction

  // WAKE GATE
  always_ff @(posedge core_clk) begin
    enable_q <= head_take_any || pick_fire || pick_valid || stage_valid || head_valid_q || !ring_empty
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
  // The head register drives the wakeup port, and the wakeups behind it wait in a ring that a
  // transfer does not move, so wake_ready reaches only the head and the ring pointers. The
  // pick keeps picked and untransferred wakeups at QUEUE_DEPTH at most, so a push always has
  // room. The head is empty only while the ring is.
  assign push        = stage_valid;
  assign pop         = wake_valid && wake_ready;
  assign stage_ready = stage_hit_q || stage_error_q;
  assign stage_tokens = {assembled[7], assembled[6], assembled[5], assembled[4],
                         assembled[3], assembled[2], assembled[1], assembled[0]};

  // The synchronised reset asserts asynchronously, so wake_valid drops at once
  assign wake_valid = rst_n && head_valid_q && head_ready_q;

  // Re-read data and grants of this cycle
  assign head_arrives = tag2_valid_q && tag2_head_q;
  assign head_granted = reread_grant && request_head_q;

  always_comb begin
    for (int entry = 0; entry < RING; entry++) begin
      ring_arrives[entry] = tag2_valid_q && !tag2_head_q && (tag2_index_q == RING_WIDTH'(entry));
      ring_granted[entry] = reread_grant && !request_head_q && (request_index_q == RING_WIDTH'(entry));
    end
  end

  // Candidate for the head: the oldest ring entry, or the assembled wakeup when the ring is
  // empty. An entry that moves takes the data that arrives for it in the same cycle.
  assign ring_empty = (ring_count_q == '0);

  always_comb begin
    if (!ring_empty) begin
      next_valid     = 1'b1;
      next_ready     = ring_ready_q[ring_read_q] || ring_arrives[ring_read_q];
      next_requested = ring_requested_q[ring_read_q] || ring_granted[ring_read_q];
      next_error     = ring_error_q[ring_read_q];
      next_slot      = ring_slot_q[ring_read_q];
      next_critical  = ring_critical_q[ring_read_q];
      next_requester = ring_requester_q[ring_read_q];
      next_positions = ring_positions_q[ring_read_q];
      next_tokens    = ring_tokens_q[ring_read_q];
      next_data      = ring_arrives[ring_read_q] ? reread_data : ring_data_q[ring_read_q];
    end else begin
      next_valid     = push;
      next_ready     = stage_ready;
      next_requested = 1'b0;
      next_error     = stage_error_q;
      next_slot      = stage_slot;
      next_critical  = stage_critical_q;
      next_requester = stage_requester_q;
      next_positions = stage_positions_q;
      next_tokens    = stage_tokens;
      next_data      = bypass_data_q;
    end
  end

  // HEAD
  // The held values and the candidate are made from registers, and the transfer selects
  // between them in the last gate, because the input delay of wake_ready leaves it little of
  // the cycle.
  assign head_load = pop || !head_valid_q;

  always_ff @(posedge wake_clk) begin
    if (!rst_n) begin
      head_valid_q     <= 1'b0;
      head_ready_q     <= 1'b0;
      head_requested_q <= 1'b0;
      head_error_q     <= 1'b0;
      head_slot_q      <= '0;
      head_critical_q  <= '0;
      head_requester_q <= '0;
      head_positions_q <= '0;
    end else if (head_load) begin
      head_valid_q     <= next_valid;
      head_ready_q     <= next_valid && next_ready;
      head_requested_q <= next_valid && next_requested;
      if (next_valid) begin
        head_error_q     <= next_error;
        head_slot_q      <= next_slot;
        head_critical_q  <= next_critical;
        head_requester_q <= next_requester;
        head_positions_q <= next_positions;
      end
    end else begin
      head_ready_q     <= head_ready_q || head_arrives;
      head_requested_q <= head_requested_q || head_granted;
    end
  end

  always_ff @(posedge wake_clk) begin
    if (head_load && next_valid) begin
      head_tokens_q <= next_tokens;
      head_data_q   <= next_data;
    end else if (head_arrives) begin
      head_data_q   <= reread_data;
    end
  end

  // RING
  // A push writes the entry at the write pointer in every case, and only the pointers decide
  // whether it counts, which keeps the transfer off the ring's fields.
  assign ring_move = head_load && !ring_empty;
  assign ring_push = push && !(head_load && ring_empty);

  always_ff @(posedge wake_clk) begin
    if (!rst_n) begin
      ring_read_q  <= '0;
      ring_write_q <= '0;
      ring_count_q <= '0;
      ring_valid_q <= '0;
    end else begin
      if (ring_move)
        ring_read_q <= ring_next(ring_read_q);
      if (ring_push)
        ring_write_q <= ring_next(ring_write_q);
      ring_count_q <= ring_count_q + RING_COUNT_WIDTH'(ring_push) - RING_COUNT_WIDTH'(ring_move);
      for (int entry = 0; entry < RING; entry++) begin
        if (ring_push && ring_write_q == RING_WIDTH'(entry))
          ring_valid_q[entry] <= 1'b1;
        else if (ring_move && ring_read_q == RING_WIDTH'(entry))
          ring_valid_q[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge wake_clk) begin
    for (int entry = 0; entry < RING; entry++) begin
      if (!rst_n) begin
        ring_ready_q[entry]     <= 1'b0;
        ring_requested_q[entry] <= 1'b0;
      end else if (push && ring_write_q == RING_WIDTH'(entry)) begin
        ring_ready_q[entry]     <= stage_ready;
        ring_requested_q[entry] <= 1'b0;
      end else begin
        ring_ready_q[entry]     <= ring_ready_q[entry] || ring_arrives[entry];
        ring_requested_q[entry] <= ring_requested_q[entry] || ring_granted[entry];
      end
    end
  end

  always_ff @(posedge wake_clk) begin
    for (int entry = 0; entry < RING; entry++) begin
      if (!rst_n) begin
        ring_error_q[entry]     <= 1'b0;
        ring_slot_q[entry]      <= '0;
        ring_critical_q[entry]  <= '0;
        ring_requester_q[entry] <= '0;
        ring_positions_q[entry] <= '0;
      end else if (push && ring_write_q == RING_WIDTH'(entry)) begin
        ring_error_q[entry]     <= stage_error_q;
        ring_slot_q[entry]      <= stage_slot;
        ring_critical_q[entry]  <= stage_critical_q;
        ring_requester_q[entry] <= stage_requester_q;
        ring_positions_q[entry] <= stage_positions_q;
      end
    end
  end

  always_ff @(posedge wake_clk) begin
    for (int entry = 0; entry < RING; entry++) begin
      if (push && ring_write_q == RING_WIDTH'(entry)) begin
        ring_tokens_q[entry] <= stage_tokens;
        ring_data_q[entry]   <= bypass_data_q;
      end else if (ring_arrives[entry]) begin
        ring_data_q[entry]   <= reread_data;
      end
    end
  end

  // RE-READ OF THE OLDEST ENTRY WITHOUT DATA
  // The request is registered, to keep the queue off the bank schedule path. The entry granted
  // in this cycle is left out of the search, as its requested flag is set only at this edge.
  // A request or tag for the ring entry that moves into the head follows it there.
  always_comb begin
    reread_found = 1'b0;
    reread_head  = 1'b0;
    reread_index = '0;
    for (int offset = RING - 1; offset >= 0; offset--) begin
      logic [RING_WIDTH-1:0] entry;
      entry = ring_offset(ring_read_q, offset);
      if (ring_valid_q[entry] && !ring_ready_q[entry] && !ring_requested_q[entry] && !ring_granted[entry]) begin
        reread_found = 1'b1;
        reread_index = entry;
      end
    end
    if (head_valid_q && !head_ready_q && !head_requested_q && !head_granted) begin
      reread_found = 1'b1;
      reread_head  = 1'b1;
    end
  end

  always_ff @(posedge wake_clk) begin
    if (!rst_n)
      reread_request <= 1'b0;
    else
      reread_request <= reread_found;
  end

  always_ff @(posedge wake_clk) begin
    request_head_q  <= reread_head || (ring_move && reread_index == ring_read_q);
    request_index_q <= reread_index;
    if (reread_head) begin
      reread_slot   <= head_slot_q;
      reread_sector <= head_critical_q;
      reread_bank   <= 8'd1 << {head_slot_q[0], head_critical_q};
    end else begin
      reread_slot   <= ring_slot_q[reread_index];
      reread_sector <= ring_critical_q[reread_index];
      reread_bank   <= 8'd1 << {ring_slot_q[reread_index][0], ring_critical_q[reread_index]};
    end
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
    tag1_head_q  <= request_head_q || (ring_move && request_index_q == ring_read_q);
    tag1_index_q <= request_index_q;
    tag2_head_q  <= tag1_head_q || (ring_move && tag1_index_q == ring_read_q);
    tag2_index_q <= tag1_index_q;
  end

  assign reread_data = bank_read_data[reread_select*256 +: 256];

  // PORT
  assign wake_error       = head_error_q;
  assign wake_data        = head_data_q;
  assign wake_token       = head_tokens_q;
  assign wake_token_valid = head_positions_q;
  assign wake_slot        = head_slot_q;
  assign wake_requester   = head_requester_q;

  always_ff @(posedge wake_clk) begin
    if (!rst_n)
      wake_done <= 1'b0;
    else
      wake_done <= pop;
  end

  // STATUS FOR THE PICK AND THE FREE CHECK
  assign inflight = COUNT_WIDTH'(stage_valid) + COUNT_WIDTH'(head_valid_q) + COUNT_WIDTH'(ring_count_q);

  always_comb begin
    entry_valid[0]   = head_valid_q;
    entry_slots[6:0] = head_slot_q;
    for (int entry = 0; entry < RING; entry++) begin
      entry_valid[entry+1]           = ring_valid_q[entry];
      entry_slots[(entry+1)*7 +: 7] = ring_slot_q[entry];
    end
  end

endmodule
