# ============================================================================
# config.mk
# Layout settings of jialing_aoa on sky130hd
# ============================================================================
# Paths count from this file's folder. WORK_HOME holds the build, with the
# run-time copies of the SRAM views in its kit folder.
FLOW_SETTINGS := $(abspath $(dir $(DESIGN_CONFIG)))
export FLOW_SETTINGS_DIR = $(FLOW_SETTINGS)

export DESIGN_NAME     = jialing_aoa
export DESIGN_NICKNAME = jialing_aoa
export PLATFORM        = sky130hd

# ============================================================================
# Design
# ============================================================================
export SDC_FILE        = $(FLOW_SETTINGS)/../constraints/func.sdc
export VERILOG_FILES   = $(sort $(wildcard $(FLOW_SETTINGS)/../rtl/*.sv))

export ADDITIONAL_LEFS = $(WORK_HOME)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(WORK_HOME)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# ============================================================================
# Corners
# ============================================================================
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                         $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                         $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================
# The hook sizes a 2:1 die from the netlist at this utilization, counting
# standard cells as scan cells, taps and macros.
export CORE_UTILIZATION     = 46
export PRE_FLOORPLAN_TCL    = $(FLOW_SETTINGS)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SETTINGS)/scan_swap.tcl

export MACRO_PLACEMENT_TCL  = $(FLOW_SETTINGS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS)/pins.tcl
export MACRO_ROWS_HALO_X    = 5
export MACRO_ROWS_HALO_Y    = 5

export TAPCELL_TCL          = $(FLOW_SETTINGS)/tapcell.tcl
export POST_TAPCELL_TCL     = $(FLOW_SETTINGS)/regions.tcl
export PDN_TCL              = $(FLOW_SETTINGS)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================
# The Jacobi solver's wide selects crowd the middle of the solver region.
# Routability-driven placement spreads them, which took the global route
# overflow after placement from about 1,300 tracks to under 200.
export PLACE_DENSITY          = 0.52
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export IO_PLACER_H            = met3
export IO_PLACER_V            = met2
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SETTINGS)/detail_place.tcl

# Chains are stitched by location once global placement has placed the
# flops, so that repair and legalization see the shift wires.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SETTINGS)/scan_stitch.tcl

# ============================================================================
# Clock tree
# ============================================================================
# The trunk is placed by hand and the tree builder grows the tree below it.
# The SDC is read again once the tree stands, because port budgets count
# from the mean clock arrival, so repair runs in the hook after it.
export PRE_CTS_TCL            = $(FLOW_SETTINGS)/cts.tcl
export POST_CTS_TCL           = $(FLOW_SETTINGS)/post_cts.tcl
export FUNCTIONAL_SDC         = $(FLOW_SETTINGS)/../constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# At 0.10 ns one CIR input path came 3 ps short of hold at ff in sign-off,
# whose extraction gives more wire than the flow's estimates.
export HOLD_SLACK_MARGIN      = 0.15
export SETUP_SLACK_MARGIN     = 0.05

# ============================================================================
# Routing layers
# ============================================================================
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4

# ============================================================================
# Routing
# ============================================================================
# The hook after global routing repairs antennas with a ratio margin, so the
# stage's own repair is left out.
export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_SETTINGS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL         = $(FLOW_SETTINGS)/antenna.tcl
export PRE_DETAIL_ROUTE_TCL          = $(FLOW_SETTINGS)/detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT  =
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 3
export OR_SEED                       = 7
