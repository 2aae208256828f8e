include = "signoff/srb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/srb/base/1_2_yosys.v"
odb = "build/flow/base/6_final.odb"
gds = "build/flow/results/asap7/srb/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/srb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srb_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after floorplan, so the chains exist only in the layout"

# PORT BUDGETS OF OUR OWN
# The allocate outputs are registered and have the budget of the allocate inputs.
[[timing.port]]
name = "alloc_*"
output_ns = [0.0, 0.59]
modes = ["func"]

# In shift mode the tester drives and samples every port at the scan budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
modes = ["shift"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ret_rst_n", "hresetn"]
to = ["u_core_reset.stage*", "u_ret_reset.stage*", "u_*.u_crossing_reset.u_*_crossing_sync.stage1_q", "u_reg_bridge.u_core_up_sync.stage1_q"]
modes = ["func"]
reason = "each domain reset is synchronised for release, and each crossing takes the AND of its two domains' reset ports through a synchroniser on each side (Implementation plan, Resets)"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.*", "u_reg_bridge.*"]
modes = ["func"]
reason = "hresetn is released on an hclk edge as AHB-Lite requires, and the AHB slave and the hclk side of the bridge take it as a synchronous reset without a synchroniser, so that the first transfer after release is seen (Implementation plan, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*.write_pointer_gray_q", "u_ingress*.write_pointer_q[3]", "u_ingress*.read_pointer_gray_q"]
gated_by = ["u_*.u_crossing_reset.u_*_sync.sync_out", "u_*.u_crossing_reset.flush_acknowledge_q", "u_*.u_crossing_reset.source_stop_q"]
reason = "Gray-coded write and read pointers of the ingress buffer, each into two flops that the crossing reset clears (Implementation plan, Data flow and Resets). Bit 3 of the Gray code equals bit 3 of the binary pointer at depth 8, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress*.fence_running_q", "u_ingress*.fence_id_q", "u_*.u_crossing_reset.flush_request_q", "u_*.u_crossing_reset.flush_acknowledge_q", "u_reg_bridge.request_toggle_q", "u_reg_bridge.acknowledge_toggle_q"]
gated_by = ["u_*.u_crossing_reset.u_*_sync.sync_out", "u_*.u_crossing_reset.flush_acknowledge_q", "u_*.u_crossing_reset.source_stop_q"]
reason = "fence request levels, the crossing reset's flush handshake and the register bridge's request and acknowledge toggles, each into a two-flop synchroniser (Implementation plan, Units, Resets and Timing)"

[[crossing]]
scheme = "qualified"
from = ["u_ingress*.entry_*"]
reason = "ingress buffer entries are read on core_clk only after the synchronised Gray write pointer shows them written (Implementation plan, Data flow)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.bridge_write", "u_ahb_regs.bridge_index", "u_ahb_regs.bridge_wdata", "u_reg_bridge.bridge_rdata"]
reason = "the bridge holds its access fields from the request toggle to the acknowledge, and its response from the acknowledge until hclk takes it, and each side samples them after the synchronised toggle (Implementation plan, Timing)"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field reaches above bit 16 (GATE_FORCE), a counter is cleared by a write of any value, and the slave decodes every NONSEQ or SEQ transfer alone, so HTRANS bit 0 is not needed (Interface specification, AHB-Lite registers)"
