# Scan shift, four-state and figure checks on the netlists

include tools/netlist_sim.mk

BUILD ?= build
PYTHON ?= python3
NETLIST_LEVELS = ringlet_port tonopah_mrb
NETLIST_CHECKS ?= $(BUILD)/netlist_checks

# Stage of the netlists: the latest present when empty, or one of place cts grt route final
NETLIST_STAGE ?=
netlist_of = $(if $(NETLIST_STAGE),$(BUILD)/$(1)/$(NETLIST_STAGE)/$(1).v,$(lastword $(foreach stage,place cts grt route final,$(wildcard $(BUILD)/$(1)/$(stage)/$(1).v))))

# The partition's netlist for the top's checks, when it should not be the flow's of the same stage
PARTITION_NETLIST ?=
partition_option = $(if $(PARTITION_NETLIST),--partition-netlist $(PARTITION_NETLIST))

# Bad inputs: a chain of the partition cut at one flop, and a control output whose flop has no reset
BROKEN_CHAIN ?= 2
BROKEN_POSITION ?= 100
UNKNOWN_OUTPUT ?= port_up

.PHONY: netlist-checks scan-shift-broken four-state-broken netlist-figures netlist-figures-rtl netlist-figures-broken \
	counter-unit counter-unit-broken \
	$(foreach level,$(NETLIST_LEVELS),scan-shift-$(level) four-state-$(level) four-state-rtl-$(level))

define netlist_check_rules
scan-shift-$(1):
	$(PYTHON) scripts/scan_shift.py --level $(1) --build $(BUILD) --stage '$(NETLIST_STAGE)' $$(partition_option) \
	    --work $(NETLIST_CHECKS)/$(1)/scan_shift --simulator '$(NETLIST_SIM)'

four-state-$(1):
	$(PYTHON) scripts/four_state.py --level $(1) --source netlist --build $(BUILD) --stage '$(NETLIST_STAGE)' $$(partition_option) \
	    --work $(NETLIST_CHECKS)/$(1)/four_state --simulator '$(NETLIST_SIM)'

four-state-rtl-$(1):
	$(PYTHON) scripts/four_state.py --level $(1) --source rtl --rtl $$($(1)_SOURCES) \
	    --work $(NETLIST_CHECKS)/$(1)/four_state_rtl --simulator '$(NETLIST_SIM)'
endef
$(foreach level,$(NETLIST_LEVELS),$(eval $(call netlist_check_rules,$(level))))

# Run a check that must fail, and require the named failure in its report
# $(1) work folder, $(2) check command, $(3) pattern of the expected failure
define expect_failure
	@{ $(2); echo $$? > $(1)/status; } | tee $(1)/report.txt
	@if [ "$$(cat $(1)/status)" = 0 ]; then echo "the check passed a bad input"; exit 1; fi
	@grep -q -E '$(3)' $(1)/report.txt || { echo "the check failed, but not with: $(3)"; exit 1; }
	@echo "the check failed on the bad input, as it must"
endef

scan-shift-broken:
	@mkdir -p $(NETLIST_CHECKS)/broken_chain
	$(PYTHON) tests/cases/break_scan_chain.py $(call netlist_of,ringlet_port) $(NETLIST_CHECKS)/broken_chain/ringlet_port.v \
	    --chain $(BROKEN_CHAIN) --position $(BROKEN_POSITION)
	$(call expect_failure,$(NETLIST_CHECKS)/broken_chain,$(PYTHON) scripts/scan_shift.py --level ringlet_port \
	    --netlist $(NETLIST_CHECKS)/broken_chain/ringlet_port.v --work $(NETLIST_CHECKS)/broken_chain \
	    --simulator '$(NETLIST_SIM)',^FAIL: chain $(BROKEN_CHAIN): .* lost at flop $(BROKEN_POSITION) )

four-state-broken:
	@mkdir -p $(NETLIST_CHECKS)/unknown_output
	$(PYTHON) tests/cases/cut_control_reset.py $(call netlist_of,ringlet_port) $(NETLIST_CHECKS)/unknown_output/ringlet_port.v \
	    --output $(UNKNOWN_OUTPUT)
	$(call expect_failure,$(NETLIST_CHECKS)/unknown_output,$(PYTHON) scripts/four_state.py --level ringlet_port \
	    --source netlist --netlist $(NETLIST_CHECKS)/unknown_output/ringlet_port.v \
	    --work $(NETLIST_CHECKS)/unknown_output --simulator '$(NETLIST_SIM)',FOUR_STATE unknown $(UNKNOWN_OUTPUT) in )

# Stop-restart and workload figures on the final netlists, and on the RTL for comparison
FIGURES_TIMEOUT ?= 1200
figures_command = $(PYTHON) scripts/netlist_figures.py --timeout $(FIGURES_TIMEOUT) --simulator '$(NETLIST_SIM)'

