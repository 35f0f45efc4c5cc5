include = "signoff/sre.limits.toml"
design = "build/sre_eco2/src/design.json"

[files]
synth = "build/sre_eco2/synth.v"
def = "build/sre_eco2/final.def"
gds = "build/sre_eco2/final.gds"

# the change is a script on the frozen base's routed database: spare gates of the register block take the new
# logic, and two new flops join the clock leaf of irq_status
[frozen]
start = "build/sre/final.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_regs.short_status$_SDFFE_PP0P_", "u_regs.short_enable$_SDFFE_PP0P_"]
reason = "IRQ_STATUS[1] and IRQ_ENABLE[1] are new flops on the existing leaf of irq_status, which gains two sinks; no clock buffer is added or moved"

# the specification's limit for a change after netlist freeze
[[goal]]
figure = "eco_size"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ports that the specification's limits leave out: clocks, resets and test
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# shift mode: every port at 40% of the scan clock
[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# netlist structure
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never signals an error, so HRESP is always OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "dmd_ctrl_data[39]", "dmd_ctrl_data[40]", "dmd_ctrl_data[41]", "dmd_ctrl_data[42]", "dmd_ctrl_data[43]", "dmd_ctrl_data[44]", "dmd_ctrl_data[45]", "dmd_ctrl_data[46]", "dmd_ctrl_data[47]", "dmd_ctrl_data[48]", "dmd_ctrl_data[49]", "dmd_ctrl_data[50]", "dmd_ctrl_data[51]", "dmd_ctrl_data[52]", "dmd_ctrl_data[53]", "dmd_ctrl_data[54]", "dmd_ctrl_data[55]", "dmd_ctrl_data[56]", "dmd_ctrl_data[57]", "dmd_ctrl_data[58]", "dmd_ctrl_data[59]", "dmd_ctrl_data[60]", "dmd_ctrl_data[61]", "dmd_ctrl_data[62]", "dmd_ctrl_data[63]"]
reason = "only word transfers exist, NONSEQ and SEQ are told apart from IDLE and BUSY by HTRANS[1], and control record bits 63:39 carry nothing that the block uses"

# crossings between clk_core and clk_fabric
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.cfg_ack", "u_cfg.cfg_valid", "u_cfg.core_need", "u_cfg.stat_done", "u_regs.cfg_req", "u_regs.done_seen"]
reason = "request and acknowledge levels of the configuration copy and of the status return, and the core's flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_pool", "u_regs.cfg_top", "u_regs.g_thr[*].word"]
reason = "the configuration is held by AHB wait states from request to acknowledge and sampled into staging when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.stat_k", "u_cfg.stat_short", "u_cfg.stat_cand", "u_cfg.stat_surv"]
reason = "the pass summary is held by the core until acknowledged and captured on the rising edge of the synchronized done, into the status registers and, for the short flag, into IRQ_STATUS[1] on the ungated fabric clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizers"

