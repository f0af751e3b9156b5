# frl_decoder

`frl_decoder` is the HDMI 2.1 FRL packet decoder and audio-packet trigger of a video protocol analyzer, one per monitored port. It deskews four 16-bit lanes, locks to the super-block framing, packs DSC video into a 256-word stream buffer, corrects data-island packets (BCH(32,24) header and four BCH(64,56) subpackets, all in one clk_div4 cycle) into a 64-packet buffer, matches audio packets against nine value/mask patterns and a four-stage sequencer, and drains both buffers through one 64-bit AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0625 GHz at the slow corner, with nine register-file macros.

![frl_decoder, routed](doc/layout.png)

The routed block after the ECO and swap stages (route-8, built from commit bb3b015): cells by threshold voltage (blue LVT, green RVT, red SLVT), the two register-file columns in grey on the east side, M7 supply straps in orange, and the three M7 bands kept free for the host buses hatched. doc/layout_routed.png adds the signal routing of M2 to M7. Both pictures are drawn by `make picture` (`PICTURE_ODB=build/flow/results/asap7/frl_decoder/eco/6_final.odb`, and `PICTURE_ROUTING=1` with `PICTURE_PNG=doc/layout_routed.png` for the second).

## Status

Signed off. `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of bb3b015, with build/ a link to an empty cache folder, built the whole block in one make (synthesis, the flow, the ECO, swap and GDS stages, the views) and ran the sign-off and the own checks, in 2 h 36 min on 12 threads (route-8, runs/route-8.rst). It gave

    SIGNOFF PASS frl_decoder: 30 passed; not applicable: frozen, antenna, levels, record

with lock (2 of 2), rebuilt (7 of 7) and faults (11 of 11) among the passes, and every own check passed. The committed views and runs/signoff.csv came out equal to that build's. signoff/pending is empty. The figures below are route-8's unless a row names another run.

The commits since bb3b015 change records, documents and, in 537036f, the ECO trial outside the flow (flow/eco_trial/, `make eco-trial`); every flow stage's inputs are unchanged. `make signoff` on a clean checkout of 537036f with route-8's build (every stage `inputs unchanged`) gave `SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels` (record 17 of 17, faults 11 of 11) and the own checks passed, with the checkout left unchanged; .ci/run on a clean clone of 537036f printed `ci: 42 passed, 0 failed`.

Release 1.0 is tag v1.0 on commit 1ac8101, whose flow inputs equal bb3b015's. `make release` there with route-8's build gave `SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels`, with all 16 faults planted and caught and the figures equal to runs/signoff.csv (record 17 of 17), and the own checks passed.

Open:
- The ECO stage still routes every signal net again (33 min of route-8's 2 h 36 min), because its edit passes add buffers for 42 slew misses at SS and 129 hold endpoints under the 5 ps margin at FF. Repair by threshold-voltage swaps alone did not spare the route (runs/eco-3.rst), and the incremental route of runs/eco-2.rst stopped with DRT-1231. runs/eco-4.rst routed only the changed nets against the kept wires, held as fixed shapes (9.1 min for two rounds on route-8's ECO), but this router applies no corner or end-of-line rule of a fixed shape, so sign-off's routing and drc checks failed on corner spacing (M2.S.6, M3.S.6 and others), and rounds that route the nets of each rule-check marker again stalled at 12 markers after six rounds (34 min). Those scripts stand outside the flow as `make eco-trial` (flow/eco_trial/).
- The four worst of those hold misses came from the flow SDC, which timed `scan_en` from the clock port. A change that counts it from the mean clock arrival (branch scan-en-budget, not on main) was built from empty as route-9 (runs/route-9.rst): the SE misses are gone, but the ECO still routes every net, and with its views committed on the branch a second sign-off run gave SIGNOFF PASS (31 passed) and the own checks passed. It is not plainly better than route-8 (FF hold 1.2 ps, pclk clock-pin slew 59.3 ps at TT).

| target | the specification's limit | measured | run |
|---|---|---|---|
| line rate (bench_line_gbps) | at least 42.67 Gb/s | 42.80 Gb/s | bench, workload (route-8 sign-off) |
| lost items (bench_lost_items) | 0 | 0 | bench, workload |
| island latency, last character to packet-buffer write | at most 24 clk_core cycles | 16 to 19 from the last group's arrival at every write (bound 22, allowing 2 for a packet that ends on lane 1), by an assertion in `packet_writer`; last character to `trig_out` at most 28 passes at the ports | RTL bench runs, all ten |
| trigger latency, corrected packet to `trig_out` | at most 16 clk_core cycles | 10 at every pulse, by an assertion in `trigger` | RTL bench runs, all ten |
| setup WNS, routed (func SS / TT / FF) | 0 | pass: +15.8 / +167.3 / +231.1 ps | route-8, sign-off |
| hold WNS, routed (func SS / TT / FF) | 0 | pass: +16.8 / +8.1 / +2.8 ps | route-8, sign-off |
| shift mode, routed (SS / TT / FF) | 0 | pass: setup +4,441 / +4,516 / +4,558 ps, hold +16.8 / +8.1 / +2.8 ps, recovery and removal met | route-8, sign-off |
| slew and capacitance | Liberty's limits | pass at every cell pin in both modes at SS, TT and FF, worst slew 303.4 ps at SS (limit 320); output ports, which have no Liberty limit, below | route-8, sign-off electrical |
| skew within a domain (SS, routed) | at most 80 ps | clk_core 58.1, clk_div2 22.3, clk_div4 48.4, pclk 27.3 ps; 58.9 ps over all four trees on scan_clk | route-8, own clock report |
| skew at crossing flops (SS / FF, routed) | at most 80 ps | 20.2 / 22.6 ps to clk_div2, 28.3 / 25.9 ps to clk_div4 | route-8, own clock report |
| insertion delay at SS (func) | 350 ps clk_core, 420 ps divided; pclk and scan_clk none | pass: clk_core 309.4 ps, clk_div2 301.4, clk_div4 310.3 ps; pclk 301.2 ps (project target 320) | route-8, own clock report |
| clock-pin slew at TT, routed | at most 60 ps | 56.0 ps at `u_clock_reset/apb_rst_stage_2` (pclk), 27.8 to 37.0 ps on the core trees | route-8, own clock report and sign-off clocks |
| crossings among clk_core, clk_div2, clk_div4 | report every path (requirement 9) | 6,015 endpoints, no negative slack at SS or FF (doc/crossing_report.rst) | route-8, crossing report |
| divider phase (requirement 9) | both dividers leave every reset in one phase to clk_core | 41 core releases a run, `trig_phase[0]` first changes 5 and `trig_phase[1]` 7 cycles after each; on the RTL in every bench run, and on the synthesized and final netlists from four starts each (8 of 8 pass) | bench `divider_phase`; route-8 sign-off gatesim |
| SLVT share | at most 25% of cells | 21.2% of 61,510 cells | route-8, own cell check |
| utilization, region density | 52% start, 60% per region | 57.5% routed with taps and macros; regions 31.5% to 55.5% | route-8, sign-off and own floorplan check |
| routing | no violation, M7 bands free | pass: 0 router violations, no open, 617,148 um of wire; no signal wire or strap in the M7 bands | route-8, sign-off routing and own M7 check |
| DRC, LVS | pass (ASAP7: no class of error beyond a stock block's) | pass: 0 judged markers (20,903 in rules that stock blocks break too); lvs traces metal and vias to the cells' pins (the kit has no LVS deck) | route-8, sign-off |
| static IR drop | at most 3% per rail | 0.66% VDD, 0.64% VSS (4.6 mV) at 30.1 mW | route-8, sign-off |
| scan | eight balanced chains, full scan | 8 chains of 1,400 and 1,401 flops, 3 lockup latches; shift simulation passes on the routed netlist | route-8, own checks |
| timing models against the block | within a few ps at every port | 434 port figures at SS, TT and FF, none over 5 ps | route-8, own abstract check |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | route-8 sign-off |
| coverage | 90% of lines and of branches | pass (100% of lines, 99% of branches) | route-8 sign-off |
| logic checks of the final netlist | pass | equiv, rtl, structure, crossings and gatesim pass | route-8, sign-off |
| four-state reset check (own script) | no control output unknown after reset | none unknown in 7,061 samples (RTL) | route-8, own checks |

The block has TRIG_PATTERNS = 9, the count that comes nearest the planned 50,000 cells: the first synthesis gave 47,415 cells at 8 patterns, and the current RTL gives 51,785 at 9. Routed after the ECO, route-8 has 61,510 standard cells (9,274.2 um2) with 2,294 um2 of macros. The outline is 115.83 by 185.49 um (1.6:1), sized at 52% utilization from the first synthesis.

Weaknesses known and not yet mended:
- The `scan_out` ports reach 374.6 ps of slew at SS with the func SDC's 4 fF load, since their chain-end AND2 gates are not moved to the pins (`scan_out[5]` stands 182.1 um from its gate). Every functional output is at 47.9 ps or less now that the port buffers are placed at their pins (flow/port_buffers.tcl). Measured on the flow's final database of route-7, which equals route-8's, not on the ECO's final database (runs/route-7.rst). Sign-off does not judge a port's slew, and the timing models carry it to the top.
- The `scan_en` tree starts with a series chain of about 13 hold buffers at the port and about 20 slew buffers in series, because the flow SDC timed `scan_en` from the clock port (runs/eco-3.rst). The change on the branch scan-en-budget addresses the first part.
- The ECO's slew misses sit on the QN nets of `u_capture_drain` capture-queue flops (SDFHx1, the only scan flop), which drive the next flop's SI and a far functional load (398.8 ps before the ECO at `u_capture_drain/_2960_/B1`).
- The island-latency assertion bounds the lane-1 wait rather than measuring it; the crossing report keeps only the worst path into each endpoint; the timing models' inputs are exact only for the specification's BUFx4 driver (up to 9 ps off with BUFx2 or BUFx12, doc/integration.rst). The duplicates tool finds six lines of the same shape in flow/eco.tcl and flow/eco_swap.tcl (the slew report parsing), and eight equal lines in flow/eco_trial/keep.py and flow/gds_wires.py (the walk over a wire's shapes), left so because flow/gds_wires.py is an input of the GDS stage of route-8's build.

## Use

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run`): lock, design, bench, coverage and mutants through `signoff` and the four-state reset check, beside the flow through placement; then `signoff run --early` in both modes, the floorplan and chain checks and the faults that need at most the placed database, side by side |
| `make bench` | `signoff run signoff/frl_decoder.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, placement, scan stitching and scan port buffers under build/flow/ |
| `make cts` | the clock tree (flow/clock_tree.tcl) and hold repair at the fast corner alone |
| `make route`, `make final` | global and detailed routing, filler cells, the final database, SPEF and GDS |
| `make eco` | the ECO stage on the routed block (flow/eco.tcl): threshold-voltage swaps for setup, and where misses remain, repair at SS and at FF on extracted parasitics, a buffer part way along a wire still near the slew limit, and a new route |
| `make eco-trial` | outside the flow: the incremental route of runs/eco-4.rst (flow/eco_trial/) on the build's ECO hold-pass database; it fails on route-8's ECO, which does not converge |
| `make eco-swap`, `make eco-gds` | the swap stage (flow/eco_swap.tcl: drivers of pins that the new route left near the slew limit go to SLVT on the routed database, checked at FF), the finish and the GDS under the flow variant eco; then the wire ends of the database that the streamed GDS lacks are added to it (flow/gds_wires.py, flow/gds_stubs.py). The views, the sign-off run and the own checks read this final database and GDS |
| `make views` | the hand-off views under build/views/ (doc/integration.rst); `make views-copy` puts the abstract and the timing models into views/ |
| `make signoff` | the whole sign-off run on the final database and the project's own checks (`make own-checks`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | the sign-off run with the release bars (`--release`), which also plants the faults that need the clock tree or the routed block and compares its figures with runs/signoff.csv, and the own checks; the command refuses `--record` with `--release`, so `make signoff SIGNOFF_FLAGS=--record` comes first |
| `make abstract-check`, `make crossing-report` | the timing models against the block; doc/crossing_report.rst from the own checks' crossing tables |
| `make scan-check`, `make scan-shift` | the chain check and the scan shift simulation on the placed database |
| `make stage-times` | the elapsed time and peak memory of every flow stage |
| `make` | every stage, through the sign-off |
| `make picture` | doc/layout.png from the placed database, or from `PICTURE_ODB`; `PICTURE_PNG` names another file and `PICTURE_ROUTING=1` draws the signal routing |

`make ci` (`.ci/run` with an empty HOME) printed `ci: 42 passed, 0 failed` on a clean clone of 1ac8101, in 39 min at the lowest priority beside a flow build and the release run on the same machine.

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the macro models |
| tb/ | reference model package and the self-checking top-level testbench |
| tests/ | known-answer cases, the scan shift bench, the four-state reset bench and the deliberate faults |
| model/ | generator of the known-answer cases in tests/cases/ |
| constraints/ | one SDC per mode (func, shift) |
| flow/ | ORFS configuration and the floorplan, pin, macro, power-grid, region, scan, clock-tree, hold, routing and view scripts; flow/eco_trial/ holds the incremental ECO route of runs/eco-4.rst, outside the flow |
| scripts/ | own checks: floorplan, cells and M7 reserve, chains and scan shift, clock trees, crossing report, four-state reset check |
| signoff/ | sign-off configuration, locked limits and the pending list |
| views/ | the abstract LEF and the timing models at SS, TT and FF, as `make views` writes them |
| doc/ | specification, interface and integration notes, design review, verification notes |
| runs/ | table of runs, a record of each run that decided something, and runs/signoff.csv (written by `signoff run --record`) |
