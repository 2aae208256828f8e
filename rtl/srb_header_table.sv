// Header table macro (line address, token 0 and requested mask of each slot) and the table clock gate.
module srb_header_table (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gate_force,

  // TABLE ACTIVITY IN THE NEXT CYCLE
  input  logic        request_load,
  input  logic        request_valid,
  input  logic        pick_fire,
  input  logic        pick_valid,
  input  logic        join_busy,
  input  logic        fill_soon,
  output logic        tables_clk,

  // ALLOCATE WRITE, DECIDED IN THIS CYCLE
  input  logic        allocate_write,
  input  logic [6:0]  allocate_slot,
  input  logic [15:0] allocate_token,
  input  logic [33:0] allocate_line,
  input  logic [3:0]  allocate_mask,

  // READS
  input  logic        wake_read,
  input  logic [6:0]  wake_slot,
  input  logic        fill_request,
  input  logic [6:0]  fill_slot,
  output logic        fill_grant,
  output logic [15:0] read_token,
  output logic [33:0] read_line,
  output logic [3:0]  read_mask
);

  logic        enable_q;
  logic        stage_valid_q;
  logic [6:0]  stage_slot_q;
  logic [53:0] stage_word_q;
  logic        write_valid_q;
  logic [6:0]  write_slot_q;
  logic [53:0] write_word_q;
  logic [6:0]  address;
  logic [63:0] read_word;

  // TABLE GATE
  always_ff @(posedge core_clk) begin
    enable_q <= request_load || request_valid || stage_valid_q || pick_fire || pick_valid || join_busy
                || fill_soon || gate_force || !rst_n;
  end

  srb_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (tables_clk)
  );

  // ALLOCATE WRITE REGISTERS
  // The write goes two cycles after the decision. The wake pick makes no pick in the cycle after an
  // allocate was decided, so this write never meets a wakeup read.
  always_ff @(posedge tables_clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= allocate_write;
      write_valid_q <= stage_valid_q;
    end
  end

  always_ff @(posedge tables_clk) begin
    if (allocate_write) begin
      stage_slot_q <= allocate_slot;
      stage_word_q <= {allocate_mask, allocate_token, allocate_line};
    end
  end

  always_ff @(posedge tables_clk) begin
    write_slot_q <= stage_slot_q;
    write_word_q <= stage_word_q;
  end

  // PORT: WRITE, THEN WAKEUP READ, THEN FILL READ
  assign fill_grant = fill_request && !write_valid_q && !wake_read;

  always_comb begin
    if (write_valid_q)
      address = write_slot_q;
    else if (wake_read)
      address = wake_slot;
    else
      address = fill_slot;
  end

  srb_sram_128x64 u_sram (
    .clk        (tables_clk),
    .enable     (write_valid_q || wake_read || fill_grant),
    .write      (write_valid_q),
    .address    (address),
    .write_data ({10'd0, write_word_q}),
    .read_data  (read_word)
  );

  assign read_token = read_word[49:34];
  assign read_line  = read_word[33:0];
  assign read_mask  = read_word[53:50];

endmodule
