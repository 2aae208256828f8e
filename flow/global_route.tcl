source flow/common.tcl
source flow/routed.tcl
use_slvt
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

# ROUTE
# The rip-up rounds are bounded and the route keeps what overflow remains,
# which detailed routing then shows. The router may drop the trunk's wiring
# rule on a net to ease congestion (GRT-0273), and the log lists those nets.
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $report_dir/5_1_congestion.rpt

# REPAIR ON ROUTED WIRES
# Not in this pass. With the route's residual congestion, repair_design on
# global-route parasitics spent over 30 minutes re-routing the nets near each
# new repeater (GlobalRouter::updateDirtyRoutes, getCongestionNets) without
# finishing, so setup, hold and slew repair move to an ECO stage on the
# routed database.

# The routed database is kept before fill, so that a failure after the route
# costs no second route.
write_db [file rootname $::env(STAGE_OUTPUT)]_unfilled.odb

# FILL
# Every row is filled before detailed routing, so that the router sees the
# decap cells. The kit has no antenna rules, so no diode needs the space. The
# filler needs cells of each threshold flavour in use, since the rows carry
# the flavour's implant (DPL-0050 otherwise).
set fill_masters {}
foreach vt $vt_flavours {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${base}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
check_placement -verbose

# SUPPLIES
global_connect
check_supply_pins

# REPORT
estimate_parasitics -global_routing
set report [open $::env(STAGE_REPORT) w]
puts $report "timing on global-route parasitics, no repair"
foreach line [slack_figures] {
  puts $report "  $line"
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 3

write_db $::env(STAGE_OUTPUT)
