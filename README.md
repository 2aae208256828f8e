# troutdale-srb

The sector-return scatter buffer of a GPU memory partition, hardened on ASAP7 for an
850 MHz core clock at SS (0.63 V, 100 C). Each of the eight copies on the die takes 32-byte
sectors from two LPDDR5X channels, gathers them into 128 line slots held in eight
64x256 SRAM banks, wakes the requests waiting on a line as soon as its critical sector
lands, and streams complete lines to the L2 data array. An AHB-Lite slave gives the slot
limit, gate overrides and counters. The ports and registers are specified in
`doc/interface.rst`, and the implementation plan is `doc/plan.rst`.

![Placed block](runs/place.png)

**Status: not signed off.** The full-size netlist is placed, its clock tree is built and
its bench passes, but global routing still overflows, so there is no routed database,
GDS or sign-off run yet. RTL freeze has not been declared.

## Targets and results

Figures come from the runs named in `runs/`, on commit b00d565 (the current RTL) unless a
row says otherwise. Placement and clock-tree figures use estimated parasitics, and
anything that ends on an SRAM is an estimate, because the macros have only a typical
view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, 5% OCV | WNS >= 0 at sign-off; >= -59 ps after placement | -18.6 ps after placement (TNS -0.26 ns); 0 after the tree's repair | `runs/place_b00d565.rst`, `runs/clock_tree.rst` |
| ret_clk, hclk setup, SS | WNS >= 0 | no failing endpoint after placement and after the tree | same |
| Hold, FF | >= 0 | 0 failing endpoints after the tree's repair (5,074 delay cells) | `runs/clock_tree.rst` |
| Sign-off timing with extracted parasitics | both modes, both corners | not yet measured (no routed database) | |
| Sectors per ret_clk cycle | 2.0 | 2.00 | bench `workload` |
| Critical sector to wake_valid | <= 13 core_clk edges | 10 | bench `uncontended` |
| Standard cells | about 50,000 | 92,482 synthesised, 94,088 placed (miss) | `runs/place_b00d565.rst` |
| Utilisation | 50% at the floorplan | 51.0% after placement | `runs/place_b00d565.rst` |
| Outline | about 2:1, long edge south | core 322.0 x 160.9 um (2.0:1) | `runs/place_b00d565.rst` |
| Clock skew per domain, SS / FF | <= 80 ps | core_clk 72.6 / 49.0, ret_clk 20.7 / 14.6, hclk 1.3 / 1.6 | `runs/clock_tree.rst` |
| Insertion delay per domain, SS / FF | <= 350 ps | core_clk 478.3 / 314.6 (miss at SS), ret_clk 191.7 / 116.6, hclk 63.8 / 37.9 | `runs/clock_tree.rst` |
| Trunk arrivals at regional gates, SS / FF | within 20 ps | 11.1 / 10.0 ps | `runs/clock_tree.rst` |
| core_clk sinks behind regional gates | >= 70% | 77.0% | `runs/clock_tree.rst` |
| SLVT share of cells | <= 28% | 0% (LVT and RVT only) | `runs/place_b00d565.rst` |
| Global route overflow | 0 | 58,062 (miss) | `runs/global_route_congestion.rst` |
| Static IR drop per rail | <= 3% | not yet measured | |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 100% in control | CI dry run of 8f64ce2 |
| Coverage (lines, branches) | 90% | 100%, 99.7% | CI dry run of 8f64ce2 |
| Scan shift through every chain | all 16 | 16 of 16 on the stitched database | `runs/scan_flush_bad_input.rst` |
| Four-state reset check | no unknown control output | pass | `make xcheck` |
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
  its regional gate trees, as scripted stages. Placed WNS meets the placement target.
- The clock report and the scan shift simulation, each seen to fail once on a bad input.

Open:
- Routing. Global routing overflows over the inner bank of each pair, where only M6
  runs east to west, because the write data for all eight banks comes from one register
  in the centre column and the bank read data goes back to it
  (`runs/global_route_congestion.rst`). Detailed routing, the final stage, the GDS, the
  hand-off views and the whole sign-off run have therefore not been run, and
  `flow/detail_route.tcl`, `flow/final.tcl` and `flow/views.tcl` are untested.
- core_clk insertion delay at SS is 478.3 ps against 350 ps. The trunk takes about
  220 ps to the gates and the ICG, its driver and the trees below take the rest
  (`runs/clock_tree.rst`). The clock-tree stage takes about 25 minutes.
- The cell count is about twice the planned 50,000 (see `runs/place_first_netlists.rst`),
  mostly in the slot state, the ingress buffers and the wakeup stage. Ingress depth 8 is
  kept, because depth 6 and 7 miss the throughput goal (`runs/ingress_depth.rst`).
- RTL freeze waits for the routing fix, which may need an RTL change at the banks.
- Known weaknesses of the bench: one mutant survives in `srb_alloc_port` (a join counted
  one cycle late makes `alloc_ready` low for one extra cycle), because the specification
  does not give the join queue's depth. The bench's bound of 300 cycles for a free
  report is its own reading of the specification. The clamp of `SLOT_LIMIT` above 128
  in `srb_alloc_port` can't be reached, so one branch stays uncovered.
- CI takes about 50 minutes against the 20-minute aim. Synthesis and global placement
  take 36 of them, and global placement grew with the lower density target.
- The SDCs locate signoff's `at_mean_arrival` procedures through the `signoff` command on
  PATH (`constraints/mean_arrival.tcl`), rather than naming the tool's install path.
- The locked limits give the allocate outputs no budget. The project adds its own entry
  at 590 ps, as the plan states.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks, as CI runs them (about 50 minutes on 15 cores) |
| `make bench` | `signoff` design and bench checks |
| `make function` | the same with mutants and coverage |
| `make place` | synthesis through detailed placement in `build/flow/` |
| `make cts` | the trunk and clock trees, with setup and hold repair |
| `make clock_report` | the clock report at both corners (`CLOCK_DB` picks the database) |
| `make gds`, `make handoff` | routing, the final stage, the GDS and the hand-off views |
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
