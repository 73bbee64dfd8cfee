# ============================================================================
# jialing_aoa.toml
# Sign-off configuration of the base revision
# ============================================================================

# The feed points at the met5 strap ends are written from the floorplan DEF
# by make (make power-sources), so that they follow the die.
include = ["signoff/jialing_aoa.limits.toml", "build/jialing_aoa/power_sources.toml"]
design  = "design.json"
patience = 3

# clk_axi is clk_core divided by two, rising with every second clk_core edge
related_clocks = [["clk_axi", "clk_core"]]

[files]
synth = "build/jialing_aoa/results/1_synth.v"
def   = "build/jialing_aoa/results/6_final.def"
gds   = "build/jialing_aoa/results/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef   = "build/jialing_aoa/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers sit at word addresses and the byte offset is ignored"

# The macro's Liberty asks 0.04 ns on its address and mask inputs,
# which no sky130hd driver reaches; the SDC sets the limit held instead.
[[timing.macro_pin]]
name   = ["*u_sram.u_macro/addr0*", "*u_sram.u_macro/addr1*", "*u_sram.u_macro/wmask0*"]
reason = "the SRAM view sets a 0.04 ns transition limit that no standard cell meets"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
