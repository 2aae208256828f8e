# Procedures of the clock-tree stage and of the stages on the routed
# database: the ECO, the final stage and the hand-off views.

# NET NAMES
# The tree stage named each of its nets after the buffer that drives it, and
# a Verilog netlist can't hold a net and an instance of one name (Yosys stops
# on it), nor can a SPEF reader tell them apart (STA-1652). Such nets take a
# suffix. Returns the number of nets renamed.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      if {[$block findNet ${name}_net] ne "NULL"} {
        error "net ${name}_net exists already"
      }
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "nets renamed $renamed"
  return $renamed
}

# THRESHOLD FLAVOURS
# From the ECO on, repair may take SLVT cells, within the specification's
# share. Their abstracts join the database before the libraries are read, and
# every later stage reads the SLVT views too.
proc use_slvt {} {
  global vt_flavours
  set vt_flavours {LVT RVT SLVT}
  rename ::read_libraries ::read_flavour_libraries
  proc ::read_libraries {} {
    global platform_dir
    if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
      read_lef -library $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    }
    read_flavour_libraries
  }
}

# TRUNK BALANCE
# The targets are the regional gates' clock pins. An ungated tap's input sits
# behind the tree stage's balance stages, so it is no trunk arrival. Targets
# are brought within a window of the latest at SS, and no closer,
# since the target with the slowest tree below sets the insertion delay.
# A target a stage or more early first gets a delay buffer at its pin, made
# in the database, since insert_buffer legalises at once and crashed on the
# routed database (SIGFPE in the detailed placer). The caller's refresh then
# estimates the changed nets. Round by round, a delay buffer of a target still
# early is made one step slower, and a segment buffer only changes threshold,
# because the segment buffers share the branch nets and a smaller one would
# move every target of its branch. Returns the earliest and latest arrival
# before and after, the buffers added and the steps taken.
proc trunk_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *gate.u_icg [$inst getName]]} {
      lappend targets [$inst findITerm CLK]
    }
  }
  return $targets
}

proc trunk_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc trunk_arrival {iterm} {
  return [get_property [sta::find_pin [trunk_pin_name $iterm]] arrival_max_rise]
}

proc trunk_spread {targets} {
  set times {}
  foreach iterm $targets {
    lappend times [trunk_arrival $iterm]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc balance_trunk {prefix refresh {window 10.0} {stage_delay 12.0}} {
  set block [ord::get_db_block]
  set delay_ladder {
    BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
    BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
  }
  set targets [trunk_targets]
  set before [trunk_spread $targets]

  set added 0
  set master [[ord::get_db] findMaster [lindex $delay_ladder 0]]
  foreach iterm $targets {
    if {[lindex $before 1] - $window - [trunk_arrival $iterm] < $stage_delay} continue
    set name ${prefix}_$added
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set feed [$iterm getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    incr added
  }
  if {$added} {
    uplevel #0 $refresh
  }

  set steps 0
  for {set round 1} {$round <= 12} {incr round} {
    set latest [lindex [trunk_spread $targets] 1]
    set changed 0
    foreach iterm $targets {
      if {$latest - $window - [trunk_arrival $iterm] <= 0.0} continue
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {[string match ${prefix}_* [$driver getName]]} {
        set index [lsearch $delay_ladder $master]
        if {$index < 0 || $index == [llength $delay_ladder] - 1} continue
        replace_cell [$driver getName] [lindex $delay_ladder [expr {$index + 1}]]
      } elseif {[regexp {^(BUF\w+_ASAP7_75t_)(SL|L)$} $master - base vt]} {
        replace_cell [$driver getName] $base[dict get {SL L L R} $vt]
      } else {
        continue
      }
      incr changed
    }
    incr steps $changed
    if {$changed == 0} break
  }
  return [list {*}$before {*}[trunk_spread $targets] $added $steps]
}
