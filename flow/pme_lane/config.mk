# Scan lane layout settings

export DESIGN_NAME     = pme_lane
export DESIGN_NICKNAME = pme_lane
export PLATFORM        = asap7
export FLOW_VARIANT    = base

LEVEL_DIR  = $(PROJECT_DIR)/flow/pme_lane
COMMON_DIR = $(PROJECT_DIR)/flow/common

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/pme_lane/synth.v
export SDC_FILE            = $(BUILD_DIR)/pme_lane/synth.sdc
export FLOW_SDC            = $(BUILD_DIR)/pme_lane/synth.sdc

# Libraries; the first threshold gives flops, clock buffers, taps and fill
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
MACRO_LIBS             = $(addprefix $(PLATFORM_DIR)/lib/NLDM/, \
                           fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)
export ADDITIONAL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/, \
                           fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x32.lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/wire_rc.tcl

# DFFHQx4 has no scan twin, so no repair may bring it back
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Floorplan: 85.05 x 169.29 um at 54%, ports on the south edge
export DIE_AREA              = 0 0 85.05 169.29
export CORE_AREA             = 1.08 1.08 83.97 168.21
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL         = $(COMMON_DIR)/routing_layers.tcl
export POST_FLOORPLAN_TCL    = $(COMMON_DIR)/scan_swap.tcl
export IO_CONSTRAINTS        = $(LEVEL_DIR)/pins.tcl
# Every pin at its place in release 1.1, ahead of the pin placer
export PRE_IO_PLACEMENT_TCL  = $(COMMON_DIR)/pin_places.tcl
export PIN_PLACES            = $(LEVEL_DIR)/pin_places.txt
export IO_PLACER_V           = M5

# Macros
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2.16 2.16
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Taps and power grid
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL     = $(COMMON_DIR)/pdn_partition.tcl

# Placement: chains stitched after the first pass, spares after the second
export PLACE_DENSITY                 = 0.66
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export DONT_BUFFER_PORTS             = 0
export TNS_END_PERCENT               = 100
export SCAN_CHAIN_CLOCKS             = clk clk clk clk clk clk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(COMMON_DIR)/spares.tcl

# Spare clusters on a 12 um grid, two flops in each
export SPARE_PITCH = 12.0
export SPARE_CELLS = $(addsuffix _ASAP7_75t_R,NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 \
                       AOI22x1 OAI22x1 XOR2x1 BUFx2 SDFHx1 SDFHx1)
