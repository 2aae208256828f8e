source flow/common.tcl
source flow/routed.tcl
use_slvt
load_stage $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_insts [llength [$block getInsts]]


proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc pin_cap {master pin} {
  return [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
}

proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no load"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# FREE SPACE
# A point is free when it lies in the core and outside every macro and its
# halo, so that a cell put there is legalised without moving far.
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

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
  if {[is_free $point]} {
    return $point
  }
  lassign $point x y
  for {set radius 0.5} {$radius < 100} {set radius [expr {$radius + 0.5}]} {
    for {set along 0.0} {$along < $radius} {set along [expr {$along + 0.5}]} {
      set across [expr {$radius - $along}]
      foreach {dx dy} [list $along $across $across -$along -$along -$across -$across $along] {
        set moved [list [expr {$x + $dx}] [expr {$y + $dy}]]
        if {[is_free $moved]} {
          return $moved
        }
      }
    }
  }
  error "no free site within 100 um of $point"
}

proc place_at {inst point} {
  $inst setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
  $inst setPlacementStatus PLACED
}

# CORE_CLK SINKS
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set gates {}
set ungated {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && [string match *gate.u_icg [$inst getName]]} {
    lappend gates $inst
  } elseif {$pin in {CLK clk}} {
    lappend ungated $iterm
  } else {
    error "core_clk reaches [$inst getName]/$pin, which is no clock pin"
  }
}
if {[llength $gates] == 0 || [llength $ungated] == 0} {
  error "core_clk: [llength $gates] regional gates and [llength $ungated] ungated sinks found"
}
puts "core_clk: [llength $gates] regional gates, [llength $ungated] ungated sinks"

proc region_label {gate} {
  return [string map {. _ \\ {} [ {} ] {}} [regsub {\.u_icg$} [$gate getName] {}]]
}

# LEAVES
# The trunk ends in a grid of 4 x 4 leaves, at the middle of four equal
# strips of the core's height. The outer columns stand in the bank channels'
# inner strips, beside the channel keep-outs, and the inner ones halfway
# between them and the core centre, clear of the table macros. The grid is
# symmetric about the core centre in x, which the tree below relies on.
lassign $core_box core_left core_bottom core_right core_top
set core_x [expr {($core_left + $core_right) / 2.0}]
set strip [expr {($core_top - $core_bottom) / 4.0}]
set leaf_ys {}
for {set row 0} {$row < 4} {incr row} {
  lappend leaf_ys [expr {$core_bottom + ($row + 0.5) * $strip}]
}
set west_inner [lindex [bank_box 2] 0]
set outer_x [expr {($west_inner - $macro_halo - $channel_strip + $west_inner - $macro_halo) / 2.0}]
set inner_x [expr {($outer_x + $core_x) / 2.0}]
set leaf_xs [list $outer_x $inner_x [expr {2 * $core_x - $inner_x}] [expr {2 * $core_x - $outer_x}]]
set leaves {}
foreach x $leaf_xs {
  foreach y $leaf_ys {
    if {![is_free [list $x $y]]} {
      error [format "trunk: leaf %.1f %.1f is not free" $x $y]
    }
    lappend leaves [list $x $y]
  }
}

proc nearest_leaf {point} {
  global leaves
  set best 0
  for {set i 1} {$i < [llength $leaves]} {incr i} {
    if {[distance $point [lindex $leaves $i]] < [distance $point [lindex $leaves $best]]} {
      set best $i
    }
  }
  return $best
}

proc leaf_groups {iterms} {
  set groups [dict create]
  foreach iterm $iterms {
    dict lappend groups [nearest_leaf [pin_point $iterm]] $iterm
  }
  return $groups
}

# TRUNK CELLS
# One buffer type for each level of the trunk. The clock network takes SLVT
# cells, since its insertion delay at SS is the binding figure, while repair
# keeps to LVT and RVT.
set trunk_masters [dict create \
  root    BUFx24_ASAP7_75t_SL \
  half    BUFx24_ASAP7_75t_SL \
  riser   BUFx16f_ASAP7_75t_SL \
  pair    BUFx12f_ASAP7_75t_SL \
  leaf    BUFx12f_ASAP7_75t_SL \
  tap     BUFx12f_ASAP7_75t_SL \
  driver  BUFx12f_ASAP7_75t_SL \
  root_driver BUFx24_ASAP7_75t_SL]
set trunk_insts {}
set trunk_nets {}

