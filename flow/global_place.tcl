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

# LANDING CLUSTER
# Detailed routing stalled where the slot state's landing logic packed 11.8 to
# 12.7 nets with a pin into each um2 of a 15 um window, at a cell area under
# the placement density, and caps on its region only moved it. Its cells take
# stand-in masters twice as wide for a second placement, so that the room goes
# with the cells, and their own masters again before legalisation. A stand-in
# keeps its master's name, so timing finds its Liberty cell.
proc nets_per_um2 {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin 5.0
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set key [list [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}] \
                  [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $key [$net getId] 1
      }
    }
  }
  set hot {}
  set peak {0 0 0}
  dict for {key -} $nets {
    lassign $key i j
    set sum 0
    set full 1
    foreach di {-1 0 1} {
      foreach dj {-1 0 1} {
        set neighbour [list [expr {$i + $di}] [expr {$j + $dj}]]
        if {![dict exists $nets $neighbour]} {
          set full 0
          continue
        }
        incr sum [dict size [dict get $nets $neighbour]]
      }
    }
    set density [expr {$sum / (9 * $bin * $bin)}]
    if {!$full} continue
    if {$density > [lindex $peak 2]} {
      set peak [list $i $j $density]
    }
    if {$density > $limit} {
      lappend hot [list [expr {($i - 1) * $bin}] [expr {($j - 1) * $bin}] \
                        [expr {($i + 2) * $bin}] [expr {($j + 2) * $bin}]]
    }
  }
  lassign $peak i j density
  puts [format "global_place: densest window %.2f nets per um2 at x %.1f um, y %.1f um, %d windows over %.1f" \
    $density [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}] [llength $hot] $limit]
  return $hot
}

# Cells in or within 5 um of a window over the limit
set nets_limit 10.8
set margin [expr {round(5.0 * $dbu)}]
set chosen [dict create]
foreach window [nets_per_um2 $nets_limit] {
  lassign [lmap edge $window {expr {round($edge * $dbu)}}] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 - $margin && $x < $x1 + $margin && $y >= $y0 - $margin && $y < $y1 + $margin} {
      dict set chosen [$inst getName] $inst
    }
  }
}
set in_windows [dict size $chosen]

# Cells of three or more signal pins in the landing selects' fan-out
set front {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bank_sched\.land_(group|offset)} [$inst getName]]} {
    lappend front $inst
  }
}
set seen [dict create]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[$load getIoType] ne "INPUT" || [dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
        lappend next $cell
        set pins 0
        foreach term [$cell getITerms] {
          if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
            incr pins
          }
        }
        if {$pins >= 3} {
          dict set chosen [$cell getName] $cell
        }
      }
    }
  }
  set front $next
}

# Stand-in masters
set stand_in_lef [file join [file dirname $::env(STAGE_OUTPUT)] landing_stand_ins.lef]
set site_width [expr {round(0.054 * $dbu)}]
set masters [dict create]
dict for {name inst} $chosen {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set lef [open $stand_in_lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
dict for {name master} $masters {
  set width [$master getWidth]
  set wide [expr {$site_width * round(2.0 * $width / $site_width)}]
  set shift [expr {($wide - $width) / 2}]
  puts $lef "MACRO $name\n  CLASS CORE ;\n  ORIGIN 0 0 ;"
  puts $lef [format "  SIZE %.4f BY %.4f ;\n  SYMMETRY X Y ;\n  SITE %s ;" [expr {$wide / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}] [[$master getSite] getName]]
  foreach mterm [$master getMTerms] {
    puts $lef "  PIN [$mterm getName]\n    DIRECTION [$mterm getIoType] ;\n    USE [$mterm getSigType] ;"
    foreach mpin [$mterm getMPins] {
      puts $lef "    PORT"
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL"} continue
        puts $lef [format "      LAYER %s ;\n        RECT %.4f %.4f %.4f %.4f ;" [[$shape getTechLayer] getName] \
          [expr {([$shape xMin] + $shift) / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
          [expr {([$shape xMax] + $shift) / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
      }
      puts $lef "    END"
    }
    puts $lef "  END [$mterm getName]"
  }
  puts $lef "END $name\n"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $stand_in_lef
set stand_in_lib [[ord::get_db] findLib [file rootname [file tail $stand_in_lef]]]

set added 0.0
dict for {name inst} $chosen {
  set master [$inst getMaster]
  set wide [$stand_in_lib findMaster [$master getName]]
  set added [expr {$added + ([$wide getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  $inst swapMaster $wide
}
puts [format "global_place: %d landing cells (%d in dense windows) on %d stand-in masters, %.1f um2 added" \
  [dict size $chosen] $in_windows [dict size $masters] $added]

global_placement \
  -density $place_density \
  -timing_driven \
  -routability_driven

# The placer's timing repair may have removed or resized some of the chosen
# cells, so the stand-ins are found by their library.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getLib] eq $stand_in_lib} {
    $inst swapMaster [dict get $masters [$master getName]]
  }
}
odb::dbLib_destroy $stand_in_lib
nets_per_um2 $nets_limit

foreach inst $anchors {
  $inst setPlacementStatus PLACED
}

write_db $::env(STAGE_OUTPUT)
