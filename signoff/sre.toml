include = "signoff/sre.limits.toml"
design = "design.json"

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

# the floorplan check is seen to fail on a pin moved to the wrong edge
[[fault]]
name = "mac_pin_on_west_edge"
build = "python3 tests/faults/move_mac_pin.py build/sre/placed.def"
command = "python3 scripts/check_floorplan.py --def build/sre/placed.def --settings flow/settings.mk"
says = "FAIL pins"
needs = ["build/sre/placed.def"]
