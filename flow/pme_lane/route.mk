# Scan lane clock tree and route settings

include $(PROJECT_DIR)/flow/pme_lane/config.mk

export LEVEL_SDC_FILES = $(PROJECT_DIR)/constraints/pme_lane.sdc \
                         $(PROJECT_DIR)/constraints/pme_lane_budget.sdc
include $(COMMON_DIR)/route/partition.mk
