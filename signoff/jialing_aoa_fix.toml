# ============================================================================
# jialing_aoa_fix.toml
# Sign-off configuration of the fix revision
# ============================================================================

# The fix keeps the ECO revision's pins and budgets, so the ECO's port
# targets come first and its functional SDC times it. The feed points are the
# base floorplan's, because every revision keeps the base die.
include = [
    "signoff/jialing_aoa_eco.limits.toml",
    "signoff/jialing_aoa.limits.toml",
    "build/jialing_aoa/power_sources.toml",
]
design  = "eco/fix/design.json"
patience = 3

# clk_axi is clk_core divided by two, rising with every second clk_core edge
related_clocks = [["clk_axi", "clk_core"]]

# The RTL and the bench are the patched copies that make writes there.
[files]
synth = "build/jialing_aoa_fix/synth/1_synth.v"
def   = "build/jialing_aoa_fix/6_final.def"
gds   = "build/jialing_aoa_fix/6_final.gds"

# ---------------------------------------------------------------- modes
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

# ---------------------------------------------------------------- frozen ECO revision
# A metal-only change: the cells, their places, the pins and the clock tree
# of the tape-out database stay, and the grid and the upper signal layer are
# not touched.
[frozen]
start  = "build/jialing_aoa_eco/6_final.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "the change request is wired from spare cells on mcon to met3 alone"
