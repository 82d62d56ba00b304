# Flathead-PME build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR   := $(PROJECT_DIR)/build
FLOW_HOME   ?= /opt/orfs/flow
THREADS     ?= 8

include $(PROJECT_DIR)/tools/tools.mk

STAGE   = $(PROJECT_DIR)/scripts/stage.sh
RESULTS = $(BUILD_DIR)/orfs/results/asap7/$(1)/base
LAYOUT  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
          FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD_DIR)/orfs NUM_CORES=$(THREADS) \
          PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) $(LAYOUT_FLOW_VARS) \
          DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk

.PHONY: all lanes mask top
all: top-place
lanes: lane-place
mask: mask-place
top: top-place

# Sources and constraints of each level
COMMON_RTL         = $(sort $(wildcard rtl/common/*.sv))
pme_lane_RTL       = rtl/lane/pme_lane_pkg.sv $(filter-out rtl/lane/pme_lane_pkg.sv,$(sort $(wildcard rtl/lane/*.sv))) $(COMMON_RTL)
pme_mask_RTL       = $(sort $(wildcard rtl/mask/*.sv)) $(COMMON_RTL)
flathead_pme_RTL   = $(pme_lane_RTL) $(sort $(wildcard rtl/mask/*.sv)) $(sort $(wildcard rtl/top/*.sv))
flathead_pme_BOXES = pme_lane pme_mask
flathead_pme_PARTS = lane-abstract mask-abstract
flathead_pme_VIEWS = $(foreach part,pme_lane pme_mask,$(addprefix $(BUILD_DIR)/$(part)/abstract/$(part), \
                       .lef _slow.lib _fast.lib))
flathead_pme_CLOCKS = clk ring_clk
pme_lane_SDC       = constraints/pme_lane.sdc constraints/pme_lane_budget.sdc
pme_mask_SDC       = constraints/pme_mask.sdc constraints/pme_mask_budget.sdc
flathead_pme_SDC   = constraints/flathead_pme.sdc

# Layout views for pictures
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS   = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(wildcard $(PLATFORM_LEF)/fakeram*.lef) $(wildcard $(BUILD_DIR)/pme_*/abstract/*.lef)
PICTURE      = QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" \
               openroad -gui -no_init -exit $(PROJECT_DIR)/scripts/save_image.tcl

# Pixels across the longer side: cells under a pixel are not drawn
pme_lane_PIXELS     = 900
pme_mask_PIXELS     = 900
flathead_pme_PIXELS = 2400

# Stage inputs besides the previous stage's result
FLOORPLAN_HOOKS = flow/$(1)/config.mk $(wildcard flow/$(1)/macros.tcl flow/$(1)/pins.tcl \
                  flow/$(1)/pdn.tcl) $(wildcard flow/common/*.tcl)
PLACE_HOOKS     = flow/$(1)/config.mk $(wildcard flow/$(1)/spares.tcl) \
                  flow/common/scan_stitch.tcl

# Synthesis, floorplan and placement of one level
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place do-$(1)-synth do-$(1)-floorplan do-$(1)-place

$(1)-synth:
	@$(STAGE) $(1)-synth $(BUILD_DIR)/$(2)/stamps/synth \
	  $$($(2)_RTL) $$($(2)_SDC) tools/synth.tcl tools/tools.mk -- \
	  $(MAKE) --no-print-directory do-$(1)-synth

do-$(1)-synth:
	mkdir -p $(BUILD_DIR)/$(2)
	cat $$($(2)_SDC) > $(BUILD_DIR)/$(2)/synth.sdc
	cd $(BUILD_DIR)/$(2) && $(SYNTHESIZE) $(2) $(BUILD_DIR)/$(2) $(BUILD_DIR)/$(2)/synth.sdc \
	  $(THREADS) $$(addprefix $(PROJECT_DIR)/,$$($(2)_RTL)) \
	  $$(addprefix -blackbox ,$$($(2)_BOXES)) > $(BUILD_DIR)/$(2)/synth.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/$(2)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack|total negative)' $(BUILD_DIR)/$(2)/synth.log

$(1)-floorplan: $(1)-synth $$($(2)_PARTS)
	@$(STAGE) $(1)-floorplan $(BUILD_DIR)/$(2)/stamps/floorplan \
	  $(BUILD_DIR)/$(2)/synth.v $(BUILD_DIR)/$(2)/synth.sdc $$(call FLOORPLAN_HOOKS,$(2)) \
	  $$($(2)_VIEWS) -- \
	  $(MAKE) --no-print-directory do-$(1)-floorplan

do-$(1)-floorplan:
	mkdir -p $$(call RESULTS,$(2))
	cp $(BUILD_DIR)/$(2)/synth.v $$(call RESULTS,$(2))/1_2_yosys.v
	cp $(BUILD_DIR)/$(2)/synth.sdc $$(call RESULTS,$(2))/1_2_yosys.sdc
	$$(call LAYOUT,$(2)) do-1_synth do-floorplan
	$$(call LAYOUT,$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_floorplan.tcl \
	  RUN_LOG_NAME_STEM=report_floorplan FLOORPLAN_DEF=$(BUILD_DIR)/$(2)/floorplan.def

$(1)-place: $(1)-floorplan
	@$(STAGE) $(1)-place $(BUILD_DIR)/$(2)/stamps/place \
	  $$(call RESULTS,$(2))/2_floorplan.odb $$(call PLACE_HOOKS,$(2)) scripts/report_place.tcl -- \
	  $(MAKE) --no-print-directory do-$(1)-place

do-$(1)-place:
	$$(call LAYOUT,$(2)) do-place do-3_6_place_repair_timing
	cp $$(call RESULTS,$(2))/3_6_place_repair_timing.odb $$(call RESULTS,$(2))/3_place.odb
	$$(call LAYOUT,$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place PLACED_DEF=$(BUILD_DIR)/$(2)/placed.def \
	  PLACED_REPORT=$(BUILD_DIR)/$(2)/placed_timing.txt
endef

# Abstract of a placed partition, one corner a session
define abstract_rules
.PHONY: $(1)-abstract do-$(1)-abstract

$(1)-abstract: $(1)-place
	@$(STAGE) $(1)-abstract $(BUILD_DIR)/$(2)/stamps/abstract \
	  $$(call RESULTS,$(2))/3_place.odb $(BUILD_DIR)/$(2)/synth.sdc scripts/write_abstract.tcl -- \
	  $(MAKE) --no-print-directory do-$(1)-abstract

do-$(1)-abstract:
	mkdir -p $(BUILD_DIR)/$(2)/abstract
	grep -v set_driving_cell $(BUILD_DIR)/$(2)/synth.sdc > $(BUILD_DIR)/$(2)/abstract/abstract.sdc
	for corner in slow fast typical; do \
	  $$(call LAYOUT,$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/write_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$$$corner CORNERS=$$$$corner \
	    ABSTRACT_SDC=$(BUILD_DIR)/$(2)/abstract/abstract.sdc ABSTRACT_DIR=$(BUILD_DIR)/$(2)/abstract \
	    || exit 1; \
	done
endef

$(eval $(call abstract_rules,lane,pme_lane))
$(eval $(call abstract_rules,mask,pme_mask))

$(eval $(call level_rules,lane,pme_lane))
$(eval $(call level_rules,mask,pme_mask))
$(eval $(call level_rules,top,flathead_pme))

# Checks, pictures and the RTL check of a placed level
define check_rules
.PHONY: $(1)-check $(1)-pictures $(1)-equivalence

$(1)-check:
	$$(call LAYOUT,$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_constraints.tcl \
	  RUN_LOG_NAME_STEM=check_constraints CHECK_DB=$$(call RESULTS,$(2))/3_place.odb
	$$(call LAYOUT,$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$$(call RESULTS,$(2))/3_place.odb

$(1)-pictures:
	IMAGE_DEF=$(BUILD_DIR)/$(2)/floorplan.def IMAGE_PNG=$(PROJECT_DIR)/runs/$(2)_floorplan.png \
	  IMAGE_PIXELS=$$($(2)_PIXELS) $(if $(filter flathead_pme,$(2)),IMAGE_NO_POWER=1) $(PICTURE)
	IMAGE_DEF=$(BUILD_DIR)/$(2)/placed.def IMAGE_PNG=$(PROJECT_DIR)/runs/$(2)_place.png \
	  IMAGE_PIXELS=$$($(2)_PIXELS) IMAGE_NO_POWER=1 $(PICTURE)

$(1)-equivalence:
	rm -rf $(BUILD_DIR)/$(2)/equivalence
	mkdir -p $(BUILD_DIR)/$(2)/equivalence/in
	$$(call LAYOUT,$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/write_check_netlist.tcl \
	  RUN_LOG_NAME_STEM=check_netlist CHECK_DB=$$(call RESULTS,$(2))/3_place.odb \
	  CHECK_NETLIST=$(BUILD_DIR)/$(2)/equivalence/in/netlist.v
	$$(call EQUIVALENCE,$(2),$$(addprefix $(PROJECT_DIR)/,$$($(2)_RTL)))
endef

# Global route of the placed top, for its congestion map and the hops
.PHONY: top-route top-congestion
top-route: top-place
	$(call LAYOUT,flathead_pme) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/global_route.tcl \
	  RUN_LOG_NAME_STEM=global_route ROUTE_GUIDES=$(BUILD_DIR)/flathead_pme/route.guide \
	  ROUTE_CONGESTION=$(BUILD_DIR)/flathead_pme/congestion.rpt \
	  ROUTE_REPORT=$(BUILD_DIR)/flathead_pme/route_timing.txt

top-congestion: top-route
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_PIXELS=$(flathead_pme_PIXELS) \
	  IMAGE_DEF=$(BUILD_DIR)/flathead_pme/placed.def IMAGE_MARKERS=$(BUILD_DIR)/flathead_pme/congestion.rpt \
	  IMAGE_PNG=$(PROJECT_DIR)/runs/flathead_pme_congestion.png \
	  openroad -gui -no_init -exit $(PROJECT_DIR)/scripts/save_congestion.tcl

$(eval $(call check_rules,lane,pme_lane))
$(eval $(call check_rules,mask,pme_mask))
$(eval $(call check_rules,top,flathead_pme))

# Continuous integration: the lane from a clean build through placement,
# then its checks and the RTL check of the placed netlist, all of them run
# before the target fails
.PHONY: ci-flow
ci-flow:
	rm -rf $(BUILD_DIR)/pme_lane $(BUILD_DIR)/orfs/*/asap7/pme_lane
	$(MAKE) --no-print-directory lane-place
	status=0; \
	$(MAKE) --no-print-directory lane-check || status=1; \
	$(MAKE) --no-print-directory lane-equivalence || status=1; \
	exit $$status

# Model tests and the sign-off checks that need no layout
CI_DIR = $(BUILD_DIR)/ci
LEVELS = pme_lane pme_mask flathead_pme

.PHONY: ci model-test function mutants early
model-test:
	python3 tests/test_model.py

function:
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(CI_DIR)/$$level-function || status=1; \
	done; \
	exit $$status

mutants:
	signoff run signoff/flathead_pme.toml --only coverage,mutants --out $(CI_DIR)/mutants

# Early checks: the lane on its placed database, the others on their netlists
early:
	status=0; \
	signoff run signoff/pme_lane.toml --early $(BUILD_DIR)/pme_lane/placed.def \
	  --out $(CI_DIR)/pme_lane-early || status=1; \
	signoff run signoff/pme_mask.toml --early $(BUILD_DIR)/pme_mask/synth.v \
	  --out $(CI_DIR)/pme_mask-early || status=1; \
	signoff run signoff/flathead_pme.toml -D views=none --early $(BUILD_DIR)/flathead_pme/synth.v \
	  --out $(CI_DIR)/flathead_pme-early || status=1; \
	exit $$status

# Everything CI runs, each part run even when an earlier one fails
ci:
	status=0; \
	for target in model-test function mutants ci-flow mask-synth top-synth early; do \
	  echo "ci: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "ci: $$target FAILED"; status=1; }; \
	done; \
	exit $$status
