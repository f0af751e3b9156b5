# frl_decoder

`frl_decoder` is the HDMI 2.1 FRL packet decoder and audio-packet trigger of a video protocol analyzer, one per monitored port. It deskews four 16-bit lanes, locks to the super-block framing, packs DSC video into a 256-word stream buffer, corrects data-island packets (BCH(32,24) header and four BCH(64,56) subpackets, all in one clk_div4 cycle) into a 64-packet buffer, matches audio packets against nine value/mask patterns and a four-stage sequencer, and drains both buffers through one 64-bit AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0625 GHz at the slow corner, with nine register-file macros.

![frl_decoder, routed](doc/layout.png)

The routed block after the ECO and swap stages (route-13, one make of commit e19b6d7): cells by threshold voltage (blue LVT, green RVT, red SLVT), the two register-file columns in grey on the east side, M7 supply straps in orange, and the three M7 bands kept free for the host buses hatched. doc/layout_routed.png adds the signal routing of M2 to M7. Both pictures are drawn by `make picture` (`PICTURE_ODB=build/flow/results/asap7/frl_decoder/eco/6_final.odb`, and `PICTURE_ROUTING=1` with `PICTURE_PNG=doc/layout_routed.png` for the second).

## Status

Release 1.2 (the Audio Metadata match, ``SEQ_CTRL[4]`` METADATA, as a metal-only ECO on release 1.1) is built but not yet signed off: its record and release runs were not made. make rebuilt release 1.1's base from an empty build folder with a digest equal to release 1.1's (route-15), and the ECO (eco/eco1/, flow variant eco1) uses 8 spares of groups 13, 23 and 28, adds, moves, removes and resizes no cell, and routes only its 23 touched nets on M2 to M4 in a scratch session with every other net held as special wiring (runs/eco1.rst). A trial sign-off of eco1 on route-13's build passed 29 checks, equiv, frozen, routing, drc, gatesim and the bench with the new ``metadata`` test among them (setup at SS +0.65 ps, hold in shift at FF +2.4 ps), and failed only on rebuilt, record and a goal since mended; every own check passed on eco1. Open: the record and release runs of both configurations on the final commit (signoff/pending), so release 1.2 has no row in the release table yet.

Release 1.1 is signed off. It adds 40 spare groups (570 cells, doc/specification.rst), moves the scan_out buffers to their pins and the capture registers to their loads, and commits a placement digest of the hand-off database (release/frl_decoder-1.1.placement.tsv.gz).

