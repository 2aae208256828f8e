# troutdale-srb

The sector-return scatter buffer of a GPU memory partition, hardened on ASAP7 for an
850 MHz core clock at SS (0.63 V, 100 C). Each of the eight copies on the die takes 32-byte
sectors from two LPDDR5X channels, gathers them into 128 line slots held in eight
64x256 SRAM banks, wakes the requests waiting on a line as soon as its critical sector
lands, and streams complete lines to the L2 data array. An AHB-Lite slave gives the slot
limit, gate overrides and counters. The ports and registers are specified in
`doc/interface.rst`, and the implementation plan is `doc/plan.rst`.

![Routed block, M3 to M7](runs/route.png)

**Status: not signed off.** The routed first pass went through the timing ECO of
commit a0845d1, which repaired it on extracted parasitics and routed it again in
full (`runs/eco_route.rst`). The whole sign-off then ran on that database
(`runs/eco_signoff.rst`) and ended SIGNOFF FAIL with 25 checks passed. It failed
on setup at SS (-20.7 ps at 42 endpoints), on one shift-mode output hold and 35
shift-mode input holds, on slew at 75 pins, and on the one spacing violation that
the ECO's route left. RTL freeze is declared below.

That database was lost with its machine. The flow of 4a5a5f9 builds the clock
tree in SLVT with a shorter trunk (`runs/clock_tree_slvt.rst`), which took core_clk
insertion at the tree stage from 478.7 to 380.9 ps at SS. It routed clean in ten
rounds (`runs/route_slvt.rst`). The ECO stage, changed to take on the misses above,
has not yet run on that database, so no sign-off has run on the new flow, and the
sign-off figures of the first pass stand until one has.

