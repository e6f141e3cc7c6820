# Flat timing and clock tree measurement

# Stages to time, final by default; for example FLAT_PORT_STAGE=cts FLAT_TOP_STAGE=place before the top is routed
FLAT_STAGE ?= final
FLAT_PORT_STAGE ?= $(FLAT_STAGE)
FLAT_TOP_STAGE ?= $(FLAT_STAGE)
FLAT_DIR = $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
CLOCK_TARGETS ?=

.PHONY: flat-parasitics flat-runs flat-timing clock-tree

flat-parasitics flat-runs flat-timing clock-tree: NUM_CORES = $(FLAT_THREADS)

FLAT_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lib/$(memory)_fast_1p32V_m55C.lib)
FLAT_ENVIRONMENT = \
	FLAT_BUILD=$(abspath $(BUILD)) \
	FLAT_ESTIMATES=$(abspath $(FLAT_DIR)/parasitics) \
	FLAT_CONSTRAINTS=$(abspath constraints) \
	FLAT_PORT_STAGE=$(FLAT_PORT_STAGE) \
	FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) \
	FLAT_LIBS_SLOW='$(SLOW_LIBS)' \
	FLAT_LIBS_FAST='$(FLAT_FAST_LIBS)' \
	FLAT_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	FLAT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# Run one step of the flat timing script, keeping its log
# $(1) log file, $(2) further variables
define flat_step
	@{ $(FLAT_ENVIRONMENT) $(2) $(PNR_SHELL) scripts/flat_timing.tcl 2>&1; echo $$? > $(1).status; } | tee $(1) \
	    | grep -v -E "^(read |wrote |generated-by|\[INFO)"; exit $$(cat $(1).status)
endef

# Estimate each level's parasitics short of the final stage, for a stage that the flow did not extract
ringlet_port_FLAT_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
tonopah_mrb_FLAT_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(PORT_ABSTRACT)/ringlet_port.lef
define flat_estimate
	$(if $(filter final,$(2)),,$(call flat_step,$(FLAT_DIR)/parasitics/$(1).log,FLAT_STEP=parasitics FLAT_LEVEL=$(1) \
	    FLAT_LEFS='$($(1)_FLAT_LEFS)' FLAT_SPEF=$(abspath $(FLAT_DIR)/parasitics/$(1)_$(2).spef)))

endef
flat-parasitics:
	@mkdir -p $(FLAT_DIR)/parasitics
	@rm -f $(FLAT_DIR)/parasitics/*.spef
	$(call flat_estimate,ringlet_port,$(FLAT_PORT_STAGE))
	$(call flat_estimate,tonopah_mrb,$(FLAT_TOP_STAGE))

# Time every mode at every corner, one session each
define flat_session
	@rm -rf $(FLAT_DIR)/$(1)_$(2) $(FLAT_DIR)/$(1)_$(2).log
	$(call flat_step,$(FLAT_DIR)/$(1)_$(2).log,FLAT_STEP=timing FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	    FLAT_REPORTS=$(abspath $(FLAT_DIR)/$(1)_$(2)))

endef
flat-runs: flat-parasitics
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner))))

# Fail on any miss of the flat runs
flat-timing: flat-runs
	@cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)/summary.txt)) \
	    > $(FLAT_DIR)/summary.txt
	@echo "flat timing: $$(grep -c '^FAIL' $(FLAT_DIR)/summary.txt) failed checks in $(FLAT_DIR)/summary.txt"
	@! grep -q '^FAIL' $(FLAT_DIR)/summary.txt

# Measure the clock trees against their targets
clock-tree: flat-runs
	$(PYTHON) scripts/clock_tree.py --flat $(FLAT_DIR) --port-stage $(FLAT_PORT_STAGE) --top-stage $(FLAT_TOP_STAGE) \
	    $(if $(CLOCK_TARGETS),--targets $(CLOCK_TARGETS)) --output $(FLAT_DIR)/clock_tree.txt
