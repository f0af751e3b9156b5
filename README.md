# frl_decoder

`frl_decoder` is the HDMI 2.1 FRL packet decoder and audio-packet trigger of a video protocol analyzer, one per monitored port. It deskews four 16-bit lanes, locks to the super-block framing, packs DSC video into a 256-word stream buffer, corrects data-island packets (BCH(32,24) header and four BCH(64,56) subpackets, all in one clk_div4 cycle) into a 64-packet buffer, matches audio packets against nine value/mask patterns and a four-stage sequencer, and drains both buffers through one 64-bit AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0625 GHz at the slow corner, with nine register-file macros.

![frl_decoder, routed](doc/layout.png)

The routed block after the ECO and swap stages (route-6; sign-off from commit 189f359): cells by threshold voltage (blue LVT, green RVT, red SLVT), the stream-buffer column, the channel and the packet-buffer column in grey from west to east, M7 supply straps in orange, and the three M7 bands kept free for the host buses hatched. doc/layout_routed.png adds the signal routing of M2 to M7. Both pictures are drawn by `make picture` (`PICTURE_ODB=build/flow/results/asap7/frl_decoder/eco/6_final.odb`, and `PICTURE_ROUTING=1` for the second).

## Status

The latest rebuild is route-7 (runs/route-7.rst): `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 6684b8f with an empty build folder built every stage from synthesis to the ECO stage's final database in one make (2 h 33 min with the sign-off run, 12 threads), with each port buffer now moved to its pin before the placement's repair. That first sign-off run failed only rebuilt, because the committed views were route-6's, and the own scan check failed on its 32-repeater walk to `scan_en`. With this build's views and the walk's limit raised (d0e3d4b), `make signoff SIGNOFF_FLAGS=--record` on a checkout of 8a0e23b with the same build (every stage `inputs unchanged`) gave `SIGNOFF PASS frl_decoder: 30 passed; not applicable: frozen, antenna, levels, record`, the own checks passed, and runs/signoff.csv is from that run (setup slack 15.8 ps, hold slack 2.8 ps, 30.1 mW). The functional output ports' worst slew at SS fell from 550.1 ps to 47.9 ps; the `scan_out` ports still reach 374.6 ps. The table below still holds route-6's figures except where it names route-7; its refresh from route-7 is open, as is the incremental ECO route.

Signed off, release 1.0 (tag v1.0; its sign-off run is route-6's, runs/route-6.rst). `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 189f359, whose flow stages all stood as built (route-6, runs/route-6.rst), gave:

    SIGNOFF PASS frl_decoder: 29 passed; not applicable: lock, frozen, antenna, levels, record

and the project's own checks passed. signoff/pending is empty. The block comes from one make: synthesis through the final stage as route-4's and route-5's make built them from an empty build folder (every stage hash equal since), and the ECO stage of route-6 by make in a checkout of d31019c, whose ECO inputs equal e5e3462's (the same stage hash; e5e3462 only renamed its last database, 5_3_eco_routed.odb, which was renamed in the cache to match), then the swap and GDS stages by make in a checkout of e5e3462; 4 h 25 min on 12 threads in all, before the views and the sign-off run. route-5's four failures were mended at their causes: the ECO's route pass now writes its database before it extracts (routing, drc, lvs; the final DEF holds 115,096 patches against 12), a buffer part way along the wire to `u_clock_reset/wire1678/A` and a swap stage for the one pin that the new route left over the slew limit (electrical).

The checkout had no lock folder beside it, so lock was not applicable there; `signoff run signoff/frl_decoder.toml --only lock` in the project checkout passed (2 of 2 items). record was written (runs/signoff.csv is from this run), not compared. `make release` on a clean checkout of c2c7d5f, the same build, gave `SIGNOFF PASS frl_decoder: 30 passed; not applicable: lock, frozen, antenna, levels`: all 16 faults planted and caught, and the figures equal to runs/signoff.csv (record 17 of 17); the own checks passed again.

.ci/run on clean clones of e5e3462 and c2c7d5f printed `ci: 40 passed, 0 failed` (29 min 18 s for c2c7d5f, beside the release run); the commits after c2c7d5f change only records and documents.

Still open, and why: the ECO's route pass routes the whole block again when a net changed (83 min), since the incremental route did not finish: with the router's patches kept it converged (2,659 and then 422 violations) but stopped in its third iteration with DRT-1231 on an untouched pin (runs/eco-2.rst; runs/eco-1.rst); and the port buffers stand far from their pins, which the ECO mends for every cell pin but which leaves output ports with slews up to 550 ps (below). Both need work beyond this release.

