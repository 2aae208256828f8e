// Join queue: writes each joined token into its waiter word, in order of arrival.
module srb_join_queue (
  input  logic        tables_clk,
  input  logic        rst_n,

  // NEW JOIN, DECIDED IN THIS CYCLE
  input  logic        push,
  input  logic        push_early,           // a join is decided in this cycle, accepted or not
  input  logic [6:0]  push_slot,
  input  logic [2:0]  push_position,
  input  logic [15:0] push_token,

  // WAITER MACRO ACCESS OF THE OLDEST ENTRY
  output logic        access_request,
  output logic        access_macro_b,
  output logic        access_write,
  output logic [6:0]  access_slot,
  output logic [63:0] access_word,
  input  logic        access_grant,
  input  logic [63:0] read_data_a,
  input  logic [63:0] read_data_b,

  // ENTRIES FOR FORWARDING AND THE FREE CHECK
  output logic [2:0]  entry_valid,
  output logic [20:0] entry_slots,
  output logic [8:0]  entry_positions,
  output logic [47:0] entry_tokens,
  output logic [1:0]  count,
  output logic        busy
);

  logic [6:0]  slot_q     [3];
  logic [2:0]  position_q [3];
  logic [15:0] token_q    [3];
  logic        reading_q;                 // read issued at the last edge, data on the macro output
  logic        merged_q;                  // word merged, ready to write
  logic [63:0] word_q;
  logic [1:0]  lane;
  logic        plain;
  logic        pop;
  logic [1:0]  count_after_pop;
  logic [63:0] read_word;
  logic [63:0] merged_word;

  // OLDEST ENTRY
  // Tokens 1, 3, 5, 7 are lanes 0 to 3 of macro A, tokens 2, 4, 6 lanes 0 to 2 of macro B.
  // Lane 0 is the first token of its word, so it is written without a read.
  assign access_macro_b = !position_q[0][0];
  assign lane           = access_macro_b ? position_q[0][2:1] - 2'd1 : position_q[0][2:1];
  assign plain          = lane == 2'd0;

  assign access_request = entry_valid[0] && !reading_q;
  assign access_write   = plain || merged_q;
  assign access_slot    = slot_q[0];
  assign access_word    = plain ? {48'd0, token_q[0]} : word_q;
  assign pop            = access_request && access_write && access_grant;

  // MERGE
  assign read_word = access_macro_b ? read_data_b : read_data_a;

  // Lanes are selected by comparison, because a part-select at a variable offset is not
  // read the same way by every tool.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (lane == 2'(index))
        merged_word[index*16 +: 16] = token_q[0];
      else
        merged_word[index*16 +: 16] = read_word[index*16 +: 16];
    end
  end

  always_ff @(posedge tables_clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      merged_q  <= 1'b0;
    end else begin
      reading_q <= access_request && !access_write && access_grant;
      if (pop)
        merged_q <= 1'b0;
      else if (reading_q)
        merged_q <= 1'b1;
    end
  end

  always_ff @(posedge tables_clk) begin
    if (reading_q)
      word_q <= merged_word;
  end

  // QUEUE, OLDEST AT ENTRY 0
  // alloc_ready counts the joins already in the allocate pipeline, so three entries never overflow.
  assign count_after_pop = count - 2'(pop);

  always_ff @(posedge tables_clk) begin
    if (!rst_n) begin
      count       <= '0;
      entry_valid <= '0;
    end else begin
      count <= count_after_pop + 2'(push);
      for (int entry = 0; entry < 3; entry++) begin
        entry_valid[entry] <= (2'(entry) < count_after_pop + 2'(push));
      end
    end
  end

  always_ff @(posedge tables_clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      // The fields load before the join is known to be accepted, into an entry that stays
      // invalid if it is not, to keep the decision off the load selects.
      if (push_early && (count_after_pop == 2'(entry))) begin
        slot_q[entry]     <= push_slot;
        position_q[entry] <= push_position;
        token_q[entry]    <= push_token;
      end else if (pop && (entry < 2)) begin
        slot_q[entry]     <= slot_q[entry + 1];
        position_q[entry] <= position_q[entry + 1];
        token_q[entry]    <= token_q[entry + 1];
      end
    end
  end

  assign busy = (count != 2'd0) || push;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      entry_slots[entry*7 +: 7]     = slot_q[entry];
      entry_positions[entry*3 +: 3] = position_q[entry];
      entry_tokens[entry*16 +: 16]  = token_q[entry];
    end
  end

endmodule
