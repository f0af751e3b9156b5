# frl_decoder

`frl_decoder` is the HDMI 2.1 FRL packet decoder and audio-packet trigger of a video protocol analyzer, one per monitored port. It deskews four 16-bit lanes, locks to the super-block framing, packs DSC video into a 256-word stream buffer, corrects data-island packets (BCH(32,24) header and four BCH(64,56) subpackets, all in one clk_div4 cycle) into a 64-packet buffer, matches audio packets against nine value/mask patterns and a four-stage sequencer, and drains both buffers through one 64-bit AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0625 GHz at the slow corner, with nine register-file macros.

![frl_decoder, routed](doc/layout.png)

The routed block after the ECO stage (route-5, built with the flow of commit 23827f4; views and sign-off from commit ae748a5): cells by threshold voltage (blue LVT, green RVT, red SLVT), the stream-buffer column, the channel and the packet-buffer column in grey from west to east, M7 supply straps in orange, and the three M7 bands kept free for the host buses hatched. doc/layout_routed.png adds the signal routing of M2 to M7. Both pictures are drawn by `make picture` (`PICTURE_ODB=build/flow/results/asap7/frl_decoder/eco/6_final.odb`, and `PICTURE_ROUTING=1` for the second).

## Status

Not signed off, and release 1.0 is not marked. The block was built to its final database by one make from an empty build folder (route-4's clean checkout of 67f0faa through the tree stage, carried on as route-5 from a clean checkout of 23827f4 with the same flow inputs, every stage hash equal; runs/route-5.rst), 4 h 13 min on 12 threads. `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of ae748a5 gave:

    SIGNOFF FAIL frl_decoder (not signed off): 25 passed; failed: routing, drc, lvs; open: electrical; not applicable: lock, frozen, antenna, levels, record

- Timing is met: setup and hold pass in both modes at SS, TT and FF, and so do clocks, power, IR drop, the logic checks, gatesim, rebuilt views and the faults. The own checks pass, among them clk_core insertion (301.0 ps at SS against 350) and the timing models, which now agree with the block within 5 ps at every port at every corner.
- routing, drc and lvs fail on the ECO stage's database and GDS: the ECO's route pass extracts parasitics before it writes its database, and the extraction drops the router's patches (11,719 Min_Area markers on M2, 14,977 V1.M2.EN.2 in the deck's windows). The flow's own routed GDS of the same build passed drc. lvs also finds 10 wire ends of the database missing from the GDS's routing (KLayout ends a DEF path at its last point, OpenDB each segment at its own; the cells' pin metal covers them).
- electrical: one pin over Liberty's 320 ps slew, `u_clock_reset/wire1678/A` at 338.1 ps at SS, at the end of a 165 um wire from the strongest buffer.

Each of these is in signoff/pending with its cause and fix. With those rows, the whole run of the command on the same database at commit c57a71f gave `SIGNOFF OPEN frl_decoder (not signed off): 26 passed; open: routing, drc, lvs, electrical` (runs/route-5.rst), and .ci/run on a clean clone of c57a71f printed `ci: 40 passed, 0 failed`. The fixes need the ECO stage or placement to run again, which did not fit in the time left after this build: write the database before extracting, place the port buffers at their pins (they stood up to 242 um away, runs/place-8.rst), buffer part way along a wire that still misses slew, and add the missing wire ends to the GDS.

| target | the specification's limit | measured | run |
|---|---|---|---|
| line rate (bench_line_gbps) | at least 42.67 Gb/s | 42.80 Gb/s | bench, workload (route-5 sign-off) |
| lost items (bench_lost_items) | 0 | 0 | bench, workload |
| island latency, last character to packet-buffer write | at most 24 clk_core cycles | 16 to 19 from the last group's arrival at every write (bound 22, allowing 2 for a packet that ends on lane 1), by an assertion in `packet_writer`; last character to `trig_out` at most 28 passes at the ports | RTL bench runs, all ten |
| trigger latency, corrected packet to `trig_out` | at most 16 clk_core cycles | 10 at every pulse, by an assertion in `trigger` | RTL bench runs, all ten |
| setup WNS, routed (func SS / TT / FF) | 0 | pass: +15.4 / +123.4 / +161.5 ps | route-5, sign-off |
| hold WNS, routed (func SS / TT / FF) | 0 | pass: +18.5 / +10.9 / +4.1 ps | route-5, sign-off |
| shift mode, routed (SS / TT / FF) | 0 | pass: setup +4,416 / +4,496 / +4,542 ps, hold +15.9 / +10.9 / +4.1 ps, recovery and removal met | route-5, sign-off |
| slew and capacitance | Liberty's limits | missed: 1 pin over 320 ps (`u_clock_reset/wire1678/A`, 338.1 / 336.2 / 337.1 ps at SS / TT / FF); route-3 had 4, route-2 151 | route-5, sign-off |
| skew within a domain (SS, routed) | at most 80 ps | clk_core 52.1, clk_div2 29.0, clk_div4 47.0, pclk 12.5 ps; 57.3 ps over all four trees on scan_clk | route-5, own clock report |
| skew at crossing flops (SS / FF, routed) | at most 80 ps | 23.2 / 23.3 ps to clk_div2, 30.6 / 28.2 ps to clk_div4 | route-5, crossing report |
| insertion delay at SS (func) | 350 ps clk_core, 420 ps divided; pclk and scan_clk none | pass: clk_core 301.0 ps, clk_div2 298.3, clk_div4 306.2 ps; pclk 293.8 ps (project target 320) | route-5, own clock report |
| clock-pin slew at TT, routed | at most 60 ps | 43.6 ps at `u_clock_reset/apb_rst_stage_2` (pclk), 27.5 to 32.8 ps on the core trees | route-5, own clock report and sign-off clocks |
| crossings among clk_core, clk_div2, clk_div4 | report every path (requirement 9) | 6,015 endpoints, no negative slack at SS or FF (doc/crossing_report.rst) | route-5, crossing report |
| divider phase (requirement 9) | both dividers leave every reset in one phase to clk_core | 41 core releases a run, `trig_phase[0]` first changes 5 and `trig_phase[1]` 7 cycles after each; on the RTL in every bench run, and on the synthesized and final netlists from four starts each (8 of 8 pass) | bench `divider_phase`; route-5 sign-off gatesim |
| SLVT share | at most 25% of cells | 21.4% of 61,527 cells | route-5, own cell check |
| utilization, region density | 52% start, 60% per region | 57.7% routed with taps and macros; regions 31.6% to 55.5% | route-5, sign-off and own floorplan check |
| routing | no violation, M7 bands free | missed: rule markers on the ECO stage's wires (patches dropped, above); no open, 661,523 um of wire; no signal wire or strap in the M7 bands | route-5, sign-off and own M7 check |
| DRC, LVS | pass | missed on the ECO stage's GDS (above); the flow's own routed GDS passed drc | route-5, sign-off |
| static IR drop | at most 3% per rail | 0.69% VDD, 0.76% VSS (5.3 mV) at 30.5 mW | route-5, sign-off |
| scan | eight balanced chains, full scan | 8 chains of 1,400 and 1,401 flops, 3 lockup latches; shift simulation passes on the routed netlist | route-5, own checks |
| timing models against the block | within a few ps at every port | 434 port figures at SS, TT and FF, none over 5 ps | route-5, own abstract check |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | route-5 sign-off, RTL of ae748a5 |
| coverage | 90% of lines and of branches | pass (100% of lines, 99% of branches) | route-5 sign-off |
| logic checks of the final netlist | pass | equiv, rtl, structure, crossings and gatesim pass | route-5, sign-off |
| four-state reset check (own script) | no control output unknown after reset | none unknown in 7,061 samples (RTL) | route-5, own checks |

The block has TRIG_PATTERNS = 9, the count that comes nearest the planned 50,000 cells: the first synthesis gave 47,415 cells at 8 patterns, and the current RTL gives 51,785 at 9. Routed after the ECO, route-5 has 61,527 standard cells (9,327.4 um2) with 2,294 um2 of macros. The outline is 115.83 by 185.49 um (1.6:1), sized at 52% utilization from the first synthesis.

Weaknesses known and not yet mended: the port buffers far from their pins (runs/place-8.rst); the ECO stage routes the whole block again when any net changes (76 min); the island-latency assertion bounds the lane-1 wait rather than measuring it; the crossing report keeps only the worst path into each endpoint; the timing models' inputs are exact only for the specification's BUFx4 driver (up to 9 ps off with BUFx2 or BUFx12, doc/integration.rst).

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
| `make eco-swap`, `make eco-gds` | the swap stage (flow/eco_swap.tcl: drivers of pins that the new route left near the slew limit go to SLVT on the routed database, checked at FF), the finish and the GDS under the flow variant eco; then the wire ends of the database that the streamed GDS lacks are added to it (flow/gds_wires.py, flow/gds_stubs.py). The views, the sign-off run and the own checks read this final database and GDS |
| `make views` | the hand-off views under build/views/ (doc/integration.rst); `make views-copy` puts the abstract and the timing models into views/ |
| `make signoff` | the whole sign-off run on the final database and the project's own checks (`make own-checks`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | the sign-off run with the release bars (`--release`), which also plants the faults that need the clock tree or the routed block and compares its figures with runs/signoff.csv, and the own checks; the command refuses `--record` with `--release`, so `make signoff SIGNOFF_FLAGS=--record` comes first |
| `make abstract-check`, `make crossing-report` | the timing models against the block; doc/crossing_report.rst from the own checks' crossing tables |
| `make scan-check`, `make scan-shift` | the chain check and the scan shift simulation on the placed database |
| `make stage-times` | the elapsed time and peak memory of every flow stage |
| `make` | every stage, through the sign-off |
| `make picture` | doc/layout.png from the placed database, or from `PICTURE_ODB`; `PICTURE_PNG` names another file and `PICTURE_ROUTING=1` draws the signal routing |

`make ci` took 1,640 s on a clean clone of ae748a5 and 1,633 s on one of c57a71f (40 passed, 0 failed), each with a whole sign-off run beside it on the same machine.

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the macro models |
| tb/ | reference model package and the self-checking top-level testbench |
| tests/ | known-answer cases, the scan shift bench, the four-state reset bench and the deliberate faults |
| model/ | generator of the known-answer cases in tests/cases/ |
| constraints/ | one SDC per mode (func, shift) |
| flow/ | ORFS configuration and the floorplan, pin, macro, power-grid, region, scan, clock-tree, hold, routing and view scripts |
| scripts/ | own checks: floorplan, cells and M7 reserve, chains and scan shift, clock trees, crossing report, four-state reset check |
| signoff/ | sign-off configuration, locked limits and the pending list |
| views/ | the abstract LEF and the timing models at SS, TT and FF, as `make views` writes them |
| doc/ | specification, interface and integration notes, design review, verification notes |
| runs/ | table of runs, a record of each run that decided something, and runs/signoff.csv (written by `signoff run --record`) |
