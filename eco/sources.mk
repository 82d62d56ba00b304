# ECO sources

# A trial change sets its own folder and patches, so that it never mixes
# with the change in eco/
ECO_DIR     ?= $(BUILD_DIR)/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))

# Copy the sources, patch the copy and regenerate its vectors. A hunk that
# does not apply exactly stops the target, so fuzz is off.
.PHONY: eco-sources eco-model-test eco-function eco-case-check
eco-sources:
	rm -rf $(ECO_SRC) $(ECO_DIR)/designs
	mkdir -p $(ECO_SRC)/tests
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/model $(PROJECT_DIR)/designs $(ECO_SRC)/
	cp -r $(PROJECT_DIR)/tests/cases $(PROJECT_DIR)/tests/test_model.py $(ECO_SRC)/tests/
	@test -n "$(ECO_PATCHES)" || echo "eco-sources: no patch is listed in eco/, so the copy is left as it is"
	for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	rm -f $(ECO_SRC)/tests/cases/*.hex
	cd $(ECO_SRC) && python3 model/gen_cases.py
	python3 $(PROJECT_DIR)/eco/designs.py $(ECO_SRC) $(ECO_DIR)/designs --root $(PROJECT_DIR)

# Model tests on the patched model and its vectors. With no patch listed the
# copy must hold the project's RTL and model and regenerate its vectors byte
# for byte, which proves the copy before a change is put through it.
eco-model-test: eco-sources
	cd $(ECO_SRC) && python3 tests/test_model.py
	@if [ -z "$(ECO_PATCHES)" ]; then \
	  echo "eco-model-test: no patch is listed, so the copy's RTL, model and vectors must equal the project's"; \
	  diff -rq -x __pycache__ $(PROJECT_DIR)/rtl $(ECO_SRC)/rtl \
	    && diff -rq -x __pycache__ $(PROJECT_DIR)/model $(ECO_SRC)/model \
	    && diff -rq $(PROJECT_DIR)/tests/cases $(ECO_SRC)/tests/cases \
	    || { echo "eco-model-test: FAIL, the copy differs from the project"; exit 1; }; \
	  echo "eco-model-test: the copy's RTL, model and vectors equal the project's"; \
	fi

# The bench on the patched lane
eco-function: eco-sources
	signoff run signoff/pme_lane_eco.toml --only lock,design,bench --out $(CI_DIR)/pme_lane_eco-function

# Each bench case of the change alone, as RUN:CASE. The release's RTL must
# fail every one on the patched vectors and the patched RTL must pass it.
# Release 1.3 lists no change, so the list is empty and the check fails if
# it is run.
ECO_CASES ?=

eco-case-check: eco-sources
	rm -rf $(ECO_DIR)/cases
	python3 tests/eco/case_check.py $(ECO_DIR)/cases --cases $(ECO_SRC)/tests/cases \
	  --bench $(ECO_DIR)/designs/flathead_pme.json --models $(ECO_SRC)/tb/models --cells $(GATE_MODEL) \
	  --fail designs/flathead_pme.json --pass $(ECO_DIR)/designs/flathead_pme.json $(addprefix --case ,$(ECO_CASES)) \
	  --simulate "$(call SIMULATE,flathead_pme_tb,files.f) $(SIMULATE_THREADS)"
