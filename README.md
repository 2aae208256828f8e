# troutdale-srb

The sector-return scatter buffer of a GPU memory partition, hardened on ASAP7 for an
850 MHz core clock at SS (0.63 V, 100 C). Each of the eight copies on the die takes 32-byte
sectors from two LPDDR5X channels, gathers them into 128 line slots held in eight
64x256 SRAM banks, wakes the requests waiting on a line as soon as its critical sector
lands, and streams complete lines to the L2 data array. An AHB-Lite slave gives the slot
limit, gate overrides and counters. The ports and registers are specified in
`doc/interface.rst`, and the implementation plan is `doc/plan.rst`.

![Placed block at the clock-tree stage: SRAM macros in blue, flops in orange, other cells in grey, the core_clk trunk in black](runs/trunk_leaves.png)

The picture is the clock-tree stage of the trunk by leaves in the flow of c65035f, with
the root drivers at their loads and the strip that takes no cells along the header table's
pin edge (`runs/clock_trunk_leaves.rst`).

**Status: SIGNOFF PASS on the final database of the cb914f1 flow, not yet from one
`make signoff` of an empty build folder; release 1.0 is not made.** The flow's new
threshold swap stage (`runs/vt_swap_47209b3.rst`) took the routed database of the whole
run of 47209b3 (`runs/whole_run_47209b3.rst`) from -29.2 to +17.1 ps of setup at SS on
its extraction by swapping 29 cells to their SLVT twins, with every wire kept. The whole
sign-off of the resulting final database gave SIGNOFF PASS with 28 checks passed (setup
at SS +15.8 ps, hold +6.7 ps, no slew, capacitance or routing violation, DRC and LVS
pass). The clock report, floorplan rules, scan flush and four-state check pass on it,
and the hand-off views were built from it and opened once. The stages up to the ECO
route were those of the run of 47209b3, reused through the content stamps, so one
`make signoff` from an empty build folder of this commit has still to be run.

**RTL freeze:** the RTL of commit b00d565, unchanged since, with the die of
326.322 x 165.240 um (core 322.00 x 160.92 um), which the locked limits now hold as a
goal. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

