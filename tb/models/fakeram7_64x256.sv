// Behavioural model of the fakeram7_64x256 macro: read data registered on the clock edge.
package fakeram7_64x256_activity;
  longint clock_edges = 0;      // over every bank macro
  longint reads = 0;
  longint writes = 0;
endpackage

module fakeram7_64x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  import fakeram7_64x256_activity::*;

  logic [255:0] memory [63:0];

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
