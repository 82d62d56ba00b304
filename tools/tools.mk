# Team tools

# Synthesis
SYNTH_EXE  := $(shell command -v gatesyn)
SYNTHESIZE  = $(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl

# Layout: the stock flow runs on the router in place of openroad
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_EXE)

# Equivalence
EQUIV_EXE  := $(shell command -v eqcheck)

# Slow-corner libraries, three thresholds, macros last: the first sets the units
LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS  = $(foreach vt,R L SL,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
               INVBUF_$(vt)VT_SS_nldm_220122.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz \
               OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
               SEQ_$(vt)VT_SS_nldm_220123.lib))
MACRO_LIBS = $(addprefix $(LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib \
               fakeram7_256x34.lib)
comma := ,
empty :=
space := $(empty) $(empty)

# Equivalence of a level's placed netlist (in/netlist.v) against its RTL ($(2)).
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with the inputs one below, scan outputs off both sides.
define EQUIVALENCE
	cd $(BUILD_DIR)/$(1)/equivalence && $(SYNTH_EXE) ref --top $(1) \
	  $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$($(1)_BOXES)) \
	  --remove-port scan_out -o in/reference.v $(2) > reference.log 2>&1
	cp -r $(BUILD_DIR)/$(1)/synth_stages $(BUILD_DIR)/$(1)/equivalence/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(or $($(1)_CLOCKS),clk))|' \
	  -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))|' \
	  $(PROJECT_DIR)/tools/equivalence.yaml > $(BUILD_DIR)/$(1)/equivalence/job.yaml
	cd $$(realpath $(BUILD_DIR)/$(1)/equivalence) && $(EQUIV_EXE) --config job.yaml
endef

# Verdict line of an equivalence run's output, and the test that it proved
# the netlists different, which an inconclusive run is not
EQUIVALENCE_VERDICT = grep -ho 'Verdict: [A-Z-]* (exit [0-9]*)'
EQUIVALENCE_DIFFERS = grep -q 'Verdict: NOT-EQUIVALENT (exit 1)'

# Confirm the team tools are installed
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null 2>&1 || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: synthesis, layout, simulator and equivalence tools found"

# Simulation: testbench $(1) from the file list $(2), in four states
SIM_EXE := $(shell command -v poppy)
SIMULATE = $(SIM_EXE) sim --top $(1) -f $(2) --seed 1

# Simulation and its compile held to $(THREADS) threads, for checks that start
# many short runs
SIMULATE_THREADS = --threads $(THREADS) --build-threads $(THREADS)

# Netlists with the kit's cell models run without specify blocks
SIMULATE_GATES = $(SIMULATE) -nospecify

# Overflow, wire length and routing violation lines of the router's logs
ROUTE_SUMMARY = grep -hE 'GRT-9038|GRT-9010|GRT-0018|DRT-0199'

# Clock tree of a partition: the tree builder spends skew on timing unless
# the skew is bounded, and the port registers must stay near the mean arrival
PARTITION_LAYOUT_VARS = CTS_ARGS="-max_skew 30 -max_slew 50"

# Clock trees of the top: the skew bound is tighter than the partitions',
# since the port registers, the flow-state memories and the partitions'
# clock pins hang on one tree
TOP_LAYOUT_VARS = CTS_ARGS="-max_skew 25 -max_slew 50"
