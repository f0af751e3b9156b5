# frl_decoder

`frl_decoder` is the HDMI 2.1 FRL packet decoder and audio-packet trigger of a video protocol analyzer, one per monitored port. It deskews four 16-bit lanes, locks to the super-block framing, packs DSC video into a 256-word stream buffer, corrects data-island packets (BCH(32,24) header and four BCH(64,56) subpackets, all in one clk_div4 cycle) into a 64-packet buffer, matches audio packets against nine value/mask patterns and a four-stage sequencer, and drains both buffers through one 64-bit AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0625 GHz at the slow corner, with nine register-file macros.

![placed frl_decoder](doc/layout.png)

Placed block (place-6): cells by threshold voltage (blue LVT, green RVT, red SLVT), the stream-buffer column, the channel and the packet-buffer column in grey from west to east, M7 supply straps in orange, and the three M7 bands kept free for the host buses hatched. The picture is drawn by `make picture`.

## Status

Not signed off. The RTL, the reference model, the testbench, the constraints of both modes and the flow through placement are in, and placed setup is met at SS on every clock. Clock trees, scan-chain stitching, routing, the GDS and the whole sign-off run are open: the first complete tree (runs/cts-4.rst) misses setup by 354.5 ps on clock-gate enables and hold by 386.6 ps on the crossings, because the tree builder clocks the gates hundreds of ps ahead of the registers and puts delay chains ahead of the divider gates. The plan's tree needs a clock script of the project's own. Figures come from the runs named in the last column: the bench, coverage and mutant runs on RTL commit 72495aa, and place-6 (flow commit 7caad80 on the same RTL, records in runs/).

| target | the specification's limit | measured | run |
|---|---|---|---|
| line rate (bench_line_gbps) | at least 42.67 Gb/s | 42.80 Gb/s | bench, workload |
| lost items (bench_lost_items) | 0 | 0 | bench, workload |
| island latency, last character to packet-buffer write | at most 24 clk_core cycles | write edge not seen at the ports; last character to `trig_out` at most 28 (16 to 22 by the pipeline, plus 10) passes | bench, latency |
| trigger latency, corrected packet to `trig_out` | at most 16 clk_core cycles | 10 by the pipeline | bench, latency and trigger |
| setup WNS at SS, placed, ideal clocks | 0 at sign-off; at placement within 5% of each period (-47 ps on clk_core) | clk_core +2.1 ps, clk_div2 +98.4 ps, clk_div4 +7.8 ps, pclk +4,183 ps | place-6 |
| hold WNS at FF, placed | 0 | -11.3 ps before the tree (repaired after it; open) | place-6 |
| SLVT share | at most 25% of cells | 18.5% | place-6 |
| utilization at placement, region density | 52% start, 60% per region | 53.6%, regions 30% to 55% | place-6 |
| skew within a domain and at crossing flops | at most 80 ps | missed: 109 ps on clk_core, 241 and 294 ps on the divided trees, which end about 400 ps after clk_core at FF | cts-4 |
| insertion delay | 350 ps clk_core, 420 ps divided | missed: 316 to 425 ps on clk_core, 1,510 to 1,804 ps on clk_div4 at SS | cts-4 |
| static IR drop | at most 3% per rail | open: not run | |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | mutants |
| coverage | 90% of lines and of branches | 776 of 776 lines, 316 of 319 branches | coverage |
| four-state reset check (own script) | no control output unknown after reset | none unknown in 7,061 samples (RTL; netlists not run) | xcheck |

The block has TRIG_PATTERNS = 9, the count that comes nearest the planned 50,000 cells: the first synthesis gave 47,415 cells at 8 patterns, and the current RTL gives 51,767 at 9 (4,856 of them buffers and ties). The outline is 115.83 by 185.49 um (1.6:1), sized at 52% utilization from that synthesis.

## Use

The project needs these tools on the machine: `signoff` (the sign-off command, which judges every check), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run`): lock, design, bench, coverage and mutants through `signoff`, the four-state reset check, the flow through placement with its CI checks, `signoff run --early` in both modes, the floorplan check, and the faults that each of these own checks must catch |
| `make bench` | `signoff run signoff/frl_decoder.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and global placement under build/flow/ |
| `make cts` | the clock-tree stage (open: it does not close yet) |
| `make signoff` | the whole sign-off run; it fails while no routed database exists |
| `make` | every stage that exists, through the clock tree |
| `make picture` | doc/layout.png from the placed database |

`build/` may be a link to a cache folder; every stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ holds the macro models |
| tb/ | reference model package and the self-checking top-level testbench |
| model/ | generator of the known-answer cases in tests/cases/ |
| constraints/ | one SDC per mode (func, shift) |
| flow/ | ORFS configuration and the floorplan, pin, macro, power-grid, region and scan scripts |
| scripts/ | own checks (floorplan and scan targets) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface notes, design review, verification notes |
| runs/ | table of runs and a record of each run that decided something |
