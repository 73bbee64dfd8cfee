# ============================================================================
# pdn.tcl
# Power grid with met5 straps over the SRAMs
# ============================================================================

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================
# met5 runs east-west over the whole die, SRAMs included. The straps are the
# block's supply pins, and the chip feeds them at their west and east ends.
# met4 straps are kept sparse because met4 also carries signals.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 54.40 -offset 27.20
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ============================================================================
# SRAM grid
# ============================================================================
# Each SRAM has a met4 ring of vccd1 and vssd1. The core's met5 straps cross
# it, and vias join them to the ring.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2 2 2 2} -grid_over_boundary

add_pdn_connect -grid sram -layers {met4 met5}
