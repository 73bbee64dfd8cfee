# ============================================================================
# jialing_aoa_eco.toml
# Sign-off configuration of the ECO revision
# ============================================================================

# The ECO's own port targets come first, so that they bind ahead of the
# base entries for the same ports. The ECO script writes the frozen check's
# exceptions, which are the pins and cells that it moved. The feed points
# are the base floorplan's, because the ECO keeps the base die.
include = [
    "signoff/jialing_aoa_eco.limits.toml",
    "signoff/jialing_aoa.limits.toml",
    "build/jialing_aoa/power_sources.toml",
    "build/jialing_aoa_eco/frozen_except.toml",
]
design  = "design.json"
patience = 3

# clk_axi is clk_core divided by two, rising with every second clk_core edge
related_clocks = [["clk_axi", "clk_core"]]

# -D layout=build/jialing_aoa/results times the base layout instead.
[vars]
layout = "build/jialing_aoa_eco"

[files]
synth = "build/jialing_aoa/results/1_synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------- modes
# Shift mode keeps the base budgets, which the ECO does not change.
[[mode]]
name = "func"
sdc  = ["constraints/eco/func.sdc"]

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

# ---------------------------------------------------------------- frozen base
[frozen]
start  = "build/jialing_aoa/results/6_final.def"
keep   = ["netlist", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
reason = "the adc_out pins move to the north edge, and the repeaters of their chains move toward them"
