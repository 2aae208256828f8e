source flow/common.tcl
read_db $::env(CHECK_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc fault {rule message} {
  global faults
  lappend faults "$rule: $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# FLOW SETTINGS
if {$max_signal_layer ne "M7" || $signal_layers ne "M2-M7"} {
  fault settings "signal layers are $signal_layers, the specification allows M2 to M7"
}
if {$clock_layers ne "M4-M7"} {
  fault settings "clock layers are $clock_layers, above M7 or below M4"
}
if {abs($core_width - 322.00) > 1e-6 || abs($core_height - 160.92) > 1e-6} {
  fault settings "core $core_width x $core_height um, the outline frozen at RTL freeze has 322.00 x 160.92"
}
if {$scan_chains != 16} {
  fault settings "$scan_chains scan chains, the plan sets 16"
}
if {$pin_layer ne "M5"} {
  fault settings "pins on $pin_layer, the plan sets M5"
}

# OUTLINE AND UTILISATION
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
if {$aspect < 1.8 || $aspect > 2.2} {
  fault outline [format "die is %.1f x %.1f um, aspect %.2f, not about 2:1 with the long edge south" $width $height $aspect]
}

# Fill and decap cells, which the route stage adds, don't count.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilisation}] $cell_area $macro_area $core_area]
if {$utilisation < 0.45 || $utilisation > 0.60} {
  fault utilisation [format "%.1f%% is outside 45%% to 60%%" [expr {100 * $utilisation}]]
}

# SLVT SHARE
# Cells are counted as the stage reports count them.
set figures [area_figures]
set cells [lindex [lsearch -inline $figures "cells *"] 1]
set slvt_cells [lindex [lsearch -inline $figures "slvt_cells *"] 1]
if {![string is integer -strict $cells] || ![string is integer -strict $slvt_cells] || $cells == 0} {
  error "check_floorplan: no cell or SLVT count among the area figures"
}
set slvt_limit 28
set slvt_share [format %.1f [expr {100.0 * $slvt_cells / $cells}]]
puts "check_floorplan: SLVT $slvt_share% ($slvt_cells of $cells cells), limit $slvt_limit%"
if {100 * $slvt_cells > $slvt_limit * $cells} {
  fault slvt "$slvt_share% of $cells cells are SLVT, above the limit of $slvt_limit%"
}

# MACROS
# Banks lie in the north two thirds, even banks in the west pair and odd
# banks in the east pair. In each pair the west bank is mirrored (MY) and
# the east one is not (R0), so that both face the channel with their pins.
# The table macros lie in the south band below the banks.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set north_third [expr {[$core yMin] + [$core dy] / 3}]
set banks_south [$core yMax]
set banks {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256" && [regexp {bank\[?(\d+)\]?(?!\d)} $name -> bank]} {
    dict set banks $bank $inst
    set banks_south [expr {min($banks_south, [[$inst getBBox] yMin])}]
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  fault macros "bank macros found: [lsort -integer [dict keys $banks]], expected 0 to 7"
}
set pairs {west {} east {}}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set side [expr {[$box xMax] <= $middle ? "west" : ([$box xMin] >= $middle ? "east" : "middle")}]
  set wanted [expr {$bank % 2 ? "east" : "west"}]
  if {$side ne $wanted} {
    fault macros "bank $bank [$inst getName] lies $side, expected $wanted"
  }
  if {[$box yMin] < $north_third} {
    fault macros "bank $bank [$inst getName] reaches below the north two thirds"
  }
  dict lappend pairs $side $inst
}
foreach side {west east} {
  set members [dict get $pairs $side]
  if {![llength $members]} continue
  set columns [lsort -integer -unique [lmap inst $members {[$inst getBBox] xMin}]]
  if {[llength $columns] != 2} {
    fault macros "the $side banks stand in [llength $columns] columns, expected 2"
    continue
  }
  foreach inst $members {
    set column [lsearch $columns [[$inst getBBox] xMin]]
    set wanted [expr {$column == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      fault macros "[$inst getName] is [$inst getOrient], expected $wanted to face its channel"
    }
  }
}
foreach {pattern wanted} {{waiter\S*_a\M} MY {waiter\S*_b\M} R0 header R0} {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64" || ![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    incr found
    if {[$inst getOrient] ne $wanted} {
      fault macros "[$inst getName] is [$inst getOrient], expected $wanted"
    }
    if {[[$inst getBBox] yMax] > $banks_south} {
      fault macros "[$inst getName] is not in the south band"
    }
  }
  if {$found != 1} {
    fault macros "$found table macros match $pattern, expected 1"
  }
}

# KEEP-OUTS
# No row may come within the halo of a macro. Detailed placement keeps every
# cell on a row, so this also holds the cells out, and it can be judged right
# after global placement.
set halo [expr {round($macro_halo * $dbu)}]
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[overlaps $box $x0 $y0 $x1 $y1] && [incr intruders] <= 5} {
      fault keepout "row [$row getName] enters the halo of $name"
    }
  }
}
if {$intruders > 5} {
  fault keepout "$intruders rows in all enter the macro halos"
}

