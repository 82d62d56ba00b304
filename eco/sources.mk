# ECO sources

ECO_DIR     = $(BUILD_DIR)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(PROJECT_DIR)/eco/rtl.patch $(PROJECT_DIR)/eco/model.patch $(PROJECT_DIR)/eco/tb.patch

# Copy the frozen sources, patch the copy and regenerate its vectors. A hunk
# that does not apply exactly stops the target, so fuzz is off.
.PHONY: eco-sources eco-model-test
eco-sources:
	rm -rf $(ECO_SRC) $(ECO_DIR)/designs
	mkdir -p $(ECO_SRC)/tests
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/model $(PROJECT_DIR)/designs $(ECO_SRC)/
	cp -r $(PROJECT_DIR)/tests/cases $(PROJECT_DIR)/tests/test_model.py $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	rm -f $(ECO_SRC)/tests/cases/*.hex
	cd $(ECO_SRC) && python3 model/gen_cases.py
	python3 $(PROJECT_DIR)/eco/designs.py $(ECO_SRC) $(ECO_DIR)/designs --root $(PROJECT_DIR)

# Model tests on the patched model and its vectors
eco-model-test: eco-sources
	cd $(ECO_SRC) && python3 tests/test_model.py
