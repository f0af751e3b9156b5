# frl_decoder

`frl_decoder` is the HDMI 2.1 FRL packet decoder and audio-packet trigger of a video protocol analyzer, one per monitored port. It deskews four 16-bit lanes, locks to the super-block framing, packs DSC video into a 256-word stream buffer, corrects data-island packets (BCH(32,24) header and four BCH(64,56) subpackets, all in one clk_div4 cycle) into a 64-packet buffer, matches audio packets against nine value/mask patterns and a four-stage sequencer, and drains both buffers through one 64-bit AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0625 GHz at the slow corner, with nine register-file macros.

![frl_decoder, routed](doc/layout.png)

The routed block of release 1.4 after the ECO and swap stages (route-19, runs/route-19.rst): cells by threshold voltage (blue LVT, green RVT, red SLVT), the two register-file columns in grey on the east side, M7 supply straps in orange, and the three M7 bands kept free for the host buses hatched. doc/layout_routed.png adds the signal routing of M2 to M7. Both pictures are drawn by `make picture` (`PICTURE_ODB=build/flow/results/asap7/frl_decoder/eco/6_final.odb`, and `PICTURE_ROUTING=1` with `PICTURE_PNG=doc/layout_routed.png` for the second).

## Status

Release 1.4 is signed off on the layout route-19 (runs/route-19.rst). Its RTL differs from release 1.3's in `lane_deskew`: with one lane 16 characters ahead of the others and its start character damaged, release 1.3 locks with the lanes a super-block apart and delivers every item wrong (bench runs `skew_false_lock` and `skew_lock_loss`, and 13,439 false locks in the 72,000 runs that `make lock-rate` had at commit 2fbd3e6). The present hunting rules never align lanes on different super-blocks while the skew is within 16 characters (doc/specification.rst, Deskew and framing). On the present RTL all twelve bench runs pass, and so does the lock-rate sweep, now 86,400 runs with a lane dropout case. The bench also counts every latency as the specification counts it now, so its bound of 26 for `trig_out` fails at 27 (fault tests/faults/handoff_delay.patch).

route-19 lays that RTL out again from placement. Two own checks had failed on route-18, and both causes are mended in the flow:
- Placement's repair had put a second repeater behind the `scan_en` port buffer. flow/port_chain.tcl now folds a buffer that stands alone behind an input port buffer into it.
- The scan_clk spread over all four trees in shift at SS was 81.2 ps against 80. Three pattern banks' gates hung at the end of an 80 um net from a ninth's buffer at the root, which routing made 50 to 70 ps later than the tree's estimate. Each ninth's buffer now drives a single buffer at the centre of its gates, and the bank gates stand at their registers before the ninths are formed (flow/clock_tree.tcl).

The first ECO stage of route-19 left four pins at up to 337.1 ps of slew at SS after its route pass. The setup pass now buffers long wires whose far pins come within 10% of the limit, where it took 5% before (flow/eco.tcl, 6fcc28c).

