# troutdale-srb

The sector-return scatter buffer of a GPU memory partition, hardened on ASAP7 for an
850 MHz core clock at SS (0.63 V, 100 C). Each of the eight copies on the die takes 32-byte
sectors from two LPDDR5X channels, gathers them into 128 line slots held in eight
64x256 SRAM banks, wakes the requests waiting on a line as soon as its critical sector
lands, and streams complete lines to the L2 data array. An AHB-Lite slave gives the slot
limit, gate overrides and counters. The ports and registers are specified in
`doc/interface.rst`, and the implementation plan is `doc/plan.rst`.

![Final database of release 1.0: SRAM macros in blue, flops in orange, buffers in green, clock gates in violet, other cells in grey, the core_clk trunk in black](runs/release_1_0.png)

The picture is the routed database of release 1.0 before filling, with the wires left
out: the eight banks in the north two thirds, the three table macros in the south band,
and the core_clk trunk from its pin at the middle of the south edge to its 16 leaves
(`runs/release_1_0.rst`).

**Status: release 1.0 is the last signed-off layout, and it carries the three faults
below. No layout with a mend has signed off yet.** Release 1.0 is one `make signoff` of
commit e26649a (RTL of b00d565) from an empty build folder, and its verdict is SIGNOFF
PASS at SS, TT and FF in the functional and the shift mode (28 checks passed). The same
run built the GDS and the hand-off views and opened each once, and the project's own
checks pass on its final database. `signoff run --release` on that build also gave
SIGNOFF PASS (29 checks). The figures and stage times are in `runs/release_1_0.rst`;
its records commit is 98c1449, and 752bd02 adds the `--release` run.

After release 1.0 the RTL changed for three faults, and the bench has a test for each
that fails on the RTL before its mend and passes on HEAD:
- A core reset with a fence request up (serious): the old request's acknowledge could
  complete the first fence after the reset, so a read accepted before the reset was
  written into the reallocated slot and delivered as its data. A request that is up
  while its crossing is stopped now makes no marker (`srb_ingress`; bench run `fences`).
- Wakeup rate: the pick allowed three wakeups in flight against an eight-cycle re-read
  round trip, so wakeups ran three in eight cycles. Eight are allowed now, held in a head
  register and a ring of seven, and re-reads have a read bus of their own
  (`runs/wakeup_rate.rst`; bench runs `wake_stall` and `workload`).
- Sustained rate with the sectors of a line split over the channels: reads that always
  went before the channel heads filled a channel's buffer, and a fill with two fetch
  registers missed free cycles of the header port, so slots stayed held and the
  controllers ran dry. While a channel has four or more sectors waiting, the reads now
  wait and its head is written, and the fill fetches three lines ahead
  (`runs/sustained_rate.rst`; bench run `workload`).

Release 1.0.1 is to carry the serious mend alone: the release 1.0 tree with the
`srb_ingress` mend, the outline frozen at RTL freeze and the bench's core reset round,
laid out by that tree's own flow (`eco/fence_reset`, `make fence_reset_signoff`). Its
`make function` passes, and the `fences` run fails on the release 1.0 RTL and passes on
it. Its layout has not routed yet. On the first attempt the flow sized the core
from the mended netlist, which came out smaller, and global route overflowed 8,645; with
the frozen outline the detailed route stalled at the header table's pin edge (159
violations after 15 rounds) and was stopped, so there is no GDS or verdict
(`runs/release_1_0_1.rst`).

The RTL of HEAD (df32034) carries all three mends. **`make signoff` of 127dcdf reached a
GDS of it, and its verdict is SIGNOFF FAIL**, so no layout with a mend has
signed off (`runs/signoff_127dcdf.rst`). Setup and hold are met at every corner and mode
(slack, 42 of 42), the GDS, the hand-off views, the clock report, the floorplan rules,
the scan flush and the four-state check pass, and the gate-level bench passes 24 of 24.
Two checks fail, and one is open:
- `rtl`, the final netlist against the RTL: 1 of 1,015 outputs (`ch0_ready`) and the
  next states of 5,879 of 12,398 registers differ, and 3,960 registers of the RTL and
  2,848 of the netlist have no partner. `equiv`, the final netlist against the
  synthesised one, passes. The cause is not known yet (Open below).
