include = "signoff/frl_decoder.limits.toml"
design = "design.json"
# The routed block has about 65,000 cells: every tool gets three times its time-out.
patience = 3

[files]
synth = "build/flow/results/asap7/frl_decoder/base/1_2_yosys.v"
# The hand-off is the routed block after the ECO stage (flow/eco.tcl), the flow variant eco.
odb = "build/flow/results/asap7/frl_decoder/eco/6_final.odb"
gds = "build/flow/results/asap7/frl_decoder/eco/6_final.gds"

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

# CROSSINGS
# The APB bridge on pclk passes each access to clk_core by a four-phase level handshake.
# req, ack, the core-in-reset flag and its acknowledge each cross through sync_2ff. The
# address, data and direction are held on pclk while req is high and taken on clk_core once
# the synchronized req is seen; the read data and error load on clk_core before ack rises and,
# with no core reset, hold until the core accepts the next request, after req has dropped.

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack", "u_apb_regs.core_in_reset", "u_apb_regs.req", "u_apb_regs.reset_seen"]
reason = "handshake levels between pclk and clk_core, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.core_rst_stage_1", "u_clock_reset.core_rst_stage_2"]
modes = ["func"]
reason = "core reset synchronizer: asynchronous assertion, release on clk_core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clock_reset.apb_rst_stage_1", "u_clock_reset.apb_rst_stage_2"]
modes = ["func"]
reason = "APB reset synchronizer: asynchronous assertion, release on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_addr", "u_apb_regs.hold_wdata", "u_apb_regs.hold_write"]
to = ["u_apb_regs.reg_addr", "u_apb_regs.reg_wdata", "u_apb_regs.access_write"]
reason = "held on pclk from the request until the acknowledge, taken on clk_core after the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
to = ["u_apb_regs.apb_prdata", "u_apb_regs.apb_pslverr"]
reason = "loaded on clk_core before the acknowledge and held, with no reset, until the next request is accepted, which comes after the request drops; taken on pclk after the synchronized ack"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts on apb_psel and every answer is registered at or after the end of the setup phase, so the access phase needs no decode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; transparent while the launching clock is low"

[[allow]]
what = "latch"
names = ["spare_g*_latch_*"]
reason = "spare latches, one in every fourth spare group, for a lockup that a later ECO may need; clock and data tied low, output open"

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

# Packet-buffer writes 8 cycles late, past the island latency assertion's limit.
[[fault]]
patch = "tests/faults/packet_write_delay.patch"
fails = "bench"

# Island hand-off toggles a clk_core cycle late, trig_out up to 27 cycles after the last character.
[[fault]]
patch = "tests/faults/handoff_delay.patch"
fails = "bench"

[[fault]]
name = "xcheck_unreset_trigger"
patch = "tests/faults/xcheck_unreset_trigger.patch"
command = "bash scripts/xcheck.sh"
says = "XCHECK FAIL"

# The scan chain check and the shift simulation, each on a placed database with one scan
# input cut from its chain.

[[fault]]
name = "scan_broken_chain"
build = "env SCAN_ODB=build/flow/results/asap7/frl_decoder/base/3_place.odb openroad -exit -no_init tests/faults/scan_broken_chain.tcl"
command = "env SCAN_ODB=build/flow/results/asap7/frl_decoder/base/3_place.odb openroad -exit -no_init scripts/check_scan.tcl"
says = "FAIL chains"
needs = ["build/flow/results/asap7/frl_decoder/base/3_place.odb", "build/flow/scan_chains.tsv"]

[[fault]]
name = "scan_shift_broken_chain"
build = "env SCAN_ODB=build/flow/results/asap7/frl_decoder/base/3_place.odb openroad -exit -no_init tests/faults/scan_broken_chain.tcl"
command = "env SCAN_ODB=build/flow/results/asap7/frl_decoder/base/3_place.odb bash scripts/scan_shift.sh"
says = "SCAN FAIL"
needs = ["build/flow/results/asap7/frl_decoder/base/3_place.odb", "build/flow/scan_chains.tsv"]

# Spare cells are made after the scan stitch (flow/spares.tcl). One spare group planted into
# the database ahead of the detailed-placement hook stops the stitch there.

[[fault]]
name = "spare_before_stitch"
build = "env FAULT_ODB=build/flow/results/asap7/frl_decoder/base/3_4_place_resized.odb openroad -exit -no_init tests/faults/spare_groups.tcl"
command = "env SCAN_ODB=build/flow/results/asap7/frl_decoder/base/3_4_place_resized.odb SCAN_CHAINS_FILE=build/faults/scan_chains.tsv openroad -exit -no_init flow/scan_stitch.tcl"
says = "spare cells before the scan stitch"
needs = ["build/flow/results/asap7/frl_decoder/base/3_4_place_resized.odb"]

# The flow and floorplan checks of CI, each seen to fail on a placed database or SDC made
# wrong on purpose. The flow check accepts the tied clock pins of the spare flops and
# latches alone, so one functional flop with its clock pin cut fails it.

[[fault]]
name = "flow_cut_clock"
build = "openroad -exit -no_init tests/faults/flow_cut_clock.tcl"
command = "make flow-checks"
says = "FAIL unclocked/func"
needs = ["build/flow/results/asap7/frl_decoder/base/3_place.odb"]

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

