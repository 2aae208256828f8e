source flow/common.tcl
source flow/routed.tcl
use_slvt
set stage_corners {slow typ fast}
load_stage $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SLEW ECO ON THE EXTRACTION
# Slews that the extraction shows past the limits come from wires: the
# driver's own output is fast, and the far pins are slow because the wire is
# long, detoured around a macro on M2 to M4, or carries many pins. Neither a
# threshold swap nor a larger driver mends that. Sign-off judges clock pins
# at 60 ps at the typical corner, and the tree stage's estimate (M5 wire, at
# placement) saw them under it. This stage reads the routed database's
# extraction at SS, TT and FF and splits each such net:
#  - a clock sink on a net of buffers moves to the nearest leaf buffer below
#    the same driver
#  - a leaf net whose sinks lie in two groups gets a second leaf buffer, fed
#    from the same net as the first, and each buffer stands at its group
#  - a signal net with few pins gets a repeater halfway along its routed path
#    to the farthest pin
#  - a signal net with many pins gets a second driver, fed like the first,
#    for the half of its pins farther from the driver
# Only the split nets and their feeds lose their wiring, and
# flow/eco_route.tcl routes them beside the kept wiring.
set spef [file rootname $::env(STAGE_INPUT)].spef
if {![file exists $spef]} {
  error "no extraction of the routed database at $spef"
}
foreach corner $stage_corners {
  read_spef -corner $corner $spef
}

set signal_limit 320.0
set signal_target 300.0             ;# ps, the limit less 6% for the new wires
set clock_target 55.0               ;# ps at TT, sign-off's 60 less 5 for the new wires
set many_pins 12
set repeater_master BUFx6f_ASAP7_75t_L
set driver_master BUFx24_ASAP7_75t_R
set test_controls [get_ports {scan_en scan_mode}]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc pin_slew {name} {
  set pin [get_pins $name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# FREE SPACE
# A point is free in the core, outside every macro and its halo.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

proc is_free {point} {
  global core_box macro_boxes macro_halo
  lassign $point x y
  lassign $core_box left bottom right top
  if {$x < $left + 1 || $x > $right - 1 || $y < $bottom + 1 || $y > $top - 1} {
    return 0
  }
  set keep [expr {$macro_halo + 1.0}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $keep && $x < $x1 + $keep && $y > $y0 - $keep && $y < $y1 + $keep} {
      return 0
    }
  }
  return 1
}

proc nearest_free {point} {
  lassign $point x y
  for {set radius 0.0} {$radius < 60} {set radius [expr {$radius + 0.54}]} {
    for {set along 0.0} {$along <= $radius} {set along [expr {$along + 0.54}]} {
      set across [expr {$radius - $along}]
      foreach {dx dy} [list $along $across $across -$along -$along -$across -$across $along] {
        set moved [list [expr {$x + $dx}] [expr {$y + $dy}]]
        if {[is_free $moved]} {
          return $moved
        }
      }
    }
  }
  error "slew eco: no free site within 60 um of $point"
}

proc place_at {inst point} {
  global dbu
  $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
}

# A new cell of the given master, fed from net "from", takes over the pins.
set added {}
set changed_nets {}
proc add_driver {master name from iterms point} {
  global db block added changed_nets
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  place_at $inst [nearest_free $point]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$from getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  lappend added $inst
  lappend changed_nets $from $net
  return $inst
}

# ROUTED PATH
# The wire as a graph of its points, the distance along it from the driver
# to every point, and the point halfway to the farthest load.
proc halfway_point {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set edges [dict create]
  set last ""
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $last ne $point} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict lappend edges $point [list $last $length]
        dict lappend edges $last [list $point $length]
      }
      set last $point
    }
  }

  # The router records no pins in the wire, so each pin takes the wire's
  # nearest point.
  set pins [dict create]
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] x y
    set x [expr {$x * $::dbu}]
    set y [expr {$y * $::dbu}]
    set best ""
    foreach point [dict keys $edges] {
      set gap [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $point
        set best_gap $gap
      }
    }
    dict set pins $iterm $best
  }
  set driver [$net getFirstOutput]
  set start [dict get $pins $driver]
  set reach [dict create $start 0]
  set from [dict create]
  set pending [list $start]
  while {[llength $pending]} {
    set pending [lassign $pending point]
    foreach edge [dict get $edges $point] {
      lassign $edge next length
      set total [expr {[dict get $reach $point] + $length}]
      if {![dict exists $reach $next] || $total < [dict get $reach $next]} {
        dict set reach $next $total
        dict set from $next $point
        lappend pending $next
      }
    }
  }
  set far $start
  dict for {iterm point} $pins {
    if {$iterm eq $driver || ![dict exists $reach $point]} continue
    if {[dict get $reach $point] > [dict get $reach $far]} {
      set far $point
    }
  }
  set half [expr {[dict get $reach $far] / 2.0}]
  set point $far
  while {[dict get $reach $point] > $half && [dict exists $from $point]} {
    set point [dict get $from $point]
  }
  return [list [um [lindex $point 0]] [um [lindex $point 1]] [um [dict get $reach $far]]]
}

