// Free report: picks a slot that may be freed, checks it against work still in flight, reports it.
module srb_free_pick #(
  parameter int WAKE_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [127:0] candidates,

  // WORK IN FLIGHT
  input  logic         request_valid,
  input  logic [6:0]   request_slot,
  input  logic [2:0]   join_valid,
  input  logic [20:0]  join_slots,
  input  logic         pick_valid,
  input  logic [6:0]   pick_slot,
  input  logic         stage_valid,
  input  logic [6:0]   stage_slot,
  input  logic [WAKE_DEPTH-1:0]   entry_valid,
  input  logic [7*WAKE_DEPTH-1:0] entry_slots,

  output logic         free_next,
  output logic [1:0]   free_next_quarter,
  output logic         alloc_free_valid,
  output logic [6:0]   alloc_free_slot
);

  logic [127:0] candidates_q;
  logic         found;
  logic [127:0] unused_grant;
  logic [6:0]   index;
  logic         unused_payload;
  logic         check_valid_q;
  logic [6:0]   check_slot_q;
  logic         busy;
  logic         report_valid_q;

  // PICK
  // The pick works on candidates one cycle old, and the check below decides on the current ones.
  // A slot under check or being reported can be picked again, and the check then finds it busy.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      candidates_q <= '0;
    else
      candidates_q <= candidates;
  end

  srb_slot_pick #(.WIDTH(1)) u_pick (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .request     (candidates_q),
    .payload     ('0),
    .advance     (1'b1),
    .found       (found),
    .grant       (unused_grant),
    .index       (index),
    .payload_out (unused_payload)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      check_valid_q <= 1'b0;
    else
      check_valid_q <= found;
  end

  always_ff @(posedge core_clk) begin
    check_slot_q <= index;
  end

  // CHECK
  // The slot being reported, a request for the slot in the allocate register, a join not yet
  // written, or a wakeup picked and not yet transferred keeps the slot.
  always_comb begin
    busy = !candidates[check_slot_q]
           || (report_valid_q && (alloc_free_slot == check_slot_q))
           || (request_valid && (request_slot == check_slot_q))
           || (pick_valid && (pick_slot == check_slot_q))
           || (stage_valid && (stage_slot == check_slot_q));
    for (int entry = 0; entry < 3; entry++) begin
      busy = busy || (join_valid[entry] && (join_slots[entry*7 +: 7] == check_slot_q));
    end
    for (int entry = 0; entry < WAKE_DEPTH; entry++) begin
      busy = busy || (entry_valid[entry] && (entry_slots[entry*7 +: 7] == check_slot_q));
    end
  end

  assign free_next         = check_valid_q && !busy;
  assign free_next_quarter = check_slot_q[6:5];

  // REPORT
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      report_valid_q  <= 1'b0;
      alloc_free_slot <= '0;
    end else begin
      report_valid_q  <= free_next;
      alloc_free_slot <= check_slot_q;
    end
  end

  // The synchronised reset asserts asynchronously, so the report drops at once
  assign alloc_free_valid = report_valid_q && rst_n;

endmodule
