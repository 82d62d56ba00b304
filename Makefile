# Flathead-PME build

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR   := $(PROJECT_DIR)/build
# Export the flow's location, which the synthesis script also reads
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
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
flathead_pme_PARTS = lane-views mask-views
flathead_pme_VIEWS = $(foreach part,pme_lane pme_mask,$(addprefix $(BUILD_DIR)/$(part)/abstract/$(part), \
                       .lef _shift_slow.lib _shift_fast.lib))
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
PLACE_HOOKS     = flow/$(1)/config.mk $(wildcard flow/$(1)/regions.tcl) \
                  flow/common/scan_stitch.tcl flow/common/spares.tcl \
                  flow/$(1)/pin_places.txt flow/common/pin_places.tcl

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
	$$(call LAYOUT,$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_pin_places.tcl \
	  RUN_LOG_NAME_STEM=check_pin_places CHECK_DB=$$(call RESULTS,$(2))/3_place.odb \
	  PIN_PLACES=$$(or $$(PIN_PLACES_FILE),$(PROJECT_DIR)/flow/$(2)/pin_places.txt)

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

# Pin places of each level from another build's placed levels, for the flow
# to place every pin at again: make pin-places PIN_BUILD=<build folder>
# PIN_RELEASE=<release and commit it was built from>
PIN_BUILD   ?=
PIN_RELEASE ?=
.PHONY: pin-places
pin-places:
	test -n "$(PIN_BUILD)" && test -n "$(PIN_RELEASE)"
	for level in $(LEVELS); do \
	  $(call LAYOUT,$$level) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/write_pin_places.tcl \
	    RUN_LOG_NAME_STEM=write_pin_places PIN_DB=$(PIN_BUILD)/orfs/results/asap7/$$level/base/3_place.odb \
	    PIN_FILE=$(PROJECT_DIR)/flow/$$level/pin_places.txt \
	    PIN_SOURCE="the placed layout of $(PIN_RELEASE)" || exit 1; \
	done

# Global route of the placed top, for its congestion map and the hops
.PHONY: top-route do-top-route top-congestion
top-route: top-place
	$(MAKE) --no-print-directory do-top-route

do-top-route:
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

# Spare cells of each level by type, and the farthest placed cell from a
# free spare of each type, on the placed database or the one SPARE_STAGE
# names. Report: build/LEVEL/spares_STAGE.txt
SPARE_STAGE ?= $(SCAN_STAGE)

define spare_rules
.PHONY: $(1)-spares
$(1)-spares:
	$$(call LAYOUT,$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_spares.tcl \
	  RUN_LOG_NAME_STEM=report_spares SPARE_DB=$$(call RESULTS,$(2))/$$(SPARE_STAGE).odb \
	  SPARE_REPORT=$(BUILD_DIR)/$(2)/spares_$$(SPARE_STAGE).txt
endef

$(eval $(call spare_rules,lane,pme_lane))
$(eval $(call spare_rules,mask,pme_mask))
$(eval $(call spare_rules,top,flathead_pme))

.PHONY: spare-report
spare-report:
	status=0; \
	for level in lane mask top; do \
	  $(MAKE) --no-print-directory $$level-spares || status=1; \
	done; \
	exit $$status

# Clock tree, routing, views and sign-off of a partition. These stages read
# the level's route.mk, which adds their settings to its config.mk.
ROUTE_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD_DIR)/orfs NUM_CORES=$(THREADS) \
               PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) $(LAYOUT_FLOW_VARS) \
               $(PARTITION_LAYOUT_VARS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/route.mk
ROUTE_HOOKS  = flow/$(1)/config.mk flow/$(1)/route.mk $(wildcard flow/$(1)/route_*.tcl) \
               $(wildcard flow/common/route/*) $($(1)_SDC) tools/tools.mk
ROUTE_LOGS   = $(BUILD_DIR)/orfs/logs/asap7/$(1)/base

define route_rules
.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-views $(1)-signoff $(1)-route-picture
.PHONY: do-$(1)-cts do-$(1)-route do-$(1)-final do-$(1)-views

$(1)-cts: $(1)-place
	@$(STAGE) $(1)-cts $(BUILD_DIR)/$(2)/stamps/cts \
	  $$(call RESULTS,$(2))/3_place.odb $$(call ROUTE_HOOKS,$(2)) scripts/report_cts.tcl -- \
	  $(MAKE) --no-print-directory do-$(1)-cts

do-$(1)-cts:
	$$(call ROUTE_LAYOUT,$(2)) do-cts
	$$(call ROUTE_LAYOUT,$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_cts.tcl \
	  RUN_LOG_NAME_STEM=report_cts CTS_REPORT=$(BUILD_DIR)/$(2)/cts_timing.txt

$(1)-route: $(1)-cts
	@$(STAGE) $(1)-route $(BUILD_DIR)/$(2)/stamps/route \
	  $$(call RESULTS,$(2))/4_cts.odb $$(call ROUTE_HOOKS,$(2)) -- \
	  $(MAKE) --no-print-directory do-$(1)-route

# Print the global route's overflow and the last count of routing violations
do-$(1)-route:
	$$(call ROUTE_LAYOUT,$(2)) do-grt
	$(ROUTE_SUMMARY) $$(call ROUTE_LOGS,$(2))/5_1_grt.log | tail -3
	$$(call ROUTE_LAYOUT,$(2)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ROUTE_SUMMARY) $$(call ROUTE_LOGS,$(2))/5_2_route.log | tail -1

$(1)-final: $(1)-route
	@$(STAGE) $(1)-final $(BUILD_DIR)/$(2)/stamps/final \
	  $$(call RESULTS,$(2))/5_route.odb $$(call ROUTE_HOOKS,$(2)) scripts/report_route.tcl \
	  scripts/write_gds.py -- \
	  $(MAKE) --no-print-directory do-$(1)-final

do-$(1)-final:
	$$(call ROUTE_LAYOUT,$(2)) do-finish do-gds
	$$(call ROUTE_LAYOUT,$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_route.tcl \
	  RUN_LOG_NAME_STEM=report_route ROUTE_REPORT=$(BUILD_DIR)/$(2)/route_timing.txt \
	  FINAL_DEF=$(BUILD_DIR)/$(2)/final.def
	cp $$(call RESULTS,$(2))/6_final.odb $(BUILD_DIR)/$(2)/final.odb
	klayout -zz -r $(PROJECT_DIR)/scripts/write_gds.py -rd source=$$(call RESULTS,$(2))/6_final.gds \
	  -rd target=$(BUILD_DIR)/$(2)/final.gds

# The routed views replace the placed abstract's files, so they follow it
$(1)-views: $(1)-final $(1)-abstract
	@$(STAGE) $(1)-views $(BUILD_DIR)/$(2)/stamps/views \
	  $(BUILD_DIR)/$(2)/final.odb $$($(2)_SDC) scripts/write_views.tcl \
	  $(BUILD_DIR)/$(2)/stamps/abstract -- \
	  $(MAKE) --no-print-directory do-$(1)-views

do-$(1)-views:
	mkdir -p $(BUILD_DIR)/$(2)/abstract
	grep -hv set_driving_cell $$($(2)_SDC) > $(BUILD_DIR)/$(2)/abstract/views.sdc
	for mode in func shift; do for corner in slow fast typical; do \
	  $$(call ROUTE_LAYOUT,$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$$${mode}_$$$$corner CORNERS=$$$$corner VIEW_MODE=$$$$mode \
	    VIEW_SDC=$(BUILD_DIR)/$(2)/abstract/views.sdc VIEW_DIR=$(BUILD_DIR)/$(2)/abstract \
	    || exit 1; \
	done; done

# A whole sign-off run takes over 20 minutes and much memory: one at a time
$(1)-signoff: $(1)-views
	signoff run signoff/$(2).toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff-$(2)

$(1)-route-picture:
	IMAGE_DEF=$(BUILD_DIR)/$(2)/final.def IMAGE_PNG=$(PROJECT_DIR)/runs/$(2)_route.png \
	  IMAGE_PIXELS=$$($(2)_PIXELS) IMAGE_NO_POWER=1 $(PICTURE)
endef

$(eval $(call route_rules,lane,pme_lane))
$(eval $(call route_rules,mask,pme_mask))

# Clock tree, routing, merged layout and sign-off of the top. These stages
# read flow/flathead_pme/route.mk, which adds their settings to config.mk,
# and the merge takes the routed partitions' layouts.
TOP_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD_DIR)/orfs NUM_CORES=$(THREADS) \
             PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) $(LAYOUT_FLOW_VARS) $(TOP_LAYOUT_VARS) \
             DESIGN_CONFIG=$(PROJECT_DIR)/flow/flathead_pme/route.mk
TOP_HOOKS  = flow/flathead_pme/config.mk flow/flathead_pme/route.mk flow/flathead_pme/clock_*.tcl \
             $(wildcard flow/common/route/*.tcl) $(flathead_pme_SDC) tools/tools.mk
TOP_LOGS   = $(BUILD_DIR)/orfs/logs/asap7/flathead_pme/base
TOP_GDS    = $(BUILD_DIR)/pme_lane/final.gds $(BUILD_DIR)/pme_mask/final.gds

.PHONY: top-cts top-detail-route top-final top-signoff top-route-picture
.PHONY: do-top-cts do-top-detail-route do-top-final

top-cts: top-place
	@$(STAGE) top-cts $(BUILD_DIR)/flathead_pme/stamps/cts \
	  $(call RESULTS,flathead_pme)/3_place.odb $(TOP_HOOKS) scripts/report_cts.tcl \
	  scripts/report_top_clock.tcl -- \
	  $(MAKE) --no-print-directory do-top-cts

do-top-cts:
	$(TOP_LAYOUT) do-cts
	$(TOP_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_cts.tcl \
	  RUN_LOG_NAME_STEM=report_cts CTS_REPORT=$(BUILD_DIR)/flathead_pme/cts_timing.txt
	rm -f $(BUILD_DIR)/flathead_pme/clock_arrival.txt
	for corner in slow fast; do \
	  $(TOP_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_top_clock.tcl \
	    RUN_LOG_NAME_STEM=report_top_clock_$$corner CORNERS=$$corner \
	    CLOCK_REPORT=$(BUILD_DIR)/flathead_pme/clock_arrival.txt || exit 1; \
	done

top-detail-route: top-cts
	@$(STAGE) top-detail-route $(BUILD_DIR)/flathead_pme/stamps/route \
	  $(call RESULTS,flathead_pme)/4_cts.odb $(TOP_HOOKS) -- \
	  $(MAKE) --no-print-directory do-top-detail-route

do-top-detail-route:
	$(TOP_LAYOUT) do-grt
	$(ROUTE_SUMMARY) $(TOP_LOGS)/5_1_grt.log | tail -2
	$(TOP_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ROUTE_SUMMARY) $(TOP_LOGS)/5_2_route.log | tail -1

top-final: top-detail-route lane-final mask-final
	@$(STAGE) top-final $(BUILD_DIR)/flathead_pme/stamps/final \
	  $(call RESULTS,flathead_pme)/5_route.odb $(TOP_HOOKS) $(TOP_GDS) scripts/report_route.tcl -- \
	  $(MAKE) --no-print-directory do-top-final

do-top-final:
	$(TOP_LAYOUT) do-finish do-gds
	$(TOP_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_route.tcl \
	  RUN_LOG_NAME_STEM=report_route ROUTE_REPORT=$(BUILD_DIR)/flathead_pme/route_final.txt \
	  FINAL_DEF=$(BUILD_DIR)/flathead_pme/final.def
	cp $(call RESULTS,flathead_pme)/6_final.odb $(BUILD_DIR)/flathead_pme/final.odb
	cp $(call RESULTS,flathead_pme)/6_final.gds $(BUILD_DIR)/flathead_pme/final.gds

# A whole sign-off run of the top takes about 36 GB: never beside another
top-signoff: top-final
	signoff run signoff/flathead_pme.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff-top

# Sign-off's supply sources at the bumps, from the top's M9 straps
.PHONY: top-bumps
top-bumps:
	BUMP_LEFS="$(IMAGE_LEFS)" BUMP_DEF=$(BUILD_DIR)/flathead_pme/final.def \
	  BUMP_TOML=$(PROJECT_DIR)/signoff/flathead_pme.bumps.toml \
	  openroad -no_init -exit $(PROJECT_DIR)/signoff/flathead_pme_bumps.tcl

# Hops of the routed top longer than the plan's figure, for flat timing
HOPS_FILE = $(BUILD_DIR)/flathead_pme/hops.txt

.PHONY: top-hops
top-hops: top-final
	$(TOP_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_hops.tcl \
	  RUN_LOG_NAME_STEM=report_hops HOPS_FILE=$(HOPS_FILE) HOPS_LIMIT_UM=300

top-route-picture:
	IMAGE_DEF=$(BUILD_DIR)/flathead_pme/final.def IMAGE_PNG=$(PROJECT_DIR)/runs/flathead_pme_route.png \
	  IMAGE_PIXELS=$(flathead_pme_PIXELS) IMAGE_NO_POWER=1 $(PICTURE)

# Flat timing across the hierarchy in both modes at both corners: each
# level's final netlist and each instance's parasitics under its path,
# taken from a level's sign-off run where one has left both, else from its
# flow. The functional slow-corner run also times the top's hops over the
# plan's 300 um. Report and log: build/flathead_pme/flat/MODE_CORNER.*
FLAT_DIR     = $(BUILD_DIR)/flathead_pme/flat
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs    = $(foreach vt,R L SL,$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_, \
                 AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                 OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                 SEQ_$(vt)VT_$(1)_nldm_220123.lib)) \
               $(addprefix $(FLAT_LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib \
                 fakeram7_256x32.lib fakeram7_256x34.lib)
flat_signoff = $(BUILD_DIR)/signoff-$(if $(filter flathead_pme,$(1)),top,$(1))
flat_sources = $(and $(wildcard $(call flat_signoff,$(1))/layout/final.v), \
                 $(wildcard $(call flat_signoff,$(1))/parasitics/SS.spef))
flat_netlist = $(if $(call flat_sources,$(1)),$(call flat_signoff,$(1))/layout/final.v, \
                 $(call RESULTS,$(1))/6_final.v)
flat_spef    = $(if $(call flat_sources,$(1)),$(call flat_signoff,$(1))/parasitics/$(2).spef, \
                 $(call RESULTS,$(1))/6_final.spef)
flat_paths   = - $(call flat_spef,flathead_pme,$(1)) \
               $(foreach lane,0 1 2 3,u_lane$(lane) $(call flat_spef,pme_lane,$(1))) \
               u_mask $(call flat_spef,pme_mask,$(1))

define flat_run
	@echo "flat timing: $(1) mode, $(2) corner"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2).txt FLAT_HOPS=$(3) \
	  FLAT_SDC=$(PROJECT_DIR)/$(flathead_pme_SDC) FLAT_LIBS="$(call flat_libs,$(2))" \
	  FLAT_NETLISTS="$(foreach level,flathead_pme pme_lane pme_mask,$(call flat_netlist,$(level)))" \
	  FLAT_PARASITICS="$(call flat_paths,$(2))" \
	  $(LAYOUT_EXE) -threads $(THREADS) -exit $(PROJECT_DIR)/scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(FLAT_DIR)/$(1)_$(2).log; exit 1; }
	@grep '^flat timing: setup' $(FLAT_DIR)/$(1)_$(2).log
endef

.PHONY: flat-timing do-flat-timing
flat-timing: top-final top-hops
	$(MAKE) --no-print-directory do-flat-timing

do-flat-timing:
	mkdir -p $(FLAT_DIR)
	test -s $(HOPS_FILE)
	$(call flat_run,func,SS,$(HOPS_FILE))
	$(call flat_run,func,FF)
	$(call flat_run,shift,SS)
	$(call flat_run,shift,FF)
	python3 $(PROJECT_DIR)/scripts/flat_verdict.py $(FLAT_DIR)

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
	for target in model-test function mutants xprop-check latency-check card-dense-check monitor-check monitor-mutant-test ci-flow lane-scan-check mask-synth top-synth early \
	  eco-model-test eco-function eco-count-test eco-trial-sources; do \
	  echo "ci: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "ci: $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# Own checks: scan shift through each level's netlist, unknown control
# outputs in four states, and the restore latency bound
CHECKS_DIR  = $(BUILD_DIR)/checks
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# The RTL instantiates the kit's clock gate, whose model is with the flops
GATE_MODEL  = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SCAN_STAGE ?= 3_place
XPROP_FILES = $(sort $(wildcard tb/models/*.v)) $(flathead_pme_RTL) tb/pme_tb_pkg.sv \
              tb/pme_ring_master.sv tests/xprop/xprop_tb.sv

define scan_rules
.PHONY: $(1)-scan-check
$(1)-scan-check:
	rm -rf $(CHECKS_DIR)/scan/$(2)
	mkdir -p $(CHECKS_DIR)/scan/$(2)
	$$(call LAYOUT,$(2)) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/write_scan_netlist.tcl \
	  RUN_LOG_NAME_STEM=scan_netlist CHECK_DB=$$(call RESULTS,$(2))/$$(SCAN_STAGE).odb \
	  SCAN_NETLIST=$(CHECKS_DIR)/scan/$(2)/netlist.v
	python3 tests/scan/scan_check.py $(CHECKS_DIR)/scan/$(2) --cells $(CELL_MODELS) \
	  --boxes "$$($(2)_BOXES)" \
	  --simulate "$$(call SIMULATE_GATES,scan_shift_tb,$(CHECKS_DIR)/scan/$(2)/files.f)"
endef

$(eval $(call scan_rules,lane,pme_lane))
$(eval $(call scan_rules,mask,pme_mask))
$(eval $(call scan_rules,top,flathead_pme))

.PHONY: scan-check xprop-check latency-check floorplan-check own-checks
scan-check:
	status=0; \
	for level in lane mask top; do \
	  $(MAKE) --no-print-directory $$level-scan-check || status=1; \
	done; \
	exit $$status

xprop-check:
	mkdir -p $(CHECKS_DIR)/xprop
	printf '%s\n' $(GATE_MODEL) $(addprefix $(PROJECT_DIR)/,$(XPROP_FILES)) > $(CHECKS_DIR)/xprop/files.f
	cd $(CHECKS_DIR)/xprop && $(PROJECT_DIR)/scripts/run_check.sh xprop simulation.log 'XPROP PASS' \
	  $(call SIMULATE,xprop_tb,files.f)

latency-check:
	python3 tests/latency/latency_check.py $(CHECKS_DIR)/latency --cells $(GATE_MODEL) \
	  --simulate "$(call SIMULATE,flathead_pme_tb,$(CHECKS_DIR)/latency/files.f) +test=workload"

# Throughput on a card at every digit group, held to the throughput target
CARD_DENSE_LIMIT ?= 3.6
.PHONY: card-dense-check
card-dense-check:
	rm -rf $(CHECKS_DIR)/card_dense
	python3 tests/dense/card_dense_check.py $(CHECKS_DIR)/card_dense --cells $(GATE_MODEL) \
	  --limit $(CARD_DENSE_LIMIT) \
	  --simulate "$(call SIMULATE,flathead_pme_tb,$(CHECKS_DIR)/card_dense/files.f) $(SIMULATE_THREADS)"

# Span path profile of the card-dense, densest and workload payloads, with probes bound
# to the bitmap port, the combine units, the return queues and the lanes' span queues
SPAN_PROFILE_DIR      = $(CHECKS_DIR)/span_profile
SPAN_PROFILE_PAYLOADS = card_dense densest workload
SPAN_PROBE            = tests/dense/pme_span_probe.sv
.PHONY: span-profile
span-profile:
	rm -rf $(SPAN_PROFILE_DIR)
	for payload in $(SPAN_PROFILE_PAYLOADS); do \
	  python3 tests/dense/span_profile.py $(SPAN_PROFILE_DIR)/$$payload --payload $$payload --cells $(GATE_MODEL) \
	    --probe $(SPAN_PROBE) \
	    --simulate "$(call SIMULATE,flathead_pme_tb,$(SPAN_PROFILE_DIR)/$$payload/files.f) $(SIMULATE_THREADS)" \
	    || exit 1; \
	done

# Densest periodic payload for the span path, by the model; the second
# step fails when the run left no complete log
.PHONY: densest-search
densest-search:
	rm -rf $(CHECKS_DIR)/densest
	python3 tests/dense/densest_search.py --out $(CHECKS_DIR)/densest --jobs $(THREADS)
	python3 tests/dense/densest_search.py --check $(CHECKS_DIR)/densest/densest_search.log

# Bound monitors on the lanes' ports and on every clock gate, which the
# sign-off's bench may not hold, and the mutants that only they catch
MONITOR_DIR      = $(CHECKS_DIR)/monitors
MONITOR_SIMULATE = $(call SIMULATE,flathead_pme_tb,files.f) $(SIMULATE_THREADS)
.PHONY: monitor-check monitor-mutant-test
monitor-check:
	rm -rf $(MONITOR_DIR)/check
	python3 tests/monitors/monitor_check.py $(MONITOR_DIR)/check --cells $(GATE_MODEL) \
	  --simulate "$(MONITOR_SIMULATE)"

monitor-mutant-test:
	rm -rf $(MONITOR_DIR)/mutants
	python3 tests/monitors/mutant_test.py $(MONITOR_DIR)/mutants --cells $(GATE_MODEL) \
	  --simulate "$(MONITOR_SIMULATE)"

# Idle power estimate: the idle testbench gives every gate's enable share and
# every bit's toggle rate with tables loaded and no packets, and each routed
# level is then analysed at the typical corner with them. IDLE_BUILD names
# the build folder whose layouts are read and IDLE_RELEASE labels them; the
# table in build/checks/idle lists every release analysed so far.
IDLE_DIR      = $(CHECKS_DIR)/idle
IDLE_BUILD   ?= $(BUILD_DIR)
IDLE_SDC_DIR ?= $(PROJECT_DIR)/constraints
IDLE_RELEASE ?= 1.1
IDLE_NAMED   ?= 0.7
IDLE_FILES    = $(sort $(wildcard tb/models/*.v)) $(flathead_pme_RTL) tb/pme_tb_pkg.sv \
                tb/pme_ring_master.sv tests/idle/idle_tb.sv
IDLE_LIBS     = $(foreach vt,R L SL,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                  INVBUF_$(vt)VT_TT_nldm_220122.lib.gz AO_$(vt)VT_TT_nldm_211120.lib.gz \
                  OA_$(vt)VT_TT_nldm_211120.lib.gz SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz \
                  SEQ_$(vt)VT_TT_nldm_220123.lib)) $(MACRO_LIBS) \
                $(wildcard $(foreach part,pme_lane pme_mask,$(addprefix $(IDLE_BUILD)/$(part)/abstract/$(part), \
                  _typical.lib _func_typical.lib)))

.PHONY: idle-power idle-activity
idle-activity:
	rm -rf $(IDLE_DIR)/run
	mkdir -p $(IDLE_DIR)/run
	printf '%s\n' $(GATE_MODEL) $(addprefix $(PROJECT_DIR)/,$(IDLE_FILES)) > $(IDLE_DIR)/run/files.f
	cd $(IDLE_DIR)/run && $(PROJECT_DIR)/scripts/run_check.sh idle simulation.log 'IDLE RUN DONE' \
	  $(call SIMULATE,idle_tb,files.f)
	python3 tests/idle/idle_activity.py $(IDLE_DIR)/run/simulation.log $(IDLE_DIR)/run/idle_window.vcd \
	  --gates $(IDLE_DIR)/gates.txt --bits $(IDLE_DIR)/bits.txt

idle-power: idle-activity
	mkdir -p $(IDLE_DIR)/$(IDLE_RELEASE)
	for level in $(LEVELS); do \
	  results=$(IDLE_BUILD)/orfs/results/asap7/$$level/base; \
	  if [ ! -s $$results/6_final.odb ]; then echo "idle power: $$level not routed in $(IDLE_BUILD)"; continue; fi; \
	  case $$level in pme_lane) prefix=u_lane0. ;; pme_mask) prefix=u_mask. ;; *) prefix= ;; esac; \
	  IDLE_LEVEL=$$level IDLE_PREFIX=$$prefix IDLE_LIBS="$(IDLE_LIBS)" \
	    IDLE_DB=$$results/6_final.odb IDLE_SPEF=$$results/6_final.spef \
	    IDLE_SDC="$$(ls $(IDLE_SDC_DIR)/$$level.sdc $(IDLE_SDC_DIR)/$${level}_budget.sdc 2>/dev/null)" \
	    IDLE_GATES=$(IDLE_DIR)/gates.txt IDLE_BITS=$(IDLE_DIR)/bits.txt IDLE_NAMED=$(IDLE_NAMED) \
	    IDLE_REPORT=$(IDLE_DIR)/$(IDLE_RELEASE)/$$level.txt \
	    $(LAYOUT_EXE) -threads $(THREADS) -no_init -exit $(PROJECT_DIR)/scripts/idle_power.tcl \
	    > $(IDLE_DIR)/$(IDLE_RELEASE)/$$level.log 2>&1 \
	    || { tail -5 $(IDLE_DIR)/$(IDLE_RELEASE)/$$level.log; exit 1; }; \
	  grep '^idle power:' $(IDLE_DIR)/$(IDLE_RELEASE)/$$level.log; \
	done
	python3 tests/idle/idle_table.py $(IDLE_DIR) > $(IDLE_DIR)/idle_power.txt
	cat $(IDLE_DIR)/idle_power.txt

# Constraints, utilization, threshold shares, channels and aspect ratio of
# every placed level
floorplan-check:
	status=0; \
	for level in lane mask top; do \
	  $(MAKE) --no-print-directory $$level-check || status=1; \
	done; \
	exit $$status

# Every own check, each run even when an earlier one fails
own-checks:
	status=0; \
	for target in scan-check xprop-check latency-check card-dense-check monitor-check floorplan-check spare-report; do \
	  echo "own-checks: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "own-checks: $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# Every level from its sources to GDS, its whole sign-off run, flat timing
# and the own checks on the routed netlists; outside CI, one run at a time.
# Release 1.4 applies no ECO, so the ECO stage is not part of this run: a
# change made as an ECO adds make eco-signoff here and its views to make
# handoff. SIGNOFF_RUN = --release (the default) judges every release bar,
# the record check against runs/signoff.csv included; SIGNOFF_RUN =
# --record writes the runs' figures to that file instead of comparing them.
SIGNOFF_RUN ?= --release
.PHONY: signoff
signoff:
	status=0; \
	for target in lane-signoff mask-signoff top-signoff flat-timing; do \
	  echo "signoff: $$target"; \
	  $(MAKE) --no-print-directory $$target SIGNOFF_ARGS=$(SIGNOFF_RUN) \
	    || { echo "signoff: $$target FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory own-checks SCAN_STAGE=6_final SPARE_STAGE=6_final || status=1; \
	echo "signoff: release 1.4 lists no ECO, so no ECO lane is built or signed off"; \
	exit $$status

# ECO sources and model tests
include $(PROJECT_DIR)/eco/sources.mk

# Scan lane ECO
include $(PROJECT_DIR)/eco/layout.mk

# Hand-off views of the lane, the mask partition and the top, from the
# layouts that their sign-off runs passed: GDS, LEF, Liberty by mode and
# SPEF at SS and FF, netlist, constraints by mode, the partitions' port
# budgets and the sign-off run's report, into build/handoff/1.4
HANDOFF_RELEASE = 1.4
HANDOFF_DIR     = $(BUILD_DIR)/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_REPORTS = $(BUILD_DIR)/signoff-pme_lane/report.json $(BUILD_DIR)/signoff-pme_mask/report.json \
                  $(BUILD_DIR)/signoff-top/report.json
HANDOFF         = python3 scripts/handoff.py --root $(PROJECT_DIR)
handoff_sdc     = $(1) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_$(3) \
                    HANDOFF_MODE=$(3) HANDOFF_SDC=$(HANDOFF_WORK)/$(2)_$(3).sdc

# One level's views: release, level, sign-off run, layout folder, LEF and
# Liberty prefix, then any further --file pairs
handoff_level = $(HANDOFF) --out $(HANDOFF_DIR)/$(1) --level $(2) --report $(3)/report.json \
  --layout $(4)/final.def $(4)/final.gds \
  --file $(2).gds $(4)/final.gds --file $(2).lef $(5).lef \
  --file $(2)_func_SS.lib $(5)_func_slow.lib --file $(2)_func_FF.lib $(5)_func_fast.lib \
  --file $(2)_shift_SS.lib $(5)_shift_slow.lib --file $(2)_shift_FF.lib $(5)_shift_fast.lib \
  --file $(2).v $(3)/layout/final.v \
  --file $(2)_SS.spef $(3)/parasitics/SS.spef --file $(2)_FF.spef $(3)/parasitics/FF.spef \
  --file $(2)_func.sdc $(HANDOFF_WORK)/$(2)_func.sdc --file $(2)_shift.sdc $(HANDOFF_WORK)/$(2)_shift.sdc \
  --file $(2)_signoff.json $(3)/report.json $(6)
handoff_budget = --file $(1)_budget.sdc constraints/$(1)_budget.sdc --file $(1).budget.toml signoff/$(1).budget.toml

.PHONY: handoff do-handoff
$(BUILD_DIR)/signoff-pme_lane/report.json:
	$(MAKE) --no-print-directory lane-signoff
$(BUILD_DIR)/signoff-pme_mask/report.json:
	$(MAKE) --no-print-directory mask-signoff
$(BUILD_DIR)/signoff-top/report.json:
	$(MAKE) --no-print-directory top-signoff

handoff: $(HANDOFF_REPORTS)
	$(MAKE) --no-print-directory do-handoff

do-handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)/$(HANDOFF_RELEASE)
	for mode in func shift; do \
	  $(call handoff_sdc,$(call ROUTE_LAYOUT,pme_lane),pme_lane,$$mode) || exit 1; \
	  $(call handoff_sdc,$(call ROUTE_LAYOUT,pme_mask),pme_mask,$$mode) || exit 1; \
	  $(call handoff_sdc,$(TOP_LAYOUT),flathead_pme,$$mode) || exit 1; \
	done
	grep -hv set_driving_cell $(flathead_pme_SDC) > $(HANDOFF_WORK)/views.sdc
	for mode in func shift; do for corner in slow fast; do \
	  $(TOP_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=handoff_views_$${mode}_$$corner CORNERS=$$corner VIEW_MODE=$$mode \
	    VIEW_SDC=$(HANDOFF_WORK)/views.sdc VIEW_DIR=$(HANDOFF_WORK)/$(HANDOFF_RELEASE) || exit 1; \
	done; done
	$(call handoff_level,$(HANDOFF_RELEASE),pme_lane,$(BUILD_DIR)/signoff-pme_lane,build/pme_lane, \
	  $(BUILD_DIR)/pme_lane/abstract/pme_lane,$(call handoff_budget,pme_lane))
	$(call handoff_level,$(HANDOFF_RELEASE),pme_mask,$(BUILD_DIR)/signoff-pme_mask,build/pme_mask, \
	  $(BUILD_DIR)/pme_mask/abstract/pme_mask,$(call handoff_budget,pme_mask))
	$(call handoff_level,$(HANDOFF_RELEASE),flathead_pme,$(BUILD_DIR)/signoff-top,build/flathead_pme, \
	  $(HANDOFF_WORK)/$(HANDOFF_RELEASE)/flathead_pme)
	rm -rf $(HANDOFF_WORK)
	@echo "handoff: the views of release $(HANDOFF_RELEASE) are in $(HANDOFF_DIR)/$(HANDOFF_RELEASE)"