**RTL freeze:** the RTL of commit b00d565, unchanged since, with the die of
326.322 x 165.240 um (core 322.00 x 160.92 um) that the floorplan uses. The
runs after routing call for no RTL change: setup at SS, -246.8 ps before the ECO,
is -20.7 ps after it with SLVT on 0.4% of the cells (`runs/eco_route.rst`). Later
RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in `runs/`, on the RTL of commit b00d565 (unchanged
since) placed by the flow of commit 098328a, routed by that of 349e98a and repaired and
routed again by the ECO stage of a0845d1, unless a row says otherwise. Placement,
clock-tree and global-route figures use estimated parasitics, and anything that ends on
an SRAM is an estimate, because the macros have only a typical view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, 5% OCV | WNS >= 0 at sign-off; >= -59 ps after placement | -79.8 ps after placement (TNS -2.04 ns; -18.6 ps with the b00d565 flow); 0 after the tree's repair; -152.6 ps on global-route parasitics with no repair (TNS -15.8 ns); -246.8 ps extracted after detailed routing, before the ECO (TNS -95.1 ns; -241.0 ps with clock nets partly annotated); -20.7 ps (TNS -0.38 ns) after the ECO and its full route; flow of 4a5a5f9: -232.7 ps on global-route parasitics (TNS -17.8 ns), -278.7 ps extracted after detailed routing (TNS -45.6 ns), before the ECO | `runs/global_route_congestion.rst`, `runs/clock_tree.rst`, `runs/eco_route.rst`, `runs/route_slvt.rst` |
| ret_clk, hclk setup, SS | WNS >= 0 | no failing endpoint after placement, the tree and global route | same |
| Hold, FF | >= 0 | 0 after the tree's repair (4,408 delay cells); -24.0 ps at 43 endpoints on global-route parasitics; -32.4 ps at 192 extracted after detailed routing; met after the ECO; flow of 4a5a5f9: 0 after the tree (3,567 delay cells), -31.3 ps at 368 endpoints extracted after detailed routing | `runs/eco_route.rst`, `runs/route_slvt.rst` |
| Sign-off timing with extracted parasitics | both modes, both corners | before the ECO: setup func SS -241.0 ps (1,851 endpoints), hold func FF -21.9 ps (36), hold shift SS -309.2 ps (1,378), alloc_ready output -71.7 ps; after the ECO: setup func SS -20.7 ps (42 endpoints), output hold shift -235.0 ps at SS at `scan_out[10]`, hold shift FF -10.5 ps (35 allocate inputs), the rest met (miss) | `runs/first_signoff.rst`, `runs/eco_signoff.rst` |
| Sectors per ret_clk cycle | 2.0 | 2.00 | bench `workload` |
| Critical sector to wake_valid | <= 13 core_clk edges | 10 | bench `uncontended` |
| Standard cells | about 50,000 | 92,482 synthesised, 94,429 placed, 104,211 after the ECO (miss) | `runs/global_route_congestion.rst` |
| Utilisation | 50% at the floorplan | 51.0% after placement, 53.1% after the ECO (fill and decap aside) | same, `runs/eco_route.rst` |
| Outline | about 2:1, long edge south | core 322.0 x 160.9 um, die 326.3 x 165.2 um (2.0:1) | same |
| Clock skew per domain, SS / FF | <= 80 ps | at the tree of 4a5a5f9: core_clk 47.3 / 42.4, ret_clk 14.7 / 10.6, hclk 2.4 / 1.9; routed, extracted, before the ECO: core_clk 89.0 / 83.2 (miss), ret_clk 19.4 / 14.8, hclk 4.5 / 4.2; first pass at the tree: core_clk 53.5 / 41.3, ret_clk 17.5 / 11.6, hclk 2.8 / 2.1; after the ECO, extracted: core_clk 83.5 / 81.1 (miss), ret_clk 23.6 / 16.3, hclk 4.6 / 4.1 | `runs/clock_tree.rst`, `runs/eco_signoff.rst` |
| Insertion delay per domain, SS / FF | <= 350 ps | at the tree of 4a5a5f9: core_clk 380.9 / 287.0 (miss at SS), ret_clk 153.7 / 102.3, hclk 55.7 / 35.1; routed, extracted, before the ECO: core_clk 439.5 / 340.8 (miss at SS), ret_clk 150.0 / 102.5, hclk 55.6 / 36.2; first pass at the tree: core_clk 478.7 / 321.6 (miss at SS), ret_clk 178.3 / 110.1, hclk 64.2 / 37.9; after the ECO, extracted: core_clk 516.8 / 356.4 (miss), ret_clk 173.7 / 109.9, hclk 63.9 / 38.8 | `runs/clock_tree.rst`, `runs/eco_signoff.rst` |
| Trunk arrivals at regional gates, SS / FF | within 20 ps | 23.4 / 21.6 ps at the tree of 4a5a5f9, 54.7 / 52.0 routed and extracted, before the ECO (miss); first pass: 15.3 / 14.1 ps at the tree, 54.3 / 46.4 ps after the ECO, extracted (miss) | `runs/clock_tree_slvt.rst`, `runs/route_slvt.rst`, `runs/clock_tree.rst`, `runs/eco_signoff.rst` |
| core_clk sinks behind regional gates | >= 70% | 77.0% (also after the ECO) | `runs/clock_tree.rst`, `runs/eco_signoff.rst` |
| SLVT share of cells | <= 28% | 1.3% at the tree of 4a5a5f9 (the clock network); first pass: 0% to the route, 0.4% after the ECO | `runs/clock_tree_slvt.rst`, `runs/eco_route.rst` |
| Global route overflow | 0 | 100 after ten rip-up rounds (13,432 in one route without them; the b00d565 flow gave 38,664 in one route at the same layer settings) (miss); detailed routing cleared it; 97 with the flow of 4a5a5f9 | `runs/global_route_congestion.rst`, `runs/route_slvt.rst` |
| Routing violations, DRC, LVS | 0 | 0 routing violations after 15 rounds (flow of 4a5a5f9: after 10 rounds); after the ECO's full route, 1 (M2 spacing); sign-off DRC passes (113 of 561 windows) and LVS 7 of 7, before and after the ECO (miss: the router's one violation) | `runs/detailed_route.rst`, `runs/eco_route.rst`, `runs/eco_signoff.rst`, `runs/route_slvt.rst` |
| Static IR drop per rail | <= 3% | after the ECO: VDD 0.85% (5.98 mV), VSS 2.21% (15.4 mV) at 82.2 mW | `runs/eco_signoff.rst` |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% in control (20 of 20) | CI dry run of 165541f; 90.0% (27 of 30) before the bench of f0490b2, in the whole run after the ECO, `runs/eco_signoff.rst` |
| Coverage (lines, branches) | 90% | 100%, 99.7% | CI dry run of 165541f; passes in the whole run after the ECO |
| Scan shift through every chain | all 16 | 16 of 16 on the stitched database and on the ECO's final database | CI dry run of 165541f, `runs/eco_signoff.rst` |
| Four-state reset check | no unknown control output | pass | CI dry run of 165541f |
| Protocol models | no error | no error (3.7 M and 3.0 M states) | `make model` |