- `clocks`, only because nothing failed under the pending row of clock slew at TT any
  more; that row is removed now, and clock slew at TT is met.
- Signal slew, open under its pending row: 35 pins at SS over 0.32 ns, worst 0.9992 ns,
  on nets that the slew ECO's global route took far around.
That run took the stages up to the detailed route from the run of 84d702e, whose
inputs have the same content (make redoes a stage only when they change).
The RTL of 374733d (the first two mends) reached a GDS once and gave SIGNOFF FAIL on
clock slew at TT and signal slew, which stand in `signoff/pending`.

**RTL freeze:** the die of 326.322 x 165.240 um (core 322.00 x 160.92 um) was fixed at
RTL freeze (b00d565), and the locked limits hold it as a goal. The repairs above made the
RTL larger, so the core is no longer sized from 50% utilisation: it stays at the frozen
size and starts at 54.0%.

## Targets and results

One figure for each target, from the run named. "Release 1.0" is the `make signoff` of
e26649a (RTL of b00d565) from an empty build folder; its layout figures stand for the
release 1.0 RTL only. "374733d" is the whole run of that commit's RTL from an empty build
folder, which reached its GDS and failed sign-off. "df32034" names the bench and function
runs of the RTL at HEAD, and "8429845" its whole run with the flow of that commit, which had
not reached its GDS when this was written. "84d702e" is the `make gds` of that commit
on HEAD's RTL from an empty build folder, which stopped at the timing ECO
(`runs/whole_run_84d702e.rst`). "127dcdf" is the `make signoff` of that commit on HEAD's
RTL, which reached a GDS and gave SIGNOFF FAIL; it took the stages up to the detailed
route from the run of 84d702e, whose inputs have the same content
(`runs/signoff_127dcdf.rst`).
Figures marked *estimate* use estimated parasitics. Anything that ends on an SRAM is an
estimate too, because the macros have only a typical view. Earlier figures are in the
run records.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| core_clk setup, SS, 5% OCV | WNS >= 0 | +15.8 ps (met); +16.6 ps on HEAD's RTL (met) | release 1.0 (e26649a), SIGNOFF PASS; 127dcdf, SIGNOFF FAIL |
| ret_clk, hclk setup, SS | WNS >= 0 | met | same |
| Hold, both modes, SS and FF | >= 0 | met, worst +6.7 ps (FF); +6.2 ps on HEAD's RTL | release 1.0; 127dcdf |
| Slew, capacitance, fanout | no violation | none, worst slew 0.3153 ns at SS, in release 1.0; on HEAD's RTL 35 pins at SS over 0.32 ns, worst 0.9992 ns (miss) | release 1.0; 127dcdf |
| Routing violations, DRC, LVS | 0, pass | 0; DRC and LVS pass (both runs) | release 1.0; 127dcdf |
| Static IR drop per rail | <= 3% | VDD 0.78%, VSS 1.39% at 85.0 mW; passed at 97.3 mW on HEAD's RTL | release 1.0; 127dcdf |
| Clock skew per domain, SS / FF | <= 80 ps | core_clk 47.8 / 36.1, ret_clk 17.5 / 13.2, hclk 2.6 / 2.6; on HEAD's RTL core_clk 48.0 / 39.6, ret_clk 48.2 / 43.9, hclk 2.2 / 2.2 | clock reports of release 1.0 and of 127dcdf, extracted |
| Insertion delay per domain, SS / FF | <= 350 ps | core_clk 311.5 / 221.0, ret_clk 299.3 / 196.2, hclk 300.3 / 193.5; on HEAD's RTL core_clk 317.7 / 226.6, ret_clk 323.1 / 221.7, hclk 303.6 / 195.0 | same |
| Trunk arrivals at the regional gates, SS / FF | within 20 ps | 15.6 / 13.2 ps over 60 gates | same |
| Gate enables: setup at SS, hold at FF | >= 0 | worst 480.5 ps and 127.0 ps | same |
| core_clk sinks behind regional gates | >= 70% | 77.0% | same |
| SLVT share of cells | <= 28% | 1.5% (1,586 of 102,674 cells) | release 1.0, after the threshold swap; the floorplan rules now check it |
| Global route overflow | 0 | 129 in release 1.0 (miss); 34 on 374733d; 332 for release 1.0.1 (miss); 12 on HEAD's RTL (miss) | release 1.0; 374733d; `runs/release_1_0_1.rst`; 84d702e |
| Setup at SS after global route, estimated | within about 20 ps of met | 0.0 on global routes in all three; the detailed routes then read -47.3, -44.6 and -67.7 ps extracted (miss) | release 1.0; 374733d; 84d702e |
| Detailed route violations | 0 | 0 after 12 rounds, and 0 after the ECO's route, in release 1.0; 0 after 14 rounds, and 0 after the slew ECO's and the timing ECO's routes, on HEAD's RTL; 159 after 15 rounds for release 1.0.1, stopped (miss) | release 1.0; 84d702e and 127dcdf; `runs/release_1_0_1.rst` |
| `make signoff` from an empty build folder | about 5 hours, to a verdict | 5.45 hours (19,628 s; miss) for release 1.0; HEAD's RTL reaches a verdict (SIGNOFF FAIL) at 127dcdf; the stages that made it took 20,849 s (5.8 hours; miss), 9,221 s of them up to the detailed route in the run of 84d702e; the `gds` step failed at 2d38e79 | release 1.0; 127dcdf and 84d702e; 2d38e79 |
| Sectors per ret_clk cycle | 2.0 | 2.00 over 20,000 cycles in each of two channel assignments, `chN_ready` never low, seeds 1 to 6 | bench `workload`, df32034 |
| Wakeups per core_clk cycle from ready slots | 1 | 100 wakeups in 100 cycles | bench `wake_stall`, df32034 |
| Critical sector to wake_valid | <= 13 core_clk edges | 10 | bench `uncontended`, df32034 |
| Standard cells | about 50,000 | 102,674 in release 1.0; 115,359 placed and 121,619 final on HEAD's RTL (miss) | release 1.0; 84d702e and 127dcdf |
| Utilisation | 50% at the floorplan | 54.0% at the floorplan, 55.7% placed, in the frozen core (miss) | 374733d; 84d702e |
| Outline | about 2:1, long edge south | die 326.3 x 165.2 um (2.0:1) | release 1.0 and 374733d |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20) | `make function`, df32034 |
| Coverage (lines, branches) | 90% | 100%, 99.8% (403 of 404 branches) | same |
| Scan shift through every chain | all 16 | 16 of 16 on the final database | release 1.0 |
| Four-state reset check | no unknown control output | pass | `make xcheck`, 374733d |
| Own checks on bad inputs | each fails | 16 of 16, the SLVT case included | `make bad_inputs` of 9f20799 on the stitched database of the CI dry run of e16fb78 |
| Protocol models | no error | no error (3.7 M, 3.7 M, 2.4 M and 4.6 M states) | `make model` of 59db83e |

