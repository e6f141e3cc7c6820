# Equivalence check

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 600
EQUIV_JOB := $(abspath tools/equiv_job.yaml)

# Work in the real path, because the checker refuses a path through a symbolic link
EQUIV_WORK := $(shell readlink -f $(BUILD))/equiv

# Last netlist of the flow, or any other for a trial
ringlet_port_EQUIV_NETLIST ?= $(BUILD)/ringlet_port/final/ringlet_port.v
# The top's final netlist stays undecided (exit 2) against the RTL within 1800 s, with or without its resets
# named. Its placed netlist is proved against the RTL instead, and the final one against the placed one,
# from the first frame with the registers free (equiv-step-tonopah_mrb), so that the two proofs chain.
tonopah_mrb_EQUIV_NETLIST ?= $(BUILD)/tonopah_mrb/place/tonopah_mrb.v
tonopah_mrb_EQUIV_STEP_NETLIST ?= $(BUILD)/tonopah_mrb/final/tonopah_mrb.v
EQUIV_STEP_JOB := $(abspath tools/equiv_step_job.yaml)

# Clocks and held inputs of each level
ringlet_port_EQUIV_CLOCKS = clk_core rclk
tonopah_mrb_EQUIV_CLOCKS = clk_core hclk rclk0 rclk1 rclk2 rclk3 scan_clk
EQUIV_CONSTANTS = scan_en scan_mode

# Take the scan outputs off both sides, because the reference ties them to zero
EQUIV_REMOVED_PORTS = scan_out

# Let an x of the reference take any value at the top, whose ingress buffers read
# arrays of 12 words and 6 slots with 4-bit and 3-bit indexes
ringlet_port_EQUIV_GOLDEN_X = free
tonopah_mrb_EQUIV_GOLDEN_X = dont_care

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))

.PHONY: $(foreach level,$(LEVELS),equiv-$(level)) equiv-step-tonopah_mrb

define equiv_rules
$(BUILD)/$(1)/final/$(1).v: $(BUILD)/$(1)/done/final ;
$(BUILD)/$(1)/place/$(1).v: $(BUILD)/$(1)/done/place ;

# Synthesize again with inner stages, which guide the search
$(EQUIV_WORK)/$(1)/input/stages/ladder.txt: private SYNTH_SCRIPT = $(abspath tools/equiv_stages.tcl)
$(EQUIV_WORK)/$(1)/input/stages/ladder.txt: private SYNTH_THREADS = $(EQUIV_THREADS)
$(EQUIV_WORK)/$(1)/input/stages/ladder.txt: private export EQUIV_STAGES = $(EQUIV_WORK)/$(1)/input/stages
$(EQUIV_WORK)/$(1)/input/stages/ladder.txt: $(BUILD)/$(1)/synth/$(1).v tools/equiv_stages.tcl
	@echo "synthesis of $(1) with stages"
	rm -rf $(EQUIV_WORK)/$(1)/input/stages
	$$(call run_synthesis,$(1),$(EQUIV_WORK)/$(1)/synth,$$($(1)_SOURCES),$$($(1)_BLACKBOXES),$$($(1)_SDC),$$($(1)_PARAMETERS))
	@cmp -s $(EQUIV_WORK)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/$(1).v \
	    && echo "stages of $(1) come from the flow's own netlist" \
	    || echo "warning: the stages of $(1) come from a netlist that differs from the flow's"

# Write the reference without the scan outputs
$(EQUIV_WORK)/$(1)/input/reference.v: $$($(1)_SOURCES) tools/equiv.mk
	@echo "reference of $(1)"
	@mkdir -p $$(dir $$@)
	$(GATESYN) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    $$(foreach module,$$($(1)_BLACKBOXES),--blackbox $$(module)) \
	    $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) --ignore-assertions \
	    --findings $(EQUIV_WORK)/$(1)/input/findings.txt -o $$@ $$($(1)_SOURCES) \
	    > $(EQUIV_WORK)/$(1)/reference.log 2>&1 || { tail -20 $(EQUIV_WORK)/$(1)/reference.log; exit 1; }
	@grep -E "^(x|z|undriven|full_case|parallel_case|latch|stop) " $(EQUIV_WORK)/$(1)/input/findings.txt || true