proc add_buffer {name level point} {
  global db block trunk_masters trunk_insts
  set master [$db findMaster [dict get $trunk_masters $level]]
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $point
  lappend trunk_insts $inst
  return $inst
}

proc add_net {name driver {trunk 1}} {
  global block trunk_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  if {$trunk} {
    lappend trunk_nets $net
  }
  return $net
}

proc drive {net iterm} {
  $iterm disconnect
  $iterm connect $net
}

# A new buffer takes over the load pin from its net.
proc buffer_load {iterm master name point} {
  global db block
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  place_at $inst $point
  set out [odb::dbNet_create $block $name]
  $out setSigType CLOCK
  drive $out $iterm
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  return $inst
}

# GATE COPIES
# A region's registers spread over several leaves, so its gate is repeated at
# each leaf that holds any of them, and every copy shares the region's
# enable and test enable. Each copy is an ICGx5, which drives the root of its
# local tree itself. A bank gate keeps its one macro and goes to the leaf
# nearest the macro's clock pin.
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set leaf_targets [dict create]
set all_gates {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [leaf_groups $sinks]
  set order [lsort -integer -decreasing -command {apply {{a b} {
    upvar 1 groups groups
    expr {[llength [dict get $groups $a]] - [llength [dict get $groups $b]]}
  }}} [dict keys $groups]]
  set copy 0
  foreach leaf $order {
    if {$copy == 0} {
      set instance $gate
      $gate swapMaster $gate_master
    } else {
      set name [regsub {\.u_icg$} [$gate getName] "_copy$copy.u_icg"]
      set instance [odb::dbInst_create $block $gate_master $name]
      foreach term {ENA SE} {
        [$instance findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block [regsub {\.u_icg$} $name .gated_clk]]
      $net setSigType CLOCK
      [$instance findITerm GCLK] connect $net
      foreach iterm [dict get $groups $leaf] {
        drive $net $iterm
      }
    }
    dict lappend leaf_targets $leaf [$instance findITerm CLK]
    lappend all_gates $instance
    puts [format "  gate %-40s leaf %2d, %4d sinks" [region_label $instance] $leaf [llength [dict get $groups $leaf]]]
    incr copy
  }
}
set region_count [llength $gates]
set gates $all_gates

# UNGATED TAPS
# The free-running registers take one tap at each leaf that holds any of
# them.
set tap_nets {}
set tap_insts {}
dict for {leaf sinks} [leaf_groups $ungated] {
  lassign [lindex $leaves $leaf] x y
  set name core_clk_tap_$leaf
  set tap [add_buffer $name tap [list $x $y]]
  set net [add_net $name $tap 0]
  foreach iterm $sinks {
    drive $net $iterm
  }
  lappend tap_nets $net
  lappend tap_insts $tap
  dict lappend leaf_targets $leaf [$tap findITerm A]
  puts [format "  tap %-41s leaf %2d, %4d sinks" $name $leaf [llength $sinks]]
}
puts "ungated taps: [llength $tap_insts]"

# TRUNK
# The root at the pin drives two arms that run north into the south band
# and west and east along it to the two half buffers. Each half buffer
# drives two arms along the band and north up its columns to a riser at the
# column's middle, and each riser splits north and south twice to the
# leaves. Every buffer drives two arms of one length, so each leaf sees the
# same five buffers and the same wire length from the pin.
#
# The band runs along the first leaf row. Right under the tables' keep-out,
# and halfway down to that row, the east half buffer stood in the header
# table's pin fan-out (x 230 to 240 um, y 30 to 70 um), where global route
# overflows on M6 and gave up the trunk's rule on that net. Every leaf's wire
# length from the pin is the same for any band height, since the vertical
# runs add up to the riser's height in all arms.
set band_y [lindex $leaf_ys 0]
set riser_y [expr {([lindex $leaf_ys 0] + [lindex $leaf_ys 3]) / 2.0}]
set pair_ys [list [expr {([lindex $leaf_ys 0] + [lindex $leaf_ys 1]) / 2.0}] \
                  [expr {([lindex $leaf_ys 2] + [lindex $leaf_ys 3]) / 2.0}]]

set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root [add_buffer core_clk_root root [nearest_free [list $port_x [expr {$core_bottom + 1.5}]]]]
drive $port_net [$root findITerm A]
set root_net [add_net core_clk_spine $root]

set leaf_nets [dict create]
foreach side {0 1} {
  set columns [lrange $leaf_xs [expr {2 * $side}] [expr {2 * $side + 1}]]
  set half_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}]
  set half [add_buffer core_clk_half_$side half [list $half_x $band_y]]
  drive $root_net [$half findITerm A]
  set half_net [add_net core_clk_half_$side $half]
  foreach x $columns {
    set column_index [lsearch $leaf_xs $x]
    set riser [add_buffer core_clk_riser_$column_index riser [list $x $riser_y]]
    drive $half_net [$riser findITerm A]
    set riser_net [add_net core_clk_riser_$column_index $riser]
    foreach pair_y $pair_ys pair_index {0 1} {
      set pair [add_buffer core_clk_pair_${column_index}_$pair_index pair [list $x $pair_y]]
      drive $riser_net [$pair findITerm A]
      set pair_net [add_net core_clk_pair_${column_index}_$pair_index $pair]
      foreach row [list [expr {2 * $pair_index}] [expr {2 * $pair_index + 1}]] {
        set leaf_index [expr {4 * $column_index + $row}]
        set leaf [add_buffer core_clk_leaf_$leaf_index leaf [lindex $leaves $leaf_index]]
        drive $pair_net [$leaf findITerm A]
        dict set leaf_nets $leaf_index [add_net core_clk_leaf_$leaf_index $leaf]
      }
    }
  }
}