## Done and open

Done:
- Specification, plan and review table (`doc/`), with the cases of the second review,
  of the review of the trunk by leaves and of the review of the domain balance.
- Two Murphi models of the slot protocol and the pipeline (`make model`, outside CI).
- Full-size RTL of every unit of the plan, the reference model and the self-checking
  testbench. Mutants and coverage meet their bars and run in CI.
- Constraints for the functional and shift modes, and every stage from synthesis to the
  hand-off views as scripts (`flow/`), run as one `make signoff`.
- The clock structure: a symmetric trunk from the root buffer at the `core_clk` pin to
  16 leaves, a copy of each regional gate at every leaf that holds its registers, the
  root driver of each local tree at the middle of its first level, and delay stages at
  the `ret_clk` and `hclk` ports that bring their mean register latency to `core_clk`'s
  for the shift mode (`runs/clock_trunk_leaves.rst`, `doc/plan.rst`). Insertion, skew,
  gate window and gate enables meet their targets extracted at both corners.
- Layer R and C fitted to the extraction (`runs/rc_correlation.rst`).
- Setup closure after routing: the ECO repairs the extraction and routes only what it
  changed, and the threshold swap stage then gives the last setup and slew misses SLVT
  twins on a copy of the routed database, with every wire kept
  (`runs/vt_swap_47209b3.rst`).