| target | the specification's limit | measured | run |
|---|---|---|---|
| line rate (bench_line_gbps) | at least 42.67 Gb/s | 42.80 Gb/s | bench, workload (route-6 sign-off) |
| lost items (bench_lost_items) | 0 | 0 | bench, workload |
| island latency, last character to packet-buffer write | at most 24 clk_core cycles | 16 to 19 from the last group's arrival at every write (bound 22, allowing 2 for a packet that ends on lane 1), by an assertion in `packet_writer`; last character to `trig_out` at most 28 passes at the ports | RTL bench runs, all ten |
| trigger latency, corrected packet to `trig_out` | at most 16 clk_core cycles | 10 at every pulse, by an assertion in `trigger` | RTL bench runs, all ten |
| setup WNS, routed (func SS / TT / FF) | 0 | pass: +13.9 / +119.7 / +158.4 ps | route-6, sign-off |
| hold WNS, routed (func SS / TT / FF) | 0 | pass: +16.2 / +8.9 / +4.2 ps | route-6, sign-off |
| shift mode, routed (SS / TT / FF) | 0 | pass: setup +4,417 / +4,496 / +4,542 ps, hold +16.2 / +8.9 / +4.2 ps, recovery and removal met | route-6, sign-off |
| slew and capacitance | Liberty's limits | pass at every cell pin in both modes at SS, TT and FF (route-5 had 1 pin over, route-3 4, route-2 151); output ports, which have no Liberty limit, reach 550.1 ps at SS (below) | route-6, sign-off electrical |
| skew within a domain (SS, routed) | at most 80 ps | clk_core 54.9, clk_div2 28.6, clk_div4 47.7, pclk 13.3 ps; 58.4 ps over all four trees on scan_clk | route-6, own clock report |
| skew at crossing flops (SS / FF, routed) | at most 80 ps | 23.2 / 23.8 ps to clk_div2, 30.0 / 27.6 ps to clk_div4 | route-6, crossing report |
| insertion delay at SS (func) | 350 ps clk_core, 420 ps divided; pclk and scan_clk none | pass: clk_core 302.6 ps, clk_div2 297.8, clk_div4 306.2 ps; pclk 294.0 ps (project target 320) | route-6, own clock report |
| clock-pin slew at TT, routed | at most 60 ps | 44.4 ps at `u_clock_reset/apb_rst_stage_2` (pclk), 27.5 to 32.8 ps on the core trees | route-6, own clock report and sign-off clocks |
| crossings among clk_core, clk_div2, clk_div4 | report every path (requirement 9) | 6,015 endpoints, no negative slack at SS or FF (doc/crossing_report.rst) | route-6, crossing report |
| divider phase (requirement 9) | both dividers leave every reset in one phase to clk_core | 41 core releases a run, `trig_phase[0]` first changes 5 and `trig_phase[1]` 7 cycles after each; on the RTL in every bench run, and on the synthesized and final netlists from four starts each (8 of 8 pass) | bench `divider_phase`; route-6 sign-off gatesim |
| SLVT share | at most 25% of cells | 21.4% of 61,528 cells | route-6, own cell check |
| utilization, region density | 52% start, 60% per region | 57.8% routed with taps and macros; regions 31.6% to 55.5% | route-6, sign-off and own floorplan check |
| routing | no violation, M7 bands free | pass: 0 router violations, no open, 661,463 um of wire; no signal wire or strap in the M7 bands | route-6, sign-off routing and own M7 check |
| DRC, LVS | pass (ASAP7: no class of error beyond a stock block's) | pass: 0 judged markers (21,323 in 16 rules that stock blocks break too, in the 46 windows drawn); lvs traces metal and vias to the cells' pins (the kit has no LVS deck) | route-6, sign-off |
| static IR drop | at most 3% per rail | 0.69% VDD, 0.76% VSS (5.3 mV) at 30.5 mW | route-6, sign-off |
| scan | eight balanced chains, full scan | 8 chains of 1,400 and 1,401 flops, 3 lockup latches; shift simulation passes on the routed netlist | route-6, own checks |
| timing models against the block | within a few ps at every port | 434 port figures at SS, TT and FF, none over 5 ps | route-6, own abstract check |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | route-6 sign-off |
| coverage | 90% of lines and of branches | pass (100% of lines, 99% of branches) | route-6 sign-off |
| logic checks of the final netlist | pass | equiv, rtl, structure, crossings and gatesim pass | route-6, sign-off |
| four-state reset check (own script) | no control output unknown after reset | none unknown in 7,061 samples (RTL) | route-6, own checks |

The block has TRIG_PATTERNS = 9, the count that comes nearest the planned 50,000 cells: the first synthesis gave 47,415 cells at 8 patterns, and the current RTL gives 51,785 at 9. Routed after the ECO, route-6 has 61,528 standard cells (9,327.7 um2) with 2,294 um2 of macros. The outline is 115.83 by 185.49 um (1.6:1), sized at 52% utilization from the first synthesis.

Weaknesses known and not yet mended:
- Output port slews: the port buffers stand far from their pins (172 of 198 more than 50 um away in route-5, runs/place-8.rst), so they drive the port's wire. At SS with the func SDC's 4 fF load, 79 output ports are over 100 ps and 20 over 304 ps, the worst `apb_prdata[13]` at 550.1 ps (runs/route-6.rst). Sign-off does not judge a port's slew (Liberty sets no limit there), and the timing models carry it to the top. The flow now places the buffers at their pins ahead of repair_design (flow/port_buffers.tcl); in route-7 the worst functional output slew is 47.9 ps, and the `scan_out` ports, driven by the chain-end gates, which are not moved, reach 374.6 ps.
- The ECO stage routes the whole block again when any net changes (its route pass is 83 of its 98 min); its route can leave a pin near the slew limit that the edit passes did not see, which the swap stage then mends by a threshold-voltage swap only (one flop in route-6).
- The island-latency assertion bounds the lane-1 wait rather than measuring it; the crossing report keeps only the worst path into each endpoint; the timing models' inputs are exact only for the specification's BUFx4 driver (up to 9 ps off with BUFx2 or BUFx12, doc/integration.rst).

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

`make ci` took 29 min 18 s on a clean clone of c2c7d5f (40 passed, 0 failed), with the release run beside it on the same machine.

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
