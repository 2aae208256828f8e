source flow/common.tcl
source flow/routed.tcl
use_slvt
set corner $::env(VIEW_CORNER)
set stage_corners [list $corner]
load_stage $::env(STAGE_INPUT) 1
set view_dir $::env(VIEW_DIR)

# A timing model takes the driving cell of the clock port into every arc,
# so the views are written with ideal input transitions instead.
set_input_transition 0 [all_inputs]

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/srb_$corner.spef
read_spef $view_dir/srb_$corner.spef

# TIMING MODEL
# One corner a session, because with both loaded the fast model takes the
# slow clock-to-output delays.
write_timing_model -scene $corner -library_name srb_$corner $view_dir/srb_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/srb.lef
}