- Release 1.0: one `make signoff` of e26649a from an empty build folder, SIGNOFF PASS,
  with the GDS, abstract, timing models, netlists, SPEF, SDC, pin-order file and clock
  report built in the same run and each opened once (`make open_views`), and the
  integration notes (`doc/integration.rst`).
- The project's own checks fail on 16 committed bad inputs (`make bad_inputs`, in CI),
  among them a database with a third of its cells swapped to SLVT.
- Repairs after release 1.0, each with a bench test that fails on the release 1.0 RTL:
  the fence acknowledge across a core reset, and the wakeup rate (eight wakeups in
  flight, head register and ring, re-read bus). The pipeline model follows the limit of
  eight (`doc/protocol_model.rst`), and the plan and review table (rows 27 to 29) follow
  the repairs. The interface specification states the rules that integration asked for.
- The sustained-rate repair (backlog flag, three fill fetch registers), with the
  `workload` run on both channel assignments, and review rows 30 and 31.
- CI in two lanes (`make test`).

Pending row (`signoff/pending`): signal slew, with the figures of the sign-off of
127dcdf. The row of clock slew at TT was removed after that run, in which nothing
failed under it.

Open:
- Release 1.0.1 (the serious mend on the release 1.0 tree). Its second attempt's
  placement overflowed 259 at the header table's pin edge in global route (332 in all,
  against 129 for release 1.0), and its detailed route went from 68,916 to 159
  violations in 15 rounds and stalled there; round 14 took 15 minutes and removed none.
  It was stopped with no database. That edge needs more room, judged at global route,
  before a whole run (`runs/release_1_0_1.rst`).
- `make signoff` of HEAD's RTL (the run of 127dcdf, `runs/signoff_127dcdf.rst`) reaches
  a GDS with setup and hold met, and fails two checks:
  - `rtl`: the final netlist does not match the RTL (1 output, `ch0_ready`, and 5,879
    register next states differ; 3,960 RTL and 2,848 netlist registers without a
    partner; the check's list of points is in its folder of the run). `equiv` (final
    against synthesised netlist) and the gate-level bench (24 of 24) pass, so the
    difference, or the check's reading of it, lies between the RTL and the synthesised
    netlist. 2,141 of the 2,155 differing registers are in `u_ingress0` (channel 0's
    return side) and none in `u_ingress1`, the same module on channel 1. Whether
    synthesis of df32034's RTL is wrong or the check's matching fails there has not
    been found. The run of 374733d passed this
    check with the flow's synthesis of that RTL.
  - Signal slew: 35 pins at SS over 0.32 ns (worst `wire67956/A`, 0.9992 ns), 29 at TT
    and 33 at FF, on nets that the slew ECO's incremental global route sent far
    outside their pins: on a routed database it counts the kept wiring against its
    capacity. The timing ECO routes again the detoured nets of failing paths in guides
    drawn over their own pins (2b8362b), which took setup at SS from -416.8 ps after the
    slew route to -30.0 ps after the ECO route; the threshold swap closed the rest.
    The slew ECO does not do this yet, so its detoured nets that meet setup keep their
    long wires and slews.
  The slew route and the ECO route each stopped once or more on DRT-1231 at scan pins
  of the slot state, which the ECO route's sessions take up (about 10 minutes each).
  The ECO route keeps the route with the fewest violations as its result where its
  last, full route leaves violations or stops (84d702e); that path has run only on a
  stand-in for the route sessions.
  The run of 374733d (the first two mends) reached a GDS and gave SIGNOFF FAIL on clock
  slew at TT (98.8 ps against 60, 24 of 16,136 clock pins, on leaf nets with two sink
  groups routed on M2 to M4) and signal slew (6 pins at SS over 0.32 ns, worst
  0.3677 ns); its other 26 checks, the views, the clock report, the floorplan rules, the
  scan flush and the four-state check passed (`runs/wakeup_rate.rst`).
