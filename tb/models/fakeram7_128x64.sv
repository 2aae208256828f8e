// Behavioural model of the fakeram7_128x64 macro: read data registered on the clock edge.
package fakeram7_128x64_activity;
  longint clock_edges = 0;      // over every table macro
  longint reads = 0;
  longint writes = 0;
endpackage

module fakeram7_128x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [6:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import fakeram7_128x64_activity::*;

  logic [63:0] memory [127:0];

  // A write leaves the read port unchanged, as the Liberty view has no write-through arc
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

  // ACTIVITY COUNTS
  // The counts are shared by all instances, so the bench can judge them without a reference
  // into the design, whose hierarchy the mutant and netlist runs do not keep.
  always @(posedge clk) begin
    clock_edges = clock_edges + 1;
    reads = reads + longint'(ce_in && !we_in);
    writes = writes + longint'(ce_in && we_in);
  end

endmodule