# Two groups of pins, split at the widest gap along the axis of larger spread
proc split_in_two {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [pin_point $iterm] $axis]}]]
  set gap_at 1
  set gap -1.0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i 1] - [lindex $sorted [expr {$i - 1}] 1]}]
    if {$step > $gap} {
      set gap $step
      set gap_at $i
    }
  }
  return [list [lmap item [lrange $sorted 0 [expr {$gap_at - 1}]] {lindex $item 0}] \
               [lmap item [lrange $sorted $gap_at end] {lindex $item 0}]]
}

# MISSES ON THE EXTRACTION
# Signal pins past the target at any corner, with the test controls free as
# in the ECO, and clock pins of registers, gates and macros past the clock
# target, the worst over the corners.
proc signal_misses {} {
  global signal_target test_controls stage_corners
  unset_case_analysis $test_controls
  set_max_transition $signal_target [current_design]
  set pins {}
  foreach corner $stage_corners {
    sta::redirect_string_begin
    report_check_types -max_slew -corner $corner -violators -max_count 100000
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] - pin] && $pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  set_case_analysis 0 $test_controls
  return $pins
}

proc clock_misses {} {
  global clock_target
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock==1"] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $clock_target} {
      lappend pins [list [get_full_name $pin] $slew]
    }
  }
  return $pins
}

set clock_pins [clock_misses]
set signal_pins [signal_misses]
puts [format "slew eco: %d clock pins over %.0f ps, %d signal pins over %.0f ps, extracted" \
  [llength $clock_pins] $clock_target [llength $signal_pins] $signal_target]
foreach item $clock_pins {
  puts [format "  clock %s %.1f ps" {*}$item]
}
foreach pin $signal_pins {
  puts [format "  signal %s %.1f ps" $pin [pin_slew $pin]]
}

# GLOBAL ROUTE OF THE CHANGES
# The fill is taken out so that the new cells find room.
remove_fillers
global_route -start_incremental
set moved {}