# Copy the netlist without the scan outputs, on every run, because the netlist given can change
$(EQUIV_WORK)/$(1)/input/netlist.v: $$($(1)_EQUIV_NETLIST) tools/drop_ports.py FORCE
	@mkdir -p $$(dir $$@)
	$(PYTHON) tools/drop_ports.py --top $(1) $(foreach port,$(EQUIV_REMOVED_PORTS),--port $(port)) $$< $$@

# Prove the netlist equal to the RTL, passing on exit 0 alone
equiv-$(1): $(EQUIV_WORK)/$(1)/input/stages/ladder.txt $(EQUIV_WORK)/$(1)/input/reference.v \
	$(EQUIV_WORK)/$(1)/input/netlist.v
	@echo "equivalence of $(1) with $$($(1)_EQUIV_NETLIST)"
	sed -e "s|@TOP@|$(1)|g" \
	    -e "s|@LIBERTY@|$$(call equiv_list,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
	    -e "s|@GOLDEN_X@|$$($(1)_EQUIV_GOLDEN_X)|" \
	    -e "s|@CLOCKS@|$$(call equiv_list,$$(foreach clock,$$($(1)_EQUIV_CLOCKS),'$$(clock)'))|" \
	    -e "s|@CONSTANTS@|$$(subst =,: ,$$(call equiv_list,$$(addsuffix =0,$(EQUIV_CONSTANTS))))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    $(EQUIV_JOB) > $(EQUIV_WORK)/$(1)/job.yaml
	cd $(EQUIV_WORK)/$(1) && rm -f report.json eqcheck.log && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$$$?; grep -h "Verdict" $(EQUIV_WORK)/$(1)/eqcheck.out || tail -5 $(EQUIV_WORK)/$(1)/eqcheck.out; \
	    echo "equivalence of $(1): exit $$$$status"; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# Prove a later netlist of a level equal to the one that the proof above takes, from the first frame
define equiv_step_rules
$(EQUIV_WORK)/$(1)-step/input/golden.v: $$($(1)_EQUIV_NETLIST) tools/drop_ports.py FORCE
	@mkdir -p $$(dir $$@)
	$(PYTHON) tools/drop_ports.py --top $(1) $(foreach port,$(EQUIV_REMOVED_PORTS),--port $(port)) $$< $$@

$(EQUIV_WORK)/$(1)-step/input/netlist.v: $$($(1)_EQUIV_STEP_NETLIST) tools/drop_ports.py FORCE
	@mkdir -p $$(dir $$@)
	$(PYTHON) tools/drop_ports.py --top $(1) $(foreach port,$(EQUIV_REMOVED_PORTS),--port $(port)) $$< $$@

$(EQUIV_WORK)/$(1)-step/input/reference.v.boxes: $(EQUIV_WORK)/$(1)/input/reference.v
	@mkdir -p $$(dir $$@)
	cp $(EQUIV_WORK)/$(1)/input/reference.v.boxes $$@

equiv-step-$(1): $(EQUIV_WORK)/$(1)-step/input/golden.v $(EQUIV_WORK)/$(1)-step/input/netlist.v \
	$(EQUIV_WORK)/$(1)-step/input/reference.v.boxes
	@echo "equivalence of $(1): $$($(1)_EQUIV_STEP_NETLIST) against $$($(1)_EQUIV_NETLIST)"
	sed -e "s|@TOP@|$(1)|g" \
	    -e "s|@LIBERTY@|$$(call equiv_list,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
	    -e "s|@CLOCKS@|$$(call equiv_list,$$(foreach clock,$$($(1)_EQUIV_CLOCKS),'$$(clock)'))|" \
	    -e "s|@CONSTANTS@|$$(subst =,: ,$$(call equiv_list,$$(addsuffix =0,$(EQUIV_CONSTANTS))))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    $(EQUIV_STEP_JOB) > $(EQUIV_WORK)/$(1)-step/job.yaml
	cd $(EQUIV_WORK)/$(1)-step && rm -f report.json eqcheck.log && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$$$?; grep -h "Verdict" $(EQUIV_WORK)/$(1)-step/eqcheck.out || tail -5 $(EQUIV_WORK)/$(1)-step/eqcheck.out; \
	    echo "equivalence of $(1), later netlist: exit $$$$status"; exit $$$$status
endef
$(eval $(call equiv_step_rules,tonopah_mrb))
