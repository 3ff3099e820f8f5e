# Velella-TEX derivative B: the specification's limits, the same as the frozen design's, on B's own outline

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling at twice the planned 50,000

[limits]
ir_drop_pct = 3                     # per rail

# Clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.027]     # hold, setup

[[timing.clock]]
name           = "ctrl_clk"
modes          = ["func"]
period_ns      = 1.818              # 550 MHz, clk divided by two
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface

[[timing.port]]
name       = "sh_*"
modes      = ["func"]
input_pct  = [0, 45]                # shader core
output_pct = [0, 45]

[[timing.port]]
name       = "l2_*"
modes      = ["func"]
input_pct  = [0, 55]                # L2 crossbar
output_pct = [0, 55]

[[timing.port]]
name       = "axi_*"
modes      = ["func"]
input_pct  = [0, 40]                # of the ctrl_clk period
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Macro power for IR drop

[power]
macro_mw.fakeram_256x128    = 1.5   # data bank
macro_mw.fakeram7_64x28     = 0.3   # tag
macro_mw.fakeregfile_64x64  = 0.6   # metadata, 1R1W
macro_mw.fakeregfile_128x64 = 0.6   # pending FIFO, 1R1W

# Layers

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Goals

[[goal]]
figure = "hit_samples_per_pass_cycle" # two samples per cycle at 8 lanes, one at 4
value  = "bench_hit_samples_per_cycle * bench_decode_cycles_per_pass"
min    = 2.0

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 15


[[goal]]
figure = "die_area_um2"               # B's outline fixed at its RTL freeze: 155.844 x 202.500 um, 1.3:1 at 53%
min    = 31525
max    = 31595
