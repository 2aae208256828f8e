# BAD INPUTS
# A case passes only when its check fails with the expected fault and with no
# fault outside the case. The flow's files are read but never made
# prerequisites, so that no case can start the flow.
CASE_DIR    := build/cases
CASE_FLOW   ?= $(or $(FLOW_STAGES),build/flow/base)
CASE_BASE   := $(CASE_FLOW)/3_2_scan_stitch.odb
CASE_PINS   := $(CASE_FLOW)/srb_pin_order.txt
CASE_CHAINS := $(CASE_FLOW)/srb_scan_chains.txt

CASES := floorplan_outline floorplan_utilisation floorplan_bank_mirrored floorplan_keepout \
  floorplan_pin_edge floorplan_pin_order floorplan_chain_cut floorplan_chain_reentry \
  floorplan_routing_layers floorplan_slvt floorplan_settings scan_flush_chain_skip \
  scan_flush_chain_file xcheck_fill_beat open_views_no_macro open_timing_no_parasitics

.PHONY: bad_inputs $(CASES:%=case_%)

bad_inputs: $(CASES:%=case_%)
	@echo "bad_inputs: PASS, every check failed as expected on its $(words $(CASES)) bad inputs"

$(CASES:%=case_%): case_%:
	@rm -rf $(CASE_DIR)/$* && mkdir -p $(CASE_DIR)/$*
	@$(CASE_BUILD) > $(CASE_DIR)/$*/build.log 2>&1 \
	  || { tail -n 5 $(CASE_DIR)/$*/build.log; echo "$*: FAIL, the bad input was not built"; exit 1; }
	@tests/cases/expect_fault.sh $* $(CASE_DIR)/$*/check.log '$(CASE_FAULTS)' '$(CASE_FAULT)' '$(CASE_OWN)' \
	  $(CASE_CHECK)

# BUILD
# A case database is made from the stitched database by tests/cases/NAME.tcl.
case_%: CASE_BUILD = env CASE_INPUT=$(CASE_BASE) CASE_OUTPUT=$(CASE_DIR)/$*/srb.odb CASE_CHAINS=$(CASE_CHAINS) \
  openroad -no_init -exit tests/cases/$*.tcl
case_floorplan_settings: CASE_BUILD = tests/cases/$*.sh $(CASE_DIR)/$*
case_scan_flush_chain_file: CASE_BUILD = tests/cases/$*.sh $(CASE_CHAINS) $(CASE_DIR)/$*/chains.txt
case_xcheck_fill_beat: CASE_BUILD = tests/cases/$*.sh $(CASE_DIR)/$*

# FLOORPLAN AND SCAN RULES
# Any other fault of the case's own rule is accepted.
case_floorplan_%: CASE_FAULTS = ^check_floorplan: FAIL
case_floorplan_%: CASE_OWN = FAIL $(word 2,$(CASE_FAULT))
case_floorplan_%: CASE_CHECK = env CHECK_DB=$(CASE_DIR)/$*/srb.odb PIN_ORDER_FILE=$(CASE_PINS) \
  openroad -no_init -exit scripts/check_floorplan.tcl

case_floorplan_outline: CASE_FAULT = FAIL outline: die is .* aspect 1\.00
case_floorplan_utilisation: CASE_FAULT = FAIL utilisation: 6[0-9.]+% is outside 45% to 60%
case_floorplan_bank_mirrored: CASE_FAULT = FAIL macros: g_bank.*2.*u_ram is MY, expected R0 to face its channel
case_floorplan_keepout: CASE_FAULT = FAIL keepout: row \S+ enters the halo of g_bank.*4.*u_ram
case_floorplan_pin_edge: CASE_FAULT = FAIL pins: wake_error is not on the south edge
case_floorplan_pin_edge: CASE_OWN = $(CASE_FAULT)
case_floorplan_pin_order: CASE_FAULT = FAIL pins: alloc_token\[4\] lies west of alloc_token\[3\]
case_floorplan_pin_order: CASE_OWN = $(CASE_FAULT)
case_floorplan_chain_cut: CASE_FAULT = FAIL scan: chain 5 ends on .*, which does not drive scan_out\[5\]
case_floorplan_chain_reentry: CASE_FAULT = FAIL scan: chain 6 enters .* a second time
case_floorplan_routing_layers: CASE_FAULT = FAIL routing: the database routes signals on M2 to M8, not M2 to M7
case_floorplan_slvt: CASE_FAULT = FAIL slvt: 3[0-9.]+% of [0-9]+ cells are SLVT, above the limit of 28%

