source flow/common.tcl
source flow/routed.tcl
use_slvt
load_stage $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_insts [llength [$block getInsts]]

# The platform estimates clock wires at 51 ohm/um, while M5 and above have
# 12 to 19, so clock nets are estimated on M5.
set_wire_rc -clock -layer M5
set wire_cap [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e9}]  ;# fF/um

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
  return [string map {. _ \\ {} [ {} ] {}} [regsub {\.u_\w*gate\.u_icg$} [$gate getName] {}]]
}

# GATE PLACEMENT
# The placer leaves the regional gates next to their enable registers, up
# to 140 um from the registers they clock, and the tree below a gate then
# starts with that distance. Each gate moves to the centroid of its sinks,
# a bank gate to its macro's clock pin, and takes the SLVT cell. Its enable
# path has most of a cycle and stays far from critical.
foreach gate $gates {
  set points {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend points [pin_point $iterm]
    }
  }
  set from [pin_point [$gate findITerm CLK]]
  set to [nearest_free [centroid $points]]
  place_at $gate $to
  $gate swapMaster [$db findMaster ICGx1_ASAP7_75t_SL]
  puts [format "  gate %-26s moved %5.1f um to %.1f %.1f" [region_label $gate] [distance $from $to] {*}$to]
}

# QUADRANTS
lassign $core_box core_left core_bottom core_right core_top
set core_x [expr {($core_left + $core_right) / 2.0}]
set core_y [expr {($core_bottom + $core_top) / 2.0}]

proc quadrant_of {point} {
  global core_x core_y
  lassign $point x y
  return "[expr {$y < $core_y ? {south} : {north}}]_[expr {$x < $core_x ? {west} : {east}}]"
}

# TRUNK CELLS
# One buffer type for each level of the trunk. The clock network takes SLVT
# cells, since its insertion delay at SS is the binding figure, while repair
# keeps to LVT and RVT.
set trunk_masters [dict create \
  root    BUFx24_ASAP7_75t_SL \
  branch  BUFx24_ASAP7_75t_SL \
  segment BUFx12f_ASAP7_75t_SL \
  tap     BUFx12f_ASAP7_75t_SL \
  driver  BUFx12f_ASAP7_75t_SL]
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

# UNGATED TAPS
# The free-running registers of each quadrant are split by location into
# groups of about 250, each on a tap at its centroid, so that the trees
# below the taps stay as shallow as those below the gates.
set tap_size 250
set quadrant_sinks [dict create]
foreach iterm $ungated {
  dict lappend quadrant_sinks [quadrant_of [pin_point $iterm]] $iterm
}
set tap_nets {}
set tap_insts {}
dict for {quadrant sinks} $quadrant_sinks {
  set points {}
  foreach iterm $sinks {
    lappend points [pin_point $iterm]
  }
  set count [expr {max(1, round([llength $sinks] / double($tap_size)))}]
  set ordered [lsort -real -index 0 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lindex $ordered [expr {int(([llength $ordered] - 1) * ($i + 0.5) / $count)}]]
  }

  # k-means on the sink locations
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      set nearest 0
      for {set i 1} {$i < $count} {incr i} {
        if {[distance $point [lindex $centres $i]] < [distance $point [lindex $centres $nearest]]} {
          set nearest $i
        }
      }
      lset groups $nearest [concat [lindex $groups $nearest] [list $point]]
    }
    for {set i 0} {$i < $count} {incr i} {
      if {[llength [lindex $groups $i]]} {
        lset centres $i [centroid [lindex $groups $i]]
      }
    }
  }

  for {set i 0} {$i < $count} {incr i} {
    set tap [add_buffer core_clk_tap_${quadrant}_$i tap [nearest_free [lindex $centres $i]]]
    set net [add_net core_clk_tap_${quadrant}_$i $tap 0]
    lappend tap_nets $net
    lappend tap_insts $tap
  }
  foreach iterm $sinks point $points {
    set nearest 0
    for {set i 1} {$i < $count} {incr i} {
      if {[distance $point [lindex $centres $i]] < [distance $point [lindex $centres $nearest]]} {
        set nearest $i
      }
    }
    drive [lindex $tap_nets end-[expr {$count - 1 - $nearest}]] $iterm
  }
}
puts "ungated taps: [llength $tap_insts]"

detailed_placement

# TARGETS
# The trunk ends at every regional gate's clock pin and every ungated tap.
set targets {}
foreach tap $tap_insts {
  set point [pin_point [$tap findITerm A]]
  lappend targets [list [string map {core_clk_ {}} [$tap getName]] [$tap findITerm A] $point [quadrant_of $point]]
}
foreach gate $gates {
  set point [pin_point [$gate findITerm CLK]]
  lappend targets [list [region_label $gate] [$gate findITerm CLK] $point [quadrant_of $point]]
}
set quadrant_targets [dict create]
foreach target $targets {
  dict lappend quadrant_targets [lindex $target 3] [lindex $target 2]
}
if {[dict size $quadrant_targets] != 4} {
  error "trunk: targets in [dict size $quadrant_targets] quadrants, not four"
}

