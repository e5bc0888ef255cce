# acq_engine.limits.toml  Specification limits of the acquisition engine

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop on each supply rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.0                 # longest bound on a crossing between clk_acq and clk_smp

# ---------------------------------------------------------------- clocks
# Setup uncertainty is 3% of the period, hold uncertainty 50 ps.

[[timing.clock]]
name           = ["clk_acq"]
modes          = ["func"]
period_ns      = 7.405             # 135.036 MHz, 132 times 1.023 MHz
uncertainty_ns = [0.05, 0.2222]

[[timing.clock]]
name           = ["clk_smp"]
modes          = ["func"]
period_ns      = 15.273            # 65.472 MHz
uncertainty_ns = [0.05, 0.4582]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

# ---------------------------------------------------------------- ports
# Budgets are the share of the period kept outside the block.

[[timing.port]]
name       = ["s_axis_*"]
modes      = ["func"]
input_pct  = [0, 45]               # snapshot stream, west edge, clk_smp
output_pct = [0, 45]
driver     = "sg13g2_buf_4"
load_ff    = 20

[[timing.port]]
name       = ["seq_*"]
modes      = ["func"]
input_pct  = [0, 65]               # sequencer link, east edge, clk_acq
output_pct = [0, 65]
driver     = "sg13g2_buf_4"
load_ff    = 20

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]               # every port against the tester clock
output_pct = [0, 40]
driver     = "sg13g2_buf_4"
load_ff    = 20

[[timing.port]]
name       = ["*"]
input_pct  = [0, 50]               # other ports, such as scan pins in func
output_pct = [0, 50]
driver     = "sg13g2_buf_4"
load_ff    = 20

# ---------------------------------------------------------------- throughput
# The testbench's workload run, with the stream always valid, prints
# FIGURE period_cycles (its longest period), block_cycles (its longest
# block phase) and butterflies. Cycles per period scale inversely with
# butterflies.

[[goal]]
figure = "period_cycle_product"
value  = "bench_period_cycles * bench_butterflies"
max    = 25000                     # 12,500 cycles a period at two butterflies

[[goal]]
figure = "bench_block_cycles"
max    = 4500                      # added by each 32-period block

# ---------------------------------------------------------------- outline
# Fixed at RTL freeze: die 2478.72 x 1558.62 um, core 2458.56 x 1538.46 um
# (1.6:1), sized for 53% starting utilization of the scan-inserted netlist.

[[goal]]
figure = "die_area_um2"
min    = 3863300
max    = 3863400                   # 3,863,383 um2

# ---------------------------------------------------------------- power
# Workload power at the signed-off period, typical corner, on every layout:
# the first stepping at 7.405 ns, the second stepping and its metal change
# at 7.187 ns.

[[goal]]
figure = "power_mw"
max    = 70.0
