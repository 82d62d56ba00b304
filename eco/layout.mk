# Scan lane ECO: layout, checks and sign-off

# The ECO starts from the lane's routed database and constraints, which make
# builds as before. Its database is the flow's variant eco, and its views go
# to build/pme_lane_eco. The edits in eco/edits are applied in name order.
# The patched RTL, as the patched design description lists it, is built
# under build/eco as the levels are under build. Another edit can run beside
# the ECO under its own name, such as make do-lane-eco ECO_VARIANT=trial
# ECO_EDIT=FILE, and make eco-trial runs a whole trial change that way.
ECO_THREADS   = 4
# Metal-only: the edit may only reconnect placed cells and spares, and the
# stage adds, removes, moves and resizes no cell, fill and decap included
ECO_METAL_ONLY ?= 1
ECO_VARIANT  ?= eco
ECO_BUILD     = $(ECO_DIR)
ECO_LANE_JSON = $(ECO_BUILD)/designs/pme_lane.json
ECO_LANE_RTL  = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json, sys; \
                  print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ECO_LANE_JSON) 2>/dev/null))
ECO_LANE_DIR  = $(BUILD_DIR)/pme_lane_$(ECO_VARIANT)
ECO_RESULTS   = $(BUILD_DIR)/orfs/results/asap7/pme_lane/$(ECO_VARIANT)
ECO_LOGS      = $(BUILD_DIR)/orfs/logs/asap7/pme_lane/$(ECO_VARIANT)
ECO_START_DB  = $(BUILD_DIR)/pme_lane/final.odb
ECO_START_SDC = $(call RESULTS,pme_lane)/6_final.sdc
ECO_EDIT     ?= $(sort $(wildcard eco/edits/*.tcl))
ECO_EDIT_PATHS = $(abspath $(ECO_EDIT))
ECO_LAYOUT    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD_DIR)/orfs NUM_CORES=$(ECO_THREADS) \
                PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) $(LAYOUT_FLOW_VARS) \
                $(PARTITION_LAYOUT_VARS) FLOW_VARIANT=$(ECO_VARIANT) \
                DESIGN_CONFIG=$(PROJECT_DIR)/flow/pme_lane/route.mk
ECO_HOOKS     = eco/layout.mk eco/lane_eco.tcl $(ECO_EDIT) $(call ROUTE_HOOKS,pme_lane) \
                flow/common/routing_layers.tcl flow/common/wire_rc.tcl scripts/report_route.tcl \
                scripts/write_gds.py

.PHONY: lane-eco lane-eco-views lane-eco-count lane-eco-synth lane-eco-equivalence
.PHONY: lane-eco-scan-check lane-eco-signoff eco-count-test eco-metal-test
.PHONY: do-lane-eco do-lane-eco-views do-lane-eco-synth do-lane-eco-equivalence eco-equivalence-proof

# Stop before any layout work when no edit is listed
ECO_EDIT_CHECK = test -n "$(strip $(ECO_EDIT))" || \
                 { echo "eco: no edit is listed in eco/edits, so there is no ECO to build"; exit 1; }

# Edit, legalise, route and fill on the lane's routed database, then the
# flow's final report and GDS merge on the variant, as the final stage does
lane-eco:
	@$(ECO_EDIT_CHECK)
	@$(MAKE) --no-print-directory lane-final
	@$(STAGE) lane-eco $(ECO_LANE_DIR)/stamps/eco $(ECO_START_DB) $(ECO_START_SDC) $(ECO_HOOKS) -- \
	  $(MAKE) --no-print-directory do-lane-eco

do-lane-eco:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LANE_DIR)
	$(ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/eco/lane_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_DB=$(ECO_START_DB) ECO_START_SDC=$(ECO_START_SDC) ECO_METAL_ONLY=$(ECO_METAL_ONLY) \
	  ECO_EDIT="$(ECO_EDIT_PATHS)"
	grep -hE '^eco: .*(cells|fill|antenna)' $(ECO_LOGS)/6_0_eco.log
	$(ROUTE_SUMMARY) $(ECO_LOGS)/6_0_eco.log | tail -1
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_LAYOUT) do-6_report do-gds
	$(ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/report_route.tcl \
	  RUN_LOG_NAME_STEM=report_route ROUTE_REPORT=$(ECO_LANE_DIR)/route_timing.txt \
	  FINAL_DEF=$(ECO_LANE_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.odb $(ECO_LANE_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_LANE_DIR)/final.v
	klayout -zz -r $(PROJECT_DIR)/scripts/write_gds.py -rd source=$(ECO_RESULTS)/6_final.gds \
	  -rd target=$(ECO_LANE_DIR)/final.gds

# LEF, Liberty and SPEF of the ECO lane, one corner a session
lane-eco-views: lane-eco
	@$(STAGE) lane-eco-views $(ECO_LANE_DIR)/stamps/views \
	  $(ECO_LANE_DIR)/final.odb $(pme_lane_SDC) eco/write_views.tcl -- \
	  $(MAKE) --no-print-directory do-lane-eco-views

do-lane-eco-views:
	mkdir -p $(ECO_LANE_DIR)/abstract $(ECO_LANE_DIR)/parasitics
	grep -hv set_driving_cell $(pme_lane_SDC) > $(ECO_LANE_DIR)/abstract/views.sdc
	for corner in slow fast typical; do \
	  $(ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/eco/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEW_SDC=$(ECO_LANE_DIR)/abstract/views.sdc VIEW_DIR=$(ECO_LANE_DIR)/abstract \
	    VIEW_SPEF=$(ECO_LANE_DIR)/parasitics/pme_lane_$$corner.spef || exit 1; \
	done

# Instances that the ECO touched, against the lane's routed netlist
lane-eco-count: lane-eco
	python3 tests/eco/touched_check.py $(call RESULTS,pme_lane)/6_final.v $(ECO_RESULTS)/6_final.v \
	  --limit 3

# The count must pass a small edit and fail one that touches too much
eco-count-test:
	@echo "eco-count-test: the small edit must pass"
	python3 tests/eco/touched_check.py tests/cases/eco_frozen.v tests/cases/eco_small_edit.v --limit 3
	@echo "eco-count-test: the large edit must fail"
	! python3 tests/eco/touched_check.py tests/cases/eco_frozen.v tests/cases/eco_large_edit.v --limit 3
	@echo "eco-count-test: PASS"

# An edit that adds a card point at one more count in every match slot is
# found from the lane's routed netlist and the patched RTL's synthesis.
# ECO_FIND_COUNT is the slot count before the step at which the patched RTL
# adds the point. eco-edit writes ECO_FIND_EDIT, and eco-edit-check fails
# when the committed edit differs from what these netlists give.
ECO_FIND_COUNT ?=
ECO_FIND_EDIT  ?= eco/edits/card_point.tcl
ECO_FIND = python3 eco/find_edit.py $(call RESULTS,pme_lane)/6_final.v $(ECO_BUILD)/pme_lane/synth.v \
           --count $(ECO_FIND_COUNT)
ECO_FIND_CHECK = test -n "$(ECO_FIND_COUNT)" || \
                 { echo "eco: ECO_FIND_COUNT names no count, so the edit finder has nothing to find"; exit 1; }

.PHONY: eco-edit eco-edit-check
eco-edit: lane-final lane-eco-synth
	@$(ECO_FIND_CHECK)
	mkdir -p $(dir $(ECO_FIND_EDIT))
	$(ECO_FIND) -o $(ECO_FIND_EDIT)

eco-edit-check: lane-final lane-eco-synth
	@$(ECO_FIND_CHECK)
	$(ECO_FIND) -o $(ECO_BUILD)/found_edit.tcl
	diff $(ECO_FIND_EDIT) $(ECO_BUILD)/found_edit.tcl
	@echo "eco-edit-check: the committed edit is the one that the netlists give"

# The metal-only mode must refuse an edit that adds a buffer, and stop on an
# edit that moves a cell by odb, each before it writes a database
METAL_TEST_LOGS = $(BUILD_DIR)/orfs/logs/asap7/pme_lane

eco-metal-test: lane-final
	@echo "eco-metal-test: an edit that adds a buffer must be refused"
	! $(MAKE) --no-print-directory do-lane-eco ECO_VARIANT=metal_buffer ECO_METAL_ONLY=1 \
	  ECO_EDIT=tests/cases/eco_metal_added_buffer.tcl > $(BUILD_DIR)/eco-metal-buffer.log 2>&1
	grep -h 'FLW-0980' $(METAL_TEST_LOGS)/metal_buffer/6_0_eco.log
	@echo "eco-metal-test: an edit that moves a cell must stop"
	! $(MAKE) --no-print-directory do-lane-eco ECO_VARIANT=metal_moved ECO_METAL_ONLY=1 \
	  ECO_EDIT=tests/cases/eco_metal_moved_cell.tcl > $(BUILD_DIR)/eco-metal-moved.log 2>&1
	grep -h 'FLW-0982' $(METAL_TEST_LOGS)/metal_moved/6_0_eco.log
	@echo "eco-metal-test: PASS"

# Synthesis of the patched RTL, whose netlist the final one is proved against
lane-eco-synth: eco-sources
	@test -n "$(ECO_LANE_RTL)" || { echo "lane-eco-synth: no RTL listed in $(ECO_LANE_JSON)"; exit 1; }
	@$(STAGE) lane-eco-synth $(ECO_BUILD)/pme_lane/stamps/synth \
	  $(ECO_LANE_RTL) $(pme_lane_SDC) tools/synth.tcl tools/tools.mk -- \
	  $(MAKE) --no-print-directory do-lane-eco-synth

do-lane-eco-synth:
	mkdir -p $(ECO_BUILD)/pme_lane
	cat $(pme_lane_SDC) > $(ECO_BUILD)/pme_lane/synth.sdc
	cd $(ECO_BUILD)/pme_lane && $(SYNTHESIZE) pme_lane $(ECO_BUILD)/pme_lane $(ECO_BUILD)/pme_lane/synth.sdc \
	  $(ECO_THREADS) $(ECO_LANE_RTL) > $(ECO_BUILD)/pme_lane/synth.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/pme_lane/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack|total negative)' $(ECO_BUILD)/pme_lane/synth.log

# The ECO's routed netlist against the patched RTL. The proof runs as the
# lane's does, with build/eco as its build folder, so that it takes
# the patched level's synthesis stages as hints.
lane-eco-equivalence: lane-eco lane-eco-synth
	$(MAKE) --no-print-directory do-lane-eco-equivalence

do-lane-eco-equivalence:
	rm -rf $(ECO_BUILD)/pme_lane/equivalence
	mkdir -p $(ECO_BUILD)/pme_lane/equivalence/in
	$(ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/write_check_netlist.tcl \
	  RUN_LOG_NAME_STEM=check_netlist CHECK_DB=$(ECO_RESULTS)/6_final.odb \
	  CHECK_NETLIST=$(ECO_BUILD)/pme_lane/equivalence/in/netlist.v
	$(MAKE) --no-print-directory eco-equivalence-proof BUILD_DIR=$(ECO_BUILD) \
	  ECO_LANE_RTL="$(ECO_LANE_RTL)" THREADS=$(ECO_THREADS)

eco-equivalence-proof:
	$(call EQUIVALENCE,pme_lane,$(ECO_LANE_RTL))

# Scan shift through every chain of the ECO's routed netlist
ECO_SCAN_DIR = $(CHECKS_DIR)/scan/pme_lane_$(ECO_VARIANT)

lane-eco-scan-check: lane-eco
	rm -rf $(ECO_SCAN_DIR)
	mkdir -p $(ECO_SCAN_DIR)
	$(ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/write_scan_netlist.tcl \
	  RUN_LOG_NAME_STEM=scan_netlist CHECK_DB=$(ECO_RESULTS)/6_final.odb \
	  SCAN_NETLIST=$(ECO_SCAN_DIR)/netlist.v
	python3 tests/scan/scan_check.py $(ECO_SCAN_DIR) --cells $(CELL_MODELS) \
	  --simulate "$(call SIMULATE_GATES,scan_shift_tb,$(ECO_SCAN_DIR)/files.f)"

# A whole sign-off run of the ECO lane, one at a time
lane-eco-signoff: lane-eco-views lane-eco-synth
	signoff run signoff/pme_lane_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff-pme_lane_eco

# Setup and hold of the ECO lane in both modes at SS and FF, from its
# sign-off run's netlist and parasitics, overall and through the nets that
# the edit added. Reports: build/pme_lane_eco/paths/MODE_CORNER.txt
ECO_PATHS_DIR = $(ECO_LANE_DIR)/paths

define eco_path_run
	@THROUGH_MODE=$(1) THROUGH_CORNER=$(2) THROUGH_REPORT=$(ECO_PATHS_DIR)/$(1)_$(2).txt \
	  THROUGH_LIBS="$(call flat_libs,$(2))" THROUGH_TOP=pme_lane THROUGH_NETS='eco_net_*' \
	  THROUGH_NETLIST=$(ECO_FLAT_RUN)/layout/final.v THROUGH_SPEF=$(ECO_FLAT_RUN)/parasitics/$(2).spef \
	  THROUGH_SDC="$(addprefix $(PROJECT_DIR)/,$(pme_lane_SDC))" \
	  $(LAYOUT_EXE) -threads $(ECO_THREADS) -exit $(PROJECT_DIR)/scripts/through_timing.tcl \
	  > $(ECO_PATHS_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(ECO_PATHS_DIR)/$(1)_$(2).log; exit 1; }
	@grep '^through timing: ' $(ECO_PATHS_DIR)/$(1)_$(2).log
endef

.PHONY: lane-eco-paths
lane-eco-paths:
	test -s $(ECO_FLAT_RUN)/layout/final.v
	mkdir -p $(ECO_PATHS_DIR)
	$(call eco_path_run,func,SS)
	$(call eco_path_run,func,FF)
	$(call eco_path_run,shift,SS)
	$(call eco_path_run,shift,FF)

# The top with the ECO lane. Its own routed layout stays as it is, and its
# DEF is copied for the ECO's sign-off. Only the merged GDS is made again,
# from the top's final DEF with the ECO lane's GDS and LEF in place of the
# lane's, as the top's final stage merges.
ECO_TOP_DIR     = $(BUILD_DIR)/flathead_pme_eco
ECO_TOP_RESULTS = $(BUILD_DIR)/orfs/results/asap7/flathead_pme/eco
ECO_TOP_LOGS    = $(BUILD_DIR)/orfs/logs/asap7/flathead_pme/eco
ECO_TOP_GDS     = $(ECO_LANE_DIR)/final.gds $(BUILD_DIR)/pme_mask/final.gds
ECO_TOP_LAYOUT  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD_DIR)/orfs NUM_CORES=$(ECO_THREADS) \
                  PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) $(LAYOUT_FLOW_VARS) FLOW_VARIANT=eco \
                  PARTITIONS="$(ECO_LANE_DIR)/abstract/pme_lane $(BUILD_DIR)/pme_mask/abstract/pme_mask" \
                  ADDITIONAL_GDS="$(ECO_TOP_GDS)" DESIGN_CONFIG=$(PROJECT_DIR)/flow/flathead_pme/route.mk

.PHONY: top-eco-gds do-top-eco-gds top-eco-signoff eco-flat-timing do-eco-flat-timing eco-signoff

top-eco-gds: lane-eco-views top-final
	@$(STAGE) top-eco-gds $(ECO_TOP_DIR)/stamps/gds \
	  $(call RESULTS,flathead_pme)/6_final.def $(BUILD_DIR)/flathead_pme/final.def $(ECO_TOP_GDS) \
	  $(ECO_LANE_DIR)/abstract/pme_lane.lef \
	  $(BUILD_DIR)/pme_mask/abstract/pme_mask.lef eco/layout.mk -- \
	  $(MAKE) --no-print-directory do-top-eco-gds

do-top-eco-gds:
	rm -rf $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS) $(ECO_TOP_DIR)
	cp $(call RESULTS,flathead_pme)/6_final.def $(ECO_TOP_RESULTS)/6_final.def
	$(ECO_TOP_LAYOUT) do-gds
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_DIR)/final.gds
	cp $(BUILD_DIR)/flathead_pme/final.def $(ECO_TOP_DIR)/final.def

# A whole sign-off run of the top takes about 36 GB: never beside another
top-eco-signoff: top-eco-gds
	signoff run signoff/flathead_pme_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff-top-eco

# Flat timing with the ECO lane in all four places, as make flat-timing
# runs it: the lane's and the top's netlists and parasitics from the ECO's
# sign-off runs, the mask partition's from its own, each where the run has
# left both, else from the flow
ECO_FLAT_DIR    = $(ECO_TOP_DIR)/flat
ECO_FLAT_RUN    = $(BUILD_DIR)/signoff-pme_lane_eco
eco_flat_run_ok = $(and $(wildcard $(ECO_FLAT_RUN)/layout/final.v),$(wildcard $(ECO_FLAT_RUN)/parasitics/SS.spef))
eco_flat_lane   = $(if $(eco_flat_run_ok),$(ECO_FLAT_RUN)/layout/final.v,$(ECO_RESULTS)/6_final.v)
eco_flat_spef   = $(if $(eco_flat_run_ok),$(ECO_FLAT_RUN)/parasitics/$(1).spef,$(ECO_RESULTS)/6_final.spef)
eco_flat_top_run = $(BUILD_DIR)/signoff-top-eco
eco_flat_top_ok  = $(and $(wildcard $(eco_flat_top_run)/layout/final.v),$(wildcard $(eco_flat_top_run)/parasitics/SS.spef))
eco_flat_top     = $(if $(eco_flat_top_ok),$(eco_flat_top_run)/layout/final.v,$(call RESULTS,flathead_pme)/6_final.v)
eco_flat_top_spef = $(if $(eco_flat_top_ok),$(eco_flat_top_run)/parasitics/$(1).spef,$(call RESULTS,flathead_pme)/6_final.spef)
eco_flat_paths  = - $(call eco_flat_top_spef,$(1)) \
                  $(foreach lane,0 1 2 3,u_lane$(lane) $(call eco_flat_spef,$(1))) \
                  u_mask $(call flat_spef,pme_mask,$(1))

define eco_flat_run
	@echo "flat timing with the ECO lane: $(1) mode, $(2) corner"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(ECO_FLAT_DIR)/$(1)_$(2).txt FLAT_THROUGH='eco_net_*' \
	  FLAT_SDC=$(PROJECT_DIR)/$(flathead_pme_SDC) FLAT_LIBS="$(call flat_libs,$(2))" \
	  FLAT_NETLISTS="$(eco_flat_top) $(eco_flat_lane) $(call flat_netlist,pme_mask)" \
	  FLAT_PARASITICS="$(call eco_flat_paths,$(2))" \
	  $(LAYOUT_EXE) -threads $(ECO_THREADS) -exit $(PROJECT_DIR)/scripts/flat_timing.tcl \
	  > $(ECO_FLAT_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(ECO_FLAT_DIR)/$(1)_$(2).log; exit 1; }
	@grep '^flat timing: setup' $(ECO_FLAT_DIR)/$(1)_$(2).log
	@grep 'worst slack through' $(ECO_FLAT_DIR)/$(1)_$(2).txt
endef

eco-flat-timing: lane-eco top-final
	$(MAKE) --no-print-directory do-eco-flat-timing

do-eco-flat-timing:
	mkdir -p $(ECO_FLAT_DIR)
	$(call eco_flat_run,func,SS)
	$(call eco_flat_run,func,FF)
	$(call eco_flat_run,shift,SS)
	$(call eco_flat_run,shift,FF)

# The ECO's layout, checks and sign-off runs, each run even when an earlier
# one fails; outside CI, one run at a time
eco-signoff:
	@$(ECO_EDIT_CHECK)
	status=0; \
	for target in eco-edit-check eco-metal-test lane-eco-count eco-count-test lane-eco-equivalence lane-eco-scan-check \
	  lane-eco-signoff lane-eco-paths top-eco-signoff eco-flat-timing; do \
	  echo "eco-signoff: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "eco-signoff: $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# Pictures of the ECO lane's routed layout, and of the edit's nets alone
.PHONY: lane-eco-route-picture
lane-eco-route-picture:
	IMAGE_DEF=$(ECO_LANE_DIR)/final.def IMAGE_PNG=$(PROJECT_DIR)/runs/pme_lane_eco_route.png \
	  IMAGE_PIXELS=$(pme_lane_PIXELS) IMAGE_NO_POWER=1 $(PICTURE)
	IMAGE_DEF=$(ECO_LANE_DIR)/final.def IMAGE_PNG=$(PROJECT_DIR)/runs/pme_lane_eco_edit.png \
	  IMAGE_PIXELS=$(pme_lane_PIXELS) IMAGE_NO_POWER=1 IMAGE_HIGHLIGHT="eco_net_*" $(PICTURE)

# Trial change for the stage itself: the patch in tests/eco lets every card
# point fall at 11 digits, which spare gates can make in each match slot.
# The trial builds in folders of its own (build/eco_trial and the variants
# trial and trial_wrong), so the change in eco/ is never touched. It finds
# the edit, applies it metal-only on the routed lane, counts the touched
# instances and proves the ECO netlist against the patched RTL. The same
# edit followed by the inverted edit of tests/cases must then be proved
# different. An edit with one count literal inverted is not used for that,
# because the check ended without an answer on it: the paired registers
# differed, but no port showed it within the search.
ECO_TRIAL_DIR   = $(BUILD_DIR)/eco_trial
ECO_TRIAL_PATCH = tests/eco/trial_eleven_digit.patch
ECO_TRIAL_COUNT = 10
ECO_TRIAL_EDIT  = $(ECO_TRIAL_DIR)/card_point.tcl
ECO_TRIAL_VARS  = ECO_DIR=$(ECO_TRIAL_DIR) ECO_PATCHES=$(PROJECT_DIR)/$(ECO_TRIAL_PATCH)
ECO_TRIAL_RIGHT = $(ECO_TRIAL_VARS) ECO_VARIANT=trial ECO_METAL_ONLY=1 ECO_EDIT=$(ECO_TRIAL_EDIT)
ECO_TRIAL_BAD   = $(ECO_TRIAL_VARS) ECO_VARIANT=trial_wrong ECO_METAL_ONLY=1 \
                  ECO_EDIT="$(ECO_TRIAL_EDIT) tests/cases/eco_inverted_edit.tcl"

.PHONY: eco-trial eco-trial-sources

# The trial patch must still apply to the release's RTL and change the slot
# alone
eco-trial-sources:
	$(MAKE) --no-print-directory eco-sources $(ECO_TRIAL_VARS)
	@changed=$$(diff -rq rtl $(ECO_TRIAL_DIR)/src/rtl | sed -n 's|^Files rtl/\([^ ]*\) and .*|\1|p'); \
	lines=$$(diff -rq rtl $(ECO_TRIAL_DIR)/src/rtl | wc -l); \
	echo "eco-trial-sources: the patched copy differs from rtl/ in $$lines files: $$changed"; \
	test "$$lines" -eq 1 -a "$$changed" = lane/pme_lane_slot.sv \
	  || { echo "eco-trial-sources: FAIL, the trial patch must change rtl/lane/pme_lane_slot.sv alone"; exit 1; }
	@echo "eco-trial-sources: PASS"

eco-trial: lane-final eco-trial-sources
	@echo "eco-trial: synthesis of the patched RTL and the edit finder"
	$(MAKE) --no-print-directory eco-edit $(ECO_TRIAL_VARS) ECO_FIND_COUNT=$(ECO_TRIAL_COUNT) \
	  ECO_FIND_EDIT=$(ECO_TRIAL_EDIT)

	@echo "eco-trial: the edit, metal-only, on the routed lane"
	$(MAKE) --no-print-directory lane-eco $(ECO_TRIAL_RIGHT)
	grep -h 'worst slack' $(BUILD_DIR)/pme_lane_trial/route_timing.txt
	$(MAKE) --no-print-directory lane-eco-count $(ECO_TRIAL_RIGHT)
	python3 scripts/eco_edit_report.py $(call RESULTS,pme_lane)/6_final.v \
	  $(BUILD_DIR)/orfs/results/asap7/pme_lane/trial/6_final.v \
	  $(BUILD_DIR)/orfs/logs/asap7/pme_lane/trial/6_0_eco.log > $(ECO_TRIAL_DIR)/edit_report.txt
	cat $(ECO_TRIAL_DIR)/edit_report.txt

	@echo "eco-trial: the ECO netlist must be equivalent to the patched RTL"
	$(MAKE) --no-print-directory do-lane-eco-equivalence $(ECO_TRIAL_RIGHT) \
	  > $(ECO_TRIAL_DIR)/equivalence_trial.log 2>&1 \
	  || { tail -20 $(ECO_TRIAL_DIR)/equivalence_trial.log; echo "eco-trial: FAIL, no proof"; exit 1; }
	$(EQUIVALENCE_VERDICT) $(ECO_TRIAL_DIR)/equivalence_trial.log

	@echo "eco-trial: the edit with one gate input inverted must be proved different"
	$(MAKE) --no-print-directory lane-eco $(ECO_TRIAL_BAD)
	! $(MAKE) --no-print-directory do-lane-eco-equivalence $(ECO_TRIAL_BAD) \
	  > $(ECO_TRIAL_DIR)/equivalence_wrong.log 2>&1
	$(EQUIVALENCE_VERDICT) $(ECO_TRIAL_DIR)/equivalence_wrong.log
	$(EQUIVALENCE_DIFFERS) $(ECO_TRIAL_DIR)/equivalence_wrong.log \
	  || { echo "eco-trial: FAIL, the wrong edit was not proved different"; exit 1; }
	@echo "eco-trial: PASS"
