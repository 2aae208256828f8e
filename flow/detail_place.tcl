source flow/common.tcl
load_stage $::env(STAGE_INPUT)

# TAPS IN THE CHANNEL KEEP-OUTS
# The keep-outs of the global placement stage take the sites under them out
# of the rows, so the taps that the tap stage put there stand off-row, and
# no cell there needs them. They are removed before legalisation.
set keep_outs [lmap blockage [[ord::get_db_block] getBlockages] {$blockage getBBox}]
set removed_taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    if {[$box xMin] < [$keep_out xMax] && [$box xMax] > [$keep_out xMin] &&
        [$box yMin] < [$keep_out yMax] && [$box yMax] > [$keep_out yMin]} {
      odb::dbInst_destroy $inst
      incr removed_taps
      break
    }
  }
}
puts "detail_place: $removed_taps taps removed from the channel keep-outs"

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_macro_legality

# SUPPLIES
# Buffers and gates added since the grid was built take their supplies here.
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FIGURES AT PLACEMENT
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(STAGE_REPORT) w]

foreach line [area_figures] {
  puts $report $line
}

foreach clock {core_clk ret_clk hclk} {
  set worst 0.0
  set total 0.0
  foreach path [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  puts $report [format "%s wns_ps %.1f tns_ps %.1f" $clock $worst $total]
}

# Failing endpoints by the units of their start and end points, so that the
# RTL owners see which unit boundaries to register
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[string first / $name] < 0} {
    regsub {\[\d+\]$} $name {} name
    return "port $name"
  }
  set parts [split [lindex [split $name /] 0] .]
  if {[llength $parts] == 1} {
    return "top"
  }
  regsub -all {\[\d+\]} [lindex $parts 0] {[]} unit
  return $unit
}

set groups [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
puts $report "failing endpoints by unit: worst ps, count, from -> to"
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst
  puts $report [format "  %8.1f %6d  %s" $worst $count $key]
}

set worst_paths {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 30 \
                -endpoint_path_count 1 -slack_max 0] {
  lappend worst_paths [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report "worst paths at the slow corner"
foreach path [lrange [lsort -real -index 0 $worst_paths] 0 29] {
  puts $report [format "  %8.1f  %s -> %s" {*}$path]
}
close $report

report_design_area
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {capacitance slew fanout}

write_db $::env(STAGE_OUTPUT)