`make signoff` on a clean checkout of e19b6d7, with build/ a link to an empty cache folder, built every stage in one make to the ECO's GDS in 2 h 08 min on 12 threads (route-13, runs/route-13.rst). With route-13's views and digest committed (168a4de), `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 168a4de found every stage `inputs unchanged` and gave

    SIGNOFF PASS frl_decoder: 30 passed; not applicable: frozen, antenna, levels, record

with every own check passing, the spare check, the port-slew check and the scan_en check among them, and signoff/pending empty. runs/signoff.csv is from that run. `make release` on a clean checkout of 01c4e37 with the same build gave `SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels`, with 21 of 21 faults caught and every own check passing. Release 1.1 is commit 01c4e37.

route-13 closed the two items that route-12 left open:
- Hold in scan shift at FF (route-11 -6.1 ps, route-12 -2.8 ps, route-13 +2.5 ps). The port budgets count from the register that `at_mean_arrival` finds nearest the mean clock arrival when the SDC is read, and the flow's repair sessions read their SDC before any parasitics, so on route-13's flow database they took a register 13.1 ps later than the mean (tests/trials/reference_pin.tcl). Every repair session now reads its SDC after the wires are estimated or extracted, and the route stage repairs hold in scan shift at FF before detailed routing.
- The `scan_en` port drove three repeaters in series. The tree stage's fast-corner pass now delays the short SE pins on nets of their own, and every hold pass keeps the tree's inner nets from the repair (flow/scan_enable.tcl). `make scan-en-check` is one of the own checks and passes (one repeater at the port, at most 23 deep, worst slew 217.8 ps at SS).

Open:
- When the ECO's edit passes add or resize cells, its route pass still routes every signal net again. In route-13 four buffers part way along one 90 um net cost a new route of 41 min, and the worst hold in shift at FF went from 12.5 ps in the ECO's shift pass, before the new route, to 2.5 ps at sign-off (`scan_in[6]`). The incremental routes tried did not close: runs/eco-2.rst stopped with DRT-1231, runs/eco-4.rst (kept wires as fixed shapes, `make eco-trial`) failed sign-off's corner and end-of-line rules, and runs/eco-5.rst (`make eco-retry`) started the router's own incremental route again after each DRT-1231, as the tool notes advise. On route-10's block with 15 hold buffers added, each of three rounds stopped on one more untouched pin, 336 violations on kept clock wires stayed from the second iteration on, and each round took as long as a full route (24 to 41 min on 8 threads). The scripts stand outside the flow in flow/eco_trial/.
- Setup at SS is met by 0.6 ps and hold in shift at FF by 2.5 ps (route-13), thinner than route-10's +17.9 and +5.4 ps.

| target | the specification's limit | measured | run |
|---|---|---|---|
| line rate (bench_line_gbps) | at least 42.67 Gb/s | 42.80 Gb/s | bench, workload (route-13 sign-off) |
| lost items (bench_lost_items) | 0 | 0 | bench, workload |
| island latency, last character to packet-buffer write | at most 24 clk_core cycles | 16 to 19 from the last group's arrival at every write (bound 22, allowing 2 for a packet that ends on lane 1), by an assertion in `packet_writer`; last character to `trig_out` at most 28 fails at the ports for a packet that ends on lane 1 while lanes 2 and 3 hold back its group's padding (30 to 36 cycles at a hold of 7 to 13, bench `lane1_latency`, in signoff/pending) | RTL bench runs, all ten; `lane1_latency` |
| trigger latency, corrected packet to `trig_out` | at most 16 clk_core cycles | 10 at every pulse, by an assertion in `trigger` | RTL bench runs, all ten |
| setup WNS, routed (func SS / TT / FF) | 0 | pass: +0.6 / +164.0 / +234.4 ps | route-13, sign-off |
| hold WNS, routed (func SS / TT / FF) | 0 | pass: +27.9 / +17.0 / +5.5 ps | route-13, sign-off |
| shift mode, routed (SS / TT / FF) | 0 | pass: hold +5.5 / +4.3 / +2.5 ps (from `scan_in[6]`); setup +4,433 / +4,506 / +4,550 ps; recovery and removal met | route-13, sign-off |
| slew and capacitance | Liberty's limits | pass at every cell pin in both modes at SS, TT and FF, worst slew 284.7 ps at SS (limit 320); every output port at most 46.6 ps at SS, 33.7 at TT, 26.4 at FF, against Liberty's 320 ps (own port-slew check; route-10's `scan_out[5]` read 370.0 ps) | route-13, sign-off electrical and own port-slew check |
| skew within a domain (SS, routed) | at most 80 ps | clk_core 57.9, clk_div2 22.5, clk_div4 53.4, pclk 21.6 ps; 58.1 ps over all four trees on scan_clk | route-13, own clock report |
| skew at crossing flops (SS / FF, routed) | at most 80 ps | 25.9 / 27.9 ps to clk_div2, 32.3 / 27.0 ps to clk_div4 | route-13, own clock report |
| insertion delay at SS (func) | 350 ps clk_core, 420 ps divided; pclk and scan_clk none | pass: clk_core 312.6 ps, clk_div2 291.2, clk_div4 307.9 ps | route-13, own clock report |
| clock-pin slew at TT, routed | at most 60 ps | 52.4 ps at `u_clock_reset/apb_rst_stage_2` (pclk), 31.7 to 37.3 ps on the core trees | route-13, own clock report and sign-off clocks |
| crossings among clk_core, clk_div2, clk_div4 | report every path (requirement 9) | 6,015 endpoints at SS and FF (doc/crossing_report.rst) | route-13, own crossing report |
| divider phase (requirement 9) | both dividers leave every reset in one phase to clk_core | 41 core releases a run, `trig_phase[0]` first changes 5 and `trig_phase[1]` 7 cycles after each; on the RTL in every bench run, and on the synthesized and final netlists from four starts each (8 of 8 pass) | bench `divider_phase`; route-13 sign-off gatesim |
| SLVT share | at most 25% of cells | 21.0% of 62,835 cells (spares included) | route-13, own cell check |
| utilization, region density | 52% start, 60% per region | 58.2% routed with taps, macros and spares (57.9% without the spares' 65.2 um2); regions 31.2% to 55.7% | route-13, own floorplan check |
| routing | no violation, M7 bands free | pass: 0 router violations, no open, 620,250 um of wire; no signal wire or strap in the M7 bands | route-13, sign-off routing and own M7 check |
| DRC, LVS | pass (ASAP7: no class of error beyond a stock block's) | pass: 0 judged markers (21,046 in rules that stock blocks break too); lvs traces metal and vias to the cells' pins (the kit has no LVS deck); the spares are no finding | route-13, sign-off |
| static IR drop | at most 3% per rail | 0.66% (VSS; VDD 0.65%) at 30.19 mW | route-13, sign-off |
| scan | eight balanced chains, full scan | 8 chains of 1,400 and 1,401 flops, 3 lockup latches; shift simulation passes on the routed netlist; 40 spare flops and 10 spare latches outside the chains, as the map lists; `scan_en` drives one repeater at the port, at most 23 deep, worst slew 217.8 ps at SS | route-13, own checks |
| timing models against the block | within a few ps at every port | 434 port figures at SS, TT and FF, none over 5 ps | route-13, own abstract check |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | route-13 sign-off |
| coverage | 90% of lines and of branches | pass (100% of lines, 99% of branches) | route-13 sign-off |
| logic checks of the final netlist | pass | equiv, rtl, structure (spare latches listed), crossings and gatesim pass | route-13, sign-off |
| four-state reset check (own script) | no control output unknown after reset | none unknown (RTL) | route-13, own checks |

The block has TRIG_PATTERNS = 9, the count that comes nearest the planned 50,000 cells: the first synthesis gave 47,415 cells at 8 patterns, and the current RTL gives 51,785 at 9. Routed after the ECO, route-13 has 62,835 standard cells (9,413.9 um2), of which 570 are spares (65.2 um2), so 62,265 without them, with 2,294 um2 of macros. The outline is 115.83 by 185.49 um (1.6:1), sized at 52% utilization from the first synthesis.

Weaknesses known and not yet mended:
- Setup at SS is met by 0.6 ps (`u_apb_regs/reg_addr[3]` to `u_trigger/pattern_word[0][31]`) and hold in scan shift at FF by 2.5 ps (`scan_in[6]`), on route-13. The ECO's new route of every signal net took 10 ps from the worst hold in shift (above), and a rebuild at another thread count routes differently, so a later build can miss either by a few ps.
- The spare groups hold 0.8% of the standard-cell area, below the plan's 1.5%, since ASAP7's gates are small and the mix is fixed. On a trial placement 221 of 53,639 cells stood more than 15 um from a group (at most 20.6 um), nearly all beside the packet column, where the grid has no column.
- Release 1.2's slack table (runs/eco1.rst) has functional-mode figures only: in scan shift the clk_div4 registers stand behind a clock gate whose test enable is held at 1, which OpenSTA does not pass. flow/timing_model.tcl (frozen with release 1.1's flow) still leaves `spare_*` clock pins out of the models' insertion figures, the used METADATA flop among them; its leaf's other 12 sinks set the same figure.
- The ECO's scratch router does not check corner spacing against the held wiring; a rule-check round with obstructions (eco/eco1/route_rounds.sh) mends it, and an obstruction on a pin's access cannot be routed.
- The ten farthest loads of the `u_capture_drain` flops are now control flops that reach both ends of the column by design (57 to 93 um, `stream_next[7]`, `read_macro[4]`, the `beat_macro` selects); the capture registers stand within 30.5 um of their functional loads (runs/place-9.rst, runs/route-11.rst). `make capture-report` on route-13's hand-off database gave the same ten nets, 57.3 to 93.4 um.
- The island-latency assertion bounds the lane-1 wait rather than measuring it; the crossing report keeps only the worst path into each endpoint; the timing models' inputs are exact only for the specification's BUFx4 driver (up to 9 ps off with BUFx2 or BUFx12, doc/integration.rst). The duplicates tool still finds the verdict procedure and database opening at the head of each check script (scripts/), each with its own names and, in two, its own format; the library list of flow/views.tcl in scripts/check_abstract.tcl and the chain tracing of flow/scan_stitch.tcl in scripts/check_scan.tcl, which the checks keep as their own so as not to share code with what they check; and lines of the same shape in flow/macros.tcl and flow/regions.tcl, flow/cts.mk and flow/place.mk, and the heads of flow/hold_fast.tcl, flow/grt_repair.tcl and flow/report_cts.tcl, left so because a change there redoes every stage from the floorplan or the clock tree on. Release 1.1 adds lines of the same shape in flow/spares.tcl and flow/regions.tcl (both placement inputs), the heads of scripts/check_port_slew.tcl and scripts/check_scan_en.tcl like those of the other checks. Release 1.1 also adds flow/scan_enable.tcl, which the tree, route and ECO hold passes share.

## Releases

A release is named by its commit in this table; the repository carries no tags.

| release | commit | build | sign-off run | release run | verdict |
|---|---|---|---|---|---|
| 1.0 | 1ac8101 | route-8: one make of bb3b015 from an empty build folder (runs/route-8.rst) | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of bb3b015 | `make release` on a checkout of 1ac8101, route-8's build | `SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels` |
| none | 73f372b | route-10: one make of ea38273 from an empty build folder (runs/route-10.rst) | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of aac1d18 | `make release` on a clean checkout of 10ebb9f, route-10's build | `SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels`; main after 1ac8101 carries these figures, which no release names |
| 1.1 | 01c4e37 | route-13: one make of e19b6d7 from an empty build folder (runs/route-13.rst) | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 168a4de | `make release` on a clean checkout of 01c4e37, route-13's build | `SIGNOFF PASS frl_decoder: 31 passed; not applicable: frozen, antenna, levels` (21 of 21 faults, the release's `spares_moved`, `spares_removed` and `digest_moved_filler` among them); digest release/frl_decoder-1.1.placement.tsv.gz |

## Use

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run`): lock, design, bench, coverage and mutants through `signoff` and the four-state reset check, beside the flow through placement; then `signoff run --early` in both modes, the floorplan and chain checks and the faults that need at most the placed database, side by side |
| `make bench` | `signoff run signoff/frl_decoder.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, placement, scan stitching and scan port buffers under build/flow/ |
| `make cts` | the clock tree (flow/clock_tree.tcl) and hold repair at the fast corner alone, with the short SE pins delayed on nets of their own and the `scan_en` tree kept from the repair (flow/hold_fast.tcl, flow/scan_enable.tcl) |
| `make route`, `make final` | global routing, then slew at SS (35% margin), hold at FF alone and hold in scan shift at FF (constraints/shift.sdc) repaired on the global route (flow/grt_repair.tcl), detailed routing, filler cells, the final database, SPEF and GDS |
| `make eco` | the ECO stage on the routed block (flow/eco.tcl): threshold-voltage swaps for setup, which keep their wires, and where misses remain, repair at SS and at FF on extracted parasitics, a buffer part way along a wire still near the slew limit, and then a new route of every signal net; with swaps alone the flow's routing is kept |
| `make eco-trial`, `make eco-retry` | outside the flow, on the build's ECO hold-pass database: the incremental route of runs/eco-4.rst (kept wires as fixed shapes), which fails on route-8's ECO, and that of runs/eco-5.rst (the router's own incremental route, started again after each DRT-1231) (flow/eco_trial/) |
| `make eco-swap`, `make eco-gds` | the swap stage (flow/eco_swap.tcl: drivers of pins that the new route left near the slew limit go to SLVT on the routed database, checked at FF), the finish and the GDS under the flow variant eco; then the wire ends of the database that the streamed GDS lacks are added to it (flow/gds_wires.py, flow/gds_stubs.py). The ECO and swap stages share the list of nets without wires and the slew report parsing (flow/eco_common.tcl), and flow/gds_wires.py shares the walk over a wire's shapes (flow/wire_shapes.py); the ECO trial's scripts (flow/eco_trial/) read both. The views, the sign-off run and the own checks read this final database and GDS |
| `make views` | the hand-off views under build/views/ (doc/integration.rst); `make views-copy` puts the abstract and the timing models into views/ |
| `make eco1-src`, `make eco1-synth`, `make bench-eco1` | release 1.2's patched copy of rtl/, tb/, tests/, model/ and design.json (eco/eco1/eco1.patch) under build/eco1/src, its synthesis, and its bench through `signoff` |
| `make eco1`, `make eco1-views`, `make eco1-slack` | release 1.1's base rebuilt and compared with its digest, then the metal-only ECO (eco/eco1/edit.tcl, route_rounds.sh, route.py, splice.py, check_route.tcl) as flow variant eco1, its views in build/eco1/views/, and the slack table of the touched nets before and after it |
| `make own-checks-eco1` | the own checks on the eco1 database, with the ECO's table of used spares (eco/eco1/used_spares.tsv) and the chain file written from the database (scripts/write_scan_chains.tcl) |
| `make signoff` | the whole sign-off run on the final database and the project's own checks (`make own-checks`), then the same for release 1.2 (signoff/frl_decoder_eco1.toml, `make own-checks-eco1`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | the sign-off run with the release bars (`--release`), which also plants the faults that need the clock tree or the routed block and compares its figures with runs/signoff.csv, and the own checks; the command refuses `--record` with `--release`, so `make signoff SIGNOFF_FLAGS=--record` comes first |
| `make digest`, `make digest-copy`, `make digest-check` | the placement digest of the hand-off database and GDS in build/digest/: every instance with its master, place, orientation and status, taps and fill included, and a hash of the GDS base layers (scripts/placement_digest.tcl); its copy into release/ as frl_decoder-$(RELEASE).placement.tsv.gz (`RELEASE=1.1`); the compare of the hand-off database and GDS with that committed digest (scripts/compare_digest.tcl), which fails on any instance added, removed, moved, re-mastered, re-oriented or of another placement status, and on any difference of the die, the core or a base layer |
| `make spare-check` | the spare cells of the tree, routed and hand-off databases against the committed map flow/spare_map.tsv (scripts/check_spares.tcl): every spare of the map where the map puts it, of its master and orientation, fixed, every input on its group's tie net and every output open, no other `spare_*` cell, 40 groups of the mix; the map of the build must equal the committed one |
| `make port-slew-check`, `make scan-en-check` | the slew at every output port against Liberty's 320 ps at SS, TT and FF in both modes (scripts/check_port_slew.tcl); the `scan_en` tree's repeaters in series at the port, its depth to every SE pin and its worst slew at SS (scripts/check_scan_en.tcl) |
| `make capture-report` | the output nets of the `u_capture_drain` registers by distance to their farthest load (scripts/report_capture.tcl), on the placed database or `CAPTURE_ODB` |
| `make abstract-check`, `make crossing-report` | the timing models against the block; doc/crossing_report.rst from the own checks' crossing tables |
| `make scan-check`, `make scan-shift` | the chain check and the scan shift simulation on the placed database |
| `make stage-times` | the elapsed time and peak memory of every flow stage |
| `make` | every stage, through the sign-off |
| `make picture` | doc/layout.png from the placed database, or from `PICTURE_ODB`; `PICTURE_PNG` names another file and `PICTURE_ROUTING=1` draws the signal routing |

`make ci` (`.ci/run` with an empty HOME) printed `ci: 48 passed, 0 failed` on a clean clone of 062b2ef, with release 1.2's patched bench among its parts (16 of 16 items).

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the macro models |
| tb/ | reference model package and the self-checking top-level testbench |
| tests/ | known-answer cases, the scan shift bench, the four-state reset bench and the deliberate faults |
| model/ | generator of the known-answer cases in tests/cases/ |
| constraints/ | one SDC per mode (func, shift) |
| flow/ | ORFS configuration and the floorplan, pin, macro, power-grid, region, scan, clock-tree, hold, routing and view scripts; flow/eco_trial/ holds the incremental ECO routes of runs/eco-4.rst and runs/eco-5.rst, outside the flow |
| scripts/ | own checks: floorplan, cells and M7 reserve, chains and scan shift, clock trees, crossing report, four-state reset check, spare cells, output-port slew and the `scan_en` tree; the placement digest and its compare |
| signoff/ | sign-off configuration, locked limits and the pending list |
| release/ | the placement digest of each release's hand-off database, written by `make digest` |
| views/ | the abstract LEF and the timing models at SS, TT and FF, as `make views` writes them |
| doc/ | specification, interface and integration notes, design review, verification notes |
| runs/ | table of runs, a record of each run that decided something, and runs/signoff.csv (written by `signoff run --record`) |