# CLOCK NETS
set clock_nets [dict create]
foreach item $clock_pins {
  set iterm [sta::sta_to_db_pin [get_pins [lindex $item 0]]]
  dict lappend clock_nets [$iterm getNet] $iterm
}
set clock_moves 0
set clock_splits 0
dict for {net slow_pins} $clock_nets {
  set driver [$net getFirstOutput]
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_buffer [$iterm getInst]]} {
      lappend leaves [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $leaves]} {
    # A sink among buffers goes to the nearest of them.
    foreach iterm $slow_pins {
      set best ""
      foreach leaf $leaves {
        set gap [distance [pin_point $iterm] [pin_point [$leaf findITerm A]]]
        if {$best eq "" || $gap < $best_gap} {
          set best $leaf
          set best_gap $gap
        }
      }
      set leaf_net [[$best findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      lappend changed_nets $net $leaf_net
      incr clock_moves
      puts [format "slew eco: %s/%s moves from %s to %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [$leaf_net getName] $best_gap]
    }
    continue
  }
  # A leaf net: its buffer goes to the larger group, and a copy drives the
  # other. A gate that drives sinks directly has no copy.
  if {![is_buffer [$driver getInst]]} {
    puts "slew eco: [$net getName] is driven by [[$driver getInst] getName], not a buffer, and stays"
    continue
  }
  set feed [[$driver getInst] findITerm A]
  lassign [split_in_two $sinks] first second
  if {[llength $first] < [llength $second]} {
    lassign [list $second $first] first second
  }
  set leaf [$driver getInst]
  place_at $leaf [nearest_free [centroid [lmap iterm $first {pin_point $iterm}]]]
  lappend moved $leaf
  set copy [add_driver [[$leaf getMaster] getName] [$leaf getName]_split [$feed getNet] $second \
    [centroid [lmap iterm $second {pin_point $iterm}]]]
  lappend changed_nets $net
  incr clock_splits
  puts "slew eco: [$net getName] split, [llength $first] sinks stay on [$leaf getName], [llength $second] go to [$copy getName]"
}

# SIGNAL NETS
set signal_nets {}
foreach pin $signal_pins {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  if {$net ni $signal_nets && [$net getSigType] ne "CLOCK"} {
    lappend signal_nets $net
  }
}
set repeaters 0
set copies 0
foreach net $signal_nets {
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $loads] >= $many_pins} {
    # The farther half of the pins gets a driver of its own, fed like the
    # first where that is a buffer, else from the net.
    set source [pin_point $driver]
    set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [distance [pin_point $iterm] $source]}]]
    set far [lmap item [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $item 0}]
    set feed $net
    if {[is_buffer [$driver getInst]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    set copy [add_driver $driver_master [[$driver getInst] getName]_split $feed $far \
      [centroid [lmap iterm $far {pin_point $iterm}]]]
    lappend changed_nets $net
    incr copies
    puts "slew eco: [$net getName] ([llength $loads] pins) split, [llength $far] go to [$copy getName]"
  } else {
    # A repeater halfway along the routed path to the farthest pin. Where
    # the wire's points don't join up from the driver, halfway on the
    # straight line stands in. The repeater takes the farthest pin and every
    # pin nearer to it than to the driver; the others stay on the driver, so
    # that no path runs out to the repeater and back past the driver.
    lassign [halfway_point $net] x y length
    set source [pin_point $driver]
    set farthest [lindex [lsort -real -decreasing -index 1 [lmap iterm $loads {list $iterm [distance [pin_point $iterm] $source]}]] 0]
    if {$length < [lindex $farthest 1]} {
      lassign [centroid [list $source [pin_point [lindex $farthest 0]]]] x y
    }
    set behind {}
    foreach iterm $loads {
      set point [pin_point $iterm]
      if {$iterm eq [lindex $farthest 0] || [distance $point [list $x $y]] < [distance $point $source]} {
        lappend behind $iterm
      }
    }
    set repeater [add_driver $repeater_master [$net getName]_repeater $net $behind [list $x $y]]
    incr repeaters
    puts [format "slew eco: %s (%d pins, %.1f um to the farthest) gets %s at %.1f %.1f for %d of them" \
      [$net getName] [llength $loads] $length [$repeater getName] $x $y [llength $behind]]
  }
}

# LEGALISATION
# Only the new and moved cells move.
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added || $inst in $moved} continue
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

# The moved cells' nets change too.
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend changed_nets [$iterm getNet]
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
fill_rows
check_placement -verbose
global_connect
check_supply_pins
write_db $::env(STAGE_OUTPUT)

# ESTIMATE AFTER
# Every net on its global route. A changed net that keeps its name would take
# its old parasitics from the extraction, so the extraction is not read
# again; the route stage's extraction is the judge.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "slew eco: no estimate on global routes ($message), placement instead"
  estimate_parasitics -placement
}
set clock_after [clock_misses]
set signal_after [signal_misses]
puts [format "slew eco: %d clock moves, %d leaf splits, %d repeaters, %d driver copies, %d nets changed" \
  $clock_moves $clock_splits $repeaters $copies [llength $changed_nets]]
puts [format "slew eco, estimated: %d clock pins over %.0f ps, %d signal pins over %.0f ps" \
  [llength $clock_after] $clock_target [llength $signal_after] $signal_target]
foreach item $clock_after {
  puts [format "  clock %s %.1f ps" {*}$item]
}
foreach pin $signal_after {
  puts [format "  signal %s %.1f ps" $pin [pin_slew $pin]]
}
foreach net $changed_nets {
  puts "  changed [$net getName]"
}

# REPORT
set report [open $::env(STAGE_REPORT) w]
puts $report [format "before, extracted: %d clock pins over %.0f ps, %d signal pins over %.0f ps" \
  [llength $clock_pins] $clock_target [llength $signal_pins] $signal_target]
puts $report "clock sinks moved to a leaf $clock_moves, leaf nets split $clock_splits, repeaters $repeaters, driver copies $copies"
puts $report "nets changed [llength $changed_nets]"
puts $report [format "after, on global routes: %d clock pins over %.0f ps, %d signal pins over %.0f ps" \
  [llength $clock_after] $clock_target [llength $signal_after] $signal_target]
close $report
