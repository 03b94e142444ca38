# Ickworth-DBF sign-off limits, from the specification

kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# each SRAM taken at 4 mW while active
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
max_delay_ns = 12.5

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.75]

# clock and reset pins
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["rst_n", "cfg_rst_n"]
driver = "sky130_fd_sc_hd__buf_4"

# test pins, south edge
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# reconstructed samples, west edge, adjacent
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# edge parameters and stream grant, west edge, parser across the die
[[timing.port]]
name = ["par_*", "sched_*"]
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# filtered output, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# AXI4-Lite and interrupt, north edge, on cfg_clk
[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 13.75]
output_ns = [0.0, 13.75]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# every functional pin during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# throughput: one 8x8 luma block with its chroma every 16 cycles
[[goal]]
figure = "bench_block_cycles"
max = 16.0

# stream switch: at most 5 idle filter cycles without contention
[[goal]]
figure = "bench_switch_idle_cycles"
max = 5.0

# outline: 48% utilization at about 1.6:1, held as a die area
# 970,630 um2 of standard cells in the routed layout at RTL freeze, over 48%, plus the
# nine macros (2,467,020 um2) give a core of 2,680 x 1,675 um; with a 10 um margin the
# die is 2,700 x 1,695 um.
[[goal]]
figure = "die_area_um2"
max = 4580000.0
