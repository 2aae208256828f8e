// One line-store bank: access register, write select and a gated 64x256 macro.
module srb_bank (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gate_force,

  // SCHEDULE, DECIDED IN THIS CYCLE
  input  logic         grant,
  input  logic         grant_write,
  input  logic         grant_channel,
  input  logic [5:0]   grant_address,

  // SECTOR OUTCOME, ONE CYCLE LATER
  input  logic [1:0]   sector_repeat,

  input  logic [255:0] channel_data0,
  input  logic [255:0] channel_data1,
  output logic [255:0] read_data
);

  logic       enable_q;
  logic       access_q;
  logic       write_q;
  logic       channel_q;
  logic [5:0] address_q;
  logic       bank_clk;
  logic       write_kept;
  logic       macro_enable;

  // ACCESS REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access_q  <= 1'b0;
      write_q   <= 1'b0;
      channel_q <= 1'b0;
    end else begin
      access_q  <= grant;
      write_q   <= grant && grant_write;
      channel_q <= grant_channel;
    end
  end

  always_ff @(posedge core_clk) begin
    address_q <= grant_address;
  end

  // GATE ENABLE
  // The access register loads in the schedule cycle from the ingress heads, which are not
  // known a cycle earlier, so it stays on the free-running clock and only the macro is gated.
  always_ff @(posedge core_clk) begin
    enable_q <= grant || gate_force || !rst_n;
  end

  srb_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // MACRO
  // A sector that has landed before is not written again, and its access is cancelled.
  assign write_kept   = channel_q ? !sector_repeat[1] : !sector_repeat[0];
  assign macro_enable = access_q && (!write_q || write_kept);

  srb_sram_64x256 u_sram (
    .clk        (bank_clk),
    .enable     (macro_enable),
    .write      (write_q),
    .address    (address_q),
    .write_data (channel_q ? channel_data1 : channel_data0),
    .read_data  (read_data)
  );

endmodule