netlist-figures:
	$(figures_command) --source netlist --build $(BUILD) --stage final --work $(NETLIST_CHECKS)/figures

netlist-figures-rtl:
	$(figures_command) --source rtl --rtl $(tonopah_mrb_SOURCES) --partition-rtl $(ringlet_port_SOURCES) \
	    --work $(NETLIST_CHECKS)/figures_rtl

# The partition's final netlist with every flop of the port controller out of reset
# The top bench's watchdog is cut to 200 us here, because unknowns slow the simulation about fivefold.
netlist-figures-broken:
	@mkdir -p $(NETLIST_CHECKS)/port_ctrl_reset
	$(PYTHON) tests/cases/cut_port_ctrl_reset.py $(BUILD)/ringlet_port/final/ringlet_port.v \
	    $(NETLIST_CHECKS)/port_ctrl_reset/ringlet_port.v
	$(call expect_failure,$(NETLIST_CHECKS)/port_ctrl_reset,$(figures_command) --source netlist --build $(BUILD) \
	    --stage final --partition-netlist $(NETLIST_CHECKS)/port_ctrl_reset/ringlet_port.v --watchdog-us 200 \
	    --work $(NETLIST_CHECKS)/port_ctrl_reset,^FAIL: stop_restart: unknown port_up)

netlist-checks: $(foreach level,$(NETLIST_LEVELS),scan-shift-$(level) four-state-$(level) four-state-rtl-$(level)) \
	scan-shift-broken four-state-broken netlist-figures netlist-figures-broken

# The top's counter unit alone against a model of the interface's counters, preset near 2^20,
# near bit 32 of the byte counters and near every counter's wrap
COUNTER_UNIT_RTL ?= rtl/top/event_counters.v
COUNTER_UNIT_WORK ?= $(NETLIST_CHECKS)/counter_unit
COUNTER_UNIT_CYCLES ?= 1600000
COUNTER_UNIT_SEED ?= 1
COUNTER_UNIT_TIMEOUT ?= 600
# The unit's clock gates are kit cells, simulated from the kit's models
COUNTER_UNIT_KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
counter_unit_sim = $(subst {top},event_counters_tb,$(subst {files},$(COUNTER_UNIT_WORK)/files.f,$(NETLIST_SIM)))

counter-unit:
	@mkdir -p $(COUNTER_UNIT_WORK)
	@rm -f $(COUNTER_UNIT_WORK)/status
	@printf '%s\n' $(COUNTER_UNIT_KIT_MODELS) $(abspath rtl/common/clock_gate.v) $(abspath $(COUNTER_UNIT_RTL)) \
	    $(abspath tb/event_counters_tb.sv) > $(COUNTER_UNIT_WORK)/files.f
	@echo "counter unit: $(COUNTER_UNIT_RTL), $(COUNTER_UNIT_CYCLES) cycles a phase, seed $(COUNTER_UNIT_SEED)"
	@{ timeout $(COUNTER_UNIT_TIMEOUT) $(counter_unit_sim) +seed=$(COUNTER_UNIT_SEED) +cycles=$(COUNTER_UNIT_CYCLES) 2>&1; \
	    echo $$? > $(COUNTER_UNIT_WORK)/status; } | tee $(COUNTER_UNIT_WORK)/sim.log
	@status=$$(cat $(COUNTER_UNIT_WORK)/status 2>/dev/null); \
	if [ "$$status" = 124 ]; then echo "FAIL: counter unit: time-out after $(COUNTER_UNIT_TIMEOUT) s"; exit 1; fi; \
	if [ "$$status" != 0 ]; then echo "FAIL: counter unit: the simulator exited with $${status:-no status}"; exit 1; fi; \
	grep -q '^COUNTER_UNIT PASS' $(COUNTER_UNIT_WORK)/sim.log || { echo "FAIL: counter unit: no pass line"; exit 1; }; \
	echo "counter unit passed"

# The counter unit with the frame ring's carry between the halves held at 0
counter-unit-broken:
	@mkdir -p $(NETLIST_CHECKS)/counter_unit_carry
	sed 's/frame_carry  <= frame_low_sum\[LOW\];/frame_carry  <= 1'"'"'b0;/' rtl/top/event_counters.v \
	    > $(NETLIST_CHECKS)/counter_unit_carry/event_counters.v
	@! cmp -s rtl/top/event_counters.v $(NETLIST_CHECKS)/counter_unit_carry/event_counters.v \
	    || { echo "the carry was not found in rtl/top/event_counters.v"; exit 1; }
	$(call expect_failure,$(NETLIST_CHECKS)/counter_unit_carry,$(MAKE) --no-print-directory counter-unit \
	    COUNTER_UNIT_RTL=$(NETLIST_CHECKS)/counter_unit_carry/event_counters.v \
	    COUNTER_UNIT_WORK=$(NETLIST_CHECKS)/counter_unit_carry/run,^MISMATCH cycle [0-9]+: counter )
