# Mask partition clock tree and route settings

include $(PROJECT_DIR)/flow/pme_mask/config.mk

export LEVEL_SDC_FILES = $(PROJECT_DIR)/constraints/pme_mask.sdc \
                         $(PROJECT_DIR)/constraints/pme_mask_budget.sdc
include $(COMMON_DIR)/route/partition.mk

# Routing reserve
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
