# frl_decoder

`frl_decoder` is the HDMI 2.1 FRL packet decoder and audio-packet trigger of a video protocol analyzer, one per monitored port. It deskews four 16-bit lanes, locks to the super-block framing, packs DSC video into a 256-word stream buffer, corrects data-island packets (BCH(32,24) header and four BCH(64,56) subpackets, all in one clk_div4 cycle) into a 64-packet buffer, matches audio packets against nine value/mask patterns and a four-stage sequencer, and drains both buffers through one 64-bit AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0625 GHz at the slow corner, with nine register-file macros.

![frl_decoder after the clock tree](doc/layout.png)

The block after placement and the clock tree (route-1, flow commit 82972f3): cells by threshold voltage (blue LVT, green RVT, red SLVT), the stream-buffer column, the channel and the packet-buffer column in grey from west to east, M7 supply straps in orange, and the three M7 bands kept free for the host buses hatched. The picture is drawn by `make picture`.

## Status

Not signed off. The RTL is frozen (doc/specification.rst, RTL freeze). The first full pass (runs/route-1.rst) has eight stitched scan chains, the project's own clock tree, hold repaired at the fast corner alone and a global route with no overflow, but detailed routing did not finish in it: there is no routed database, no GDS and no whole sign-off run on a routed block yet. A whole sign-off run on this state (`signoff run signoff/frl_decoder.toml`) ends SIGNOFF OPEN: lock, design, bench, coverage, mutants, size, goals and faults (12 of 12) pass, and every check that needs the routed database stands in signoff/pending. Figures come from the runs named in the last column: the bench, coverage and mutant runs on RTL commit 72495aa, the early sign-off and CI checks on the placed database, and cts-8 and route-1 on flow commit 82972f3.

| target | the specification's limit | measured | run |
|---|---|---|---|
| line rate (bench_line_gbps) | at least 42.67 Gb/s | 42.80 Gb/s | bench, workload |
| lost items (bench_lost_items) | 0 | 0 | bench, workload |
| island latency, last character to packet-buffer write | at most 24 clk_core cycles | write edge not seen at the ports; last character to `trig_out` at most 28 (16 to 22 by the pipeline, plus 10) passes | bench, latency |
| trigger latency, corrected packet to `trig_out` | at most 16 clk_core cycles | 10 by the pipeline | bench, latency and trigger |
| setup WNS at SS after the tree, placement parasitics | 0 | clk_core -7.2 ps (`trig_phase[0]`, `cap_tready`), clk_div2 +130.3 ps, clk_div4 +69.2 ps; a scan lockup path from clk_div4 into pclk -419.1 ps | cts-8 |
| hold WNS at FF after the tree | 0 | +14.2 ps or more on every clock | cts-8 |
| setup and hold, routed, both modes, both corners | 0 | open: no routed database | route-1 |
| skew within a domain (SS / FF) | at most 80 ps | clk_core 32.5 / 26.8, clk_div2 18.4 / 13.0, clk_div4 43.8 / 33.4, pclk 10.2 / 7.5 ps | cts-8 |
| skew at crossing flops (SS / FF) | at most 80 ps | 18.0 / 19.3 ps to clk_div2, 28.2 / 23.5 ps to clk_div4 | cts-8 |
| insertion delay at SS | 350 ps clk_core, 420 ps divided | missed on clk_core: 363.0 ps; clk_div2 359.9, clk_div4 375.6 ps; pclk 352.5 ps against clk_core's 350 | cts-8 |
| clock-pin slew at TT | at most 60 ps | missed: 80.0 ps at one packet-buffer write clock; 29.6 ps on clk_core | cts-8 |
| crossings among clk_core, clk_div2, clk_div4 | report every path (requirement 9) | 6,015 endpoints, no negative slack at SS or FF, skew at most 28.2 ps | cts-8, crossing report |
| SLVT share | at most 25% of cells | 16.8% after the tree | cts-8 |
| utilization at placement, region density | 52% start, 60% per region | 53.7%, regions 31% to 55% | CI placement |
| scan | eight balanced chains, full scan | 8 chains of 1,400 and 1,401 flops, 3 lockup latches; shift simulation passes | scan-check, scan-shift |
| global routing | no overflow | 0 overflow, 42.1% of resources | route-1 |
| static IR drop | at most 3% per rail | open: not run | |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | mutants |
| coverage | 90% of lines and of branches | 776 of 776 lines, 316 of 319 branches | coverage |
| logic checks on the stitched placed netlist | pass | equiv, gatesim, rtl, structure and crossings pass | draft run on 3_place.odb |
| four-state reset check (own script) | no control output unknown after reset | none unknown in 7,061 samples (RTL) | xcheck |

The block has TRIG_PATTERNS = 9, the count that comes nearest the planned 50,000 cells: the first synthesis gave 47,415 cells at 8 patterns, and the current RTL gives 51,767 at 9 (4,856 of them buffers and ties). After the tree the block has 61,511 standard cells (9,302 um2), with the hold buffers of both corners. The outline is 115.83 by 185.49 um (1.6:1), sized at 52% utilization from the first synthesis.

## Use

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run`): lock, design, bench, coverage and mutants through `signoff`, the four-state reset check, the flow through the clock tree with its CI checks, `signoff run --early` in both modes, the floorplan and chain checks, and the faults that each own check must catch |
| `make bench` | `signoff run signoff/frl_decoder.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching under build/flow/ |
| `make cts` | the clock tree (flow/clock_tree.tcl) and hold repair at the fast corner alone |
| `make route`, `make final` | global and detailed routing, filler cells, the final database, SPEF and GDS |
| `make views` | the hand-off views under build/views/ (doc/integration.rst) |
| `make signoff` | the whole sign-off run on the final database and the project's own checks (`make own-checks`) |
| `make scan-check`, `make scan-shift` | the chain check and the scan shift simulation on the placed database |
| `make` | every stage, through the sign-off |
| `make picture` | doc/layout.png from the placed database, or from `PICTURE_ODB` |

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
| runs/ | table of runs and a record of each run that decided something |
