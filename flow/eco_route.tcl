source flow/common.tcl
source flow/routed.tcl

# DETAILED ROUTE OF THE ECO
# The nets that the ECO changed have lost their wiring, and the router routes
# them beside the kept wiring. On the route of 4a5a5f9 its rounds went from
# 43,792 to 1,232 violations in four, as a full route's do, so it gets the
# full route's 20 rounds. Should that leave violations, the route is kept,
# and the next session takes up every net near the violations (named in a
# marker, or on a cell within 2 um of one) and routes those again, and once
# more within 6 um. The ECO route of 374733d left 106 violations, all within
# 40 x 20 um, and with the full route that followed the stage took 4.3 hours. Should
# violations still remain, every signal wire is taken up and the design is
# routed again in full from the stage's input, in 30 rounds. Should that leave
# violations too, or stop, or the sessions run out, the route with the fewest
# violations so far is kept, so that the GDS and sign-off show them as misses
# with their count, rather than the stage failing with no layout. On a routed
# database the router stops (DRT-1231) when a routing window takes in a pin
# none of whose access points lies inside the window, on nets that the ECO did
# not touch too. The wiring on that pin's instance is then taken up, and the
# route runs again, for up to six stops. Should a pin come back, or a seventh
# stop come, the design is routed in full. A stop costs one session (10 to 25
# minutes here), and a full route over an hour, so six stops are still
# cheaper: the slew route of 3481c4c stopped four times, each on the scan
# enable pin of an SDFHx1 that no changed net reached.
#
# Every route runs in a session of its own, which reads the stage's input
# and takes up the wiring named for it. A route that stops leaves its
# violation markers in its session, and a later route there starts from them
# and never clears them: in the ECO of 11f3c2c the route after the stop began
# its first round with the 3,626 markers of the stopped one, and after 20
# rounds it ended with 3,626 again, the last 15 rounds finding no work.
#
# The stage's own session only starts the route sessions, one at a time, so
# that no design stays in memory beside a route. It passes each one the
# route's mode, the pins whose instances lose their wiring and the reason for
# a full route in ECO_ROUTE_MODE, ECO_ROUTE_PINS and ECO_ROUTE_REASON, with
# its number in ECO_ROUTE_SESSION, the database that it reads in
# ECO_ROUTE_INPUT, and for a route near the violations the markers and the
# distance in ECO_ROUTE_MARKERS and ECO_ROUTE_MARGIN. A route session writes
# its outcome to a file beside the stage's output: done, stopped PINS, or
# violations COUNT DATABASE MARKERS, the last two its routed database and its
# router's report. A session in the kept mode routes nothing: it takes the
# kept route in ECO_ROUTE_INPUT and its markers in ECO_ROUTE_MARKERS as the
# stage's result.
set outcome_file [file rootname $::env(STAGE_OUTPUT)].outcome

