source flow/common.tcl
load_stage $::env(STAGE_INPUT)

set block [ord::get_db_block]

# CLOCK DOMAINS
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops $port $inst
}

# CHAINS PER DOMAIN
# Chains are shared out by flop count, at least one for each domain, so that
# every chain holds one clock domain and the lengths come out close.
set total 0
dict for {port members} $flops {
  incr total [llength $members]
}
set domains [lsort [dict keys $flops]]
set chain_count [dict create]
set given 0
foreach port $domains {
  set share [expr {max(1, int(double([llength [dict get $flops $port]]) * $scan_chains / $total))}]
  dict set chain_count $port $share
  incr given $share
}
while {$given < $scan_chains} {
  set longest ""
  foreach port $domains {
    set length [expr {double([llength [dict get $flops $port]]) / [dict get $chain_count $port]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $port
      set longest_length $length
    }
  }
  dict incr chain_count $longest
  incr given
}

# ORDER BY LOCATION
# A domain's flops are cut into vertical strips of equal count, one for each
# chain, and each strip is walked in 5.4 um bands from south to north,
# alternating direction.
set band [expr {5.4 * [$block getDbUnitsPerMicron]}]

proc location_key {inst} {
  global band
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}

proc compare_location {a b} {
  lassign [location_key $a] row_a along_a
  lassign [location_key $b] row_b along_b
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b)}]
}

proc compare_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

set chains {}
foreach port $domains {
  set members [lsort -command compare_x [dict get $flops $port]]
  set count [dict get $chain_count $port]
  set size [expr {int(ceil(double([llength $members]) / $count))}]
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    lappend chains [list $port [lsort -command compare_location $strip]]
  }
}

# No chain may end on a synchroniser's first stage, which would feed the
# scan output straight from a flop that can go metastable.
proc is_first_stage {inst} {
  return [string match *stage1_q* [$inst getName]]
}

# STITCHING
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

# Each chain enters and leaves through an AND gate held by scan_en, so in
# functional mode the scan ports drive nothing and scan_out stays low, as the
# RTL ties it.
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

proc scan_gate {name input location} {
  global block scan_enable gate_master
  set gate [odb::dbInst_create $block $gate_master $name]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $scan_enable
  set output [odb::dbNet_create $block ${name}_y]
  [$gate findITerm Y] connect $output
  return $output
}

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
set index 0
foreach chain $chains {
  lassign $chain port members
  set moved 0
  while {[is_first_stage [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    if {[incr moved] >= [llength $members]} {
      error "scan_stitch: chain $index holds only synchroniser first stages"
    }
  }

  set scan_in [port_net scan_in\[$index\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$index\]]
    $scan_in connect $net
  }
  set net [scan_gate scan_in_gate_$index $net [[lindex $members 0] getLocation]]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The scan output leaves its tie cell for the gate after the last flop.
  set scan_out [port_net scan_out\[$index\]]
  set old [$scan_out getNet]
  $scan_out disconnect

  # Synthesis named the shared tie net after the first scan output. Left with
  # that name, the written netlist would drive the port from the tie as well.
  if {$old ne "NULL" && [$old getName] eq "scan_out\[$index\]"} {
    $old rename scan_out_tie
  }
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect [scan_gate scan_out_gate_$index $net [[lindex $members end] getLocation]]

  puts $chain_file [format "chain %d %s %d %s %s" $index $port [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
close $chain_file

dict for {port count} $chain_count {
  puts [format "scan_stitch: %s %d flops in %d chains" $port [llength [dict get $flops $port]] $count]
}

# SUPPLIES
# Cells are not on their rows until detailed placement, so only the grid's
# own shapes are checked here, with the pins of every cell.
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

check_constraints
write_db $::env(STAGE_OUTPUT)
