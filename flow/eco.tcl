source flow/common.tcl
source flow/routed.tcl
use_slvt
load_stage $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set renamed [rename_clashing_nets]

# TIMING ECO ON THE ROUTED DATABASE
# The global route stage repairs on parasitics fitted to the extraction, and
# this stage repairs what the extraction still shows: slew, capacitance,
# setup and hold, the shift mode's port budgets included. A database with no
# miss is left as it is. Otherwise one round: repair, legalise the new and
# resized cells around locked neighbours, route the changed nets globally,
# fill and check; flow/eco_route.tcl then routes the design again in detail.
# Nets named like an instance are renamed first, since the SPEF reader can't
# tell the two apart and would leave those clock nets without parasitics.

# A net's signature: its pins with their instance's master and location.
# A net whose signature changes in the round counts as changed.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}


# A database with no miss leaves the stage as written here.
write_db $::env(STAGE_OUTPUT)

# EXTRACTED TIMING BEFORE
# The route stage's extraction is read, since an extraction here would drop
# the router's patches from the wiring that the ECO keeps.
set before_spef [file rootname $::env(STAGE_INPUT)].spef
if {![file exists $before_spef]} {
  error "no extraction of the routed database at $before_spef"
}
read_corner_spefs $before_spef
set before_figures [slack_figures]
puts [join $before_figures \n]
set before_area [area_figures]

# The nets whose global route, as the incremental route reads it back, misses
# a pin: the estimator's EST-0026 warnings, read from the stage's log.
proc nets_missing_a_pin {} {
  set block [ord::get_db_block]
  set mark "eco: estimate from the global routes at [clock microseconds]"
  puts $mark
  flush stdout
  estimate_parasitics -global_routing
  flush stdout
  if {![file readable $::env(STAGE_LOG)]} {
    error "eco: no stage log $::env(STAGE_LOG) to read the estimate's warnings from"
  }
  set log [open $::env(STAGE_LOG)]
  set text [read $log]
  close $log
  set start [string last $mark $text]
  if {$start < 0} {
    error "eco: the stage log has no start of the estimate"
  }
  set nets {}
  foreach {- name} [regexp -all -inline {Missing route to pin \S+ in net (\S+)\.\s} \
                      [string range $text $start end]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name, named in the estimate's warnings"
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# ROUTES FAR OUTSIDE THE PINS
# On a routed database the incremental global route counts the wiring that
# the ECO keeps against its capacity, so where that wiring is dense it sends a
# net far outside the box of its pins, and the detailed router follows those
# guides. A net of a path that misses setup whose wiring leaves its pins' box
# by more than detour_limit um is therefore routed again, and every net that
# the route after this stage routes, and whose guides leave its pins' box by
# more than that, gets guides of its own drawn over its pins (set_comb_guides),
# each one global route cell wide as the global route's are: the router's
# guide tile rounds can't take guides over the whole box of the pins.
set detour_limit 20.0

# A box as x0 y0 x1 y1 in database units.
proc pins_box {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] == 0} {
    error "eco: net [$net getName] has no pins"
  }
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# How far, in um, box b reaches outside box a.
proc reach_outside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, $ax0 - $bx0, $bx1 - $ax1, $ay0 - $by0, $by1 - $ay1) / double($::dbu)}]
}

# The box of a net's wiring or of its guides, or "" if it has none.
proc wire_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set box ""
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$box eq ""} {
        set box [list $x $y $x $y]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      }
    }
  }
  return $box
}

proc guides_box {net} {
  set box ""
  foreach guide [$net getGuides] {
    set r [$guide getBox]
    if {$box eq ""} {
      set box [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$r xMin])}] [expr {min($y0, [$r yMin])}] \
                 [expr {max($x1, [$r xMax])}] [expr {max($y1, [$r yMax])}]]
    }
  }
  return $box
}