# rst_fabric_n is asserted asynchronously and released through the fabric reset synchronizer, whose first stage
# also holds off AHB data phases that start while the logic is still in reset, so the chain is not one that the
# reset scheme takes; the stage reaches ahb_hreadyout only through a gate with the address-phase valid flag
[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.stage", "u_fabric_reset.rst_n"]
modes = ["func"]
reason = "the stage reaches ahb_hreadyout only together with the address-phase valid flag, which a master sets by a transfer at the first edge after its own reset, and AHB-Lite releases that reset after a rising edge of HCLK, so the stage has settled by then; with no such transfer the gate holds the output high whatever the stage does"

[[crossing]]
scheme = "reset"
from = ["u_fabric_reset.rst_n"]
modes = ["func"]
reason = "the synchronized fabric reset enters the core's own synchronizer, which guards the configuration copy against a fabric reset"

# the route check is seen to fail on a clock skew, a broken chain, a threshold mix and a port buffer off their targets
[[fault]]
name = "clock_skew_over_target"
build = "python3 tests/faults/damage_final_reports.py clock build/sre_eco2/reports"
command = "python3 scripts/check_route.py build/sre_eco2/reports"
says = "FAIL clock/fast"
needs = ["build/sre_eco2/reports/final_clock.rpt", "build/sre_eco2/reports/final_wiring.rpt", "build/sre_eco2/reports/final_slack.rpt", "build/sre_eco2/reports/final_drc.rpt", "build/sre_eco2/reports/scan_chains.rpt", "build/sre_eco2/reports/final_scan_trace.rpt", "build/sre_eco2/reports/final_vt.rpt", "build/sre_eco2/reports/final_ports.rpt"]

[[fault]]
name = "scan_chain_to_other_output"
build = "python3 tests/faults/damage_final_reports.py scan build/sre_eco2/reports"
command = "python3 scripts/check_route.py build/sre_eco2/reports"
says = "FAIL scan/chain3"
needs = ["build/sre_eco2/reports/final_clock.rpt", "build/sre_eco2/reports/final_wiring.rpt", "build/sre_eco2/reports/final_slack.rpt", "build/sre_eco2/reports/final_drc.rpt", "build/sre_eco2/reports/scan_chains.rpt", "build/sre_eco2/reports/final_scan_trace.rpt", "build/sre_eco2/reports/final_vt.rpt", "build/sre_eco2/reports/final_ports.rpt"]

[[fault]]
name = "slvt_share_over_target"
build = "python3 tests/faults/damage_final_reports.py vt build/sre_eco2/reports"
command = "python3 scripts/check_route.py build/sre_eco2/reports"
says = "FAIL vt/slvt"
needs = ["build/sre_eco2/reports/final_clock.rpt", "build/sre_eco2/reports/final_wiring.rpt", "build/sre_eco2/reports/final_slack.rpt", "build/sre_eco2/reports/final_drc.rpt", "build/sre_eco2/reports/scan_chains.rpt", "build/sre_eco2/reports/final_scan_trace.rpt", "build/sre_eco2/reports/final_vt.rpt", "build/sre_eco2/reports/final_ports.rpt"]

[[fault]]
name = "port_buffer_away_from_pin"
build = "python3 tests/faults/damage_final_reports.py ports build/sre_eco2/reports"
command = "python3 scripts/check_route.py build/sre_eco2/reports"
says = "FAIL ports/distance"
needs = ["build/sre_eco2/reports/final_clock.rpt", "build/sre_eco2/reports/final_wiring.rpt", "build/sre_eco2/reports/final_slack.rpt", "build/sre_eco2/reports/final_drc.rpt", "build/sre_eco2/reports/scan_chains.rpt", "build/sre_eco2/reports/final_scan_trace.rpt", "build/sre_eco2/reports/final_vt.rpt", "build/sre_eco2/reports/final_ports.rpt"]

# the route check is seen to fail on the base's stitch report, whose chain 15 lacks the two new flops
[[fault]]
name = "scan_report_of_base"
build = "cp build/sre/reports/scan_chains.rpt build/sre_eco2/reports/scan_chains.rpt"
command = "python3 scripts/check_route.py build/sre_eco2/reports"
says = "FAIL scan/chain15"
needs = ["build/sre_eco2/reports/final_clock.rpt", "build/sre_eco2/reports/final_wiring.rpt", "build/sre_eco2/reports/final_slack.rpt", "build/sre_eco2/reports/final_drc.rpt", "build/sre_eco2/reports/scan_chains.rpt", "build/sre_eco2/reports/final_scan_trace.rpt", "build/sre_eco2/reports/final_vt.rpt", "build/sre/reports/scan_chains.rpt"]

# the scan shift simulation is seen to fail on a chain cut in the netlist, once in the trace and once in shifting
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/break_chain.py build/sre_eco2/final.v build/sre_eco2/final.v"
command = "make scan-sim NETLIST=build/sre_eco2/final.v BUILD_DIR=build/sre_eco2"
says = "FAIL chain 3"
needs = ["build/sre_eco2/final.v"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/break_chain.py build/sre_eco2/final.v build/sre_eco2/final.v --pin SE"
command = "make scan-sim NETLIST=build/sre_eco2/final.v BUILD_DIR=build/sre_eco2"
says = "SCAN SHIFT FAIL"
needs = ["build/sre_eco2/final.v"]

# the four-state reset simulation is seen to fail on an output register that keeps its value through reset
[[fault]]
name = "output_register_without_reset"
build = "python3 tests/faults/unreset_output.py build/sre_eco2/final.v build/sre_eco2/final.v"
command = "make reset-sim NETLIST=build/sre_eco2/final.v BUILD_DIR=build/sre_eco2"
says = "RESET X FAIL"
needs = ["build/sre_eco2/final.v"]
