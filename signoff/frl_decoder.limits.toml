kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signal routing on M1 to M7

[power.macro_mw]                    # IR analysis figures per macro instance
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 1.0

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps.

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.9412                  # 1.0625 GHz
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 1.8824                  # 531.25 MHz
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.7648                  # 265.6 MHz
uncertainty_ns = [0.008, 0.1130]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS

[[timing.port]]                     # character bus
name = ["frl_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]                     # capture stream
name = ["cap_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]                     # trigger
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]                     # APB
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]                     # every data port in scan shift
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]                     # every port
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
# Four 12 Gb/s lanes after 16b18b coding carry 42.67 Gb/s of characters.

[[goal]]
figure = "bench_line_gbps"
min = 42.67

[[goal]]
figure = "bench_lost_items"
max = 0

# OUTLINE
# Fixed at RTL freeze: 1.6:1, 52% starting utilization from the synthesized netlist
# (115.834 x 185.49 um die).

[[goal]]
figure = "die_area_um2"
max = 21500
