source flow/common.tcl
load_stage $::env(STAGE_INPUT)

# ABC's fanout buffers are removed, because the timing-driven placer buffers
# the nets again from the placed lengths.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANNEL KEEP-OUTS
# Each bank channel keeps a strip along each bank edge for the banks' write
# selects, access registers and buffers, and the middle of the channel takes
# no cells. Without it the placer fills the channels with logic of the centre
# column, whose wires then cross the inner banks on M6, the only east-west
# layer over a macro.
set west_outer [bank_box 0]
set west_inner [bank_box 2]
set east_inner [bank_box 1]
set east_outer [bank_box 3]
set channel_bottom [expr {min([lindex [bank_box 0] 1], [lindex [bank_box 4] 1])}]
foreach {left right} [list [lindex $west_outer 2] [lindex $west_inner 0] \
                          [lindex $east_inner 2] [lindex $east_outer 0]] {
  set x0 [expr {$left + $macro_halo + $channel_strip}]
  set x1 [expr {$right - $macro_halo - $channel_strip}]

  set y1 [expr {max([lindex [bank_box 0] 3], [lindex [bank_box 4] 3])}]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  puts [format "global_place: channel keep-out %.2f to %.2f um, y %.2f to %.2f um" $x0 $x1 $channel_bottom $y1]
}

# HEADER PIN EDGE
# The header table faces its pins west into the centre column's logic, and
# global route overflowed along that edge (x 233 to 236 um, y 30 to 70 um,
# most of it on M6) and there gave up the trunk's rule on the east half
# buffer's net. A strip along the edge takes no cells, so that the pins'
# wires have room to fan out.
set pin_edge_strip 8.0
set header ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [string match *header* [$inst getName]]} {
    set header $inst
  }
}
if {$header eq ""} {
  error "global_place: no header table macro"
}
set header_box [$header getBBox]
set x1 [expr {[$header_box xMin] / double($dbu) - $macro_halo}]
set y0 [expr {[$header_box yMin] / double($dbu) - $macro_halo}]
set y1 [expr {[$header_box yMax] / double($dbu) + $macro_halo}]
odb::dbBlockage_create $block [expr {round(($x1 - $pin_edge_strip) * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
puts [format "global_place: header pin edge keep-out %.2f to %.2f um, y %.2f to %.2f um" \
  [expr {$x1 - $pin_edge_strip}] $x1 $y0 $y1]

# WRITE DATA REGISTERS
# The two 256-bit write data registers feed all eight banks. Placed in the
# south band midway between the channels, their wires run along the band and
# north up each channel, where M2, M4 and M6 all run east to west, instead of
# over the inner banks. They are fixed during global placement only, so that
# legalisation may still move them after resizing.
set anchor_names {}
for {set bit 0} {$bit < 256} {incr bit} {
  foreach bus {channel_data0 channel_data1} {
    lappend anchor_names "u_bank_sched.${bus}\\\[$bit\\\]\$_DFF_P_"
  }
}
set anchors {}
foreach name $anchor_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "global_place: no register $name"
  }
  lappend anchors $inst
}
set middle [expr {([lindex $west_outer 2] + [lindex $west_inner 0] + [lindex $east_inner 2] + [lindex $east_outer 0]) / 4.0}]
lassign [list [expr {$middle - $write_data_box_width / 2.0}] $write_data_box_bottom \
              [expr {$middle + $write_data_box_width / 2.0}] $write_data_box_top] bx0 by0 bx1 by1
set rows {}
foreach row [$block getRows] {
  set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
  if {$y >= $by0 && $y + 0.27 <= $by1} {
    lappend rows [list $y $row]
  }
}
set rows [lsort -real -index 0 $rows]
set rows [lmap r [lrange $rows 0 end] {lindex $r 1}]
set used_rows {}
for {set i 0} {$i < [llength $rows]} {incr i 2} { lappend used_rows [lindex $rows $i] }
set per_row [expr {int(ceil(double([llength $anchors]) / [llength $used_rows]))}]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    lappend fixed [$inst getBBox]
  }
}
proc overlaps_fixed {fixed x0 y0 x1 y1} {
  foreach box $fixed {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}
set site_dbu [expr {round(0.054 * $dbu)}]
set pitch [expr {($bx1 - $bx0) / double($per_row)}]
set next 0
foreach row $used_rows {
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  for {set k 0} {$k < $per_row && $next < [llength $anchors]} {incr k} {
    set inst [lindex $anchors $next]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {$site_dbu * round(($bx0 + $k * $pitch) * $dbu / $site_dbu)}]
    while {[overlaps_fixed $fixed $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
      incr x $site_dbu
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr next
  }
}
if {$next != [llength $anchors]} {
  error "global_place: placed $next of [llength $anchors] write data registers"
}
puts [format "global_place: %d write data registers in %.1f to %.1f um, y %.1f to %.1f um, %d rows" \
  $next $bx0 $bx1 $by0 $by1 [llength $used_rows]]

# GLOBAL PLACEMENT
global_placement \
  -density $place_density \
  -timing_driven \
  -routability_driven

# PIN-DENSE SPOTS
# Detailed routing of 8429845 stalled for 2.8 hours on one spot of the slot
# state's landing logic, where many-input cells put 19.3 to 21.3 signal pins
# on each um2 of 15 um windows, against 13.3 over the core; no window
# elsewhere read over 19.0, and all of them routed. Each group of windows over
# the limit gets a partial placement blockage over its bounding box, whose
# density cap brings its densest window down to the limit at its present pins
# per cell area, and the placement runs again; the caps go before
# legalisation.
proc pin_density_windows {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin 5.0
  set pins [dict create]
  set area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master getName] eq ""} continue
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
    if {$count == 0} continue
    set box [$inst getBBox]
    set key [list [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}] \
                  [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]]
    dict incr pins $key $count
    dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) \
                              + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set hot {}
  dict for {key -} $pins {
    lassign $key i j
    set sum 0
    set cells 0.0
    set full 1
    foreach di {-1 0 1} {
      foreach dj {-1 0 1} {
        set neighbour [list [expr {$i + $di}] [expr {$j + $dj}]]
        if {![dict exists $pins $neighbour]} {
          set full 0
          continue
        }
        incr sum [dict get $pins $neighbour]
        set cells [expr {$cells + [dict get $area $neighbour]}]
      }
    }
    set density [expr {$sum / (9 * $bin * $bin)}]
    if {$full && $density > $limit} {
      lappend hot [list $i $j $density]
    }
  }
  # Groups of windows that overlap, each as its box in um with its pins and
  # cell area.
  set groups {}
  foreach window $hot {
    lassign $window i j
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member [lindex $group 0] {
        if {abs([lindex $member 0] - $i) <= 2 && abs([lindex $member 1] - $j) <= 2} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}[lindex $group 0]
      } else {
        lappend rest $group
      }
    }
    lappend joined $window
    set groups [concat $rest [list [list $joined]]]
  }
  set boxes {}
  foreach group $groups {
    set members [lindex $group 0]
    set i0 [tcl::mathfunc::min {*}[lmap m $members {lindex $m 0}]]
    set i1 [tcl::mathfunc::max {*}[lmap m $members {lindex $m 0}]]
    set j0 [tcl::mathfunc::min {*}[lmap m $members {lindex $m 1}]]
    set j1 [tcl::mathfunc::max {*}[lmap m $members {lindex $m 1}]]
    set sum 0
    set cells 0.0
    for {set i [expr {$i0 - 1}]} {$i <= $i1 + 1} {incr i} {
      for {set j [expr {$j0 - 1}]} {$j <= $j1 + 1} {incr j} {
        if {[dict exists $pins [list $i $j]]} {
          incr sum [dict get $pins [list $i $j]]
          set cells [expr {$cells + [dict get $area [list $i $j]]}]
        }
      }
    }
    set box [list [expr {($i0 - 1) * $bin}] [expr {($j0 - 1) * $bin}] \
                  [expr {($i1 + 2) * $bin}] [expr {($j1 + 2) * $bin}]]
    set peak [tcl::mathfunc::max {*}[lmap m $members {lindex $m 2}]]
    lappend boxes [list $box $sum $cells $peak]
  }
  return $boxes
}

