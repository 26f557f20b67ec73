# Ulithi-MHA, the specification's limits for sign-off of the block mha
kind = "block"
kit = "asap7"

# Planned size: twice the 50,000-cell estimate, so synthesis may hold at most 150,000
cells = 100000

# The 2.5% drop budget is shared with the chiplet top: 2.0% for the block, 0.5% for the top's grid
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Slow corner is the kit's SS with the end-of-life aging factor applied by the grade set-up
[[corner]]
name = "SS_aged"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_slew_ns = 0.09
max_delay_ns = 1.176

# Core clock at 850 MHz in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Register-port clock, asynchronous, 100 MHz in every mode
[[timing.clock]]
name = "reg_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Mesh ports, west edge, facing the mesh stop
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Link ports, east edge, toward the link controller
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# Register port and scan, and every port in scan shift
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Eighteen SRAM macros at 1.5 mW each for the drop analysis
[power.macro_mw]
fakeram7_128x64 = 1.5
fakeram_256x128 = 1.5
fakeram7_64x256 = 1.5
fakeram_256x64 = 1.5

# Eight 128x64, four 256x128, four 64x256 and two 256x64 macros, 16,136 um2
[[goal]]
figure = "macro_area_um2"
min = 16130.0
max = 16142.0

# One request a cycle at the mesh port
[[goal]]
figure = "bench_request_rate"
min = 1.0

# One 256-bit flit a cycle each way at the link port
[[goal]]
figure = "bench_link_tx_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_link_rx_bytes_per_cycle"
min = 32.0

# Outline fixed at RTL freeze: 255.26 x 196.29 um, from 56% utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
min = 49600.0
max = 50610.0
