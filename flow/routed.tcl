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
# A trunk target is a regional gate's clock pin or an ungated tap's input.
# Targets are brought within a window of the latest at SS, and no closer,
# since the target with the slowest tree below sets the insertion delay.
# The targets share the branch nets through their own segment buffers, so a
# change in a segment buffer's input load moves every target of its branch.
# Round by round, a target more than a stage early gets a delay buffer at its
# pin, a delay buffer of a target still early is made one step slower, and a
# segment buffer only changes threshold, which keeps its input load. Returns
# the earliest and latest arrival before and after, the buffers added and the
# steps taken.
proc trunk_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *gate.u_icg $name]} {
      lappend targets [$inst findITerm CLK]
    } elseif {[string match core_clk_tap_* $name]} {
      lappend targets [$inst findITerm A]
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

proc balance_trunk {prefix {window 10.0} {stage_delay 12.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_ladder {
    BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
    BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
  }
  set targets [trunk_targets]
  set before [trunk_spread $targets]
  set added 0
  set steps 0
  for {set round 1} {$round <= 12} {incr round} {
    set latest [lindex [trunk_spread $targets] 1]
    set changed 0
    foreach iterm $targets {
      set early [expr {$latest - $window - [trunk_arrival $iterm]}]
      if {$early <= 0.0} continue
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {[string match ${prefix}_* [$driver getName]]} {
        set index [lsearch $delay_ladder $master]
        if {$index < 0 || $index == [llength $delay_ladder] - 1} continue
        replace_cell [$driver getName] [lindex $delay_ladder [expr {$index + 1}]]
        incr steps
      } elseif {$early >= $stage_delay} {
        lassign [$iterm getAvgXY] - x y
        set name ${prefix}_$added
        insert_buffer -buffer_cell [lindex $delay_ladder 0] -load_pins [get_pins [trunk_pin_name $iterm]] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name $name -net_name ${name}_net
        incr added
      } elseif {[regexp {^(BUF\w+_ASAP7_75t_)(SL|L)$} $master - base vt]} {
        replace_cell [$driver getName] $base[dict get {SL L L R} $vt]
        incr steps
      } else {
        continue
      }
      incr changed
    }
    if {$changed == 0} break
  }
  return [list {*}$before {*}[trunk_spread $targets] $added $steps]
}