set pin_density_limit 19.2
set spots [pin_density_windows $pin_density_limit]
set spot_blockages {}
foreach spot $spots {
  lassign $spot box sum cells peak
  lassign $box x0 y0 x1 y1
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set pin_density [expr {$sum / $box_area}]
  set cap [expr {$cells / $box_area * $pin_density_limit / $peak}]
  lappend spot_blockages [create_blockage -region $box -max_density [expr {round(100 * $cap)}]]
  puts [format "global_place: pin-dense spot %.0f to %.0f um, y %.0f to %.0f um, %.1f pins per um2,\
    densest window %.1f, cell area %.1f%%, capped at %.0f%%" $x0 $x1 $y0 $y1 $pin_density $peak \
    [expr {100 * $cells / $box_area}] [expr {100 * $cap}]]
}
if {[llength $spots]} {
  global_placement \
    -density $place_density \
    -timing_driven \
    -routability_driven
  # The caps are for global placement only, so they go before legalisation.
  foreach blockage $spot_blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach spot [pin_density_windows $pin_density_limit] {
    lassign $spot box sum - peak
    lassign $box x0 y0 x1 y1
    puts [format "global_place: after, over the limit %.0f to %.0f um, y %.0f to %.0f um, %.1f pins per um2,\
      densest window %.1f" $x0 $x1 $y0 $y1 [expr {$sum / (($x1 - $x0) * ($y1 - $y0))}] $peak]
  }
}

foreach inst $anchors {
  $inst setPlacementStatus PLACED
}

write_db $::env(STAGE_OUTPUT)