- The slot state's landing logic, whose thirteen 128-way reads a channel meet in one
  place, stalled the detailed route on three placements where its densest 15 um window
  held 11.8 to 12.7 nets with a pin per um2 (`runs/route_hot_spot.rst`,
  `runs/landing_reads.rst`). Global placement now places twice, the second time with
  the cells of dense windows and of the landing selects' fan-out on stand-in masters
  twice as wide (`runs/cluster_inflation.rst`), and the run of 84d702e routed clean.
  That is one placement; whether other netlists route as well is not known.
- Run time: release 1.0 took 5.45 hours (19,628 s) from an empty build folder, against
  the aim of about five (`runs/release_1_0.rst`). Detailed routing (7,073 s, with a
  trial beside it) and the ECO's route (3,050 s) are the largest stages.
- Global route overflow: 129 at the table macros' pin edges, against 0. A strip that
  takes no cells along the header's edge and the trunk's band along the first leaf row
  took it from 167 to 129 and kept every trunk net on its rule; the same strips along
  the two waiter macros raised it to 171 and were dropped
  (`runs/clock_trunk_leaves.rst`). The detailed route ends clean regardless.
- Setup at SS before detailed routing: global route meets setup on its estimates, but
  the detailed route reads -47.3 ps extracted, and the ECO's route takes back about
  49 ps of its placement estimates (one ECO net read 55 ps of wire delay against 13
  estimated). The aim of starting the detailed route within about 20 ps of met holds
  on the estimate only; the threshold swap closes the rest.
- Global routes read back from a routed database miss a pin on some nets (EST-0026): 19
  on the detailed route of 47209b3 and 46 on the slew route of 84d702e, where the
  global route's own database has none. The timing ECO estimates the nets that it
  changes from placement for that reason, and routes those nets globally again before
  it repairs (13ff527), since on the slew route of 84d702e its setup repair stopped on
  one (GRT-0703). The cause: the global route's
  repair session legalises moved cells and routes them again without computing pin
  access anew, so their guides follow the old access points, and the detailed router
  writes new ones (`runs/global_route_readback.rst`). Putting the old points back gave
  0 such nets in a trial session. The cause fix, `pin_access` after the legalisation,
  gave the detailed route's access points on all 368,542 signal pins in a trial; it has
  not been through a detailed route and is not in the flow.
- Skew and insertion: after the tree stage's balance, the trees' middles spread by about
  one 25 ps delay stage. Sizing each tree's first delay stage to the nearest middle took
  the latest register arrival from 339.6 to 331.4 ps at the tree stage in a trial that is
  not in the flow (`runs/route_trunk_leaves.rst`).
- The two SPEF views are the same but for their date line, since the kit's extraction
  rules have one corner; the abstract carries supply shapes on M8 as well as M9.
- The cell count is about twice the planned 50,000, mostly in the slot state, the
  ingress buffers and the wakeup stage (`runs/place_first_netlists.rst`). Ingress depth
  8 is kept, because depth 6 and 7 miss the throughput goal (`runs/ingress_depth.rst`).
  The wakeup repairs added about 11,000 cells (114,026 placed on 374733d), and in the
  frozen core the starting utilisation is 54.0% against the 50% asked for.
- Global placement of these netlists varies widely: the global route of 1f79176
  overflowed 899 and that of 374733d 34, and a trial that selects each side's banks
  first gave 325 (`runs/wakeup_rate.rst`).
- Known weaknesses of the bench: its bank read check allows one read for every wakeup
  with data, which is loose where the bypass serves the wakeups, and a test enable
  stuck at 1 on a gate that clocks no SRAM (slots, ingress, wake, fill) would change
  nothing that it sees, so such a mutant would survive if drawn. The bench's bound of
  300 cycles for a free report is its own reading of the specification. The clamp of
  `SLOT_LIMIT` above 128 in `srb_alloc_port` can't be reached, so one branch stays
  uncovered. In `workload` the tag stage reallocates each freed slot at once, so reads
  queue at the controllers and return 210 to 243 `ret_clk` cycles after issue, past the
  60 to 120 of the sustained workload. A join there waits for the line's earlier
  wakeups and is left out when it would come after the second cycle after `fill_last`,
  which about a quarter of them do, so the join load that the test offers depends on the
  block's own wake timing. The figure itself is judged
  only by `signoff`'s goal, not by the bench. `wake_stall` allows up to 100 cycles
  before the first of its 100 wakeups. The reference model's starvation check allows
  135 other wakeups, the specified bound, counted from a slot's first fill beat, which
  comes after the slot is ready, so the check can miss a wait that is slightly too long.