# TRUNK POINTS
# The taps sit at the centroids of the targets of their quadrants, mirrored
# about the core centre so that the H stays symmetric.
set offset_x 0.0
set offset_y 0.0
dict for {quadrant points} $quadrant_targets {
  lassign [centroid $points] x y
  set offset_x [expr {$offset_x + abs($x - $core_x) / 4.0}]
  set offset_y [expr {$offset_y + abs($y - $core_y) / 4.0}]
}
set west_x [expr {$core_x - $offset_x}]
set east_x [expr {$core_x + $offset_x}]
set tap_points [dict create]
foreach quadrant {south_west north_west south_east north_east} {
  lassign [split $quadrant _] half side
  set x [expr {$side eq "west" ? $west_x : $east_x}]
  set y [expr {$half eq "south" ? $core_y - $offset_y : $core_y + $offset_y}]
  dict set tap_points $quadrant [nearest_free [list $x $y]]
}

# Each branch buffer drives the segment starts of a south and a north tap,
# and the two tap loads differ. The buffer is placed on the path between the
# taps at the point of equal Elmore delay, so both taps see the same arrival.
set segment_cap [pin_cap [dict get $trunk_masters segment] A]
set branch_points [dict create]
foreach side {west east} {
  set south [dict get $tap_points south_$side]
  set north [dict get $tap_points north_$side]
  set span [distance $south $north]
  set south_load [expr {$segment_cap * [llength [dict get $quadrant_targets south_$side]]}]
  set north_load [expr {$segment_cap * [llength [dict get $quadrant_targets north_$side]]}]
  set to_north [expr {$span * ($wire_cap * $span / 2.0 + $south_load) / ($south_load + $north_load + $wire_cap * $span)}]
  lassign $north x y
  set rise [expr {[lindex $north 1] - [lindex $south 1]}]
  if {$to_north <= $rise} {
    set point [list $x [expr {$y - $to_north}]]
  } else {
    set step [expr {[lindex $south 0] > $x ? 1 : -1}]
    set point [list [expr {$x + $step * ($to_north - $rise)}] [lindex $south 1]]
  }
  dict set branch_points $side [nearest_free $point]
}

set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_point [nearest_free [list $port_x [expr {$core_bottom + 1.5}]]]
puts [format "trunk: root %.1f %.1f, branches %.1f %.1f and %.1f %.1f" \
  {*}$root_point {*}[dict get $branch_points west] {*}[dict get $branch_points east]]
dict for {quadrant point} $tap_points {
  puts [format "  tap %-10s %.1f %.1f, %d targets" $quadrant {*}$point [llength [dict get $quadrant_targets $quadrant]]]
}

# SPINE AND BRANCHES
# The root drives the spine and both branch buffers on one net.
set root [add_buffer core_clk_root root $root_point]
drive $port_net [$root findITerm A]
set branches [add_net core_clk_spine $root]
set quadrant_feeds [dict create]
foreach side {west east} {
  set branch [add_buffer core_clk_branch_$side branch [dict get $branch_points $side]]
  drive $branches [$branch findITerm A]
  set net [add_net core_clk_branch_$side $branch]
  dict set quadrant_feeds south_$side $net
  dict set quadrant_feeds north_$side $net
}

# FINAL SEGMENTS
# Every target hangs on a buffer of its own beside its tap.
set placed_at_tap [dict create]
foreach target $targets {
  lassign $target label iterm point quadrant
  set tap_point [dict get $tap_points $quadrant]
  dict incr placed_at_tap $quadrant
  set index [dict get $placed_at_tap $quadrant]
  set start_point [nearest_free [list [expr {[lindex $tap_point 0] + 1.2 * ($index % 4 - 1.5)}] \
                                      [expr {[lindex $tap_point 1] + 1.08 * ($index / 4 - 1)}]]]
  set start [add_buffer core_clk_segment_$label segment $start_point]
  drive [dict get $quadrant_feeds $quadrant] [$start findITerm A]
  drive [add_net core_clk_segment_$label $start] $iterm
  puts [format "  %-28s %-10s direct %5.1f um" $label $quadrant [distance $tap_point $point]]
}

# TRUNK LEGALISATION
# The trunk is legalised before the local trees are built and then held
# FIRM, so that later legalisation moves only tree and repair cells.
detailed_placement
foreach inst [concat $trunk_insts $gates] {
  $inst setPlacementStatus FIRM
}

# TRUNK WIRING RULE
# Double width and spacing on M6 and M7 only. On M4 and M5 the wide wire
# meets each via with a notch that breaks the layers' rectangle-only rule,
# which the router cleared at about 20 a round.
create_ndr -name core_clk_trunk -spacing {M6:M7 *2} -width {M6:M7 *2}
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

