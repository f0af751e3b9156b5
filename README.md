# frl_decoder

`frl_decoder` is the HDMI 2.1 FRL packet decoder and audio-packet trigger of a video protocol analyzer, one per monitored port. It deskews four 16-bit lanes, locks to the super-block framing, packs DSC video into a 256-word stream buffer, corrects data-island packets (BCH(32,24) header and four BCH(64,56) subpackets, all in one clk_div4 cycle) into a 64-packet buffer, matches audio packets against nine value/mask patterns and a four-stage sequencer, and drains both buffers through one 64-bit AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0625 GHz at the slow corner, with nine register-file macros.

![frl_decoder, routed](doc/layout.png)

The routed block after the ECO stage (route-3, the database of route-2 repaired by flow/eco.tcl of commit 0d58dd3): cells by threshold voltage (blue LVT, green RVT, red SLVT), the stream-buffer column, the channel and the packet-buffer column in grey from west to east, M7 supply straps in orange, and the three M7 bands kept free for the host buses hatched. doc/layout_routed.png adds the signal routing of M2 to M7. Both pictures are drawn by `make picture` (`PICTURE_ODB=build/flow/results/asap7/frl_decoder/eco/6_final.odb`, and `PICTURE_ROUTING=1` for the second).

## Status

Not signed off, and release 1.0 is not marked. The last whole sign-off run (`signoff run signoff/frl_decoder.toml`, both modes, SS, TT and FF) was on the ECO stage's block of route-3 (runs/route-3.rst): SIGNOFF OPEN with 27 checks passed, open on slack (setup at SS -13.1 ps on 2 endpoints from the input `cap_tready`, removal in shift -0.8 ps at TT) and electrical (slew over Liberty's 320 ps on 4 pins). Every hold check passed. Each open item is in signoff/pending with its figure.

Since route-3 the flow has been changed at the causes of those misses: a clock tree of SLVT cells (runs/cts-8.rst), a 10% slew and capacitance margin in every repair, buffers at the scan ports and at every macro clock pin in the flow itself, both resets held released in the shift SDC, global-route layer adjustments for the crowded M2 and M3, and an ECO stage that repairs setup by threshold-voltage swaps first, which keep every wire (runs/eco-1.rst). A register slice on `cap_tready` was built and withdrawn, because it moved the miss to the capture outputs (runs/place-7.rst). The RTL holds both latency limits by assertions in every bench run. A clean rebuild of commit 67f0faa (route-4, runs/route-4.rst) reached detailed routing: at its tree stage clk_core insertion read 305.5 ps at SS against the specification's 350, global routing had no overflow and met setup and hold on its own parasitics, and the router's first iteration ended with 19,946 violations (route-2: 26,167). Routing, the ECO stage, the views and the whole sign-off run of that rebuild are still to come, so the routed figures below are those of route-3.

The timing models do not reproduce the block within 5 ps at the ports (signoff/pending, abstract): OpenROAD's write_timing_model gives one clock-to-output arc per output and lumps each port's wire into one pin capacitance (doc/integration.rst gives the margins to use). Figures come from the runs named in the last column: the bench, coverage and mutant runs on the RTL of commit 67f0faa, the CI checks of that commit's placed database, route-3 (the routed hand-off, flow/eco.tcl of commit 0d58dd3 with the SDCs of commit 61064b3 for sign-off) and route-4 (the tree stage of commit 67f0faa).