# PINS
# Every signal pin is on the south edge on the pin layer, and the pins run
# west to east in the order of the pin-order file.
set handle [open $::env(PIN_ORDER_FILE)]
set pin_order [split [string trim [read $handle]] \n]
close $handle
set positions {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault pins "$name has no pin shape"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ne $pin_layer} {
      fault pins "$name is on $layer"
    }
    if {[$box yMin] != [$die yMin]} {
      fault pins "$name is not on the south edge"
    }
    dict set positions $name [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set previous ""
foreach name $pin_order {
  if {![dict exists $positions $name]} {
    fault pins "$name is in the pin-order file but not in the layout"
    continue
  }
  set x [dict get $positions $name]
  if {$previous ne "" && $x <= [dict get $positions $previous]} {
    fault pins "$name lies west of $previous, against the pin-order file"
  }
  set previous $name
}
foreach name [dict keys $positions] {
  if {$name ni $pin_order} {
    fault pins "$name is missing from the pin-order file"
  }
}
set core_x [dict get $positions core_clk]
if {abs($core_x - $middle) > 2 * $dbu} {
  fault pins [format "core_clk is %.1f um from the middle of the edge" [um [expr {$core_x - $middle}]]]
}

# SCAN
# Every flop but the reset synchronisers' is a scan flop, and the chains run
# from scan_in to scan_out through buffers, each in one clock domain and none
# ending on a synchroniser's first stage.
set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] && [incr plain] <= 5} {
    fault scan "[$inst getName] is a plain $master"
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops $inst 0
  }
}
if {$plain > 5} {
  fault scan "$plain flops in all are not scan flops"
}

# Buffers, inverters and the scan port gates
proc is_repeater {inst} {
  return [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] ||
                [regexp {^scan_(in|out)_gate_\d+$} [$inst getName]]}]
}

# Scan inputs reached from a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chains 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm scan_in\[$index\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault scan "scan_in\[$index\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      fault scan "chain $index forks at [$net getName]"
      break
    }
    set last [lindex $next 0]
    if {[dict get $scan_flops $last]} {
      fault scan "chain $index enters [$last getName] a second time"
      break
    }
    dict set scan_flops $last 1
    incr length
    set domain [clock_port [[$last findITerm CLK] getNet]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$last findITerm QN] getNet]
  }
  if {$last eq ""} {
    fault scan "chain $index is empty"
    continue
  }
  if {![reaches_port $net scan_out\[$index\]]} {
    fault scan "chain $index ends on [$last getName], which does not drive scan_out\[$index\]"
  }
  if {[llength $domains] != 1} {
    fault scan "chain $index spans clock domains $domains"
  }
  if {[string match *stage1_q* [$last getName]]} {
    fault scan "chain $index ends on the synchroniser first stage [$last getName]"
  }
  puts "check_floorplan: chain $index, $length flops on $domains"
  incr chains
}
set unchained 0
dict for {inst seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
if {$unchained} {
  fault scan "$unchained scan flops are in no chain"
}
# The port that drives a net, back through buffers and inverters
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [is_repeater $inst]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

foreach inst [dict keys $scan_flops] {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [driving_port $net] ne "scan_en"} {
    fault scan "[$inst getName] has SE off scan_en"
    break
  }
}

# ROUTING LAYERS
# The layer range that the flow set for routing is kept in the database, and
# signals stop at M7.
set tech [$db getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$lowest ne "M2" || $highest ne $max_signal_layer} {
  fault routing "the database routes signals on $lowest to $highest, not M2 to $max_signal_layer"
}

if {[llength $faults]} {
  foreach message $faults {
    puts "check_floorplan: FAIL $message"
  }
  puts "check_floorplan: [llength $faults] faults in $::env(CHECK_DB)"
  exit 1
}
puts "check_floorplan: PASS $::env(CHECK_DB), $chains chains, [llength $macros] macros, [llength $pin_order] pins"
