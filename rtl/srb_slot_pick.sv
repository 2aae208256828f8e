// Round-robin pick of one slot out of 128 requests, with a payload carried to the winner.
module srb_slot_pick #(
  parameter int WIDTH = 1,
  parameter bit LATE_POINTER = 1'b0           // the pointer moves one cycle after the pick
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic [127:0]         request,
  input  logic [128*WIDTH-1:0] payload,
  input  logic                 advance,          // the pick is used: the next search starts after it
  output logic                 found,
  output logic [127:0]         grant,
  output logic [6:0]           index,
  output logic [WIDTH-1:0]     payload_out
);

  // The request vector is split into eight groups of 16. The first request after the last pick
  // is found inside every group and among the groups in parallel, and the winner is a one-hot
  // grant, so the index and payload are plain AND-OR trees.
  logic [7:0]       last_group_q;           // group of the last pick, one-hot
  logic [7:0]       group_after_q;          // groups after the last pick
  logic [15:0]      offset_after_q;         // places after the last pick, in its group
  logic [15:0]      after_last [8];         // slots after the last pick, per group
  logic [15:0]      first_after [8];
  logic [15:0]      first [8];
  logic [7:0]       group_masked;
  logic [7:0]       group_request;
  logic [7:0]       group_first;
  logic [3:0]       group_index   [8];
  logic [WIDTH-1:0] group_payload [8];
  logic             update;
  logic [7:0]       update_group;
  logic [15:0]      update_after [8];

  // SLOTS AFTER THE LAST PICK
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      after_last[group] = {16{group_after_q[group]}} | (offset_after_q & {16{last_group_q[group]}});
    end
  end

  // PICK INSIDE EACH GROUP
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      logic [15:0] members;
      logic [15:0] masked;
      logic [15:0] first_masked;
      logic [15:0] first_any;
      members = request[group*16 +: 16];
      masked  = members & after_last[group];
      for (int offset = 0; offset < 16; offset++) begin
        first_masked[offset] = masked[offset] && !(|(masked & ((16'd1 << offset) - 16'd1)));
        first_any[offset]    = members[offset] && !(|(members & ((16'd1 << offset) - 16'd1)));
      end
      first[group]         = (|masked) ? first_masked : first_any;
      group_masked[group]  = |masked;
      group_request[group] = |members;
    end
  end

  // Places after each group's own winner, ready for the pointer when that group wins
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      for (int offset = 0; offset < 16; offset++) begin
        first_after[group][offset] = |(first[group] & ((16'd1 << offset) - 16'd1));
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_index[group]   = '0;
      group_payload[group] = '0;
      for (int offset = 0; offset < 16; offset++) begin
        if (first[group][offset]) begin
          group_index[group]   = group_index[group] | 4'(offset);
          group_payload[group] = group_payload[group] | payload[(group*16 + offset)*WIDTH +: WIDTH];
        end
      end
    end
  end

  // PICK OF A GROUP
  always_comb begin
    logic [7:0] first_masked;
    logic [7:0] first_any;
    for (int group = 0; group < 8; group++) begin
      first_masked[group] = group_masked[group] && !(|(group_masked & ((8'd1 << group) - 8'd1)));
      first_any[group]    = group_request[group] && !(|(group_request & ((8'd1 << group) - 8'd1)));
    end
    group_first = (|group_masked) ? first_masked : first_any;
  end

  // WINNER
  always_comb begin
    index       = '0;
    payload_out = '0;
    for (int group = 0; group < 8; group++) begin
      grant[group*16 +: 16] = first[group] & {16{group_first[group]}};
      if (group_first[group]) begin
        index       = index | {3'(group), group_index[group]};
        payload_out = payload_out | group_payload[group];
      end
    end
  end

  assign found = |group_request;

  // POINTER UPDATE
  // A late pointer takes the winner from registers, which keeps the update off the pick path. The
  // search in the cycle after a pick still starts from the pick before, so the user must keep its
  // last pick out of the requests.
  if (LATE_POINTER) begin : g_late
    logic        update_q;
    logic [7:0]  group_q;
    logic [15:0] after_q [8];

    always_ff @(posedge core_clk) begin
      if (!rst_n)
        update_q <= 1'b0;
      else
        update_q <= advance && found;
    end

    // Loaded in every cycle, because the pointer takes them only after a pick
    always_ff @(posedge core_clk) begin
      group_q <= group_first;
      for (int group = 0; group < 8; group++)
        after_q[group] <= first_after[group];
    end

    always_comb begin
      update       = update_q;
      update_group = group_q;
      for (int group = 0; group < 8; group++)
        update_after[group] = after_q[group];
    end
  end else begin : g_now
    always_comb begin
      update       = advance && found;
      update_group = group_first;
      for (int group = 0; group < 8; group++)
        update_after[group] = first_after[group];
    end
  end

  // LAST PICK
  // The reset value stands for slot 127, so the first search starts at slot 0.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_group_q   <= 8'h80;
      group_after_q  <= '0;
      offset_after_q <= '0;
    end else if (update) begin
      last_group_q <= update_group;
      for (int group = 0; group < 8; group++) begin
        group_after_q[group] <= |(update_group & ((8'd1 << group) - 8'd1));
      end
      for (int offset = 0; offset < 16; offset++) begin
        logic [7:0] column;
        for (int group = 0; group < 8; group++) begin
          column[group] = update_group[group] && update_after[group][offset];
        end
        offset_after_q[offset] <= |column;
      end
    end
  end

endmodule
