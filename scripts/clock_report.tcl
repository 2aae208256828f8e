source flow/common.tcl

# The routed database may hold SLVT cells from the ECO.
set vt_flavours {LVT RVT SLVT}

set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
  error "CLOCK_CORNER is $corner, not slow or fast"
}
set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/srb_func.sdc"}]

# TARGETS
set window_limit 20.0           ;# regional gate clock inputs, ps
set insertion_limit 350.0       ;# every sink, ps
set skew_limit 80.0             ;# per domain, ps
set gated_share_limit 70.0      ;# core_clk sinks behind a regional gate, %

# DATABASE AND ONE CORNER
# Only this corner's Liberty is read, because with both corners in one
# session the latencies of the two mix.
read_db $::env(CHECK_DB)
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach vt $vt_flavours {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $name $vt $tag]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# PARASITICS
# A routed database is extracted with the platform's rules. Otherwise the
# wires are estimated from placement, with clock wires at the M5 values as
# in the clock-tree stage.
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The extractor does not annotate the timer, so its result goes through
  # a SPEF file.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(CHECK_DB)]_$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires at M5"
}

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
puts "NOTE corner $corner ($tag Liberty), parasitics $parasitics, arrivals midway between early and late"

# CLOCK NETWORK
# Each domain's sinks are found by walking its port's net through buffers,
# inverters and clock gates. A sink behind an instance of srb_clock_gate
# counts as gated.
proc is_regional_gate {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] && [string match *gate.u_icg [$inst getName]]}]
}

proc walk_clock {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port is missing or unconnected"
  }
  set sinks {}
  set gates {}
  set pending [list [list [$bterm getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending next]
    lassign $next net gated
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set through [$inst findITerm GCLK]
        if {[is_regional_gate $inst]} {
          lappend gates $iterm
          set through_gated 1
        } else {
          set through_gated $gated
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set through [$inst findITerm Y]
        set through_gated $gated
      } else {
        lappend sinks [list $iterm $gated]
        continue
      }
      if {[$through getNet] ne "NULL"} {
        lappend pending [list [$through getNet] $through_gated]
      }
    }
  }
  return [list $sinks $gates]
}

proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for $name"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e6 || abs($late) > 1e6} {
    error "$name has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

set misses {}

proc figure {name value {limit ""} {bound ""}} {
  global corner misses
  set text [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
  puts "FIGURE ${corner}_$name $text"
  if {($bound eq "max" && $value > $limit) || ($bound eq "min" && $value < $limit)} {
    lappend misses "${corner}_$name $text against $bound $limit"
  }
}

# FIGURES
foreach clock {core_clk ret_clk hclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    error "the SDC defines no clock $clock"
  }
  lassign [walk_clock $clock] sinks gates
  if {[llength $sinks] == 0} {
    error "$clock reaches no sinks"
  }

  if {$clock eq "core_clk"} {
    if {[llength $gates] == 0} {
      error "core_clk reaches no regional gate"
    }
    set times {}
    foreach iterm $gates {
      set label [string map {. _ \\ {} [ {} ] {}} [regsub {\.u_\w*gate\.u_icg$} [[$iterm getInst] getName] {}]]
      set time [arrival $iterm]
      lappend times $time
      figure gate_arrival_ps.$label $time
    }
    figure gate_count [llength $gates]
    figure gate_window_ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $window_limit max

    set gated 0
    foreach sink $sinks {
      incr gated [lindex $sink 1]
    }
    figure core_clk_gated_share_pct [expr {100.0 * $gated / [llength $sinks]}] $gated_share_limit min
  }

  set times {}
  foreach sink $sinks {
    lappend times [arrival [lindex $sink 0]]
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  figure ${clock}_sinks [llength $sinks]
  figure ${clock}_earliest_ps $earliest
  figure ${clock}_insertion_ps $latest $insertion_limit max
  figure ${clock}_skew_ps [expr {$latest - $earliest}] $skew_limit max
}

# VERDICT
if {[llength $misses]} {
  foreach miss $misses {
    puts "MISS $miss"
  }
  puts "CLOCK REPORT FAIL ($corner): [llength $misses] targets missed"
  exit 1
}
puts "CLOCK REPORT PASS ($corner)"