## Done and open

Done:
- Specification, plan and review table (`doc/`), with the cases of the second review.
- Two Murphi models of the slot protocol and the pipeline (`make model`, outside CI).
- Full-size RTL of every unit of the plan, the reference model and the self-checking
  testbench (twelve runs, all passing). Mutants and coverage meet their bars and run in
  CI.
- Constraints for the functional and shift modes, synthesis, floorplan, power grid,
  taps, scan replacement and stitching, placement, and the planned core_clk trunk with
  its regional gate trees, as scripted stages.
- The placement stage keeps the middle of each bank channel free and holds the 512
  write data registers in the south band, which took one global route from 38,664 to
  13,432 of overflow, and ten rip-up rounds to 100 (`runs/global_route_congestion.rst`).
- The clock report and the scan shift simulation, each seen to fail once on a bad input.

- Detailed routing of the first pass is clean: zero violations after 15 rounds in
  7,128 s on 12 threads (`runs/detailed_route.rst`), with the trunk's double rule kept
  to M6 and M7. On that database sign-off passes DRC, LVS, routing, grid, clocks, SDC,
  constraints and exceptions (`runs/first_signoff.rst`, figures in `runs/signoff.csv`).
- The timing ECO (`flow/eco.tcl`): repair on the extraction with the nets renamed,
  SLVT allowed, the scan controls free and the shift mode's hold budgets, then a full
  route that ended with one violation, in 11,519 s on 12 threads (`runs/eco_route.rst`). Setup at
  SS went from -246.8 to -20.7 ps, hold at FF from -32.4 ps to met, slew at SS from
  741 to 75 pins over.
- The whole sign-off on the ECO's database (`runs/eco_signoff.rst`, figures in
  `runs/signoff.csv`), with the clock report, the floorplan and scan rules, the scan
  shift simulation and the hand-off views run on it.
- The configuration lists every crossing with its scheme and the 16 unread AHB input
  bits, and crossings and structure pass.
- RTL freeze, above.
- The specification now gives the join queue's depth, and the bench checks
  `alloc_ready` against it, which kills the mutant that survived in `srb_alloc_port`.
- The bench counts the SRAM models' reads and clock edges and holds them to the plan
  (Main sizes and margins, Clocking), which kills the last three mutants: 30 of 30.
- The clock tree in SLVT with a two-level-shorter trunk (`runs/clock_tree_slvt.rst`),
  with the trunk's double rule made on M6 and M7 at the tree stage and the nets that
  share an instance's name renamed there.
- The hand-off views read a copy of the SDC without driving cells, which a timing
  model would otherwise count into every arc.

Open:
- Sign-off after the ECO (`runs/eco_signoff.rst`). Setup at SS misses by 20.7 ps at
  42 endpoints in the wake pick: the repair left +20.2 ps on its estimates and the
  full route took about 41 ps back. Slew is over 0.32 ns at 75 pins at SS (worst
  0.374 ns), and at 160 pins at FF (worst 0.360 ns at scan enable pins of the wakeup
  stage), more than at SS, for a reason not yet traced. In shift mode, `scan_out[10]`
  misses output hold by 235.0 ps at SS: its chain ends on a bridge field, from which
  the functional SDC removes hold to core_clk, so the budget that the ECO set on it
  against core_clk was never checked. The allocate inputs miss hold at FF by up to
  10.5 ps, since the ECO gave them no shift budget. The ECO stage of 14e877c takes
  these on (wider margins, budgets from the chain's own clock, the allocate inputs
  added) but has not been run.
- The ECO's route left one M2 spacing violation beside the bank 5 SRAM, on which
  sign-off's routing check fails; its DRC, on 113 of the 561 windows, did not report it.
