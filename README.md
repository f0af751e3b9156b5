# frl_decoder

`frl_decoder` is the HDMI 2.1 FRL packet decoder and audio-packet trigger of a video protocol analyzer, one per monitored port. It deskews four 16-bit lanes, locks to the super-block framing, packs DSC video into a 256-word stream buffer, corrects data-island packets (BCH(32,24) header and four BCH(64,56) subpackets, all in one clk_div4 cycle) into a 64-packet buffer, matches audio packets against nine value/mask patterns and a four-stage sequencer, and drains both buffers through one 64-bit AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0625 GHz at the slow corner, with nine register-file macros.

![frl_decoder, routed](doc/layout.png)

The routed block (route-2, clock-tree database of flow commit 82972f3): cells by threshold voltage (blue LVT, green RVT, red SLVT), the stream-buffer column, the channel and the packet-buffer column in grey from west to east, M7 supply straps in orange, and the three M7 bands kept free for the host buses hatched. doc/layout_routed.png adds the signal routing of M2 to M7. Both pictures are drawn by `make picture` (`PICTURE_ODB=build/flow/results/asap7/frl_decoder/base/6_final.odb`, and `PICTURE_ROUTING=1` for the second).

## Status

Not signed off. The RTL is frozen (doc/specification.rst, RTL freeze). The block is routed with no router violation and streamed to GDS (runs/route-2.rst), and a whole sign-off run on it (`signoff run signoff/frl_decoder.toml`, both modes, SS, TT and FF) ended with misses in three checks: slack (setup at SS -56.3 ps, hold in shift -70.1 ps from the scan inputs, hold in func at FF -3.8 ps, removal in shift -2.4 ps), electrical (slew over 320 ps on 151 pins at SS, and no buffer at the scan ports) and sdc (the shift SDC's tree trace met the tree builder's dummy loads; fixed since, and a run of sdc and exceptions on the same database passed). Every other check passed its items: placement, macros, grid, antenna, routing, drc, lvs, power, ir, corners, parasitics, clocks, constrained, exceptions, equiv, rtl, structure, crossings, gatesim, bench, coverage, mutants, size, goals and faults (12 of 12). Each miss stands in signoff/pending with its figure. The ECO stage (flow/eco.tcl, `make eco`) that repairs them is written and its edit passes have run; its routed result is not yet signed off, so `make signoff` still reads the flow's final database. Figures come from the runs named in the last column: the bench, coverage and mutant runs on RTL commit 72495aa, the CI checks on the placed database, cts-8 on flow commit 82972f3, and route-2 (that database routed, with the SDCs of commit 06ff7e1 for sign-off and the own checks of commit e2f855b).

