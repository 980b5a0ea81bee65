# Hickory-LCAL: the specification's limits for the level lcal (Hickory-LCAL requirements, sections 2 to 4).
# Locked: the project keeps an equal copy at signoff/lcal.limits.toml and includes it from signoff/lcal.toml.
kind = "block"
kit = "asap7"
# Planned size about 84,000 cells; this ceiling is twice that, since synthesis settings alone move the count by half.
cells = 168000

[limits]
# Static IR drop: 2% or less per rail (section 4).
ir_drop_pct = 2.0

[routing]
# Signals route on M1 to M7; M8 and M9 carry power (section 3).
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Static IR drop assumes 1.4 mW per histogram bank and 0.9 mW per delay macro (section 4).
macro_mw.fakeregfile_128x64 = 1.4
macro_mw.fakeregfile_64x64 = 0.9

# Clocks (section 2). Setup uncertainty 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 0.6775
uncertainty_ns = [0.008, 0.0203]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.355
uncertainty_ns = [0.008, 0.04065]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 2.71
uncertainty_ns = [0.008, 0.0813]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift: 100 MHz, dividers bypassed, every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets (section 3), counted from the mean clock arrival at the registers.
[[timing.port]]
name = "slc_*"
modes = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = "llr_*"
modes = ["func"]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "sync_*"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 1.355]
output_ns = [0.0, 1.355]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In scan shift every timed port gets 40% of the 10 ns shift period on each side, as the ring has in func.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port, every mode: a mid-size driver and the neighbouring block's load.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: 72 symbols mapped in every clk_sym cycle without stalls (section 1).
[[goal]]
figure = "bench_symbols_per_cycle"
min = 72

# Slicer pin to LLR pin: at most 6 clk_sym cycles (section 4).
[[goal]]
figure = "bench_latency_cycles"
max = 6

# Outline at RTL freeze: 63% starting utilisation, north-south 1.2 times east-west (section 3).
# Cells at scan flop area 15,562 um2 and macros 9,925 um2 over 0.63 give a 40,456 um2 core,
# rounded up to whole sites and rows, plus a 1.08 um margin on each side: 41,390 um2.
[[goal]]
figure = "die_area_um2"
max = 41400