- Clock tree after routing in the first pass: trunk arrivals at the regional gates
  spread over 54.3 ps at SS (15.3 at the tree stage), the west gates about 30 ps
  earlier than the east ones; core_clk insertion is 516.8 ps at SS and 356.4 at FF
  against 350, and skew 83.5 and 81.1 ps against 80. The routed database of 4a5a5f9
  shows the same spread before its ECO: 54.7 ps at SS, banks 6, 2 and 4 earliest and
  slot quarters 1 and 2 latest, with skew 89.0 ps (`runs/route_slvt.rst`). The ECO
  stage now balances the trunk on the extraction before its repair, by delay buffers
  at early targets and slower thresholds, to within 10 ps of the latest. A balance of
  that kind at the tree stage did not hold up in the clock report
  (`runs/clock_tree_slvt.rst`), so the ECO reads the arrivals again after a fresh
  estimate. Its first try stopped in `insert_buffer` (SIGFPE in the detailed placer),
  and the buffers are now made in the database. Run up to its end on the routed
  database of 4a5a5f9, it took the spread of the late arrivals at SS from 59.7 to
  29.6 ps, still over 20, because one delay buffer adds about 30 ps where the
  earliest gates need about 50 (`runs/route_slvt.rst`).
- In shift mode the three clock ports carry one clock, so the paths that cross
  domains in the functional mode are timed there as synchronous. The shift SDC
  removes hold from those that end on D inputs, which scan_en keeps from being
  captured; the floorplan rules and the scan shift simulation stand as the proof.
- core_clk insertion delay at SS is 380.9 ps at the tree stage against 350 ps, and the
  trunk's gate window 23.4 ps against 20 (`runs/clock_tree_slvt.rst`). The trunk
  takes 170 to 194 ps to the gates, and below them the wakeup stage's tree, the
  slowest, spreads over about 50 ps and sets the balance that every other tree is
  padded to. Wider clusters below the trunk made insertion worse in the first pass
  (505.0 ps, skew 90.1 ps; `runs/clock_tree.rst`), and so did a trunk balance at the
  tree stage and stronger gate drivers in this one. The clock-tree stage takes about
  20 minutes.
- The router dropped the double-width rule of some trunk segments to ease congestion
  (GRT-0273), so the trunk is not wholly on its planned rule.
- The cell count is about twice the planned 50,000 (see `runs/place_first_netlists.rst`),
  mostly in the slot state, the ingress buffers and the wakeup stage. Ingress depth 8 is
  kept, because depth 6 and 7 miss the throughput goal (`runs/ingress_depth.rst`).
- Known weaknesses of the bench: its bank read check allows one read for every
  wakeup with data, which is loose where the bypass serves the wakeups, and a test
  enable stuck at 1 on a gate that clocks no SRAM (slots, ingress, wake, fill) would
  change nothing that it sees, so such a mutant would survive if drawn. The bench's
  bound of 300 cycles for a free report is its own reading of the specification. The clamp of `SLOT_LIMIT` above 128
  in `srb_alloc_port` can't be reached, so one branch stays uncovered.
- The hclk domain has 73 registers, so its tree figures say little.
- CI takes about 33 to 36 minutes against the 20-minute aim (dry run of 098328a:
  1,983 s, of which global placement 1,368 s; dry run of db62f5d, beside a detailed
  route: 2,172 s; dry run of a0845d1, at low priority beside the ECO's route: 2,643 s,
  6 of 6 passed; dry run of 165541f, at low priority beside global and detailed
  routing: 2,339 s, 6 of 6 passed).
- The SDCs locate signoff's `at_mean_arrival` procedures through the `signoff` command on
  PATH (`constraints/mean_arrival.tcl`), rather than naming the tool's install path.
- The locked limits give the allocate outputs no budget. The project adds its own entry
  at 590 ps, as the plan states.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks, as CI runs them (about 33 minutes on 15 cores; a dry run of db62f5d passed 6 of 6 in 2,172 s) |
| `make bench` | `signoff` design and bench checks |
| `make function` | the same with mutants and coverage |
| `make place` | synthesis through detailed placement in `build/flow/` |
| `make cts` | the trunk and clock trees, with setup and hold repair |
| `make clock_report` | the clock report at both corners (`CLOCK_DB` picks the database) |
| `make route`, `make eco` | detailed routing, then the timing ECO on the routed database |
| `make gds`, `make handoff` | the final stage, the GDS and the hand-off views |
| `make layout_image` | a PNG of the routed layout from the GDS |
| `make signoff` | everything to GDS, then `signoff` and the project's own checks |
| `make early` | `signoff run --early` on the placed database |
| `make check_floorplan` | floorplan, pin and scan rules on the placed database |
| `make scan_flush` | shift simulation through every scan chain (`SCAN_DB` picks the database) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make model` | the protocol models (needs rumur) |

The test command for CI is `make test`.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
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