# TARGETS AT THE LEAVES
# A leaf's gates and taps stand side by side around it, so the leaf net is a
# few um long. A leaf without targets is taken out again.
set empty_leaves 0
dict for {leaf_index net} $leaf_nets {
  set leaf [[$net getFirstOutput] getInst]
  if {![dict exists $leaf_targets $leaf_index]} {
    set trunk_insts [lsearch -all -inline -not -exact $trunk_insts $leaf]
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr empty_leaves
    continue
  }
  lassign [lindex $leaves $leaf_index] x y
  set index 0
  foreach iterm [dict get $leaf_targets $leaf_index] {
    drive $net $iterm
    place_at [$iterm getInst] [nearest_free [list [expr {$x + 1.5 * ($index % 4 - 1.5)}] \
                                                 [expr {$y + 1.08 * ($index / 4 + 1)}]]]
    incr index
  }
}
puts [format "trunk: root %.1f %.1f, band %.1f, leaves x %s, y %s, %d empty" \
  {*}[pin_point [$root findITerm A]] $band_y \
  [join [lmap v $leaf_xs {format %.1f $v}] /] [join [lmap v $leaf_ys {format %.1f $v}] /] $empty_leaves]

# TRUNK LEGALISATION
# The trunk is legalised before the local trees are built and then held
# FIRM, so that later legalisation moves only tree and repair cells.
detailed_placement
foreach inst [concat $trunk_insts $gates] {
  $inst setPlacementStatus FIRM
}

# TRUNK WIRING RULE
# Double spacing at the minimum width on M4 to M7. The kit's width table has
# no wire of twice the minimum width on M6 and M7, and on M4 and M5 a wide
# wire meets each via with a notch that breaks the rectangle-only rule. With
# double width on M6 and M7, and those layers alone for the trunk, the global
# router gave up the rule on four trunk nets to ease the congestion on M6.
create_ndr -name core_clk_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr core_clk_trunk -net [$net getName]
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which arrives far from
# the registers. The macro clock pins are taken off before the trees are
# built and joined to the register trees afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# GATED NETS
# Each gate drives the root of its local tree itself, and the tree builder
# gets every gated net that still has sinks once the macros are off.
set tree_nets {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {[llength [$net getITerms]] >= 2} {
    lappend tree_nets [$net getName]
  }
}

# LOCAL TREES
# The tree builder gets only the nets below the trunk: the gated nets that
# still have sinks, the ungated taps, and the ret_clk and hclk ports.
foreach net $tap_nets {
  lappend tree_nets [$net getName]
}
lappend tree_nets [[[$block findBTerm ret_clk] getNet] getName] [[[$block findBTerm hclk] getNet] getName]

# The names go in as one string, because the list form would brace the
# escaped brackets and the tree builder would not find the nets.
# Leaf clusters span at most 20 um. At 40 um the builder gave the last leaf
# of a gated net the sinks that were left over, in two groups up to 35 um
# apart, and that leaf's wires took its sinks' clock slew to 180 ps at TT on
# global routes: the clock slew misses of the run of 374733d, and hold misses
# of up to 119 ps where its sinks capture scan shifts. At 20 um no clock pin
# read over 47.6 ps at TT on global routes.
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -apply_ndr none \
  -dont_use_dummy_load

