# Tonopah-MRB build

include tools/tools.mk

LEVELS = ringlet_port tonopah_mrb
BUILD ?= build
NUM_CORES ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: all flow $(foreach level,$(LEVELS),$(foreach stage,synth floorplan place cts grt route final,$(stage)-$(level))) outline sizing pictures \
	check-floorplan signoff-lock signoff ci clean-flow handoff FORCE
all: flow
flow: final-ringlet_port final-tonopah_mrb

# Kit views
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
           RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS = $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lef/$(memory).lef)
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach memory,$(MEMORIES),$(SRAM_DIR)/lib/$(memory)_slow_1p08V_125C.lib)
TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X

# Scan flops come only from the swap after the floorplan, and the clock cells only from the RTL's wrappers
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*
CLOCK_CELLS = sg13g2_slgcp_1 sg13g2_mux2_2

# Sources and constraints of each level
COMMON_RTL = $(sort $(wildcard rtl/common/*.v))
PORT_RTL = $(sort $(wildcard rtl/port/*.v))
TOP_RTL = $(sort $(wildcard rtl/top/*.v))
ringlet_port_SOURCES = $(COMMON_RTL) $(PORT_RTL)
tonopah_mrb_SOURCES = $(COMMON_RTL) $(PORT_RTL) $(TOP_RTL)
ringlet_port_BLACKBOXES =
tonopah_mrb_BLACKBOXES = ringlet_port
ringlet_port_SDC ?= constraints/ringlet_port.sdc
tonopah_mrb_SDC ?= constraints/tonopah_mrb.sdc
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))

# Parameters for synthesis alone, such as METER_CONTEXTS=16 for a size estimate
ringlet_port_PARAMETERS ?=
tonopah_mrb_PARAMETERS ?=

# Write a key file, touching it only when its content changes
# $(1) key file, $(2) command that prints the key
define write_key
	@mkdir -p $(dir $(1))
	@$(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "key changed: $(1)"; fi
endef

# Synthesis
define synthesis_rules
$(BUILD)/$(1)/keys/synth.key: FORCE
	$$(call write_key,$$@,{ sha256sum $$($(1)_SOURCES) $$($(1)_SDC) $$(CONSTRAINTS) $$(SYNTH_SCRIPT) tools/tools.mk; \
	    echo '$$($(1)_PARAMETERS) $$($(1)_BLACKBOXES) $$(SYNTH_DONT_USE) $$(SLOW_LIBS)'; } | sha256sum)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/keys/synth.key
	@echo "synthesis of $(1)"
	$$(call run_synthesis,$(1),$(BUILD)/$(1)/synth,$$($(1)_SOURCES),$$($(1)_BLACKBOXES),$$($(1)_SDC),$$($(1)_PARAMETERS))
	$(PYTHON) flow/cell_counts.py $$@ $(1) $(CELL_LEF) $(MACRO_LEFS) | tee $(BUILD)/$(1)/synth/counts.txt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# Outline of both levels from the synthesized area
OUTLINE = $(BUILD)/flow/outline.mk
# The partition starts at 66.7% and the top at 62%, the least that keeps the die within 7.0 mm2 with the
# specification's 62 +- 5% at each level (Tonopah-MRB specification, Outline in use). A trial may give others.
OUTLINE_OPTIONS ?= --utilization 66.7 --top-utilization 62
OUTLINE_COMMAND = $(PYTHON) flow/outline.py --port-netlist $(BUILD)/ringlet_port/synth/ringlet_port.v \
	--top-netlist $(BUILD)/tonopah_mrb/synth/tonopah_mrb.v $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	$(OUTLINE_OPTIONS)
$(BUILD)/flow/outline.key: FORCE
	$(call write_key,$@,echo '$(OUTLINE_OPTIONS)')

$(OUTLINE): $(BUILD)/ringlet_port/synth/ringlet_port.v $(BUILD)/tonopah_mrb/synth/tonopah_mrb.v flow/outline.py \
	    $(BUILD)/flow/outline.key
	@mkdir -p $(dir $@)
	$(OUTLINE_COMMAND) --output $@.new | tee $(BUILD)/flow/outline.txt
	@if cmp -s $@.new $@; then rm -f $@.new; touch $@; else mv $@.new $@; fi
outline: $(OUTLINE)

# Size the partition against METER_CONTEXTS, for the outline
SIZING_CONTEXTS ?= 8 32
define sizing_synthesis
	$(call run_synthesis,ringlet_port,$(BUILD)/flow/sizing/$(1),$(ringlet_port_SOURCES),,$(ringlet_port_SDC),METER_CONTEXTS=$(1))

endef
sizing: $(BUILD)/tonopah_mrb/synth/tonopah_mrb.v
	$(foreach contexts,$(SIZING_CONTEXTS),$(call sizing_synthesis,$(contexts)))
	$(OUTLINE_COMMAND) $(foreach contexts,$(SIZING_CONTEXTS),--sample $(contexts)=$(BUILD)/flow/sizing/$(contexts)/ringlet_port.v) \
	    | tee $(BUILD)/flow/sizing.txt

# Place and route through the stock flow, one work folder for each level
ORFS_RESULTS = $(abspath $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base)
ORFS_OBJECTS = $(abspath $(BUILD)/$(1)/orfs/objects/ihp-sg13g2/$(1)/base)
PORT_ABSTRACT = $(abspath $(BUILD)/ringlet_port/abstract)
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	    WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
	    NUM_CORES=$(NUM_CORES) \
	    FLOORPLAN_OUTLINE=$(abspath $(OUTLINE)) \
	    SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$(1)/synth/$(1).v) \
	    PORT_ABSTRACT_DIR=$(PORT_ABSTRACT) \
	    $(if $(filter tonopah_mrb,$(1)),PORT_GDS=$(call ORFS_RESULTS,ringlet_port)/6_final.gds) \
	    $(if $(filter tonopah_mrb,$(1)),DETAILED_ROUTE_ARGS='$(TOP_DETAILED_ROUTE_ARGS)') \
	    FLOW_TOOL_TCL=$(FLOW_TOOL_TCL) \
	    $(FLOW_TOOL_VARIABLES) \
	    -o $(call ORFS_RESULTS,$(1))/1_2_yosys.v -o $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc
endef

# Key of a stage: its variables as the flow sees them, and the content of every file they name
# $(1) level, $(2) stage, $(3) key of the stage before, $(4) further inputs
define stage_key
	@$(call orfs,$(1)) vars > /dev/null
	$(call write_key,$(BUILD)/$(1)/keys/$(2).key,$(PYTHON) flow/stage_key.py --variables $(call ORFS_OBJECTS,$(1))/vars.sh \
	    --stages $(FLOW_HOME)/scripts/variables.yaml --stage $(2) $(if $(3),--after $(3)) $(4))
endef

# Report a stage: timing at both corners, worst paths, area, DEF and netlist in build/LEVEL/STAGE
# $(1) level, $(2) stage, $(3) database name
define stage_report
	$(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/common/report_stage.tcl) RUN_LOG_NAME_STEM=report_$(2) \
	    REPORT_STAGE=$(2) REPORT_ODB=$(3).odb REPORT_SDC=$(3).sdc REPORT_DIR=$(abspath $(BUILD)/$(1)/$(2))
endef

ringlet_port_FLOORPLAN_INPUTS = $(OUTLINE)
tonopah_mrb_FLOORPLAN_INPUTS = $(OUTLINE) $(BUILD)/ringlet_port/abstract/ringlet_port.lef \
	$(BUILD)/ringlet_port/abstract/ringlet_port_slow.lib $(BUILD)/ringlet_port/abstract/ringlet_port_fast.lib

# Extraction rules with sign-off's slow wire capacitance, the rules' own times 1.12, for the engineering change
ECO_CAPACITANCE_FACTOR = 1.12
ECO_RULES = $(BUILD)/flow/rcx_slow.rules
$(ECO_RULES): flow/common/scale_rules.py
	mkdir -p $(dir $@)
	$(PYTHON) flow/common/scale_rules.py --factor $(ECO_CAPACITANCE_FACTOR) $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $@

# Stage whose layout the final stage takes: the router's, or the engineering change's where a level has one
ringlet_port_ROUTED_STAGE = eco
tonopah_mrb_ROUTED_STAGE = eco

define flow_rules
$(BUILD)/$(1)/keys/floorplan.key: $(BUILD)/$(1)/synth/$(1).v $$($(1)_FLOORPLAN_INPUTS) FORCE
	$$(call stage_key,$(1),floorplan,,$(BUILD)/$(1)/synth/$(1).v $$(CONSTRAINTS) $$($(1)_FLOORPLAN_INPUTS) tools/tools.mk $$(FLOW_TOOL_TCL))

$(BUILD)/$(1)/keys/place.key: $(BUILD)/$(1)/keys/floorplan.key FORCE
	$$(call stage_key,$(1),place,$(BUILD)/$(1)/keys/floorplan.key,tools/tools.mk)

$(BUILD)/$(1)/keys/cts.key: $(BUILD)/$(1)/keys/place.key FORCE
	$$(call stage_key,$(1),cts,$(BUILD)/$(1)/keys/place.key,$$(CONSTRAINTS))

$(BUILD)/$(1)/keys/grt.key: $(BUILD)/$(1)/keys/cts.key FORCE
	$$(call stage_key,$(1),grt,$(BUILD)/$(1)/keys/cts.key)

$(BUILD)/$(1)/keys/route.key: $(BUILD)/$(1)/keys/grt.key FORCE
	$$(call stage_key,$(1),route,$(BUILD)/$(1)/keys/grt.key)

$(BUILD)/$(1)/keys/eco.key: $(BUILD)/$(1)/keys/route.key $(ECO_RULES) FORCE
	$$(call stage_key,$(1),eco,$(BUILD)/$(1)/keys/route.key,$(ECO_TCL) flow/common/eco_limits.tcl flow/common/reread_constraints.tcl $(ECO_RULES))

$(BUILD)/$(1)/keys/final.key: $(BUILD)/$(1)/keys/$$($(1)_ROUTED_STAGE).key FORCE
	$$(call stage_key,$(1),final,$(BUILD)/$(1)/keys/$$($(1)_ROUTED_STAGE).key)

# Start the flow from the netlist, dropping every later result
$(BUILD)/$(1)/done/floorplan: $(BUILD)/$(1)/keys/floorplan.key
	@echo "floorplan of $(1)"
	mkdir -p $(call ORFS_RESULTS,$(1)) $$(dir $$@)
	cd $(call ORFS_RESULTS,$(1)) && rm -f 1_* 2_* 3_* 4_* 5_* 6_*
	cp $(BUILD)/$(1)/synth/$(1).v $(call ORFS_RESULTS,$(1))/1_2_yosys.v
	echo "source $(abspath $$($(1)_SDC))" > $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1)) floorplan
	$$(call stage_report,$(1),floorplan,2_floorplan)
	touch $$@

$(BUILD)/$(1)/done/place: $(BUILD)/$(1)/keys/place.key $(BUILD)/$(1)/done/floorplan
	@echo "placement of $(1)"
	cd $(call ORFS_RESULTS,$(1)) && rm -f 3_* 4_* 5_* 6_*
	$$(call orfs,$(1)) place
	$$(call stage_report,$(1),place,3_place)
	touch $$@

$(BUILD)/$(1)/done/cts: $(BUILD)/$(1)/keys/cts.key $(BUILD)/$(1)/done/place
	@echo "clock tree of $(1)"
	cd $(call ORFS_RESULTS,$(1)) && rm -f 4_* 5_* 6_*
	$$(call orfs,$(1)) cts
	$$(call stage_report,$(1),cts,4_cts)
	touch $$@

$(BUILD)/$(1)/done/grt: $(BUILD)/$(1)/keys/grt.key $(BUILD)/$(1)/done/cts
	@echo "global routing of $(1)"
	cd $(call ORFS_RESULTS,$(1)) && rm -f 5_* 6_*
	$$(call orfs,$(1)) grt
	$$(call stage_report,$(1),grt,5_1_grt)
	touch $$@

$(BUILD)/$(1)/done/route: $(BUILD)/$(1)/keys/route.key $(BUILD)/$(1)/done/grt
	@echo "detailed routing of $(1)"
	cd $(call ORFS_RESULTS,$(1)) && rm -f 5_2_* 5_3_* 5_route* 6_*
	$$(call orfs,$(1)) route
	cp $(call ORFS_RESULTS,$(1))/5_route.odb $(call ORFS_RESULTS,$(1))/5_route_routed.odb
	$$(call stage_report,$(1),route,5_route)
	touch $$@

# Repair the routed layout again, always from the router's own result
$(BUILD)/$(1)/done/eco: $(BUILD)/$(1)/keys/eco.key $(BUILD)/$(1)/done/route
	@echo "engineering change of $(1)"
	cd $(call ORFS_RESULTS,$(1)) && rm -f 6_* && cp 5_route_routed.odb 5_route.odb
	$$(call orfs,$(1)) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=eco ECO_RULES=$(abspath $(ECO_RULES))
	$$(call stage_report,$(1),eco,5_route)
	touch $$@

$(BUILD)/$(1)/done/final: $(BUILD)/$(1)/keys/final.key $(BUILD)/$(1)/done/$$($(1)_ROUTED_STAGE)
	@echo "final layout of $(1)"
	cd $(call ORFS_RESULTS,$(1)) && rm -f 6_*
	$$(call orfs,$(1)) finish
	$$(call stage_report,$(1),final,6_final)
	touch $$@

floorplan-$(1): $(BUILD)/$(1)/done/floorplan
place-$(1): $(BUILD)/$(1)/done/place
cts-$(1): $(BUILD)/$(1)/done/cts
grt-$(1): $(BUILD)/$(1)/done/grt
route-$(1): $(BUILD)/$(1)/done/route
eco-$(1): $(BUILD)/$(1)/done/eco
final-$(1): $(BUILD)/$(1)/done/final
endef
$(foreach level,$(LEVELS),$(eval $(call flow_rules,$(level))))

# Abstract of a routed level: its LEF and one timing view a corner, each corner in a session of its own
define abstract_corner
	$(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$(2) CORNERS=$(2) ABSTRACT_DIR=$(abspath $(BUILD)/$(1)/abstract) ABSTRACT_STAGE=6_final $(3)

endef

# The partition's abstract, which the top reads
PORT_CORNERS = slow typ fast
$(BUILD)/ringlet_port/abstract/ringlet_port.lef: $(BUILD)/ringlet_port/done/final flow/common/abstract.tcl
	mkdir -p $(PORT_ABSTRACT)
	$(foreach corner,$(PORT_CORNERS),$(call abstract_corner,ringlet_port,$(corner)))
	touch $@
$(foreach corner,$(PORT_CORNERS),$(BUILD)/ringlet_port/abstract/ringlet_port_$(corner).lib): \
	$(BUILD)/ringlet_port/abstract/ringlet_port.lef

# The top's abstract for the chip, at the corners that the top is signed off at
TOP_CORNERS = slow fast
TOP_ABSTRACT_SDC = $(abspath constraints/tonopah_mrb_func.sdc)
$(BUILD)/tonopah_mrb/abstract/tonopah_mrb.lef: $(BUILD)/tonopah_mrb/done/final flow/common/abstract.tcl $(CONSTRAINTS)
	mkdir -p $(BUILD)/tonopah_mrb/abstract
	$(foreach corner,$(TOP_CORNERS),$(call abstract_corner,tonopah_mrb,$(corner),ABSTRACT_SDC_FILE=$(TOP_ABSTRACT_SDC)))
	touch $@
$(foreach corner,$(TOP_CORNERS),$(BUILD)/tonopah_mrb/abstract/tonopah_mrb_$(corner).lib): \
	$(BUILD)/tonopah_mrb/abstract/tonopah_mrb.lef

# Parasitics and resolved constraints of each final layout, for the hand-off
# The platform's extraction rules have no corners, so the slow and fast corners share one SPEF. The committed mode
# constraints take their port budgets from the sign-off installation's at_mean_arrival, so each mode is also
# resolved at each corner into a file that sources nothing.
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
define handoff_session
	$(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/common/handoff.tcl) RUN_LOG_NAME_STEM=$(2) \
	    HANDOFF_SPEF=$(abspath $(BUILD)/$(1)/views/$(1).spef) $(3)
endef

define handoff_parasitics
$(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/done/final flow/common/handoff.tcl
	mkdir -p $$(dir $$@)
	rm -f $$@
	$$(call handoff_session,$(1),handoff_parasitics)
	test -s $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_parasitics,$(level))))

# $(1) level, $(2) mode, $(3) corner
define handoff_constraints
$(BUILD)/$(1)/views/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/views/$(1).spef $(BUILD)/ringlet_port/abstract/ringlet_port.lef \
	flow/common/handoff.tcl $(CONSTRAINTS)
	rm -f $$@
	$$(call handoff_session,$(1),handoff_$(2)_$(3),CORNERS=$(3) \
	    HANDOFF_MODE_SDC=$(abspath constraints/$(1)_$(2).sdc) HANDOFF_SDC=$$(abspath $$@))
	test -s $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# Hand-off of both levels, each in a folder of its own with a list of checksums
# A mode's committed constraints travel with the project files that they source, which they find beside them.
HANDOFF = $(BUILD)/handoff
handoff_views = $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib) \
	$(BUILD)/$(1)/views/$(1).spef \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(mode)_$(corner).sdc))
mode_constraints = $(1) $(addprefix constraints/,$(shell sed -n 's/^source \[file join \$$constraints \(.*\)\]$$/\1/p' $(1)))
define handoff_level
	mkdir -p $(HANDOFF)/$(1)/constraints
	cp $(call ORFS_RESULTS,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call handoff_views,$(1)) $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).def $(HANDOFF)/$(1)/
	cp $(sort $(foreach mode,$(HANDOFF_MODES),$(call mode_constraints,constraints/$(1)_$(mode).sdc))) $(HANDOFF)/$(1)/constraints/
	cd $(HANDOFF)/$(1) && find . -type f ! -name SHA256SUMS | LC_ALL=C sort | xargs sha256sum > SHA256SUMS

endef
handoff: $(foreach level,$(LEVELS),$(call handoff_views,$(level)))
	rm -rf $(HANDOFF)
	$(foreach level,$(LEVELS),$(call handoff_level,$(level)))
	@echo "hand-off files in $(HANDOFF)"

# Build the hand-off twice, the second time after deleting every view, and compare the two
# The top's layout keys hold the partition's abstract, so an abstract that comes back changed also redoes the top's
# layout, and the comparison then fails on it.
.PHONY: handoff-repeat
HANDOFF_FIRST = $(BUILD)/handoff-first
handoff-repeat:
	$(MAKE) handoff
	rm -rf $(HANDOFF_FIRST)
	mv $(HANDOFF) $(HANDOFF_FIRST)
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/abstract $(BUILD)/$(level)/views)
	$(MAKE) handoff
	$(PYTHON) scripts/compare_handoff.py $(HANDOFF_FIRST) $(HANDOFF)

# Pictures of the placed and routed levels
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(1)) PICTURE_FILE=$(abspath $(2)) \
	    PICTURE_LEFS="$(PICTURE_LEFS) $(if $(filter tonopah_mrb,$(3)),$(PORT_ABSTRACT)/ringlet_port.lef)" \
	    $(OPENROAD) -no_init -exit flow/common/picture.tcl
endef
doc/%_placed.png: $(BUILD)/%/done/place
	$(call picture,$(BUILD)/$*/place/$*.def,$@,$*)
doc/%_routed.png: $(BUILD)/%/done/final
	$(call picture,$(BUILD)/$*/final/$*.def,$@,$*)
pictures: $(foreach level,$(LEVELS),doc/$(level)_placed.png doc/$(level)_routed.png)

# Hold both placed levels to the floorplan and scan targets
check-floorplan: place-ringlet_port place-tonopah_mrb final-tonopah_mrb
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
	    --port-def $(BUILD)/ringlet_port/place/ringlet_port.def --port-config flow/ringlet_port/config.mk \
	    --top-def $(BUILD)/tonopah_mrb/place/tonopah_mrb.def --top-config flow/tonopah_mrb/config.mk \
	    --port-start-def $(BUILD)/ringlet_port/floorplan/ringlet_port.def \
	    --top-start-def $(BUILD)/tonopah_mrb/floorplan/tonopah_mrb.def --pin-order doc/integration.rst \
	    --port-lef $(BUILD)/ringlet_port/abstract/ringlet_port.lef
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py --pin-order-only --pin-order doc/integration.rst \
	    --top-def $(BUILD)/tonopah_mrb/final/tonopah_mrb.def --top-config flow/tonopah_mrb/config.mk \
	    --port-lef $(BUILD)/ringlet_port/abstract/ringlet_port.lef

# The pin order check on a final layout with two MAC pins swapped, which must fail
check-pin-order-broken: final-tonopah_mrb
	@mkdir -p $(BUILD)/floorplan_checks
	$(PYTHON) tests/cases/swap_mac_pins.py $(BUILD)/tonopah_mrb/final/tonopah_mrb.def $(BUILD)/floorplan_checks/swapped.def
	$(call expect_failure,$(BUILD)/floorplan_checks,$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py \
	    --pin-order-only --pin-order doc/integration.rst --top-def $(BUILD)/floorplan_checks/swapped.def \
	    --top-config flow/tonopah_mrb/config.mk --port-lef $(BUILD)/ringlet_port/abstract/ringlet_port.lef,^FAIL .*MAC-edge pin order)

# The kit's density rules on a level's final GDS, which sign-off leaves out
# The deck fails on a layout without fill; the result is recorded, and the target is in no landing check.
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_THREADS ?= 4
density-%: final-%
	rm -rf $(BUILD)/density/$*
	mkdir -p $(BUILD)/density/$*
	$(PYTHON) $(DENSITY_DECK) --path=$(call ORFS_RESULTS,$*)/6_final.gds --topcell=$* --density_only \
	    --density_thr=$(DENSITY_THREADS) --mp=1 --run_dir=$(abspath $(BUILD)/density/$*) > $(BUILD)/density/$*.log 2>&1; \
	    status=$$?; sha256sum $(call ORFS_RESULTS,$*)/6_final.gds >> $(BUILD)/density/$*.log; \
	    grep -E "Violated rules|Total DRC Run time|ERROR" $(BUILD)/density/$*.log; exit $$status

# Sign-off steps of the landing checks
signoff-lock:
	signoff lock
# Each sign-off run gets a folder of its own, since a run empties its folder first
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_ARGS ?=
function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) $(FUNCTION_ARGS) --out $(BUILD)/signoff/$*-function
early-%: place-%
	signoff run signoff/$*.toml --early $(BUILD)/$*/place/$*.def --out $(BUILD)/signoff/$*-early

