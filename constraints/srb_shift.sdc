# CLOCKS
# In shift mode the chip's clock controller drives all three clock ports from
# the tester clock, so scan_clk is created on each of them.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ret_clk hclk}]
set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST CONTROLS
# Every scan flop takes SI and the regional gates pass the clock
set_case_analysis 1 [get_ports scan_en]
# The synchronised resets are held released
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# PORT BUDGETS
source constraints/mean_arrival.tcl
set scan_outside [at_mean_arrival scan_clk]

# The tester drives and samples every port at the scan budget while it
# shifts, the functional ports too.
set shift_inputs [get_ports {ch0_* ch1_* alloc_* wake_* ahb_* scan_in[*]} -filter "direction == input"]
set shift_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 2500 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 2500 $shift_outputs
set_output_delay {*}$scan_outside -min 0 $shift_outputs

# RESETS
set_input_delay {*}$scan_outside 0 [get_ports {core_rst_n ret_rst_n hresetn}]

# The resets assert asynchronously and reach only the reset synchronisers and
# the crossing resets' synchronisers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ret_rst_n hresetn}]
# No hold relation to the clock for an asynchronous assertion
set_false_path -hold -from [get_ports {core_rst_n ret_rst_n hresetn}]

# CROSSINGS WHILE SHIFTING
# All three clock ports carry scan_clk here, so the paths that cross between
# the domains in the functional mode are timed as if synchronous. With scan_en
# at 1 every scan flop loads its scan input: the floorplan rules
# (scripts/check_floorplan.tcl) find every flop but the reset synchronisers' a
# scan flop with its SE on scan_en's tree, and the scan shift simulation shows
# each chain taking SI at every flop. The Liberty of the scan flops still
# checks hold at D under any scan enable (one of its three hold arcs has no
# condition), so the crossing paths below, which end on D, are captured by
# nothing in this mode; in the functional mode they have no hold relation
# either. Hold at the scan inputs, the clock gates and the ports is still
# checked, the functional inputs included.
set shift_data_pins [get_pins */D]
set shift_crossing_ends [get_pins {
  *u_write_pointer_sync.stage1_q*/D *u_read_pointer_sync.stage1_q*/D
  *u_flush_request_sync.stage1_q*/D *u_request_sync.stage1_q*/D
  *u_flush_acknowledge_sync.stage1_q*/D *u_fence_running_sync.stage1_q*/D
  *u_fence_id_sync.stage1_q*/D *u_acknowledge_sync.stage1_q*/D
}]
set shift_held_fields [get_cells {
  u_ingress*.entry_* u_ahb_regs.bridge_write* u_ahb_regs.bridge_index*
  u_ahb_regs.bridge_wdata* u_reg_bridge.bridge_rdata*
}]

# Synchroniser inputs, captured by nothing while shifting
set_false_path -hold -to $shift_crossing_ends
# Fields held across a crossing, captured by nothing while shifting
set_false_path -hold -from $shift_held_fields -to $shift_data_pins
