source flow/common.tcl
load_stage $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
set report_dir [file dirname $::env(STAGE_REPORT)]

# ROUTING RESOURCES
set upper_layer_adjustment 0.10     ;# M6 and M7, against 0.25 below
set congestion_iterations 10
# The platform's own reduction on M2 to M5. M6 and M7 carry only the grid's
# straps, which the router already counts, and M6 is the only layer that
# runs east to west over a macro, so they are reduced less.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-$max_signal_layer $upper_layer_adjustment
set_macro_extension 2

# FIRST ROUTE
# The placement still overflows over the inner banks, and 50 rip-up rounds
# did not clear it in 26 minutes, so the route is bounded and kept with its
# congestion for this pass; detailed routing then shows what remains.
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $report_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
set before_repair [slack_figures]
puts [join $before_repair \n]

# REPAIR ON ROUTED WIRES
# Repairs move and add cells, so the routes of the nets they touch are
# redone incrementally.
set cells_before_repair [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_1_congestion_repair.rpt
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]

# FILL
# Every row is filled before detailed routing, so that the router sees the
# decap cells. The kit has no antenna rules, so no diode needs the space.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L
                  FILLERxp5_ASAP7_75t_L}
check_placement -verbose

# SUPPLIES
global_connect
check_supply_pins

# REPORT
estimate_parasitics -global_routing
set after_repair [slack_figures]
set report [open $::env(STAGE_REPORT) w]
puts $report "cells added by repair $repair_cells"
puts $report "before repair"
foreach line $before_repair {
  puts $report "  $line"
}
puts $report "after repair"
foreach line $after_repair {
  puts $report "  $line"
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 3

write_db $::env(STAGE_OUTPUT)
