include = "signoff/frl_decoder.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/frl_decoder/base/1_2_yosys.v"
odb = "build/flow/results/asap7/frl_decoder/base/6_final.odb"
gds = "build/flow/results/asap7/frl_decoder/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN

[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# FAULTS

[[fault]]
patch = "tests/faults/divider_decode.patch"
fails = "bench"
