# Top level layout settings

export DESIGN_NAME     = flathead_pme
export DESIGN_NICKNAME = flathead_pme
export PLATFORM        = asap7
export FLOW_VARIANT    = base

LEVEL_DIR  = $(PROJECT_DIR)/flow/flathead_pme
COMMON_DIR = $(PROJECT_DIR)/flow/common

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/flathead_pme/synth.v
export SDC_FILE            = $(BUILD_DIR)/flathead_pme/synth.sdc
export FLOW_SDC            = $(BUILD_DIR)/flathead_pme/synth.sdc

# Libraries, with the partitions' shift-mode views at each corner, which hold
# the functional arcs and the scan arcs
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
PARTITIONS             = $(BUILD_DIR)/pme_lane/abstract/pme_lane $(BUILD_DIR)/pme_mask/abstract/pme_mask
MACRO_LIBS             = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(addsuffix .lef,$(PARTITIONS))
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(addsuffix _shift_slow.lib,$(PARTITIONS))
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(addsuffix _shift_slow.lib,$(PARTITIONS))
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(addsuffix _shift_fast.lib,$(PARTITIONS))
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/wire_rc.tcl

# DFFHQx4 has no scan twin, so no repair may bring it back
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Floorplan: 622.08 x 207.36 um, three times as wide as tall
export DIE_AREA              = 0 0 622.08 207.36
export CORE_AREA             = 1.08 1.08 621.0 206.28
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL         = $(COMMON_DIR)/routing_layers.tcl
export POST_FLOORPLAN_TCL    = $(COMMON_DIR)/scan_swap.tcl
export IO_CONSTRAINTS        = $(LEVEL_DIR)/pins.tcl
# Every pin at its place in release 1.1, ahead of the pin placer
export PRE_IO_PLACEMENT_TCL  = $(COMMON_DIR)/pin_places.tcl
export PIN_PLACES            = $(LEVEL_DIR)/pin_places.txt
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Partitions, flow-state macros and the keep-outs around them
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2.16 2.16
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Taps and power grid
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL     = $(LEVEL_DIR)/pdn.tcl

# Placement; chains 0 to 19 run through the partitions, the synchronizers
# stay out of the chains, and spares follow the second pass
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export DONT_BUFFER_PORTS             = 0
export TNS_END_PERCENT               = 100
export SCAN_CHAIN_FIRST              = 30
export SCAN_CHAIN_CLOCKS             = clk clk clk clk clk ring_clk
export SCAN_EXCLUDE                  = *_sync.stage1* *_sync.q*
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(LEVEL_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(COMMON_DIR)/spares.tcl

# Spare clusters on a 15 um grid, and more where the grid leaves a spot of
# the rows over 15 um from any cluster
export SPARE_PITCH = 15.0
export SPARE_REACH = 15.0
export SPARE_CELLS = $(addsuffix _ASAP7_75t_R,NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 \
                       NAND3x1 OAI21x1 AOI22x1 BUFx2 SDFHx1)

# Inputs bounded by set_max_delay in place of an input delay
export ASYNC_INPUTS                  = rst_n ring_rst_n