# The nets of the paths that miss setup at either corner whose wiring leaves
# their pins' box by more than the limit.
proc detoured_setup_nets {} {
  set nets {}
  set seen [dict create]
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set box [wire_box $net]
        if {$box ne "" && [reach_outside [pins_box $net] $box] > $::detour_limit} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

# A box over the global route cells from (x0, y0) to (x1, y1), both included.
proc cells_rect {x0 y0 x1 y1 step_x step_y} {
  return [odb::new_Rect [expr {min($x0, $x1) * $step_x}] [expr {min($y0, $y1) * $step_y}] \
            [expr {(max($x0, $x1) + 1) * $step_x}] [expr {(max($y0, $y1) + 1) * $step_y}]]
}

proc add_guide {net layers from to rect} {
  return [odb::dbGuide_create $net [dict get $layers $from] [dict get $layers $to] $rect 0]
}

# Guides in the shape of a global route over the net's own pins: a trunk one
# global route cell high along the driver's row of cells, across the pins'
# span, on M2, M4 and M6, and from each pin a branch one cell wide up or down
# to the trunk on M3, M5 and M7, with vias between neighbouring layers along
# both and from M1 at each pin. A net with a pin on a macro or a port keeps
# its guides, and the count of those is returned as 0.
proc set_comb_guides {net} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    set r [$iterm getBBox]
    set cx [expr {(([$r xMin] + [$r xMax]) / 2) / $step_x}]
    set cy [expr {(([$r yMin] + [$r yMax]) / 2) / $step_y}]
    lappend cells [list $cx $cy]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set r [$driver getBBox]
  set trunk_y [expr {(([$r yMin] + [$r yMax]) / 2) / $step_y}]
  set xs_cells [lmap cell $cells {lindex $cell 0}]
  set x_lo [tcl::mathfunc::min {*}$xs_cells]
  set x_hi [tcl::mathfunc::max {*}$xs_cells]

  $net clearGuides
  set layer [dict create]
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    dict set layer $name [$tech findLayer $name]
  }
  set trunk [cells_rect $x_lo $trunk_y $x_hi $trunk_y $step_x $step_y]
  foreach {from to} {M2 M2 M4 M4 M6 M6 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7} {
    add_guide $net $layer $from $to $trunk
  }
  foreach cell $cells {
    lassign $cell cx cy
    set pin [cells_rect $cx $cy $cx $cy $step_x $step_y]
    set guide [add_guide $net $layer M1 M2 $pin]
    $guide setIsConnectedToTerm 1
    add_guide $net $layer M2 M2 $pin
    if {$cy == $trunk_y} continue
    set branch [cells_rect $cx $cy $cx $trunk_y $step_x $step_y]
    foreach {from to} {M3 M3 M5 M5 M7 M7 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7} {
      add_guide $net $layer $from $to $branch
    }
  }
  return 1
}

