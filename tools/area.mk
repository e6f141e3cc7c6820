# Area by unit of both levels

AREA = $(BUILD)/area
AREA_COMMIT ?= HEAD
AREA_SOURCE = $(AREA)/src
AREA_SAMPLE_CONTEXTS ?= 32
AREA_LEFS = $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef))

# Fail on a constraint that names nothing in the kept hierarchy
define area_constraints_check
	@if grep -E 'SDC-002\] ([^ ]*\.sdc:|[0-9]+ more)' $(1)/synth.log; then \
	    echo "area-units: constraints of $(1) do not fit the kept hierarchy"; exit 1; fi
endef

# Synthesize each level from the commit's RTL with its modules kept, then count by unit
.PHONY: area-units
area-units: SYNTH_SCRIPT := $(abspath tools/area_units.tcl)
area-units:
	@echo "area by unit of $(AREA_COMMIT)"
	rm -rf $(AREA_SOURCE)
	mkdir -p $(AREA_SOURCE)
	git archive $(AREA_COMMIT) rtl constraints | tar -x -C $(AREA_SOURCE)
	git rev-parse $(AREA_COMMIT) > $(AREA)/commit.txt
	@echo "synthesis of ringlet_port by unit"
	$(call run_synthesis,ringlet_port,$(AREA)/ringlet_port,$(addprefix $(AREA_SOURCE)/,$(ringlet_port_SOURCES)),,$(AREA_SOURCE)/$(ringlet_port_SDC),$(ringlet_port_PARAMETERS))
	$(call area_constraints_check,$(AREA)/ringlet_port)
	@echo "synthesis of ringlet_port by unit at METER_CONTEXTS=$(AREA_SAMPLE_CONTEXTS)"
	$(call run_synthesis,ringlet_port,$(AREA)/ringlet_port_$(AREA_SAMPLE_CONTEXTS),$(addprefix $(AREA_SOURCE)/,$(ringlet_port_SOURCES)),,$(AREA_SOURCE)/$(ringlet_port_SDC),METER_CONTEXTS=$(AREA_SAMPLE_CONTEXTS))
	$(call area_constraints_check,$(AREA)/ringlet_port_$(AREA_SAMPLE_CONTEXTS))
	@echo "synthesis of tonopah_mrb by unit"
	$(call run_synthesis,tonopah_mrb,$(AREA)/tonopah_mrb,$(addprefix $(AREA_SOURCE)/,$(tonopah_mrb_SOURCES)),$(tonopah_mrb_BLACKBOXES),$(AREA_SOURCE)/$(tonopah_mrb_SDC),$(tonopah_mrb_PARAMETERS))
	$(call area_constraints_check,$(AREA)/tonopah_mrb)
	$(PYTHON) scripts/area_units.py --top ringlet_port --netlist $(AREA)/ringlet_port/ringlet_port_paths.v $(AREA_LEFS) \
	    --sample $(AREA_SAMPLE_CONTEXTS)=$(AREA)/ringlet_port_$(AREA_SAMPLE_CONTEXTS)/ringlet_port_paths.v \
	    $(if $(wildcard $(BUILD)/ringlet_port/synth/counts.txt),--flat-counts $(BUILD)/ringlet_port/synth/counts.txt) \
	    > $(AREA)/ringlet_port.txt
	cat $(AREA)/ringlet_port.txt
	$(PYTHON) scripts/area_units.py --top tonopah_mrb --netlist $(AREA)/tonopah_mrb/tonopah_mrb_paths.v $(AREA_LEFS) \
	    $(if $(wildcard $(BUILD)/tonopah_mrb/synth/counts.txt),--flat-counts $(BUILD)/tonopah_mrb/synth/counts.txt) \
	    > $(AREA)/tonopah_mrb.txt
	cat $(AREA)/tonopah_mrb.txt