- The mutant that loads the wakeup's assembly stage in every cycle (`pick_valid` stuck
  at 1 in `srb_wakeup`) survived in the mutant run of 1f79176 (the run of 374733d drew
  other mutants and caught all). Those fields are read only while the stage holds a
  wakeup, so we found no port behaviour that could show it, and no test kills it yet.
- The pipeline model reaches eight wakeups in flight only in its bounded run at five
  tokens a slot (one request at a time, no release); releases, error wakeups and
  join-to-join forwarding are checked at three tokens, where the limit never binds, and
  re-read delays are not modelled.
- `make check_floorplan` on a database outside the build folder needs `-o` on the
  database and the pin-order file, as `scripts/signoff.sh` gives it; without them make
  rebuilds the flow up to that stage.
- CI time: a dry run of b0ed107 from a clean clone with an empty HOME passed 7 of 7 in
  1,514 s at nice 19 beside a detailed route on 12 threads (global placement with its
  two placements 1,388 s, function 251 s), past the 20-minute aim. One of 21cf339, with
  one placement, took 765 s beside synthesis and placement, so the time depends on what
  else runs.
- The SDCs locate signoff's `at_mean_arrival` procedures through the `signoff` command
  on PATH (`constraints/mean_arrival.tcl`), rather than naming the tool's install path.
- The locked limits give the allocate outputs no budget. The project adds its own entry
  at 590 ps, as the plan states.
- In shift mode the three clock ports carry one clock, so the paths that cross domains
  in the functional mode are timed there as synchronous. The shift SDC removes hold
  from those that end on D inputs, which scan_en keeps from being captured; the
  floorplan rules and the scan shift simulation stand as the proof.
- The timing models' arcs were not compared one by one with flat timing of the netlist.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks, as CI runs them: function, four-state check, global placement and the checks on its database, bad inputs |
| `make bench` | `signoff` design and bench checks |
| `make function` | the same with mutants and coverage |
| `make place` | synthesis through detailed placement in `build/flow/` |
| `make cts` | the trunk and clock trees, with setup and hold repair |
| `make clock_report` | the clock report at both corners (`CLOCK_DB` picks the database) |
| `make route`, `make slew_eco`, `make eco` | detailed routing; the slew ECO on its extraction (nets split by repeaters, second drivers and second leaf buffers) and its route; then the timing ECO on that route's extraction, its route and the threshold swap |
| `make gds`, `make handoff` | the final stage, the GDS and the hand-off views (`FINAL_INPUT` picks the routed database, by default the threshold swap's) |
| `make open_views` | opens the abstract, the timing models (alone and in a parent), the netlist with each corner's SPEF and the GDS once, as integration would |
| `make layout_image` | a PNG of the routed layout from the GDS |
| `make place_image`, `make tree_image` | a PNG of the placed database, or of the clock-tree stage with its trunk |
| `make bad_inputs` | each of the project's own checks on its bad inputs, which must fail |
| `make signoff` | everything to GDS, then `signoff`, the hand-off views and the project's own checks in three lanes |
| `make early` | `signoff run --early` on the placed database |
| `make check_floorplan` | floorplan, pin, scan and SLVT-share rules (`CHECK_DB` picks the database, by default the placed one) |
| `make scan_flush` | shift simulation through every scan chain (`SCAN_DB` picks the database) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | the protocol models (needs rumur) |
| `make fence_reset_signoff` | release 1.0.1: the release 1.0 tree with the fence mend in `build/fence_reset/tree`, through that tree's own `make signoff` (`fence_reset_tree`, `_function` and `_release` for its other steps; needs the project's history) |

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
| `eco/` | release 1.0.1: patches on the release 1.0 tree, their generator and the run script |
| `doc/` | specification, plan, review, protocol models |
| `runs/` | run table, run records and the layout picture |