# The own clock and crossing reports on the clock-tree database at the fast corner, the cell
# check on the placed database, and the M7 reserve on the routed database. Those that need
# the clock tree or the routed block run only with --release, since CI stops at placement.

[[fault]]
name = "clock_late_branch"
build = "openroad -exit -no_init tests/faults/clock_late_branch.tcl"
command = "env CLOCK_ODB=build/flow/results/asap7/frl_decoder/base/4_cts.odb FLOW_CORNER=fast CLOCK_MODE=func openroad -exit -no_init -threads 2 scripts/clock_report.tcl"
says = "FAIL spread/func/fast/clk_core"
needs = ["build/flow/results/asap7/frl_decoder/base/4_cts.odb"]
release = true

[[fault]]
name = "crossing_late_capture"
build = "openroad -exit -no_init tests/faults/crossing_late_capture.tcl"
command = "env CLOCK_ODB=build/flow/results/asap7/frl_decoder/base/4_cts.odb FLOW_CORNER=fast CROSSING_TSV=build/crossing_fault.tsv openroad -exit -no_init -threads 2 scripts/crossing_report.tcl"
says = "FAIL crossing/fast/skew"
needs = ["build/flow/results/asap7/frl_decoder/base/4_cts.odb"]
release = true

[[fault]]
name = "cells_slvt_swap"
build = "openroad -exit -no_init tests/faults/cells_slvt_swap.tcl"
command = "env CELLS_ODB=build/flow/results/asap7/frl_decoder/base/3_place.odb openroad -exit -no_init scripts/check_cells.tcl"
says = "FAIL cells/slvt"
needs = ["build/flow/results/asap7/frl_decoder/base/3_place.odb"]

[[fault]]
name = "cells_band_strap"
build = "openroad -exit -no_init tests/faults/cells_band_strap.tcl"
command = "env ROUTED_ODB=build/flow/results/asap7/frl_decoder/eco/6_final.odb openroad -exit -no_init scripts/check_routed.tcl"
says = "FAIL m7_reserve/straps"
needs = ["build/flow/results/asap7/frl_decoder/eco/6_final.odb"]
release = true

[[fault]]
name = "cells_band_wire"
build = "openroad -exit -no_init tests/faults/cells_band_wire.tcl"
command = "env ROUTED_ODB=build/flow/results/asap7/frl_decoder/eco/6_final.odb openroad -exit -no_init scripts/check_routed.tcl"
says = "FAIL m7_reserve/wires"
needs = ["build/flow/results/asap7/frl_decoder/eco/6_final.odb"]
release = true

# The spare check on the clock-tree database, with one spare moved by two sites and with one
# removed (run with a release, since CI stops before the tree).

[[fault]]
name = "spares_moved"
build = "openroad -exit -no_init tests/faults/spares_moved.tcl"
command = "env SPARE_ODB=build/flow/results/asap7/frl_decoder/base/4_cts.odb openroad -exit -no_init scripts/check_spares.tcl"
says = "FAIL spares/location"
needs = ["build/flow/results/asap7/frl_decoder/base/4_cts.odb"]
release = true

[[fault]]
name = "spares_removed"
build = "openroad -exit -no_init tests/faults/spares_removed.tcl"
command = "env SPARE_ODB=build/flow/results/asap7/frl_decoder/base/4_cts.odb openroad -exit -no_init scripts/check_spares.tcl"
says = "FAIL spares/present"
needs = ["build/flow/results/asap7/frl_decoder/base/4_cts.odb"]
release = true

# The abstract check's figures item on the routed database, with the arcs of one input
# removed from the late and early SS timing models (run with a release, since CI stops
# before routing). The slack item fails on a clean copy too, so it is left out here.

[[fault]]
name = "abstract_missing_arc"
build = "tclsh tests/faults/abstract_missing_arc.tcl"
command = "make abstract-check ABSTRACT_CORNERS=slow ABSTRACT_ITEMS=figures"
says = "FAIL abstract/slow/figures"
needs = ["build/flow/results/asap7/frl_decoder/eco/6_final.odb", "build/flow/results/asap7/frl_decoder/eco/6_final.spef", "build/views/frl_decoder_slow.lib", "build/views/frl_decoder_slow_early.lib"]
release = true

# The digest compare of the hand-off database with the release's committed digest, on a
# base in which one filler stands a site to the right (run with a release, which commits
# the digest first).

[[fault]]
name = "digest_moved_filler"
build = "env FAULT_ODB=build/flow/results/asap7/frl_decoder/eco/6_final.odb openroad -exit -no_init tests/faults/digest_moved_filler.tcl"
command = "make digest-check"
says = "FAIL digest: 1 moved"
needs = ["build/flow/results/asap7/frl_decoder/eco/6_final.odb", "build/flow/results/asap7/frl_decoder/eco/6_final.gds"]
release = true

# HAND-OFF VIEWS
# The abstract and the timing models kept in views/ are those that make views writes. The
# pattern of the models takes the late and the early library of each corner.

[[rebuilt]]
committed = "views/frl_decoder.lef"
built = "build/views/frl_decoder.lef"

[[rebuilt]]
committed = "views/frl_decoder_*.lib"
built = "build/views/frl_decoder_*.lib"
