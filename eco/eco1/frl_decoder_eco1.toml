include = "signoff/frl_decoder.limits.toml"
design = "build/eco1/design.json"
# The routed block has about 65,000 cells: every tool gets three times its time-out.
patience = 3

[files]
# Release 1.2: release 1.1 with eco/eco1/eco1.patch applied to a copy, synthesized for
# equivalence, and the metal-only ECO on release 1.1's hand-off database (flow variant eco1).
synth = "build/eco1/flow/results/asap7/frl_decoder/base/1_2_yosys.v"
odb = "build/flow/results/asap7/frl_decoder/eco1/6_final.odb"
gds = "build/flow/results/asap7/frl_decoder/eco1/6_final.gds"

# FROZEN
# Compared with release 1.1's hand-off database as make rebuilt it, after its digest was found
# equal to the release's. The ECO wires stay on M2 to M4.

[frozen]
start = "build/flow/results/asap7/frl_decoder/eco/6_final.odb"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["M5", "M6", "M7"]

# No cell is added, removed, moved or resized, and only the nets that the ECO cuts or makes
# are routed again: 15 nets that gained or lost a pin, the three groups' tie nets among them,
# and 8 new ones (eco/eco1/connections.tsv).

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23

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
# the synchronized req is seen; the read data and error are held on clk_core until the
# synchronized ack is seen on pclk.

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
reason = "held on clk_core until the request drops, taken on pclk after the synchronized ack"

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

# The patched bench on release 1.1's RTL: the copy's trigger put back as release 1.1 has it.
[[fault]]
name = "metadata_unpatched_rtl"
build = "cp rtl/trigger.sv build/eco1/src/rtl/trigger.sv"
fails = "bench"
needs = ["build/eco1/design.json"]

# The chain check on eco1 with the METADATA flop cut out of chain 4.
[[fault]]
name = "eco1_flop_off_chain"
build = "openroad -exit -no_init eco/eco1/faults/eco1_flop_off_chain.tcl"
command = "env SCAN_ODB=build/flow/results/asap7/frl_decoder/eco1/6_final.odb SCAN_CHAINS_FILE=build/eco1/scan_chains.tsv SPARE_USED=eco/eco1/used_spares.tsv openroad -exit -no_init scripts/check_scan.tcl"
says = "FAIL coverage"
needs = ["build/flow/results/asap7/frl_decoder/eco1/6_final.odb", "build/eco1/scan_chains.tsv"]
release = true

# An ECO that moves one spare: the spare check and the digest compare on eco1.
[[fault]]
name = "eco1_spare_moved"
build = "env FAULT_ODB=build/flow/results/asap7/frl_decoder/eco1/6_final.odb openroad -exit -no_init eco/eco1/faults/eco1_spare_moved.tcl"
command = "env SPARE_ODB=build/flow/results/asap7/frl_decoder/eco1/6_final.odb SPARE_USED=eco/eco1/used_spares.tsv openroad -exit -no_init scripts/check_spares.tcl"
says = "FAIL spares/location"
needs = ["build/flow/results/asap7/frl_decoder/eco1/6_final.odb"]
release = true

[[fault]]
name = "eco1_spare_moved_digest"
build = "env FAULT_ODB=build/flow/results/asap7/frl_decoder/eco1/6_final.odb openroad -exit -no_init eco/eco1/faults/eco1_spare_moved.tcl"
command = "make digest-check DIGEST_ODB=build/flow/results/asap7/frl_decoder/eco1/6_final.odb DIGEST_GDS=build/flow/results/asap7/frl_decoder/eco1/6_final.gds"
says = "FAIL digest: 1 moved"
needs = ["build/flow/results/asap7/frl_decoder/eco1/6_final.odb", "build/flow/results/asap7/frl_decoder/eco1/6_final.gds"]
release = true

# HAND-OFF VIEWS
# Release 1.2's abstract and timing models, written from eco1.

[[rebuilt]]
committed = "views/eco1/frl_decoder.lef"
built = "build/eco1/views/frl_decoder.lef"

[[rebuilt]]
committed = "views/eco1/frl_decoder_*.lib"
built = "build/eco1/views/frl_decoder_*.lib"
