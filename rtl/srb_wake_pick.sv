// Round-robin pick of the next slot to wake, and the pick register.
module srb_wake_pick #(
  parameter  int QUEUE_DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 2)
) (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic [127:0]  candidates,
  input  logic          allocate_decided,   // an allocate is decided in this cycle
  input  logic [1151:0] payload,
  input  logic [COUNT_WIDTH-1:0] inflight,

  output logic          pick_fire,
  output logic [1:0]    pick_fire_quarter,
  output logic          pick_valid,
  output logic [127:0]  pick_grant,         // the picked slot, one-hot, while pick_valid
  output logic [6:0]    pick_slot,
  output logic [3:0]    pick_first,
  output logic [3:0]    pick_count,
  output logic          pick_error
);

  logic         pause_q;
  logic [127:0] request;
  logic         found;
  logic [127:0] grant;
  logic [8:0]   winner;
  logic [6:0]   winner_slot;
  logic         room;

  // EXCLUSION
  // The slot in the pick register is masked until its woken count is written
  assign request = candidates & ~pick_grant;

  // PAUSE AFTER AN ALLOCATE
  // A first wakeup reads the header in the cycle after its pick, and an allocate writes the header
  // two cycles after its decision. So no slot is picked in the cycle after an allocate is decided.
  // Holding back every pick, not only first wakeups, keeps the pointer from passing a slot that
  // is ready.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      pause_q <= 1'b0;
    else
      pause_q <= allocate_decided;
  end

  // At most QUEUE_DEPTH wakeups are picked and not yet transferred, which the output queue holds.
  // A wakeup whose critical sector is read again from its bank is transferred seven cycles after
  // its pick at the earliest, and picks resume in the cycle after a transfer. Eight wakeups in
  // that round trip sustain one pick and one transfer a cycle.
  assign room      = ((COUNT_WIDTH'(pick_valid) + inflight) < COUNT_WIDTH'(QUEUE_DEPTH)) && !pause_q;
  assign pick_fire = room && found;

  srb_slot_pick #(.WIDTH(9)) u_pick (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .request     (request),
    .payload     (payload),
    .advance     (room),
    .found       (found),
    .grant       (grant),
    .index       (winner_slot),
    .payload_out (winner)
  );

  assign pick_fire_quarter = winner_slot[6:5];

  // PICK REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_grant <= '0;
    end else begin
      pick_valid <= pick_fire;
      pick_grant <= grant & {128{room}};
    end
  end

  // Loaded in every cycle, because every user qualifies these fields with pick_valid
  always_ff @(posedge core_clk) begin
    pick_slot  <= winner_slot;
    pick_error <= winner[8];
    pick_first <= winner[7:4];
    pick_count <= winner[3:0];
  end

endmodule