# The check reads the flow settings from flow/common.tcl in its working
# folder, so the settings case runs there, on the undamaged database.
case_floorplan_settings: CASE_FAULT = FAIL settings: signal layers are M2-M8
case_floorplan_settings: CASE_CHECK = env -C $(CASE_DIR)/$* CHECK_DB=$(abspath $(CASE_BASE)) \
  PIN_ORDER_FILE=$(abspath $(CASE_PINS)) openroad -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl

# SCAN FLUSH
# Only the chains named by the case may fail.
case_scan_flush_%: CASE_FAULTS = ^chain .*FAIL
case_scan_flush_chain_skip: CASE_FAULT = ^chain  5  core_clk .* mismatches.*FAIL
case_scan_flush_chain_skip: CASE_OWN = ^chain  5  core_clk
case_scan_flush_chain_skip: CASE_CHECK = env SCAN_DB=$(CASE_DIR)/$*/srb.odb SCAN_CHAINS=$(CASE_CHAINS) \
  SCAN_BUILD=$(CASE_DIR)/$*/scan_flush scripts/scan_flush.sh
case_scan_flush_chain_file: CASE_FAULT = ^chain 10  [a-z_]+ .* (mismatches|unknown).*FAIL
case_scan_flush_chain_file: CASE_OWN = ^chain 1[01]  [a-z]
case_scan_flush_chain_file: CASE_CHECK = env SCAN_DB=$(CASE_BASE) SCAN_CHAINS=$(CASE_DIR)/$*/chains.txt \
  SCAN_BUILD=$(CASE_DIR)/$*/scan_flush scripts/scan_flush.sh

# FOUR-STATE RESET CHECK
# The check writes its build folder under its working folder, so it runs in
# the case folder and leaves the project's own xcheck run alone.
case_xcheck_fill_beat: CASE_FAULTS = ^unknown at
case_xcheck_fill_beat: CASE_FAULT = ^unknown at [0-9]+ ps: fill_beat$$
case_xcheck_fill_beat: CASE_OWN = $(CASE_FAULT)
case_xcheck_fill_beat: CASE_CHECK = env -C $(CASE_DIR)/$* $(CURDIR)/scripts/xcheck.sh rtl

# HAND-OFF VIEWS
# The case folder stands in for the hand-off folder.
case_open_views_no_macro: CASE_BUILD = tests/cases/$*.sh $(CASE_DIR)/$*
case_open_views_no_macro: CASE_FAULTS = ^open views:
case_open_views_no_macro: CASE_FAULT = open views: srb.lef holds no macro srb
case_open_views_no_macro: CASE_OWN = $(CASE_FAULT)
case_open_views_no_macro: CASE_CHECK = env VIEW_DIR=$(CASE_DIR)/$* scripts/open_views.sh
case_open_timing_no_parasitics: CASE_BUILD = tests/cases/$*.sh $(CASE_DIR)/$*
case_open_timing_no_parasitics: CASE_FAULTS = open timing:
case_open_timing_no_parasitics: CASE_FAULT = open timing: 3 drivers with loads and 0 drivers in part without parasitics
case_open_timing_no_parasitics: CASE_OWN = $(CASE_FAULT)
case_open_timing_no_parasitics: CASE_CHECK = env VIEW_DIR=$(CASE_DIR)/$* VIEW_CORNER=slow VIEW_CHECK=netlist \
  sta -no_init -exit scripts/open_timing.tcl
