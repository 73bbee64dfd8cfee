# Jialing-AOA ECO revision: port targets of the revised top floorplan (ss 1.60 V 100 C with OCV)
# Included ahead of signoff/jialing_aoa.limits.toml, so that these entries bind for their ports.

kind = "block"
kit = "sky130hd"

[[timing.port]]
name = ["cir_*"]
modes = ["func"]
input_ns = [0.0, 6.0]         # CIR taps in, tightened from 4.8 ns

[[timing.port]]
name = ["adc_out*"]
modes = ["func"]
output_ns = [0.0, 6.6]        # pass-through out, tightened from 4.2 ns
