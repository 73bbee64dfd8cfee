# Jialing-AOA: targets of the specification (sky130hd, ss 1.60 V 100 C with OCV; hold also at ff)

kind = "block"
kit = "sky130hd"
cells = 74000                 # ceiling: twice the first estimate of 37,000 standard cells

[limits]
ir_drop_pct = 3               # static drop on each rail, each SRAM drawing 3 mW

[routing]
top_layer = "met4"            # signals on met1 to met4
top_supply_layer = "met5"     # grid on met4 and met5

[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.0192           # 83.2 MHz, the 499.2 MHz chip clock divided by six
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 24.0384           # 41.6 MHz, synchronous half of clk_core
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0              # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.36]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name = ["cir_*"]
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["adc_in*"]
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["adc_out*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.8]
output_ns = [0.0, 10.8]

[[timing.port]]
name = ["*"]                  # resets and scan controls
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ---------------------------------------------------------------- drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# ---------------------------------------------------------------- throughput
[[goal]]
figure = "bench_latency_cycles"   # from the workload's 'FIGURE latency_cycles N'
max = 2600                        # one Jacobi lane (LANES = 1); 2,000 with two

# ---------------------------------------------------------------- outline
[[goal]]
figure = "die_area_um2"           # 2:1 die at 46% starting utilization of the frozen RTL
max = 6350000                     # 3,563.20 x 1,781.60 um, freeze of release 1.1

# ---------------------------------------------------------------- area and power recovery, release 1.1
[[goal]]
figure = "synth_cells"            # 60,358 at release 1.0; 38,722 area-mapped
max = 54000

[[goal]]
figure = "cell_area_um2"          # 715,292 um2 at release 1.0
max = 680000

[[goal]]
figure = "power_mw"               # 113.2 mW at release 1.0, on the workload's activity at ss
max = 108
