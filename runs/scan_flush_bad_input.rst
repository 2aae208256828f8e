Scan flush on a broken chain
============================

``scripts/scan_flush.sh`` writes a Verilog netlist from a database, simulates it in
Icarus with the kit's cell models and ``tb/srb_scan_flush_tb.sv``, and shifts a
pattern through all 16 chains with ``scan_mode`` and ``scan_en`` high. Each
``scan_out`` must show the pattern after exactly the chain's length from the chain
file, inverted when the length is odd. The runs below used the stitched database of
the netlist of commit 48667a8 (``3_2_scan_stitch.odb``) and its placed successor
(``3_place.odb``). Each took about a minute and a half on one thread.

Bad input
---------

We made a copy of the clean netlist in which the SI pin of the 451st flop of chain 5
(``u_fill.candidates_q[43]``) was reconnected to the QN net of the 449th, so that the
chain skips one flop and loses one inversion. The script was run on the copy with
``SCAN_NETLIST`` and failed, exit code 1:

::

    chain  4  core_clk    901 flops  inverted  48 bits  PASS
    chain  5  core_clk    901 flops  inverted  24 mismatches, 0 unknown, first at shift 901 (expected 1, saw 0)  FAIL
    chain  6  core_clk    901 flops  inverted  48 bits  PASS
    SCAN FLUSH FAIL

The other 15 chains passed. Earlier runs on a small hand-written netlist also showed
the failure of a chain whose length in the chain file was four too many or four too
few, and of two chains whose scan inputs were swapped.

Netlist written from the stitched database
------------------------------------------

The netlist that ``write_verilog`` writes from ``3_2_scan_stitch.odb`` does not
compile:

::

    tb/srb_scan_flush_tb.sv:26: vvp.tgt error: uwire "scan_out" must have a single driver, found (2).
    scan_flush: compile failed, an output port has a second driver in the netlist
    SCAN FLUSH FAIL

Before stitching, every ``scan_out`` bit hangs on one tie-low net named
``scan_out[0]``, which also ties the ten unused ``wd_in`` bits of the header table
macro. The stitch moves each port to its chain's output gate but keeps that net with
its name, and ``write_verilog`` then connects the tie cell and the macro inputs to
the port bit ``scan_out[0]`` as well as to the gate of chain 0. The same happens in
``3_place.odb``, and it will reach every netlist written from these databases, the
hand-off netlist included. ``flow/scan_stitch.tcl`` now renames the tie net that it
keeps to ``scan_out_tie``.

Clean netlist
-------------

With only that net renamed in an OpenROAD session, the netlists written from
``3_2_scan_stitch.odb`` and from ``3_place.odb`` both passed:

::

    chain  0  core_clk    901 flops  inverted  48 bits  PASS
    chain  9  core_clk    899 flops  inverted  48 bits  PASS
    chain 10  hclk         73 flops  inverted  48 bits  PASS
    chain 11  ret_clk     865 flops  inverted  48 bits  PASS
    chain 15  ret_clk     862 flops  true      48 bits  PASS
    SCAN FLUSH PASS

The flop models of the kit switch their outputs with no delay. On the small netlist a
chain in which alternate flops sat twelve clock buffers deeper lost bits, so the
script gives every flop and latch output 50 ps and leaves the clock paths at zero
delay. Clock trees and routed databases have not been simulated yet, and the renamed
and broken netlists were made for these runs only and are not kept.

After the fix
-------------

The stitched database of commit b00d565, built with the renamed tie net, passed
without any edit. Its core_clk chains are longer (966 flops) because the netlist
has more core_clk flops:

::

    chain  0  core_clk    966 flops  true      48 bits  PASS
    chain  9  core_clk    961 flops  inverted  48 bits  PASS
    chain 10  hclk         73 flops  inverted  48 bits  PASS
    chain 15  ret_clk     862 flops  true      48 bits  PASS
    SCAN FLUSH PASS
