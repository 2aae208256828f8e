source flow/common.tcl
source flow/routed.tcl
use_slvt
load_stage $::env(STAGE_INPUT) 1
set block [ord::get_db_block]

# THRESHOLD SWAP ON THE EXTRACTION
# The ECO estimates the nets that it changes from placement, and the route
# then reads worse on some of them: on the whole run of 47209b3 the wake_ready
# tree into the wakeup stage's entry 0 read +41.2 ps on that estimate and
# -29.2 ps extracted, with the same wire capacitance (20.8 fF on the net of
# wire38182) but 55 ps of wire delay in place of 13. This stage repairs what
# the extraction of the ECO's route still shows by swapping cells to their
# SLVT twin, which has the same outline and pins, so that every wire stays as
# routed and the extraction stays valid. The timer sees each swapped cell's
# own pin capacitance and arcs on the wires as extracted.
set spef [file rootname $::env(STAGE_INPUT)].spef
if {![file exists $spef]} {
  error "no extraction of the routed database at $spef"
}
read_corner_spefs $spef
set before_figures [slack_figures]
set before_area [area_figures]
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [$inst getMaster]
}

# The sign-off counts the input budgets from one register's clock arrival,
# which on the whole run of 47209b3 lay 7.8 ps after the mean arrival that the
# flow's SDC counts from, so setup is repaired to a margin over that.
set setup_margin 15

# The SLVT twin of a cell, or "" if the cell has none or is SLVT already.
proc slvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Pins over their slew or capacitance limit at any corner, from the timer's
# own report. Every line of the report must be understood.
proc limit_violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators -max_count 100000
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "max *" $line] || [string match "Pin *" $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line - pin]} {
      error "vt swap: unparsed line in the $check report: $line"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

set test_controls [get_ports {scan_en scan_mode}]
proc rule_misses {} {
  global test_controls
  unset_case_analysis $test_controls
  set misses [concat [limit_violators max_slew] [limit_violators max_capacitance]]
  set_case_analysis 0 $test_controls
  return $misses
}

# The worst over all path groups, the bounds of the crossings included.
proc worst_setup_slow {} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set setup_before [worst_setup_slow]
set rule_pins [rule_misses]
puts [format "vt swap: setup at SS %.1f ps, %d pins over a slew or capacitance limit, extracted" \
  $setup_before [llength $rule_pins]]

# SETUP
# The resizer's threshold move only. Its callbacks on a swapped cell mark the
# cell's nets in the global router, which must be started for that (a swap
# without it stopped the session with signal 11 in addDirtyNet); the router
# then takes up those nets' wiring in this session's database, which on the
# first try of this stage left 87 nets of the output without wires. So this
# session's database only decides the swaps and times them on the extraction,
# which is read again after every change, and the swaps are then made on a
# second copy of the routed database that no router watches (below). The
# resizer estimates the nets of each cell it swaps, hence the new reading.
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs $spef
# The hold buffers keep their delay, and their SLVT twins are on the
# don't-use list, where the repair would take another buffer of the same
# outline: they are held out of the repair.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match {HB[12]xp67_ASAP7_75t_*} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend hold_buffers $inst
  }
}
if {$setup_before < $setup_margin} {
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin
  read_corner_spefs $spef
}
foreach inst $hold_buffers {
  $inst setDoNotTouch 0
}
puts "vt swap: [llength $hold_buffers] hold buffers held out of the setup repair"

# SLEW AND CAPACITANCE
# The driver of each net with a pin over its limit takes its SLVT twin.
set rule_swaps 0
set rule_drivers {}
foreach pin_name $rule_pins {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || $inst in $rule_drivers} continue
    lappend rule_drivers $inst
    set twin [slvt_twin [$inst getMaster]]
    if {$twin eq ""} {
      puts "vt swap: [$inst getName] ([[$inst getMaster] getName]) drives $pin_name and has no SLVT twin"
      continue
    }
    puts "vt swap: [$inst getName] [[$inst getMaster] getName] to [$twin getName] for $pin_name"
    $inst swapMaster $twin
    incr rule_swaps
  }
}
read_corner_spefs $spef

# Every change must be a swap to the same outline and pins, or the wiring
# would no longer fit.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_masters $name]} {
    error "vt swap: new instance $name"
  }
  set old [dict get $before_masters $name]
  set new [$inst getMaster]
  if {$old eq $new} continue
  set old_base [regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {}]
  set new_base [regsub {_ASAP7_75t_(L|R|SL)$} [$new getName] {}]
  if {$old_base ne $new_base || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "vt swap: $name went from [$old getName] to [$new getName], not its threshold twin"
  }
  lappend swaps [list $name [$old getName] [$new getName]]
}
if {[llength [$block getInsts]] != [dict size $before_masters]} {
  error "vt swap: instances were removed"
}

# THE SWAPS ON A COPY THAT KEEPS ITS WIRING
# The routed database is read once more outside the tool's own database, so
# that no router callback sees the swaps, and every signal net must keep its
# wire.
proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set copy_db [odb::dbDatabase_create]
odb::read_db $copy_db $::env(STAGE_INPUT)
set copy_block [[$copy_db getChip] getBlock]
set wired_before [wired_nets $copy_block]
foreach swap $swaps {
  lassign $swap name old_name new_name
  set inst [$copy_block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_name} {
    error "vt swap: $name is not a $old_name in the routed database"
  }
  set master [$copy_db findMaster $new_name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "vt swap: $name could not take $new_name"
  }
}
set wired_after [wired_nets $copy_block]
if {$wired_after != $wired_before} {
  error "vt swap: $wired_before nets had wires before the swaps and $wired_after after"
}
odb::write_db $copy_db $::env(STAGE_OUTPUT)
puts "vt swap: [llength $swaps] swaps written, $wired_after signal nets with wires before and after"
set swaps [llength $swaps]

# FIGURES AFTER
# Hold is read as the ECO reads it, with the shift mode's port budgets and
# the test controls free.
set after_figures [slack_figures]
set setup_after [worst_setup_slow]
set rule_after [rule_misses]
unset_case_analysis $test_controls
lassign [add_shift_hold_budgets $::env(SCAN_CHAIN_FILE)] shift_reference shift_offset
set hold_after 1e30
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
    set hold_after [expr {min($hold_after, [get_property $path slack])}]
  }
}
set_case_analysis 0 $test_controls
puts [format "vt swap: %d cells swapped, %d for limits; setup at SS %.1f ps, hold with the shift budgets %.1f ps, %d pins over a limit" \
  $swaps $rule_swaps $setup_after $hold_after [llength $rule_after]]

# REPORT
set report [open $::env(STAGE_REPORT) w]
puts $report [format "before, extracted: setup at SS %.1f ps, %d pins over a slew or capacitance limit" \
  $setup_before [llength $rule_pins]]
puts $report "cells swapped to their SLVT twin $swaps, of them for slew or capacitance $rule_swaps; signal nets with wires $wired_after, as before"
puts $report [format "after, on the same extraction: setup at SS %.1f ps, hold with the shift budgets %.1f ps, %d pins over a limit" \
  $setup_after $hold_after [llength $rule_after]]
foreach pin $rule_after {
  puts $report "  over a limit: $pin"
}
puts $report "after, extracted; hold includes no shift budget"
foreach line [concat [area_figures] $after_figures] {
  puts $report "  $line"
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout}