if {![info exists ::env(ECO_ROUTE_SESSION)]} {
  # THE STAGE'S SESSION
  set mode changed
  set pins {}
  set reason ""
  set session 0
  set stops 0
  set input $::env(STAGE_INPUT)
  set markers ""
  set margins {2 6}
  set margin 0
  # The kept route with the fewest violations: count, database, markers.
  set best {}
  proc keep_best {why} {
    upvar best best mode mode input input markers markers reason reason pins pins
    if {![llength $best]} {
      error "eco route: $why, and no route was kept"
    }
    lassign $best count input markers
    set mode kept
    set pins {}
    set reason "of $count routing violations, the fewest of the routes, since $why"
  }
  while 1 {
    incr session
    if {$session > 12 && $mode ne "kept"} {
      keep_best "more than twelve route sessions ran"
    }
    file delete $outcome_file
    array set ::env [list ECO_ROUTE_SESSION $session ECO_ROUTE_MODE $mode \
                       ECO_ROUTE_PINS $pins ECO_ROUTE_REASON $reason \
                       ECO_ROUTE_INPUT $input ECO_ROUTE_MARKERS $markers \
                       ECO_ROUTE_MARGIN $margin]
    puts "eco route: session $session, $mode route $reason"
    flush stdout
    if {[catch {exec openroad -no_init -threads $::env(NUM_CORES) -exit flow/eco_route.tcl \
                  >@ stdout 2>@ stderr} message]} {
      error "eco route: session $session failed: $message"
    }
    if {![file exists $outcome_file]} {
      error "eco route: session $session wrote no outcome"
    }
    set file [open $outcome_file]
    set outcome [string trim [read $file]]
    close $file
    switch -- [lindex $outcome 0] {
      done {
        break
      }
      stopped {
        set stopped_on [lindex $outcome 1]
        if {$mode eq "full"} {
          keep_best "the full route stopped on pins without access point: $stopped_on"
          continue
        }
        incr stops
        set back 0
        foreach pin $stopped_on {
          if {$pin in $pins} {
            set back 1
          }
        }
        if {$back || $stops > 6} {
          # Taking up the instances' wiring did not give a pin an access
          # point, or the stops go on.
          set mode full
          set reason "since pins had no access point after $stops stops: $stopped_on"
        } else {
          lappend pins {*}$stopped_on
        }
      }
      violations {
        lassign $outcome - count routed kept_markers
        if {![llength $best] || $count < [lindex $best 0]} {
          set best [list $count $routed $kept_markers]
        }
        set markers $kept_markers
        if {$mode eq "full"} {
          keep_best "the full route left $count"
        } elseif {[llength $margins]} {
          # The route is kept, and the nets near its violations go again.
          set reason "of the nets near $count routing violations after the $mode route"
          set margins [lassign $margins margin]
          set mode region
          set input $routed
          set pins {}
          set stops 0
        } else {
          set reason "since $count routing violations remained after the $mode route"
          set mode full
          set input $::env(STAGE_INPUT)
          set markers ""
          set pins {}
        }
      }
      default {
        error "eco route: session $session gave an outcome that is not known: $outcome"
      }
    }
  }
  puts "eco route: ended after $session route sessions"
} else {
  # A ROUTE SESSION
  use_slvt
  load_stage $::env(ECO_ROUTE_INPUT) 1
  set block [ord::get_db_block]
  set report_dir [file dirname $::env(STAGE_REPORT)]
  set session $::env(ECO_ROUTE_SESSION)
  set route_mode $::env(ECO_ROUTE_MODE)
  set pins_without_access $::env(ECO_ROUTE_PINS)
  set full_reason $::env(ECO_ROUTE_REASON)

  proc write_outcome {outcome} {
    set file [open $::outcome_file w]
    puts $file $outcome
    close $file
  }

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  # The route runs even where the ECO left every net wired, since the input
  # may hold the earlier route's violations, which only a route counts.
  puts "eco route: $unrouted nets without wiring after the ECO"
  set_routing_layers -signal $signal_layers -clock $clock_layers

  proc take_up_instance_wiring {pin_name} {
    set block [ord::get_db_block]
    # The router prints the instance name as the database holds it, brackets
    # escaped; a name from elsewhere may have lost the escapes.
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco route: no instance for pin $pin_name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }

  foreach pin $pins_without_access {
    take_up_instance_wiring $pin
    puts "eco route: $pin had no access point, its instance's wiring taken up"
  }
  # The nets near the violations: those that a marker names, and those
  # with a pin on a cell within the margin of a marker's box. Supply nets
  # are the grid's, and a clock net goes only where a marker names it.
  proc take_up_region {markers margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $markers]
    set text [read $file]
    close $file
    set boxes {}
    set named {}
    foreach line [split $text \n] {
      if {[regexp {^\s*srcs:(.*)$} $line - sources]} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
          lappend named $name
        }
      } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
                   $line - x0 y0 x1 y1]} {
        lappend boxes [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
                            [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
      }
    }
    set count [routing_violations $markers]
    if {[llength $boxes] != $count} {
      error "eco route: $count violations in $markers, but [llength $boxes] boxes read"
    }
    set nets {}
    foreach name [lsort -unique $named] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco route: no net $name, named in $markers"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
    # Cells outside the hull of the boxes are passed over at once.
    set hull [lindex $boxes 0]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      set hull [list [expr {min([lindex $hull 0], $x0)}] [expr {min([lindex $hull 1], $y0)}] \
                     [expr {max([lindex $hull 2], $x1)}] [expr {max([lindex $hull 3], $y1)}]]
    }
    lassign $hull hull_x0 hull_y0 hull_x1 hull_y1
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set left [$box xMin]
      set bottom [$box yMin]
      set right [$box xMax]
      set top [$box yMax]
      if {$right < $hull_x0 || $left > $hull_x1 || $top < $hull_y0 || $bottom > $hull_y1} continue
      set near 0
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {$right >= $x0 && $left <= $x1 && $top >= $y0 && $bottom <= $y1} {
          set near 1
          break
        }
      }
      if {!$near} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set nets $net 1
      }
    }
    foreach net [dict keys $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco route: [dict size $nets] nets within $margin um of [llength $boxes] violations taken up"
  }
  if {$route_mode eq "region"} {
    take_up_region $::env(ECO_ROUTE_MARKERS) $::env(ECO_ROUTE_MARGIN)
  }
  if {$route_mode eq "full"} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }

  # The router writes its report at the end of every route, empty when clean;
  # one from an earlier session or run must not stand in for it.
  set drc_report $report_dir/[file rootname [file tail $::env(STAGE_OUTPUT)]]_drc.rpt
  file delete {*}[glob -nocomplain $drc_report $drc_report-*.rpt]
  if {$route_mode eq "kept"} {
    file copy $::env(ECO_ROUTE_MARKERS) $drc_report
  } else {
    set rounds [expr {$route_mode eq "full" ? 30 : 20}]
    if {[catch {detailed_route -droute_end_iter $rounds -or_seed 1 -output_drc $drc_report \
                  -drc_report_iter_step 5 -verbose 1} message]} {
      # The error that reaches the script names only the message number; the
      # pins stand in the router's messages in the stage's log, after the
      # line that started this session. Several threads may stop at once,
      # each on its own pin: the route of 2335b59's ECO stopped on three.
      set stopped_on {}
      if {[string match *DRT-1231* $message]} {
        set log [open $::env(STAGE_LOG)]
        set text [read $log]
        close $log
        set start [string last "eco route: session $session," $text]
        if {$start < 0} {
          error "eco route: the log has no start of session $session"
        }
        foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} \
                           [string range $text $start end]] {
          if {$pin ni $stopped_on} {
            lappend stopped_on $pin
          }
        }
      }
      if {[llength $stopped_on] == 0} {
        error "eco route: the router stopped: $message"
      }
      puts "eco route: the route stopped on [join $stopped_on {, }]"
      write_outcome [list stopped $stopped_on]
      exit
    }
    if {![file exists $drc_report]} {
      error "eco route: the router wrote no report $drc_report"
    }
    set drc_count [routing_violations $drc_report]
    if {$drc_count > 0} {
      # The route and its markers are kept, for a route near the violations
      # or as the stage's result.
      set kept [file rootname $::env(STAGE_OUTPUT)]_session$session
      file copy -force $drc_report $kept.drc.rpt
      write_db $kept.odb
      puts "eco route: $drc_count routing violations after the $route_mode route, kept in $kept.odb"
      write_outcome [list violations $drc_count $kept.odb $kept.drc.rpt]
      exit
    }
  }
  puts "eco route: $route_mode $full_reason"
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
  set drc_count [routing_violations $drc_report]
  write_db $::env(STAGE_OUTPUT)

  # EXTRACTED TIMING AFTER
  extract_to [file rootname $::env(STAGE_OUTPUT)].spef
  set after_figures [slack_figures]

  # REPORT
  set report [open $::env(STAGE_REPORT) w]
  puts $report "nets without wiring after the ECO $unrouted; route: $route_mode $full_reason;\
    route sessions $session; pins without access point [llength $pins_without_access]"
  puts $report "routing violations $drc_count"
  puts $report "after the ECO, extracted; hold includes no shift budget"
  foreach line [concat [area_figures] $after_figures] {
    puts $report "  $line"
  }
  close $report
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout}
  report_checks -path_delay min -corner fast -group_path_count 3
  write_outcome done
}