| target | the specification's limit | measured | run |
|---|---|---|---|
| line rate (bench_line_gbps) | at least 42.67 Gb/s | 42.80 Gb/s | bench, workload |
| lost items (bench_lost_items) | 0 | 0 | bench, workload |
| island latency, last character to packet-buffer write | at most 24 clk_core cycles | 16 to 19 from the last group's arrival at every write (bound 22, allowing 2 for a packet that ends on lane 1), by an assertion in `packet_writer`; last character to `trig_out` at most 28 passes at the ports | RTL bench runs, all ten |
| trigger latency, corrected packet to `trig_out` | at most 16 clk_core cycles | 10 at every pulse, by an assertion in `trigger` | RTL bench runs, all ten |
| setup WNS, routed (func SS / TT / FF) | 0 | missed at SS: -13.1 ps (2 endpoints, `cap_tready` to `cap_tdata[28]`); TT and FF pass | route-3, sign-off |
| hold WNS, routed (func and shift, SS / TT / FF) | 0 | pass in both modes at every corner | route-3, sign-off |
| shift mode, routed (SS / TT / FF) | 0 | setup and hold pass; removal of `presetn` at `apb_rst_stage_1` missed by 0.8 ps at TT | route-3, sign-off |
| slew and capacitance | Liberty's limits | missed: 3 pins over 320 ps at SS (at most 326.7 ps), 1 at TT and FF (`core_rst_stage_1` SETN, 322.8 and 323.9 ps); route-2 had 151 | route-3, sign-off |
| skew within a domain (SS, routed) | at most 80 ps | clk_core 34.7, clk_div2 30.3, clk_div4 41.7, pclk 16.1 ps; 63.6 ps over all four trees on scan_clk | route-3, own clock report |
| skew at crossing flops (SS / FF, routed) | at most 80 ps | 22.5 / 19.0 ps to clk_div2, 32.2 / 25.0 ps to clk_div4 | route-3, crossing report |
| insertion delay at SS (func) | 350 ps clk_core, 420 ps divided; pclk and scan_clk none | route-3 routed: missed, clk_core 362.3 ps; clk_div2 369.5, clk_div4 375.7 ps. route-4 tree stage (SLVT tree, placement parasitics): clk_core 305.5, clk_div2 291.0, clk_div4 299.7 ps; pclk 302.7 ps | route-3, own clock report; route-4 |
| clock-pin slew at TT, routed | at most 60 ps | 34.4 ps on registers, 30.0 ps at macro pins (104.8 at a packet-buffer write clock in route-2, before the ECO's buffers) | route-3, own clock report |
| crossings among clk_core, clk_div2, clk_div4 | report every path (requirement 9) | 6,015 endpoints, no negative slack at SS or FF | route-3, crossing report |
| divider phase (requirement 9) | both dividers leave every reset in one phase to clk_core | 41 core releases a run, `trig_phase[0]` first changes 5 and `trig_phase[1]` 7 cycles after each; on the RTL in every bench run, and on the synthesized and final netlists from four starts each (8 of 8 pass) | bench `divider_phase`; route-3 sign-off gatesim |
| SLVT share | at most 25% of cells | 16.8% of 62,085 cells | route-3, own cell check |
| utilization, region density | 52% start, 60% per region | 53.7% at placement, 57.8% routed with taps and macros | CI placement, route-3 |
| routing | no violation, M7 bands free | 0 router violations, no open or short, 667,190 um of wire; no signal wire or strap in the bands | route-3, sign-off and own M7 check |
| DRC, LVS | pass | pass (0 markers judged; 21,076 in 14 rules that stock blocks break too) | route-3, sign-off |
| static IR drop | at most 3% per rail | 0.67% VDD, 0.68% VSS (4.75 mV) at 29.6 mW | route-3, sign-off |
| scan | eight balanced chains, full scan | 8 chains of 1,400 and 1,401 flops, 3 lockup latches; shift simulation passes on the routed netlist | route-3, own checks |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | mutants, RTL of 67f0faa |
| coverage | 90% of lines and of branches | pass (100% of lines, 99% of branches) | coverage, RTL of 67f0faa |
| logic checks of the final netlist | pass | equiv, rtl, structure, crossings and gatesim pass | route-3, sign-off |
| four-state reset check (own script) | no control output unknown after reset | none unknown in 7,061 samples (RTL) | xcheck |

The block has TRIG_PATTERNS = 9, the count that comes nearest the planned 50,000 cells: the first synthesis gave 47,415 cells at 8 patterns, and the current RTL gives 51,767 at 9 (4,856 of them buffers and ties). Routed, the block had 61,705 standard cells (9,317.8 um2 without taps and fill) in route-2 and 62,085 (9,347.3 um2) after the ECO, with 2,294 um2 of macros. The outline is 115.83 by 185.49 um (1.6:1), sized at 52% utilization from the first synthesis.

## Use

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run`): lock, design, bench, coverage and mutants through `signoff` and the four-state reset check, beside the flow through placement; then `signoff run --early` in both modes, the floorplan and chain checks and the faults that need at most the placed database, side by side |
| `make bench` | `signoff run signoff/frl_decoder.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, placement, scan stitching and scan port buffers under build/flow/ |
| `make cts` | the clock tree (flow/clock_tree.tcl) and hold repair at the fast corner alone |
| `make route`, `make final` | global and detailed routing, filler cells, the final database, SPEF and GDS |
| `make eco` | the ECO stage on the routed block (flow/eco.tcl): threshold-voltage swaps for setup, and where misses remain, repair at SS and at FF on extracted parasitics and a new route; final database and GDS under the flow variant eco, which the views, the sign-off run and the own checks read |
| `make views` | the hand-off views under build/views/ (doc/integration.rst); `make views-copy` puts the abstract and the timing models into views/ |
| `make signoff` | the whole sign-off run on the final database, the faults that need the clock tree or the routed block, and the project's own checks (`make own-checks`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make release` | the sign-off run with the release bars (`--release --record`) and the own checks |
| `make abstract-check`, `make crossing-report` | the timing models against the block; doc/crossing_report.rst from the own checks' crossing tables |
| `make scan-check`, `make scan-shift` | the chain check and the scan shift simulation on the placed database |
| `make stage-times` | the elapsed time and peak memory of every flow stage |
| `make` | every stage, through the sign-off |
| `make picture` | doc/layout.png from the placed database, or from `PICTURE_ODB`; `PICTURE_PNG` names another file and `PICTURE_ROUTING=1` draws the signal routing |

`make ci` took 1,673 s on a clean clone of 9ed3c75 and 2,528 s on one of 67f0faa (40 passed, 0 failed), each with a clean flow build running beside it on the same machine.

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
