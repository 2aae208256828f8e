source flow/common.tcl
load_stage $::env(STAGE_INPUT)
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STARTING UTILISATION
# Cell area counts each flop at its scan twin's size, since the scan stage
# swaps them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_masters {
    if {[string match ${plain}_* $name]} {
      set twin [$db findMaster [string map [list $plain $scan] $name]]
      set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
# Macro corners sit on a 0.432 um grid in x and a 2.16 um grid in y, which
# puts the M4 pins on tracks and the macro edges on row boundaries.
proc snap {value pitch} {
  return [expr {$pitch * floor($value / $pitch + 1e-6)}]
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size fakeram7_64x256] bank_width bank_height
lassign [master_size fakeram7_128x64] table_width table_height
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

set pair_width [expr {2 * $bank_width + $bank_channel}]
set centre_width [expr {$core_width - 2 * $pair_width}]
set band_height [expr {$core_height - 2 * $bank_height}]
if {$centre_width < 60.0 || $band_height < 40.0} {
  error [format "floorplan: core %.1f x %.1f um leaves a %.1f um centre column and a %.1f um south band" \
    $core_width $core_height $centre_width $band_height]
}

# Banks: two rows of four in the north, even banks in the west pair and odd
# banks in the east pair. Each pair faces its channel with its pins, so the
# west bank of a pair is mirrored (MY) and the east one is not (R0).
set column_x [list \
  [snap $core_left 0.432] \
  [snap [expr {$core_left + $bank_width + $bank_channel}] 0.432] \
  [snap [expr {$core_right - $pair_width}] 0.432] \
  [snap [expr {$core_right - $bank_width}] 0.432]]
set north_y [snap [expr {$core_top - $bank_height}] 2.16]
set south_y [snap [expr {$north_y - $bank_height}] 2.16]
set bank_places {
  0 0 north MY   2 1 north R0   1 2 north MY   3 3 north R0
  4 0 south MY   6 1 south R0   5 2 south MY   7 3 south R0
}
foreach {bank column row orient} $bank_places {
  set inst [find_macro fakeram7_64x256 "bank\\\[?${bank}\\\]?(?!\\d)"]
  set x [lindex $column_x $column]
  set y [set ${row}_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Table macros: the two waiter macros face each other across a channel at the
# middle of the south band, with the wakeup stage below them. The header
# macro sits under the east pair beside the fill stage, its pins facing west.
set table_y [snap [expr {$south_y - $table_clearance - $table_height}] 2.16]
set middle [expr {($core_left + $core_right) / 2.0}]
set waiter_a [find_macro fakeram7_128x64 {waiter\S*_a\M}]
set waiter_b [find_macro fakeram7_128x64 {waiter\S*_b\M}]
set header [find_macro fakeram7_128x64 {header}]
place_macro -macro_name [$waiter_a getName] -orientation MY -exact \
  -location [list [snap [expr {$middle - $table_channel / 2.0 - $table_width}] 0.432] $table_y]
place_macro -macro_name [$waiter_b getName] -orientation R0 -exact \
  -location [list [snap [expr {$middle + $table_channel / 2.0}] 0.432] $table_y]
place_macro -macro_name [$header getName] -orientation R0 -exact \
  -location [list [snap [expr {[lindex $column_x 2] + $bank_width / 2.0}] 0.432] $table_y]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# Rows are cut back from every macro by the halo, so no standard cell can sit
# against a macro edge or in the gap between the two bank rows.
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Pins are spread evenly along the south edge in the order of the pin-order
# file, with core_clk and core_rst_n at the middle of the edge.
set handle [open $::env(PIN_ORDER_FILE)]
set pin_order [split [string trim [read $handle]] \n]
close $handle
set centre_first [lsearch -exact $pin_order core_clk]
set west_pins [lrange $pin_order 0 [expr {$centre_first - 1}]]
set centre_pins [lrange $pin_order $centre_first [expr {$centre_first + 1}]]
set east_pins [lrange $pin_order [expr {$centre_first + 2}] end]
if {$centre_pins ne {core_clk core_rst_n}} {
  error "floorplan: core_clk and core_rst_n must follow each other in $::env(PIN_ORDER_FILE)"
}

set track_grid [$block findTrackGrid [[$db getTech] findLayer $pin_layer]]
set tracks [lsort -integer -unique [$track_grid getGridX]]
set used_tracks [dict create]

proc nearest_free_track {x} {
  upvar tracks tracks used_tracks used_tracks dbu dbu
  set target [expr {round($x * $dbu)}]
  set below [expr {max(0, [lsearch -integer -bisect $tracks $target])}]
  set best ""
  for {set offset 0} {$best eq ""} {incr offset} {
    foreach index [list [expr {$below - $offset}] [expr {$below + 1 + $offset}]] {
      set track [lindex $tracks $index]
      if {$track eq "" || [dict exists $used_tracks $track]} continue
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
  }
  dict set used_tracks $best 1
  return [expr {double($best) / $dbu}]
}

proc spread_pins {names from to} {
  upvar tracks tracks used_tracks used_tracks dbu dbu pin_layer pin_layer pin_depth pin_depth
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set x [nearest_free_track [expr {$from + $index * $step}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_depth / 2.0}]] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    incr index
  }
}

set centre_gap 0.96
spread_pins $west_pins $core_left [expr {$middle - $centre_gap}]
spread_pins $centre_pins [expr {$middle - 0.12}] [expr {$middle + 0.12}]
spread_pins $east_pins [expr {$middle + $centre_gap}] $core_right

# CHECKS
check_macro_legality

report_design_area
write_db $::env(STAGE_OUTPUT)