One figure for each target, from the run named, on the RTL of b00d565. Figures marked
*estimate* use estimated parasitics. Anything that ends on an SRAM is an estimate too,
because the macros have only a typical view. Earlier figures are in the run records.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| core_clk setup, SS, 5% OCV | WNS >= 0 | +15.8 ps (met) | whole sign-off of the cb914f1 flow's final database (routes of 47209b3), SIGNOFF PASS |
| ret_clk, hclk setup, SS | WNS >= 0 | met | same |
| Hold, both modes, SS and FF | >= 0 | met, worst +6.7 ps | same |
| Slew, capacitance, fanout | no violation | none; worst slew 0.3153 ns at SS | same |
| Routing violations, DRC, LVS | 0, pass | 0; DRC and LVS pass | same |
| Static IR drop per rail | <= 3% | VDD 0.78%, VSS 1.39% at 85.0 mW | same |
| Clock skew per domain, SS / FF | <= 80 ps | core_clk 47.8 / 36.1, ret_clk 17.5 / 13.2, hclk 2.6 / 2.6 | clock report on that final database, extracted (the same figures as on 47209b3's) |
| Insertion delay per domain, SS / FF | <= 350 ps | core_clk 311.5 / 221.0, ret_clk 299.3 / 196.2, hclk 300.3 / 193.5 | same |
| Trunk arrivals at the regional gates, SS / FF | within 20 ps | 15.6 / 13.2 ps over 60 gates | same |
| Gate enables: setup at SS, hold at FF | >= 0 | worst 480.5 ps and 127.0 ps | same |
| core_clk sinks behind regional gates | >= 70% | 77.0% | same |
| SLVT share of cells | <= 28% | 1.3% | clock-tree stage of 4a5a5f9 (`runs/clock_tree_slvt.rst`) |
| Global route overflow | 0 | 129, no trunk net without its rule (miss) | global route of the whole run of 47209b3 (as in 11f3c2c) |
| Setup at SS after global route, estimated | within about 20 ps of met | 0.0 on global routes; the detailed route then read -47.3 ps extracted (miss) | whole run of 47209b3 |
| Detailed route violations | 0 | 0 after 12 rounds, and 0 after the ECO's route (two sessions, 8 rounds in the second) | whole run of 47209b3 |
| Sectors per ret_clk cycle | 2.0 | 2.00 | bench `workload`, CI dry run of c9cb11c |
| Critical sector to wake_valid | <= 13 core_clk edges | 10 | bench `uncontended`, same |
| Standard cells | about 50,000 | 102,674 (miss) | same final database |
| Utilisation | 50% at the floorplan | 50.8% at the stitched database | floorplan rules, CI dry run of c9cb11c |
| Outline | about 2:1, long edge south | die 326.3 x 165.2 um (2.0:1) | same |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | CI dry run of c9cb11c |
| Coverage (lines, branches) | 90% | 100%, 99.7% | same |
| Scan shift through every chain | all 16 | 16 of 16 on the stitched database | same |
| Four-state reset check | no unknown control output | pass | same |
| Own checks on bad inputs | each fails | 15 of 15, the timing views' new case included | `make bad_inputs` on the build folder of the whole run of 47209b3 |
| Protocol models | no error | no error (3.7 M and 3.0 M states) | `make model` |

## Done and open

Done:
- Specification, plan and review table (`doc/`), with the cases of the second review,
  of the review of the trunk by leaves and of the review of the domain balance.
- Two Murphi models of the slot protocol and the pipeline (`make model`, outside CI).
- Full-size RTL of every unit of the plan, the reference model and the self-checking
  testbench. Mutants and coverage meet their bars and run in CI.
- Constraints for the functional and shift modes, and every stage from synthesis to
  the hand-off views as scripts (`flow/`).
- The first pass to GDS and a whole sign-off (`runs/eco_signoff.rst`).
- The trunk by leaves, fourth attempt: each local tree's root driver stands at the
  middle of its first level, which took the widest local tree from about 64 to 23 ps
  (`runs/clock_trunk_leaves.rst`). The flow of c65035f routed clean in 13 rounds, and
  on that route, extracted, the clock report passes at both corners: insertion 307.4 ps,
  skew 43.6 ps and gate window 12.0 ps at SS, against 439.5, 89.0 and 54.7 ps on the
  route of 4a5a5f9. The tree stage's estimates came within 8 ps of the extracted
  insertion and 4 ps of the window, and global route's setup within 11.3 ps
  (`runs/route_trunk_leaves.rst`). These are figures of the routed database before the
  ECO, not signed off.
- Domain balance: `ret_clk` and `hclk` get delay stages at their ports that bring
  their mean register latency to `core_clk`'s, so that the shift mode's single clock
  and mean reference serve all three domains (the cause of the -235.0 ps hold at
  `scan_out[10]`). The tree stage's hold repair now covers the chains with the shift
  budgets (1,918 cells), which the ECO of 4a5a5f9 had put on the routed database.
- Layer R and C fitted to the extraction: with them the global route of 4a5a5f9
  predicted the extracted worst setup slack (-278.7 ps) and insertion to within 6 ps
  (`runs/rc_correlation.rst`).
- The clock report gives each regional gate's clock arrival, sinks and enable slacks,
  and goes with the hand-off views, which also hold a netlist with supply connections.
- The project's own checks fail on 15 committed bad inputs (`make bad_inputs`, in CI).
- CI in two lanes: 7 of 7 passed in 2,215 s in a dry run of c65035f from a clean clone
  with an empty HOME, beside a global placement at 8 threads and a trial at 3.

- A whole run to GDS through the ECO (`runs/whole_run_47209b3.rst`): the global route
  stage in two sessions, route and repair, met setup at SS on global routes; detailed
  routing ended clean in 12 rounds; the ECO's route runs each route in a session of its
  own, which cured the stall of 11f3c2c's (markers of a stopped route left in its
  session), and ended clean.
- The hand-off views of that run's final database, opened once (`make open_views`): the
  abstract in OpenROAD, the timing models in a parent and the netlist with each
  corner's SPEF in OpenSTA, under the functional SDC, and the GDS in KLayout. The
  netlist with its SPEF gives setup at SS -29.2 ps and hold at FF +6.2 ps; the models in
  the parent give setup 49.6 ps at SS and hold 39.9 ps at FF at their ports.
- The threshold swap stage after the ECO route (`flow/vt_swap.tcl`,
  `runs/vt_swap_47209b3.rst`): the last setup and slew misses of the extraction are
  repaired by SLVT twins, made on a copy of the routed database so that every wire
  stays. On the routes of 47209b3 it gave SIGNOFF PASS (28 checks).

Open:
- One `make signoff` of this commit from an empty build folder, and with it release 1.0.
  A run from an empty build folder was started this time at 16bcd68 and stopped in
  detailed routing (same figures as 47209b3 so far); the whole run is estimated at
  about 5.4 hours with the sign-off script's new lanes, still over the 5-hour aim.
  The lanes (687977a) were started once and not yet run to their end.
- Setup at SS: the sign-off passes with +15.8 ps only after the threshold swap. Global
  route met setup on its estimates, but detailed routing read -47.3 ps extracted, and the
  ECO's route took about 49 ps back from its placement estimates (one ECO net read 55 ps
  of wire delay against 13 estimated); the aim of starting the detailed route within
  about 20 ps of met holds on the estimate only.
- Global routes read back from the detailed route's database miss a pin on 19 nets
  (EST-0026), where the global route's own database and the detailed route of 11f3c2c
  have none; the ECO stopped on one of them (RSZ-0074) until it estimated its changed
  nets from placement. The cause is not known.
