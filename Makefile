# ----------------------------------------------------------------------------
# Makefile    Build targets of the resize engine
# ----------------------------------------------------------------------------

TOP       := bufflehead_rsz
LANES     := 2
THREADS   ?= 8
BUILD     := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth layout place placed-def check-floorplan early ci clean-flow FORCE

all: place

# Writes the sorted list of a stage's inputs and their sums, and touches the
# file only when that content changes, so that stages rerun on content and
# never on dates.
define hash_inputs
	@mkdir -p $(dir $(1))
	@{ echo "$(3)"; sha256sum $(sort $(2)); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

NETLIST   := $(SYNTH_DIR)/$(TOP).v
RTL_FILES  = $(shell grep -v -e '^\s*\(//\|\#\|$$\)' -e '^[-+]' rtl/files.f)

$(SYNTH_DIR)/inputs.sha: rtl/files.f $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call hash_inputs,$@,$(filter-out FORCE,$^),TOP=$(TOP) LANES=$(LANES) $(SYNTH_VERSION))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(TOP),rtl/files.f,constraints/func.sdc,$(SYNTH_DIR),LANES=$(LANES)) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------

LAYOUT_INPUTS := flow/setup.tcl flow/settings.tcl constraints/func.sdc tools/tools.mk

# $(call stage_rules,STAGE,INPUT,OTHER_SCRIPTS)
define stage_rules
$(FLOW_DIR)/$(1).sha: $(2) flow/$(1).tcl $(3) $(LAYOUT_INPUTS) $(wildcard $(FLOW_HOOKS)/$(1).tcl) FORCE
	$$(call hash_inputs,$$@,$$(filter-out FORCE,$$^),$(PNR_VERSION))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$$@ FLOW_REPORTS=$(FLOW_DIR)/reports \
	    $$(call layout,flow/$(1).tcl,$(FLOW_DIR)/logs/$(1).log) > /dev/null \
	    || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }

$(1): $(FLOW_DIR)/$(1).odb
.PHONY: $(1)
endef

$(eval $(call stage_rules,floorplan,$(NETLIST)))
$(eval $(call stage_rules,macros,$(FLOW_DIR)/floorplan.odb))
$(eval $(call stage_rules,power,$(FLOW_DIR)/macros.odb))
$(eval $(call stage_rules,pins,$(FLOW_DIR)/power.odb))
$(eval $(call stage_rules,scan_swap,$(FLOW_DIR)/pins.odb))
$(eval $(call stage_rules,global_place,$(FLOW_DIR)/scan_swap.odb,flow/placement_reports.tcl))
$(eval $(call stage_rules,scan_stitch,$(FLOW_DIR)/global_place.odb))
$(eval $(call stage_rules,detail_place,$(FLOW_DIR)/scan_stitch.odb,flow/placement_reports.tcl))

# DEF views for sign-off and checks
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb flow/write_def.tcl
	FLOW_STAGE=write_def FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_REPORTS=$(FLOW_DIR)/reports \
	    $(call layout,flow/write_def.tcl,$(FLOW_DIR)/logs/$*_def.log) > /dev/null \
	    || { tail -20 $(FLOW_DIR)/logs/$*_def.log; exit 1; }

PLACED_DEF := $(FLOW_DIR)/detail_place.def

layout place: detail_place
placed-def: $(PLACED_DEF)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/scan_swap.def $(PLACED_DEF)
	python3 scripts/check_floorplan.py --start $(FLOW_DIR)/scan_swap.def \
	    --placed $(PLACED_DEF) --settings flow/settings.tcl

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

ci: check-floorplan early

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