# ROOT DRIVERS
# The tree builder puts a root buffer right behind each gate copy and tap,
# and its first level fans out from there. A copy stands at its leaf while
# its registers lie up to 45 um away, so the first level's wires differed by
# tens of um and the long ones needed repeaters, up to two more stages on some
# branches, which spread a local tree over 40 to 65 ps. The root buffer
# moves to the middle of its loads, as a BUFx24, so that every branch of a
# local tree has the same stages and short wires, and the one long wire runs
# from the gate to the root buffer.
set root_drivers 0
foreach inst [concat $gates $tap_insts] {
  set out [expr {[is_buffer $inst] ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
  set net [$out getNet]
  set loads [lsearch -all -inline -not [$net getITerms] $out]
  if {[llength $loads] != 1} continue
  set root_buffer [[lindex $loads 0] getInst]
  if {![is_buffer $root_buffer] || ![string match clkbuf_0_* [$root_buffer getName]]} continue
  set points {}
  foreach iterm [[[$root_buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend points [pin_point $iterm]
    }
  }
  $root_buffer swapMaster [$db findMaster [dict get $trunk_masters root_driver]]
  place_at $root_buffer [nearest_free [centroid $points]]
  incr root_drivers
}
puts "root drivers moved to their loads: $root_drivers"

detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc tree_sinks {net {skip {}}} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {$inst in $skip} continue
      if {[is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
  return [get_property [sta::find_pin [pin_name $iterm]] arrival_max_rise]
}

# LONG CLOCK WIRES
# The tree builder now and then joins a lone register or leaf buffer to a
# cluster 60 to 100 um away, and that wire slews past the 60 ps that
# sign-off allows at the typical corner. In each net, the slow loads (60 ps
# at the slow corner) lying more than 30 um from the driver and within 30 um
# of the farthest of them get a buffer of their own at their centroid. Two
# passes catch a second group in the same net.
set slow_slew 60.0
set repeaters {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set pending {}
  foreach name $tree_nets {
    lappend pending [$block findNet $name]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [$net getFirstOutput]
    set far {}
    set farthest ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
      # A port drives only the root buffer of its tree
      if {$driver eq "NULL"} continue
      set source [pin_point $driver]
      set gap [distance [pin_point $iterm] $source]
      if {$gap > 30 && [get_property [sta::find_pin [pin_name $iterm]] slew_max] > $slow_slew} {
        lappend far $iterm
        if {$farthest eq "" || $gap > [distance [pin_point $farthest] $source]} {
          set farthest $iterm
        }
      }
    }
    if {$farthest eq ""} continue
    set group {}
    set points {}
    foreach iterm $far {
      if {[distance [pin_point $iterm] [pin_point $farthest]] <= 30} {
        lappend group $iterm
        lappend points [pin_point $iterm]
      }
    }
    set repeater [buffer_load [lindex $group 0] [dict get $trunk_masters driver] \
      clock_repeater_[llength $repeaters] [nearest_free [centroid $points]]]
    foreach iterm [lrange $group 1 end] {
      drive [[$repeater findITerm Y] getNet] $iterm
    }
    lappend repeaters $repeater
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "clock repeaters: [llength $repeaters]"

# SRAM CLOCKS
# Every macro gets a driver at its clock pin, fed by a buffer beside its
# gate, and the balance below treats that feed as a tree root, so the macro
# clock reaches the register arrival from below. Hung on the table
# registers' leaf nets, the three table macros ended 30 ps early and 20 ps
# late against those registers, and a late one can't be balanced.
set macro_drivers {}
set master [dict get $trunk_masters driver]
foreach entry $macro_pins {
  lassign $entry iterm net
  set gate [[$net getFirstOutput] getInst]
  set name core_clk_macro_[string map {. _ \\ {} [ {} ] {}} [[$iterm getInst] getName]]
  $iterm connect $net
  set driver [buffer_load $iterm $master $name [nearest_free [pin_point $iterm]]]
  lappend macro_drivers [buffer_load [$driver findITerm A] $master ${name}_feed [pin_point [$gate findITerm GCLK]]]
}
estimate_parasitics -placement

# LATENCY BALANCE
# The tree builder balances each local tree on its own, so the trees below
# the gates, the taps and the macro drivers end at different times. Each
# early one gets BUFx4 stages until the middle of its arrival range meets the
# latest one: below a gate or tap, between it and its tree, and above a macro
# driver, between the feed and the gated net, so that no stage comes between
# a leaf and a gate.
set balance_roots {}
foreach inst [concat $gates $tap_insts] {
  set out [expr {[is_buffer $inst] ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
  set sinks [tree_sinks [$out getNet] $macro_drivers]
  if {[llength $sinks]} {
    lappend balance_roots [list $out below $sinks]
  }
}
foreach feed $macro_drivers {
  lappend balance_roots [list [$feed findITerm A] above [tree_sinks [[$feed findITerm Y] getNet]]]
}

# A stage below an output takes over every load of its net but the macro
# feeds and their stages.
set macro_stages {}

proc stage_below {out master name} {
  global db block macro_drivers macro_stages
  set net [$out getNet]
  set stage [odb::dbInst_create $block [$db findMaster $master] $name]
  place_at $stage [pin_point $out]
  set below [odb::dbNet_create $block $name]
  $below setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in [concat $macro_drivers $macro_stages]} continue
    drive $below $iterm
  }
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $below
}

proc arrival_range {sinks} {
  set times {}
  foreach iterm $sinks {
    lappend times [late_arrival $iterm]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc arrival_middle {sinks} {
  lassign [arrival_range $sinks] earliest latest
  return [expr {($earliest + $latest) / 2.0}]
}

# The first stage behind a gate also unloads the ICG and adds only half a
# stage, so the stage delay is taken as the largest step seen per stage, and
# the balance closes from below over a few rounds. Every round is legalised
# before it is measured, since stacked stages spread out and lengthen.
set delay_master BUFx4_ASAP7_75t_SL
set stage_delay 25.0
set delay_cells 0
set target ""
for {set round 1} {$round <= 4} {incr round} {
  set middles {}
  foreach root $balance_roots {
    lappend middles [arrival_middle [lindex $root 2]]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}$middles]
  }
  set added 0
  set staged {}
  foreach root $balance_roots middle $middles {
    lassign $root pin side
    set stages [expr {max(0, int(floor(($target - $middle) / $stage_delay + 0.5)))}]
    for {set i 0} {$i < $stages} {incr i} {
      incr delay_cells
      if {$side eq "below"} {
        stage_below $pin $delay_master core_clk_delay_$delay_cells
      } else {
        lappend macro_stages [buffer_load $pin $delay_master core_clk_delay_$delay_cells [pin_point $pin]]
      }
    }
    lappend staged $stages
    incr added $stages
  }
  puts [format "balance round %d: target %.1f ps, stage %.1f ps, %d stages added" $round $target $stage_delay $added]
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
  foreach root $balance_roots middle $middles stages $staged {
    if {$stages > 1} {
      set stage_delay [expr {max($stage_delay, ([arrival_middle [lindex $root 2]] - $middle) / $stages)}]
    }
  }
}

# DOMAIN BALANCE
# In shift mode one tester clock drives all three clock ports, and the shift
# SDC counts every port from the mean clock arrival over the registers of
# all three domains. The ret_clk and hclk trees are shallow (about 150 and
# 55 ps at SS, against about 320 for core_clk), so their chains' scan
# outputs changed up to 218 ps before that mean (hold at scan_out[10] was
# -235.0 ps at SS after the ECO of 4a5a5f9), and core_clk's registers took
# the inputs up to 60 ps after it. Each of the two ports gets BUFx4 stages
# between it and its tree, until its registers' mean latency at SS meets
# core_clk's; the three domains then share one mean, as the shift mode
# assumes. The functional budgets count from each domain's own mean and the
# crossings ignore clock latency, so neither moves.
#
# The mean is the sign-off SDC's own: each register's latency midway between
# early and late, clock gates and macros left out, in ps for each corner.
proc domain_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend sums $corner [sta::time_sta_ui $seconds]
      }
    }
    dict for {corner values} $sums {
      dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    dict set means $clock registers [dict size $pins]
  }
  return $means
}

# A stage at a port takes over every load of the port's net and stands at
# its first load, the tree's root buffer.
proc stage_at_port {clock master name} {
  global db block
  set net [[$block findBTerm $clock] getNet]
  set loads [$net getITerms]
  set stage [odb::dbInst_create $block [$db findMaster $master] $name]
  place_at $stage [pin_point [lindex $loads 0]]
  set below [odb::dbNet_create $block $name]
  $below setSigType CLOCK
  foreach iterm $loads {
    drive $below $iterm
  }
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $below
}

set domain_cells 0
set stages_added {}
set first_means [domain_means]
foreach clock {ret_clk hclk} {
  # Taken long, so that the first round stays below the target
  set stage_delay 30.0
  set stages_total 0
  for {set round 1} {$round <= 4} {incr round} {
    set means [domain_means]
    set core_mean [dict get $means core_clk slow]
    set mean [dict get $means $clock slow]
    set stages [expr {max(0, int(floor(($core_mean - $mean) / $stage_delay + 0.5)))}]
    puts [format "domain balance %s round %d: mean %.1f ps, core_clk %.1f ps, stage %.1f ps, %d stages" \
      $clock $round $mean $core_mean $stage_delay $stages]
    if {$stages == 0} break
    for {set i 0} {$i < $stages} {incr i} {
      incr domain_cells
      stage_at_port $clock $delay_master ${clock}_delay_$domain_cells
    }
    incr stages_total $stages
    detailed_placement
    estimate_parasitics -placement
    set stage_delay [expr {max(5.0, ([dict get [domain_means] $clock slow] - $mean) / $stages)}]
  }
  dict set stages_added $clock $stages_total
}
set means [domain_means]
set domain_report {}
foreach clock {core_clk ret_clk hclk} {
  set line [format "  %-8s %5d registers" $clock [dict get $means $clock registers]]
  foreach corner {slow fast} {
    append line [format ", %s %6.1f to %6.1f ps" $corner \
      [dict get $first_means $clock $corner] [dict get $means $clock $corner]]
  }
  if {[dict exists $stages_added $clock]} {
    append line ", [dict get $stages_added $clock] stages"
  }
  lappend domain_report $line
}
puts "clock domains, mean register latency before and after the domain balance"
puts [join $domain_report \n]

# TREE FIGURES
set tree_report {}
foreach root $balance_roots {
  lassign [arrival_range [lindex $root 2]] earliest latest
  lappend tree_report [format "  %-44s %5d sinks  %6.1f to %6.1f ps" [[[lindex $root 0] getInst] getName] \
    [llength [lindex $root 2]] $earliest $latest]
}
puts "core_clk late arrivals at the slow corner, by root driver"
puts [join $tree_report \n]

# TREE CELLS
set tree_cells [expr {[llength [$block getInsts]] - $start_insts}]

# POST-TREE CONSTRAINTS
# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set before_repair [slack_figures]
puts [join $before_repair \n]

# SLEW, CAPACITANCE AND SETUP
# Setup repair is held to ten iterations, which keeps the stage near half an
# hour at 100,000 cells. Paths that it leaves are logic paths for the RTL.
set cells_before_setup [llength [$block getInsts]]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_design
repair_timing -setup -max_iterations 10
set setup_cells [expr {[llength [$block getInsts]] - $cells_before_setup}]

# HOLD
# The HB delay cells are barred in synthesis and placement and are freed
# here, where one of them replaces several buffers. The 10 ps margin covers
# the few picoseconds that hold inside a block loses in flat timing.
#
# The test controls are freed and the shift mode's port budgets added, as in
# the ECO. Under the functional case analysis the scan inputs have no hold
# check, and the ECO of 4a5a5f9 then put 3,823 hold cells on the routed
# database, most of them on the chains, where each costs a route.
set cells_before_hold [llength [$block getInsts]]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_R}]
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
add_shift_hold_budgets $::env(SCAN_CHAIN_FILE)
repair_timing -hold -hold_margin 10
set_case_analysis 0 $test_controls
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]

# LEGALISATION
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
check_supply_pins

# REPORT
estimate_parasitics -placement
set after_repair [slack_figures]
set report [open $::env(STAGE_REPORT) w]
puts $report "cells added by the tree $tree_cells, of which [llength $trunk_insts] trunk, [expr {[llength $gates] - $region_count}] gate copies, [llength $macro_pins] macros with a driver and a feed each, $delay_cells delay stages, $domain_cells domain stages"
puts $report "cells added by setup and design repair $setup_cells"
puts $report "cells added by hold repair $hold_cells, of which [count_masters HB1xp67*] HB1xp67 and [count_masters HB2xp67*] HB2xp67 in the design"
puts $report "before repair"
foreach line $before_repair {
  puts $report "  $line"
}
puts $report "after repair"
foreach line $after_repair {
  puts $report "  $line"
}
puts $report "clock domains, mean register latency before and after the domain balance"
puts $report [join $domain_report \n]
puts $report "core_clk late arrivals at the slow corner before repair, by root driver"
puts $report [join $tree_report \n]
close $report

report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

# NET NAMES
rename_clashing_nets

write_db $::env(STAGE_OUTPUT)