# GATE DRIVERS
# An ICGx1 is too weak to drive the wire to the root of a local tree, so a
# buffer next to each gate takes that load.
set gate_drivers {}
set tree_nets {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if {[llength [$net getITerms]] < 2} continue
  set driver [odb::dbInst_create $block [$db findMaster [dict get $trunk_masters driver]] core_clk_gate_[region_label $gate]]
  place_at $driver [pin_point [$gate findITerm GCLK]]
  set feed [odb::dbNet_create $block core_clk_gate_[region_label $gate]]
  $feed setSigType CLOCK
  drive $feed [$gate findITerm GCLK]
  [$driver findITerm A] connect $feed
  [$driver findITerm Y] connect $net
  lappend gate_drivers $driver
  lappend tree_nets [$net getName]
}

# The tree builder moves a net's driver to the root of the tree it builds
# unless the driver is fixed, so the gate drivers are legalised and held.
detailed_placement
foreach driver $gate_drivers {
  $driver setPlacementStatus FIRM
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
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -dont_use_dummy_load
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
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
# clock reaches the register arrival from below. Where the gate also clocks
# registers, one more buffer beside it carries the feeds, so the ICGx1 sees
# one extra load and the balance stages stay off the register tree. Hung on
# the table registers' leaf nets, the three table macros ended 30 ps early
# and 20 ps late against those registers, and a late one can't be balanced.
set macro_drivers {}
set master [dict get $trunk_masters driver]
foreach entry $macro_pins {
  lassign $entry iterm net
  set gate [[$net getFirstOutput] getInst]
  while {[is_buffer $gate]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  set name core_clk_macro_[string map {. _ \\ {} [ {} ] {}} [[$iterm getInst] getName]]
  $iterm connect [[$gate findITerm GCLK] getNet]
  set driver [buffer_load $iterm $master $name [nearest_free [pin_point $iterm]]]
  lappend macro_drivers [buffer_load [$driver findITerm A] $master ${name}_feed [pin_point [$gate findITerm GCLK]]]
}

foreach gate_driver $gate_drivers {
  set source [[$gate_driver findITerm A] getNet]
  set feeds {}
  foreach iterm [$source getITerms] {
    if {[$iterm getInst] in $macro_drivers} {
      lappend feeds $iterm
    }
  }
  if {![llength $feeds]} continue
  set name [string map {core_clk_gate_ core_clk_macro_branch_} [$gate_driver getName]]
  set branch [odb::dbInst_create $block [$db findMaster $master] $name]
  place_at $branch [pin_point [$gate_driver findITerm A]]
  set branch_net [odb::dbNet_create $block $name]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $source
  [$branch findITerm Y] connect $branch_net
  foreach iterm $feeds {
    drive $branch_net $iterm
  }
}
estimate_parasitics -placement

# LATENCY BALANCE
# The tree builder balances each local tree on its own, so the trees below
# the gates, the taps and the macro drivers end at different times. Each
# early one gets BUFx4 stages ahead of its root driver until the middle of
# its arrival range meets the latest one.
set balance_roots {}
foreach driver [concat $gate_drivers $tap_insts $macro_drivers] {
  lappend balance_roots [list $driver [tree_sinks [[$driver findITerm Y] getNet]]]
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
    lappend middles [arrival_middle [lindex $root 1]]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}$middles]
  }
  set added 0
  set staged {}
  foreach root $balance_roots middle $middles {
    set driver [lindex $root 0]
    set stages [expr {max(0, int(floor(($target - $middle) / $stage_delay + 0.5)))}]
    for {set i 0} {$i < $stages} {incr i} {
      incr delay_cells
      buffer_load [$driver findITerm A] $delay_master core_clk_delay_$delay_cells [pin_point [$driver findITerm A]]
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
      set stage_delay [expr {max($stage_delay, ([arrival_middle [lindex $root 1]] - $middle) / $stages)}]
    }
  }
}

# TREE FIGURES
set tree_report {}
foreach root $balance_roots {
  lassign [arrival_range [lindex $root 1]] earliest latest
  lappend tree_report [format "  %-44s %5d sinks  %6.1f to %6.1f ps" [[lindex $root 0] getName] \
    [llength [lindex $root 1]] $earliest $latest]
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
set cells_before_hold [llength [$block getInsts]]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 10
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
puts $report "cells added by the tree $tree_cells, of which [llength $trunk_insts] trunk, [llength $gate_drivers] gate drivers, [llength $macro_pins] macros with a driver and a feed each, $delay_cells delay stages"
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
puts $report "core_clk late arrivals at the slow corner before repair, by root driver"
puts $report [join $tree_report \n]
close $report

report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

# NET NAMES
rename_clashing_nets

write_db $::env(STAGE_OUTPUT)