- Skew and insertion: after the tree stage's balance, the trees' middles spread by about
  one 25 ps delay stage. Sizing each tree's first delay stage to the nearest middle took
  the latest register arrival from 339.6 to 331.4 ps and the spread of the middles from
  23.4 to 14.0 ps at the tree stage; it is a trial, not in the flow
  (`runs/route_trunk_leaves.rst`). Cutting the largest leaf groups and weaker root
  drivers were tried earlier and dropped.
- Run time: the tree stage to the ECO's route took 3.4 hours in the whole run of
  47209b3, with synthesis to placement (about 0.5 hours) reused; with the final stage,
  views and a whole sign-off a whole run from an empty build folder is about 6 hours,
  over the 5-hour aim. Release 1.0, one `make signoff` of the release commit from an
  empty build folder, has not been made.
- Global route overflows at the table macros' pin edges. A strip that takes no cells
  along the header's edge and the trunk's band along the first leaf row took the
  overflow from 167 to 129 and kept every trunk net on its rule. The same strips along
  the two waiter macros' edges, which close their channel to cells, pushed logic
  towards the header and raised it to 171, so they were dropped
  (`runs/clock_trunk_leaves.rst`).
- The two SPEF views are the same but for their date line, since the kit's extraction
  rules have one corner; the abstract carries supply shapes on M8 as well as M9.
- The cell count is about twice the planned 50,000, mostly in the slot state, the
  ingress buffers and the wakeup stage (`runs/place_first_netlists.rst`). Ingress depth
  8 is kept, because depth 6 and 7 miss the throughput goal (`runs/ingress_depth.rst`).
- Known weaknesses of the bench: its bank read check allows one read for every wakeup
  with data, which is loose where the bypass serves the wakeups, and a test enable
  stuck at 1 on a gate that clocks no SRAM (slots, ingress, wake, fill) would change
  nothing that it sees, so such a mutant would survive if drawn. The bench's bound of
  300 cycles for a free report is its own reading of the specification. The clamp of
  `SLOT_LIMIT` above 128 in `srb_alloc_port` can't be reached, so one branch stays
  uncovered.
- CI is over its 20-minute aim: the CI of the landing of 2335b59 passed in 1,718 s, and a
  dry run of a37519a beside other runs took 2,473 s, 2,258 s of it in global placement.
- The SDCs locate signoff's `at_mean_arrival` procedures through the `signoff` command
  on PATH (`constraints/mean_arrival.tcl`), rather than naming the tool's install path.
- The locked limits give the allocate outputs no budget. The project adds its own entry
  at 590 ps, as the plan states.
- In shift mode the three clock ports carry one clock, so the paths that cross domains
  in the functional mode are timed there as synchronous. The shift SDC removes hold
  from those that end on D inputs, which scan_en keeps from being captured; the
  floorplan rules and the scan shift simulation stand as the proof.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks, as CI runs them (a dry run of a37519a from a clean clone with an empty HOME passed 7 of 7 in 2,473 s, with the new bad input of the view opener; global placement took 2,258 s of it) |
| `make bench` | `signoff` design and bench checks |
| `make function` | the same with mutants and coverage |
| `make place` | synthesis through detailed placement in `build/flow/` |
| `make cts` | the trunk and clock trees, with setup and hold repair |
| `make clock_report` | the clock report at both corners (`CLOCK_DB` picks the database) |
| `make route`, `make eco` | detailed routing, then the timing ECO on the routed database, its route and the threshold swap on the extraction |
| `make gds`, `make handoff` | the final stage, the GDS and the hand-off views (`FINAL_INPUT` picks the routed database, by default the threshold swap's) |
| `make open_views` | opens the abstract, the timing models (alone and in a parent), the netlist with each corner's SPEF and the GDS once, as integration would |
| `make layout_image` | a PNG of the routed layout from the GDS |
| `make place_image`, `make tree_image` | a PNG of the placed database, or of the clock-tree stage with its trunk |
| `make bad_inputs` | each of the project's own checks on its bad inputs, which must fail |
| `make signoff` | everything to GDS, then `signoff` and the project's own checks |
| `make early` | `signoff run --early` on the placed database |
| `make check_floorplan` | floorplan, pin and scan rules on the placed database |
| `make scan_flush` | shift simulation through every scan chain (`SCAN_DB` picks the database) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | the protocol models (needs rumur) |

The test command for CI is `make test`.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD, OpenSTA and
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Yosys with its built-in
SystemVerilog reader, Verilator 5, Icarus Verilog 13, and rumur for the protocol models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, scan shift bench, SRAM models, reference model, Murphi models |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | pin order, floorplan rules, clock report, scan flush, four-state check, CI and sign-off steps |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, plan, review, protocol models |
| `runs/` | run table, run records and the layout picture |