# MISSES
# The test controls are freed for the design rules and for hold. Under the
# functional case analysis the timer sees no slew on the scan enable's tree
# and no hold check on the scan inputs, which the shift mode has; the
# functional SDC holds them at 0 again for setup and for the figures.
proc worst_slack_over_corners {path_delay} {
  set worst 1e30
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set test_controls [get_ports {scan_en scan_mode}]
set setup_slack [worst_slack_over_corners max]
unset_case_analysis $test_controls
lassign [add_shift_hold_budgets $::env(SCAN_CHAIN_FILE)] shift_reference shift_offset
puts "eco: shift hold budgets from $shift_reference, [format %.1f $shift_offset] ps from the mean"
set rule_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_slack [worst_slack_over_corners min]
set_case_analysis 0 $test_controls
set misses [expr {$setup_slack < 0 || $hold_slack < 0 || $rule_misses > 0}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and capacitance misses on the extraction" \
  $setup_slack $hold_slack $rule_misses]

# REPAIR
# Only a database with a miss is repaired, since any change is routed again in
# full (flow/eco_route.tcl), and one without keeps its wiring.
set design_cells 0
set setup_cells 0
set hold_cells 0
set resized 0
set changed 0
set missing {}
set detoured {}
set boxed 0
if {$misses} {
  set detoured [detoured_setup_nets]
  # The fill is taken out ahead of the estimate, since removing cells leaves
  # the timer's parasitics invalid (EST-0104 in repair_design otherwise).
  remove_fillers
  set before_signatures [net_signatures]
  set before_masters [dict create]
  foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
  }

  # The resizer estimates the nets that it changes from their placement, with
  # the wire R and C fitted to the extraction, and every other net keeps its
  # extracted parasitics, which are read again over the estimate. The global
  # routes read back from the routed database miss a pin on some nets (19 in
  # the whole run of 47209b3, 46 on the slew route of 84d702e, none in the
  # global route's own database). On one of them repair_design stopped
  # (RSZ-0074), and on the slew route of 84d702e setup repair stopped at its
  # first move (GRT-0703, no segment that reaches the pin). So those nets are
  # routed globally again before any repair: an estimate from the global
  # routes names them in the log (EST-0026), and a pin taken off each and put
  # back marks it for the incremental route. The detoured nets of paths that
  # miss setup are marked in the same way, which takes up their wiring. The
  # incremental route still gives the nets that change here their guides.
  global_route -start_incremental
  set missing [nets_missing_a_pin]
  foreach net [lsort -unique [concat $missing $detoured]] {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
  puts "eco: [llength $missing] nets whose global route missed a pin routed globally again"
  puts "eco: [llength $detoured] nets of paths that miss setup, wired more than $detour_limit um outside their pins, routed again"
  global_route -start_incremental
  estimate_parasitics -placement
  read_corner_spefs $before_spef
  # The detoured nets take an estimate from their placement in place of
  # their extraction.
  foreach net $detoured {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "eco: the timer has no net [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
  }
  set start_insts [llength [$block getInsts]]

  # The route that follows routes only the changed nets beside the kept
  # wiring, so the margins cover the new wires alone. A full route after the
  # first pass's ECO took 41 ps of setup from a repair with a 20 ps margin.
  unset_case_analysis $test_controls
  repair_design -slew_margin 10 -cap_margin 10
  set design_cells [expr {[llength [$block getInsts]] - $start_insts}]
  set_case_analysis 0 $test_controls
  repair_timing -setup -repair_tns 100 -setup_margin 20
  set setup_cells [expr {[llength [$block getInsts]] - $start_insts - $design_cells}]
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
  unset_case_analysis $test_controls
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 $test_controls
  set hold_cells [expr {[llength [$block getInsts]] - $start_insts - $design_cells - $setup_cells}]

  # Cells that are neither new nor resized are locked, so that only the
  # repair's cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_masters $name]} continue
    if {[dict get $before_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  dict for {name pins} [net_signatures] {
    if {[dict exists $before_signatures $name] && [dict get $before_signatures $name] eq $pins} continue
    incr changed
  }
  # The same rip-up bound and allowance as the global route stage, which
  # stopped on the overflow without them (GRT-0232)
  global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    set box [guides_box $net]
    if {$box ne "" && [reach_outside [pins_box $net] $box] > $detour_limit} {
      incr boxed [set_comb_guides $net]
    }
  }
  puts "eco: $boxed nets to route given guides over their own pins"
  fill_rows
  check_placement -verbose
  global_connect
  check_supply_pins
  write_db $::env(STAGE_OUTPUT)
}
puts "eco: $design_cells design repair cells, $setup_cells setup cells, $hold_cells hold cells, $resized resized, $changed nets changed"

# REPORT
set report [open $::env(STAGE_REPORT) w]
puts $report "nets renamed apart from an instance $renamed"
puts $report "shift hold budgets counted from $shift_reference, [format %.1f $shift_offset] ps from the mean arrival of all registers"
puts $report [format "misses on the extraction: setup %.1f ps, hold with the shift budgets %.1f ps, %d slew and capacitance" $setup_slack $hold_slack $rule_misses]
puts $report "cells added by design repair $design_cells, by setup repair $setup_cells, by hold repair $hold_cells; $resized resized"
puts $report "nets routed globally again before the repair, since their global route missed a pin: [llength $missing]"
puts $report "nets of paths that miss setup routed again, since their wiring left their pins' box by more than $detour_limit um: [llength $detoured]"
puts $report "nets changed $changed"
puts $report "nets to route whose global route left their pins' box by more than $detour_limit um, given guides over their own pins: $boxed"
puts $report "before the round, extracted"
foreach line [concat $before_area $before_figures] {
  puts $report "  $line"
}
close $report