`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 11fba18 (route-19's views, pictures and digest) gave the following, and every own check passed:

    SIGNOFF PASS frl_decoder: 30 passed; not applicable: frozen, antenna, levels, record

Its record is runs/signoff.csv (91b586c). `make release` on a clean checkout of 91b586c, with build/ a link to route-19's build, then gave `SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels`, with 22 of 22 faults, and every own check passed again. Release 1.4 is commit 91b586c.

Release 1.2 (METADATA as a metal-only ECO on release 1.1) was built and passed a trial sign-off but was never signed off, and release 1.3 replaces it. Its patch, scripts, configuration and faults stay in eco/eco1/, outside the build and CI, and run at commit 2b68199 (runs/eco1.rst). route-17 and route-18 (runs/route-17.rst, runs/route-18.rst) are earlier layouts of the present RTL, which release 1.4 replaces.

Open and known weaknesses:
- Lock is promised up to 75% valid. In the lock-rate sweep (`make lock-rate`, doc/verification.rst, Figures outside the bench) every run locked within the bound up to 87%; at 90% and above, a damaged first start group or a lock loss can leave the block unlocked beyond the run's ten clean super-blocks. At 100% valid a lane that has dropped a character waits on no start character until its FIFO empties, which then never happens, so the block may not lock again. A drop while locked keeps that rule on for the lane after a later lock loss until its FIFO empties. The sweep's dropout case (one lane silent for 60 characters while locked) relocks every run up to 90%, and none at 93% and above within its stream; its relock bound allows the lanes to overflow in turn twice, which the rules do not bound. The sweep covers evenly spaced valids only, skew of exactly 16, fixed loss and dropout positions and no lane slip, on RTL only.
- `LANE_OVERFLOW` counts the characters dropped at full FIFOs; the characters that a hunt discards are not counted.
- route-19 meets setup at SS by 2.8 ps (from the core reset synchronizer to `u_trigger/g_pattern[3].value[77]`) and hold at FF by 5.6 ps (`u_apb_regs/response_error`, scan input, in both modes). The ECO stage's swaps and repairs took setup from -46.6 ps after detailed routing to +5.1 ps estimated, and its route pass left +2.8 ps, within the swap stage's 2 ps threshold, so no setup swap followed. Release 1.3's route-16 met setup by 7.8 ps and hold by 6.9 ps.
- When the ECO's edit passes add or resize cells, its route pass still routes every signal net again (runs/eco-2.rst, runs/eco-4.rst, runs/eco-5.rst; the scripts stand outside the flow in flow/eco_trial/). route-19's ECO added and resized cells, so its route pass routed every signal net again (57 min).
- The scan_clk spread over all four trees in shift at SS is 78.3 ps against 80, and the skew at the clk_core to clk_div2 crossing flops 70.1 ps at SS. The latest sink in both is `u_clock_reset/div2_toggle` (379.4 ps in shift), which the tree builder hung on a clk_div2 leaf 109 um away; the ECO stage puts a buffer half way along that wire for the slew limit, which adds delay. On the flow's final database, before the ECO, the spread was 67.0 ps. The ECO stage buffers two register clock pins this way (`div2_toggle`, `apb_rst_stage_1`).
- The island assertion in `packet_writer` counts from the timestamp, which is two cycles after the packet's own last-arriving character, or three when that character is in the group before the packet's last group, so its bound is 23 against the limit of 24. The bench holds every timestamp to that rule at the ports. `apb_core_reset` sweeps the core reset over reads of `ID` and of an unmapped address only.
- The interface figures for PSLVERR after a core reset, PREADY, the port delay and counter events come from RTL simulations of scratch benches that are not kept (doc/verification.rst). A scratch bench there saw APB inputs driven by nonblocking assignment at the pclk edge taken at that same edge, through the clock mux, under Verilator. The project's bench drives the same way, and its register read-back of every register passes, but it was not checked for such a race.
- Builds of different netlists have put 36 of the 40 spare groups one site apart (route-16 east of release 1.1's places, route-17 and route-19 back on them), for a cause not traced. The map of each build is held to the committed one by `make spare-check`.
- The spare groups hold 0.8% of the standard-cell area, below the plan's 1.5%, since ASAP7's gates are small and the mix is fixed.
- The crossing report keeps only the worst path into each endpoint; the timing models' inputs are exact only for the specification's BUFx4 driver (up to 9 ps off with BUFx2 or BUFx12, doc/integration.rst). The duplicates tool still finds the verdict procedure and database opening at the head of each check script (scripts/), the library list of flow/views.tcl in scripts/check_abstract.tcl and the chain tracing of flow/scan_stitch.tcl in scripts/check_scan.tcl, which the checks keep as their own so as not to share code with what they check, and lines of the same shape in flow/macros.tcl and flow/regions.tcl, flow/cts.mk and flow/place.mk, flow/spares.tcl and flow/regions.tcl, and the heads of flow/hold_fast.tcl, flow/grt_repair.tcl and flow/report_cts.tcl, left so because a change there redoes every stage from the floorplan or the clock tree on.

| target | the specification's limit | measured | run |
|---|---|---|---|
| line rate (bench_line_gbps) | at least 42.67 Gb/s | 42.80 Gb/s | bench, workload (route-19 sign-off run) |
| lost items (bench_lost_items) | 0 | 0 | bench, workload |
| island latency, last character to packet-buffer write | at most 24 clk_core cycles | every write within 23 cycles of its timestamp (assertion in `packet_writer`), and every timestamp two cycles after the packet's own last-arriving character, or three after one of the group before its last group (bench, at the ports); `trig_out` 22 to 26 cycles after that character, counted as the specification counts (the character's cycle at `frl_data` to the cycle in which `trig_out` is high), in `latency` and in `lane1_latency` (lanes 2 and 3 of the last group 0 to 13 cycles late), against the specification's 26 | RTL bench runs, all twelve (route-19 sign-off run) |
| trigger latency, corrected packet to `trig_out` | at most 16 clk_core cycles | 10 at every pulse, by an assertion in `trigger` | RTL bench runs, all twelve |
| setup WNS, routed (func SS / TT / FF) | 0 | pass: +2.8 / +138.4 / +210.6 ps | route-19, sign-off |
| hold WNS, routed (func SS / TT / FF) | 0 | pass: +29.5 / +13.9 / +5.6 ps | route-19, sign-off |
| shift mode, routed (SS / TT / FF) | 0 | pass: hold +14.8 / +12.2 / +5.6 ps; setup +4,428.9 / +4,506.9 / +4,546.6 ps; recovery and removal met | route-19, sign-off |
| slew and capacitance | Liberty's limits | pass at every cell pin in both modes at SS, TT and FF, worst slew 291.4 ps at SS (limit 320); every output port at most 47.0 ps at SS (own port-slew check) | route-19, sign-off electrical and own port-slew check |
| skew within a domain (SS, routed) | at most 80 ps | clk_core 50.4, clk_div2 60.6, clk_div4 35.0, pclk 38.4 ps; 78.3 ps over all four trees on scan_clk in shift | route-19, own clock report |
| skew at crossing flops (SS / FF, routed) | at most 80 ps | 70.1 / 39.7 ps to clk_div2, 43.1 / 35.0 ps to clk_div4 | route-19, own clock report |
| insertion delay at SS (func) | 350 ps clk_core, 420 ps divided; pclk and scan_clk none | pass: clk_core 320.1 ps, clk_div2 348.0, clk_div4 321.1 ps | route-19, own clock report |
| clock-pin slew at TT, routed | at most 60 ps | pass: clk_core 42.4, clk_div2 41.8, clk_div4 29.2, pclk 25.9 ps | route-19, sign-off clocks and own clock report |
| crossings among clk_core, clk_div2, clk_div4 | report every path (requirement 9) | 6,015 endpoints at SS and FF, no negative slack (doc/crossing_report.rst, doc/crossings.rst) | route-19, own crossing checks |
| divider phase (requirement 9) | both dividers leave every reset in one phase to clk_core | 41 core releases a run, `trig_phase[0]` first changes 5 and `trig_phase[1]` 7 cycles after each; on the RTL in every bench run, and on the synthesized and final netlists from four starts each (8 of 8 pass) | bench `divider_phase`; route-19 sign-off gatesim |
| SLVT share | at most 25% of cells | 19.8% of 62,329 cells (spares included) | route-19, own cell check |
| utilization, region density | 52% start, 60% per region | 58.9% routed with taps, macros and spares; regions 31.2% to 58.5% | route-19, own floorplan check |
| routing | no violation, M7 bands free | pass: 0 router violations, no open, 663,251 um of wire; no signal wire or strap in the M7 bands | route-19, sign-off routing and own M7 check |
| DRC, LVS | pass (ASAP7: no class of error beyond a stock block's) | pass: 0 judged markers (23,226 in rules that stock blocks break too); lvs traces metal and vias to the cells' pins (the kit has no LVS deck); the spares are no finding | route-19, sign-off |
| static IR drop | at most 3% per rail | 0.74% (VDD; VSS 0.67%) at 30.49 mW | route-19, sign-off |
| scan | eight balanced chains, full scan | 8 chains of 1,404 flops, 3 lockup latches; 40 spare flops and 10 spare latches outside the chains, as the map lists; one repeater at the `scan_en` port; worst SE slew 204.8 ps at SS | route-19, own checks |
| timing models against the block | within a few ps at every port | 434 port figures at SS, TT and FF, none over 5 ps | route-19, own abstract check |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | route-19 sign-off run |
| coverage | 90% of lines and of branches | pass: 100% of lines, 99.1% of branches | route-19 sign-off run |
| logic checks of the final netlist | pass | equiv, rtl, structure (spare latches listed), crossings and gatesim pass | route-19, sign-off |
| four-state reset check (own script) | no control output unknown after reset | none unknown (RTL) | route-19, own checks |

The block has TRIG_PATTERNS = 9, the count that comes nearest the planned 50,000 cells: the first synthesis gave 47,415 cells at 8 patterns, and the present RTL gives 52,028 at 9. Routed after the ECO, route-19 has 62,329 standard cells (9,559.2 um2), of which 570 are spares, with 2,294 um2 of macros. The outline is 115.83 by 185.49 um (1.6:1), sized at 52% utilization from the first synthesis.

## Releases

A release is named by its commit in this table; the repository carries no tags.

| release | commit | build | sign-off run | release run | verdict |
|---|---|---|---|---|---|
| 1.0 | 1ac8101 | route-8: one make of bb3b015 from an empty build folder (runs/route-8.rst) | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of bb3b015 | `make release` on a checkout of 1ac8101, route-8's build | `SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels` |
| none | 73f372b | route-10: one make of ea38273 from an empty build folder (runs/route-10.rst) | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of aac1d18 | `make release` on a clean checkout of 10ebb9f, route-10's build | `SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels`; main after 1ac8101 carries these figures, which no release names |
| 1.1 | 01c4e37 | route-13: one make of e19b6d7 from an empty build folder (runs/route-13.rst) | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 168a4de | `make release` on a clean checkout of 01c4e37, route-13's build | `SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels` (21 of 21 faults, the release's `spares_moved`, `spares_removed` and `digest_moved_filler` among them); digest release/frl_decoder-1.1.placement.tsv.gz |
| 1.2 | none | eco1: release 1.1's base rebuilt (route-15) and the metal-only ECO of eco/eco1/ (runs/eco1.rst) | a trial run only, on route-13's build | none | not signed off; replaced by 1.3 |
| 1.3 | 721e0fb | route-16: one make of df248f1 from an empty build folder through the ECO stage, then the swap and view stages of 7d41a84 on the same build (runs/route-16.rst) | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of d27aab3 | `make release` on a clean checkout of 721e0fb, route-16's build | `SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels` (21 of 21 faults); digest release/frl_decoder-1.3.placement.tsv.gz |
| none | f3cfa1c | route-17: one make of the deskew mend's RTL (55d0bc8), every stage run (runs/route-17.rst) | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of f3cfa1c | none | `SIGNOFF FAIL frl_decoder (not signed off): 29 passed; failed: clocks`; own checks fail on clock-pin slew, scan_clk spread and the `scan_en` port |
| none | ae97a83 | route-18: route-17's build with the ECO stage of b4bb866 and the swap stage of 990428f (runs/route-18.rst) | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of ae97a83 | none | `SIGNOFF PASS frl_decoder: 30 passed; not applicable: frozen, antenna, levels, record`; own checks fail on the scan_clk spread and the `scan_en` port |
| 1.4 | 91b586c | route-19: `make views` of b9b0eb0 from placement on (synthesis and floorplan unchanged from route-17), then the ECO stage and all after it again with 6fcc28c's flow/eco.tcl (runs/route-19.rst) | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 11fba18 | `make release` on a clean checkout of 91b586c, route-19's build | `SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels` (22 of 22 faults); every own check passes; digest release/frl_decoder-1.4.placement.tsv.gz |

## Use

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run`): lock, design, bench, coverage and mutants through `signoff` and the four-state reset check, beside the flow through placement; then `signoff run --early` in both modes, the floorplan and chain checks and the faults that need at most the placed database, side by side |
| `make bench` | `signoff run signoff/frl_decoder.toml --only lock,design,bench` |
| `make lock-rate` | the lock-rate sweep of the deskew and framer (tests/lock_rate/): 86,400 RTL runs at 50% to 100% valid with 16 characters of skew, about 3 minutes on four cores, outside CI; its table goes to build/lock_rate/summary.txt |
| `make place` | synthesis, floorplan, power grid, placement (with a buffer that stands alone behind an input port buffer folded into it, flow/port_chain.tcl), scan stitching and scan port buffers under build/flow/ |
| `make cts` | the clock tree (flow/clock_tree.tcl) and hold repair at the fast corner alone, with the short SE pins delayed on nets of their own and the `scan_en` tree kept from the repair (flow/hold_fast.tcl, flow/scan_enable.tcl) |
| `make route`, `make final` | global routing, then slew at SS (35% margin), hold at FF alone and hold in scan shift at FF (constraints/shift.sdc) repaired on the global route (flow/grt_repair.tcl), detailed routing, filler cells, the final database, SPEF and GDS |
| `make eco` | the ECO stage on the routed block (flow/eco.tcl): threshold-voltage swaps for setup, which keep their wires, and where misses remain, repair at SS and at FF on extracted parasitics, a buffer part way along a wire still near the slew limit, and then a new route of every signal net; with swaps alone the flow's routing is kept |
| `make eco-trial`, `make eco-retry` | outside the flow, on the build's ECO hold-pass database: the incremental route of runs/eco-4.rst (kept wires as fixed shapes), which fails on route-8's ECO, and that of runs/eco-5.rst (the router's own incremental route, started again after each DRT-1231) (flow/eco_trial/) |
| `make eco-swap`, `make eco-gds` | the swap stage (flow/eco_swap.tcl: drivers of pins that the new route left near the slew limit go to SLVT on the routed database, checked at FF), the finish and the GDS under the flow variant eco; then the wire ends of the database that the streamed GDS lacks are added to it (flow/gds_wires.py, flow/gds_stubs.py). The ECO and swap stages share the list of nets without wires and the slew report parsing (flow/eco_common.tcl), and flow/gds_wires.py shares the walk over a wire's shapes (flow/wire_shapes.py); the ECO trial's scripts (flow/eco_trial/) read both. The views, the sign-off run and the own checks read this final database and GDS |
| `make views` | the hand-off views under build/views/ (doc/integration.rst); `make views-copy` puts the abstract and the timing models into views/ |
| `make signoff` | the whole sign-off run on the final database and the project's own checks (`make own-checks`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | the sign-off run with the release bars (`--release`), which also plants the faults that need the clock tree or the routed block and compares its figures with runs/signoff.csv, and the own checks; the command refuses `--record` with `--release`, so `make signoff SIGNOFF_FLAGS=--record` comes first |
| `make digest`, `make digest-copy`, `make digest-check` | the placement digest of the hand-off database and GDS in build/digest/: every instance with its master, place, orientation and status, taps and fill included, and a hash of the GDS base layers (scripts/placement_digest.tcl); its copy into release/ as frl_decoder-$(RELEASE).placement.tsv.gz (`RELEASE=1.3`); the compare of the hand-off database and GDS with that committed digest (scripts/compare_digest.tcl), which fails on any instance added, removed, moved, re-mastered, re-oriented or of another placement status, and on any difference of the die, the core or a base layer |
| `make spare-check` | the spare cells of the tree, routed and hand-off databases against the committed map flow/spare_map.tsv (scripts/check_spares.tcl): every spare of the map where the map puts it, of its master and orientation, fixed, every input on its group's tie net and every output open, no other `spare_*` cell, 40 groups of the mix; the map of the build must equal the committed one |
| `make port-slew-check`, `make scan-en-check` | the slew at every output port against Liberty's 320 ps at SS, TT and FF in both modes (scripts/check_port_slew.tcl); the `scan_en` tree's repeaters in series at the port, its depth to every SE pin and its worst slew at SS (scripts/check_scan_en.tcl) |
| `make capture-report` | the output nets of the `u_capture_drain` registers by distance to their farthest load (scripts/report_capture.tcl), on the placed database or `CAPTURE_ODB` |
| `make abstract-check`, `make crossing-report` | the timing models against the block; doc/crossing_report.rst from the own checks' crossing tables |
| `make scan-check`, `make scan-shift` | the chain check and the scan shift simulation on the placed database |
| `make stage-times` | the elapsed time and peak memory of every flow stage |
| `make` | every stage, through the sign-off |
| `make picture` | doc/layout.png from the placed database, or from `PICTURE_ODB`; `PICTURE_PNG` names another file and `PICTURE_ROUTING=1` draws the signal routing |

`make ci` (`.ci/run` with an empty HOME) printed `ci: 45 passed, 0 failed` on a clean clone of 11fba18, in 16 min 34 s beside the recorded sign-off run (11 min 32 s alone, on 1d88025).

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the macro models |
| tb/ | reference model package and the self-checking top-level testbench |
| tests/ | known-answer cases, the scan shift bench, the four-state reset bench, the lock-rate sweep and the deliberate faults |
| model/ | generator of the known-answer cases in tests/cases/ |
| constraints/ | one SDC per mode (func, shift) |
| eco/ | eco/eco1/: release 1.2's metal-only ECO of the Audio Metadata match on release 1.1 (patch, spare connections, edit, scratch route and splice scripts, its sign-off configuration and faults), outside the build and CI; they run at commit 2b68199, where make includes eco/eco1/eco1.mk |
| flow/ | ORFS configuration and the floorplan, pin, macro, power-grid, region, scan, clock-tree, hold, routing and view scripts; flow/eco_trial/ holds the incremental ECO routes of runs/eco-4.rst and runs/eco-5.rst, outside the flow |
| scripts/ | own checks: floorplan, cells and M7 reserve, chains and scan shift, clock trees, crossing report, four-state reset check, spare cells, output-port slew and the `scan_en` tree; the placement digest and its compare |
| signoff/ | sign-off configuration, locked limits and the pending list |
| release/ | the placement digest of each release's hand-off database, written by `make digest` |
| views/ | the abstract LEF and the timing models at SS, TT and FF, as `make views` writes them |
| doc/ | specification, interface and integration notes, design review, verification notes |
| runs/ | table of runs, a record of each run that decided something, and runs/signoff.csv (written by `signoff run --record`) |
