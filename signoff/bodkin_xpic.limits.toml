# Bodkin-XPIC sign-off limits, from the specification

kind = "block"
kit = "sky130hd"
cells = 100000                         # twice the planned 50,000 standard cells at TAPS = 10, from trial synthesis

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0                      # static drop per rail

[timing]
max_delay_ns = 13.333                  # bound on any crossing or asynchronous input: one clk_dsp period

# Functional clocks (TAPS = 10)
[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_afe"]
modes = ["func"]
period_ns = 66.667                     # 150 MHz / TAPS
uncertainty_ns = [0.05, 1.6]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

# Scan shift: every domain at 25 MHz
[[timing.clock]]
name = ["clk_dsp"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_afe"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.6]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

# West: sample bus, against the clk_afe edge at its pin
[[timing.port]]
name = ["afe_*"]
modes = ["func"]
input_ns = [3.0, 36.0]
against = "pin"

# East: stream output
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# East: APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# North to south: framer pass-through
[[timing.port]]
name = ["txf_in_*"]
modes = ["func"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["txf_out_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

# Test ports in every mode, and any port timed in shift
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads
[[timing.port]]
name = ["clk_dsp", "clk_afe", "pclk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Throughput: one symbol pair every TAPS cycles
[[goal]]
figure = "bench_cycles_per_symbol"
max = 10.0

# Adaptation delay: at most 6 x TAPS cycles
[[goal]]
figure = "bench_adaptation_delay_cycles"
max = 60.0

# Outline fixed at RTL freeze: 46% starting utilization, 4:3
[[goal]]
figure = "die_area_um2"
min = 3981700.0
max = 4021700.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.32
max = 1.345
