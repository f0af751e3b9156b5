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

[[fault]]
name = "xcheck_unreset_trigger"
patch = "tests/faults/xcheck_unreset_trigger.patch"
command = "bash scripts/xcheck.sh"
says = "XCHECK FAIL"

# The flow and floorplan checks of CI, each seen to fail on a placed database or SDC made
# wrong on purpose.

[[fault]]
name = "unconstrained_output"
patch = "tests/faults/flow_unconstrained_output.patch"
command = "make flow-checks"
says = "FAIL unconstrained/func"
needs = ["build/flow/results/asap7/frl_decoder/base/3_place.odb"]

[[fault]]
name = "unmatched_constraint"
patch = "tests/faults/flow_unmatched_constraint.patch"
command = "make flow-checks"
says = "FAIL unmatched/func"
needs = ["build/flow/results/asap7/frl_decoder/base/3_place.odb"]

[[fault]]
name = "macro_overlap"
build = "openroad -exit -no_init tests/faults/flow_macro_overlap.tcl"
command = "make flow-checks"
says = "FAIL macro placement"
needs = ["build/flow/results/asap7/frl_decoder/base/3_place.odb"]

[[fault]]
name = "unconnected_supply"
build = "openroad -exit -no_init tests/faults/flow_unconnected_supply.tcl"
command = "make flow-checks"
says = "FAIL supply pins"
needs = ["build/flow/results/asap7/frl_decoder/base/3_place.odb"]

[[fault]]
name = "macro_orientation"
build = "openroad -exit -no_init tests/faults/floorplan_macro_orientation.tcl"
command = "make floorplan-check"
says = "FAIL macro_orientation"
needs = ["build/flow/results/asap7/frl_decoder/base/3_place.odb"]