# Layout checks of the landing, on the final layout: legality, grid, routing, constraints and slack
LAYOUT_CHECKS ?= placement,macros,grid,routing,antenna,constrained,exceptions,slack
layout-%: final-%
	signoff run signoff/$*.toml --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/$*-layout

# Whole sign-off of a level, on its final layout
# SIGNOFF_ARGS passes options such as --record or --release to both levels' runs.
SIGNOFF_ARGS ?=
signoff-%: final-%
	signoff run signoff/$*.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$*

# Rebuild every level to GDS, then run sign-off on the partition and the top, and the project's own checks
# Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_STEPS = signoff-ringlet_port signoff-tonopah_mrb extra-bench-ringlet_port extra-bench-tonopah_mrb \
	check-floorplan scan-shift-ringlet_port scan-shift-tonopah_mrb four-state-ringlet_port four-state-tonopah_mrb \
	flat-timing clock-tree equiv-ringlet_port equiv-tonopah_mrb equiv-step-tonopah_mrb netlist-figures counter-unit
signoff: flow
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff steps failed:$$failed"; exit 1; fi; \
	echo "signoff steps passed: $(words $(SIGNOFF_STEPS))"

# Each level's further benches ([[extra_bench]]), which a release run leaves out, through sign-off's coverage check
extra-bench-%:
	signoff run signoff/$*.toml --only design,coverage -j 4 --out $(BUILD)/signoff/$*-extra

ci:
	bash scripts/ci.sh

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/flow

FORCE:
include tools/equiv.mk
include tools/area.mk
include scripts/netlist_checks.mk
include scripts/flat_timing.mk
