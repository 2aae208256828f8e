// Core register file: control registers, status and event counters.
module srb_counters (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // REGISTER ACCESS
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [3:0]  reg_index,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // CONTROL
  output logic [7:0]  slot_limit,
  output logic        fill_priority,
  output logic [16:0] gate_force,

  // STATUS
  input  logic [7:0]  occupied_slots,
  input  logic        fence_running,
  input  logic        reset_fence_pending,

  // EVENTS
  input  logic [1:0]  sector_written,
  input  logic        wakeup_done,
  input  logic        fill_line_done,
  input  logic [7:0]  request_error,      // one-hot cause of a dropped request
  input  logic [5:0]  sector_error,       // causes 8 to 10, channel 0 in [2:0], channel 1 in [5:3]
  input  logic [1:0]  discard_event,
  input  logic [1:0]  conflict_event
);

  localparam logic [3:0] INDEX_SLOT_LIMIT      = 4'd1;
  localparam logic [3:0] INDEX_PRIORITY        = 4'd2;
  localparam logic [3:0] INDEX_GATE_FORCE      = 4'd3;
  localparam logic [3:0] INDEX_STATUS          = 4'd4;
  localparam logic [3:0] INDEX_ERROR_CAUSE     = 4'd5;
  localparam logic [3:0] INDEX_SECTORS_CH0     = 4'd8;
  localparam logic [3:0] INDEX_SECTORS_CH1     = 4'd9;
  localparam logic [3:0] INDEX_WAKEUPS         = 4'd10;
  localparam logic [3:0] INDEX_FILL_LINES      = 4'd11;
  localparam logic [3:0] INDEX_PROTOCOL_ERRORS = 4'd12;
  localparam logic [3:0] INDEX_DISCARDED       = 4'd13;
  localparam logic [3:0] INDEX_BANK_CONFLICTS  = 4'd14;

  logic        write_strobe;
  logic [7:0]  slot_limit_q;
  logic        fill_priority_q;
  logic [16:0] gate_force_q;
  logic [10:0] error_cause_q;
  logic [31:0] sectors_ch0_q;
  logic [31:0] sectors_ch1_q;
  logic [31:0] wakeups_q;
  logic [31:0] fill_lines_q;
  logic [31:0] protocol_errors_q;
  logic [31:0] discarded_q;
  logic [31:0] bank_conflicts_q;
  logic [10:0] error_cause;
  logic [1:0]  error_increment_q;
  logic [1:0]  discard_increment_q;
  logic [1:0]  conflict_increment_q;

  assign write_strobe = reg_request && reg_write;

  // CONTROL REGISTERS
  // Values over 128 are stored as 128, so the slot logic compares against a plain register.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      slot_limit_q <= 8'd128;
    else if (write_strobe && reg_index == INDEX_SLOT_LIMIT)
      slot_limit_q <= reg_wdata[7] ? 8'd128 : reg_wdata[7:0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      fill_priority_q <= 1'b0;
    else if (write_strobe && reg_index == INDEX_PRIORITY)
      fill_priority_q <= reg_wdata[0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      gate_force_q <= '0;
    else if (write_strobe && reg_index == INDEX_GATE_FORCE)
      gate_force_q <= reg_wdata[16:0];
  end

  // ERROR CAUSE
  // A cause raised in the cycle of a clearing write stays set.
  assign error_cause = {sector_error[5:3] | sector_error[2:0], request_error};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      error_cause_q <= '0;
    else if (write_strobe && reg_index == INDEX_ERROR_CAUSE)
      error_cause_q <= (error_cause_q & ~reg_wdata[10:0]) | error_cause;
    else
      error_cause_q <= error_cause_q | error_cause;
  end

  // INCREMENTS
  // Counters with two or three event inputs add a registered increment of 0 to 3, so the sum and
  // the 32-bit add fall in different cycles. Each channel brings at most one sector error a cycle,
  // and a request at most one error.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_increment_q    <= '0;
      discard_increment_q  <= '0;
      conflict_increment_q <= '0;
    end else begin
      error_increment_q    <= 2'(|request_error) + 2'(|sector_error[2:0]) + 2'(|sector_error[5:3]);
      discard_increment_q  <= 2'(discard_event[0]) + 2'(discard_event[1]);
      conflict_increment_q <= 2'(conflict_event[0]) + 2'(conflict_event[1]);
    end
  end

  // COUNTERS
  // A write clears a counter and drops the count that would land in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sectors_ch0_q <= '0;
    else if (write_strobe && reg_index == INDEX_SECTORS_CH0)
      sectors_ch0_q <= '0;
    else
      sectors_ch0_q <= sectors_ch0_q + 32'(sector_written[0]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sectors_ch1_q <= '0;
    else if (write_strobe && reg_index == INDEX_SECTORS_CH1)
      sectors_ch1_q <= '0;
    else
      sectors_ch1_q <= sectors_ch1_q + 32'(sector_written[1]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      wakeups_q <= '0;
    else if (write_strobe && reg_index == INDEX_WAKEUPS)
      wakeups_q <= '0;
    else
      wakeups_q <= wakeups_q + 32'(wakeup_done);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      fill_lines_q <= '0;
    else if (write_strobe && reg_index == INDEX_FILL_LINES)
      fill_lines_q <= '0;
    else
      fill_lines_q <= fill_lines_q + 32'(fill_line_done);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      protocol_errors_q <= '0;
    else if (write_strobe && reg_index == INDEX_PROTOCOL_ERRORS)
      protocol_errors_q <= '0;
    else
      protocol_errors_q <= protocol_errors_q + 32'(error_increment_q);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      discarded_q <= '0;
    else if (write_strobe && reg_index == INDEX_DISCARDED)
      discarded_q <= '0;
    else
      discarded_q <= discarded_q + 32'(discard_increment_q);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      bank_conflicts_q <= '0;
    else if (write_strobe && reg_index == INDEX_BANK_CONFLICTS)
      bank_conflicts_q <= '0;
    else
      bank_conflicts_q <= bank_conflicts_q + 32'(conflict_increment_q);
  end

  // READ SELECT
  always_comb begin
    case (reg_index)
      INDEX_SLOT_LIMIT:      reg_rdata = {24'd0, slot_limit_q};
      INDEX_PRIORITY:        reg_rdata = {31'd0, fill_priority_q};
      INDEX_GATE_FORCE:      reg_rdata = {15'd0, gate_force_q};
      INDEX_STATUS:          reg_rdata = {22'd0, reset_fence_pending, fence_running, occupied_slots};
      INDEX_ERROR_CAUSE:     reg_rdata = {21'd0, error_cause_q};
      INDEX_SECTORS_CH0:     reg_rdata = sectors_ch0_q;
      INDEX_SECTORS_CH1:     reg_rdata = sectors_ch1_q;
      INDEX_WAKEUPS:         reg_rdata = wakeups_q;
      INDEX_FILL_LINES:      reg_rdata = fill_lines_q;
      INDEX_PROTOCOL_ERRORS: reg_rdata = protocol_errors_q;
      INDEX_DISCARDED:       reg_rdata = discarded_q;
      INDEX_BANK_CONFLICTS:  reg_rdata = bank_conflicts_q;
      default:               reg_rdata = 32'd0;
    endcase
  end

  assign slot_limit = slot_limit_q;
  assign fill_priority = fill_priority_q;
  assign gate_force = gate_force_q;

endmodule