| target | the specification's limit | measured | run |
|---|---|---|---|
| line rate (bench_line_gbps) | at least 42.67 Gb/s | 42.80 Gb/s | bench, workload |
| lost items (bench_lost_items) | 0 | 0 | bench, workload |
| island latency, last character to packet-buffer write | at most 24 clk_core cycles | write edge not seen at the ports; last character to `trig_out` at most 28 (16 to 22 by the pipeline, plus 10) passes | bench, latency |
| trigger latency, corrected packet to `trig_out` | at most 16 clk_core cycles | 10 by the pipeline | bench, latency and trigger |
| setup WNS, routed (func SS / TT / FF) | 0 | missed at SS: -56.3 ps (23 endpoints, `reg_addr[3]` to `pattern_word[0][13]`) and -9.3 ps on `trig_phase[0]`; +98.7 / +162.6 ps | route-2, sign-off |
| hold WNS, routed (func SS / TT / FF) | 0 | +14.1 / +2.2 / missed at FF: -3.8 ps (7 endpoints) | route-2, sign-off |
| shift mode, routed (SS / TT / FF) | 0 | setup +4.48 ns or more; hold missed: -70.1 / -56.6 / -47.7 ps from `scan_in[0]`; removal of `presetn` -2.4 ps at TT | route-2, sign-off |
| slew and capacitance | Liberty's limits | missed: 151 pins over 320 ps at SS, 10 at TT and FF | route-2, sign-off |
| skew within a domain (SS, routed) | at most 80 ps | clk_core 32.8, clk_div2 29.5, clk_div4 48.6, pclk 14.6 ps; 65.0 ps over all four trees on scan_clk | route-2, own clock report |
| skew at crossing flops (SS / FF, routed) | at most 80 ps | 22.9 / 18.8 ps to clk_div2, 31.3 / 23.0 ps to clk_div4 | route-2, crossing report |
| insertion delay at SS, routed | 350 ps clk_core and pclk, 420 ps divided | missed: clk_core 356.5 ps (384.4 in shift), pclk 355.2 ps; clk_div2 365.4, clk_div4 372.3 ps | route-2, own clock report |
| clock-pin slew at TT, routed | at most 60 ps | registers 36.95 ps (sign-off); missed at a macro pin: 104.8 ps at `u_packet_ram_4/u_macro/wclk` | route-2, sign-off and own clock report |
| crossings among clk_core, clk_div2, clk_div4 | report every path (requirement 9) | 6,015 endpoints, no negative slack at SS or FF | route-2, crossing report |
| SLVT share | at most 25% of cells | 16.8% of 61,705 cells | route-2, own cell check |
| utilization, region density | 52% start, 60% per region | 53.7% at placement, 57.7% routed with taps and macros; regions 31.3% to 55.5% | CI placement, route-2 |
| routing | no violation, M7 bands free | 0 router violations, 666,954 um of wire; no signal wire or strap in the bands | route-2, sign-off and own M7 check |
| DRC, LVS | pass | pass (0 markers judged; 20,818 in 14 rules that stock blocks break too) | route-2, sign-off |
| static IR drop | at most 3% per rail | 0.67% VDD, 0.68% VSS (4.7 mV) at 29.6 mW | route-2, sign-off |
| scan | eight balanced chains, full scan | 8 chains of 1,400 and 1,401 flops, 3 lockup latches; shift simulation passes on the routed netlist | route-2, own checks |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | mutants |
| coverage | 90% of lines and of branches | 776 of 776 lines, 316 of 319 branches | coverage |
| logic checks of the final netlist | pass | equiv, rtl, structure, crossings and gatesim pass | route-2, sign-off |
| four-state reset check (own script) | no control output unknown after reset | none unknown in 7,061 samples (RTL) | xcheck |

The block has TRIG_PATTERNS = 9, the count that comes nearest the planned 50,000 cells: the first synthesis gave 47,415 cells at 8 patterns, and the current RTL gives 51,767 at 9 (4,856 of them buffers and ties). Routed, the block has 61,705 standard cells (9,317.8 um2 without taps and fill) and 2,294 um2 of macros. The outline is 115.83 by 185.49 um (1.6:1), sized at 52% utilization from the first synthesis.

## Use

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run`): lock, design, bench, coverage and mutants through `signoff`, the four-state reset check, the flow through the clock tree with its CI checks, `signoff run --early` in both modes, the floorplan and chain checks, and the faults that each own check must catch |
| `make bench` | `signoff run signoff/frl_decoder.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching under build/flow/ |
| `make cts` | the clock tree (flow/clock_tree.tcl) and hold repair at the fast corner alone |
| `make route`, `make final` | global and detailed routing, filler cells, the final database, SPEF and GDS |
| `make eco` | the ECO stage on the routed block (flow/eco.tcl): repair at SS and at FF on extracted parasitics, routing again, final database and GDS under the flow variant eco |
| `make views` | the hand-off views under build/views/ (doc/integration.rst) |
| `make signoff` | the whole sign-off run on the final database and the project's own checks (`make own-checks`) |
| `make scan-check`, `make scan-shift` | the chain check and the scan shift simulation on the placed database |
| `make` | every stage, through the sign-off |
| `make picture` | doc/layout.png from the placed database, or from `PICTURE_ODB`; `PICTURE_PNG` names another file and `PICTURE_ROUTING=1` draws the signal routing |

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
| doc/ | specification, interface and integration notes, design review, verification notes |
| runs/ | table of runs, a record of each run that decided something, and runs/signoff.csv (written by `signoff run --record`) |
