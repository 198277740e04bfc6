# ----------------------------------------------------------------------------
# Makefile    Build targets of the resize engine
# ----------------------------------------------------------------------------

TOP       := bufflehead_rsz
LANES     := 2
THREADS   ?= 8
BUILD     := build

# The testbench of record is tb/ with the release 1.2 runs of
# eco/testbench.patch, built in $(BUILD)/bench.
BENCH_DIR     := $(BUILD)/bench
BENCH_MAIN    := $(BENCH_DIR)/tb/bufflehead_rsz_tb.sv
WIDE_SRC      := $(BUILD)/wide/src
WIDE_MAIN     := $(WIDE_SRC)/tb/bufflehead_rsz_tb.sv

# Release 1.2, rebuilt from its commit in $(BUILD)/release12
RELEASE12_COMMIT  := b33947b
RELEASE12_TREE    := $(BUILD)/release12/tree
RELEASE12_NETLIST := $(RELEASE12_TREE)/build/eco/synth/$(TOP).v
RELEASE12_LEF     := $(RELEASE12_TREE)/build/flow/final.lef

# Speed grade. Every grade is laid out from rtl/. The 1.475 GHz grade is in
# $(BUILD), the 1.6 GHz grade in $(BUILD)/g1600. The compact derivative is
# the 1.475 GHz grade in a smaller outline, in $(BUILD)/compact. The wide
# derivative takes rows up to 1024 pixels in 256x128 line buffer banks, with
# MAX_OUT_WIDTH=1024, in $(BUILD)/wide.
GRADE ?= 1475
SYNTH_PARAMETERS := LANES=$(LANES)
SRAM_MASTERS  := fakeram_256x64 fakeram7_64x256
SYNTH_LIST    := rtl/files.f
ifeq ($(GRADE),1475)
GRADE_BUILD   := $(BUILD)
FUNC_SDC      := constraints/func.sdc
GRADE_INPUTS  := flow/settings_1475.tcl flow/pins_release12.txt
GRADE_SETTINGS := flow/settings_1475.tcl
GRADE_CONFIG  := signoff/$(TOP).toml
GRADE_DIGEST  := runs/base_digest.sha256
LEVEL         := base
export SPEED_GRADE := 1475
else ifeq ($(GRADE),1600)
GRADE_BUILD   := $(BUILD)/g1600
FUNC_SDC      := constraints/func_1600.sdc
GRADE_INPUTS  := flow/settings_1600.tcl flow/pins_release12.txt
GRADE_SETTINGS := flow/settings_1600.tcl
GRADE_CONFIG  := signoff/$(TOP)_1600.toml
GRADE_DIGEST  := runs/g1600_digest.sha256
LEVEL         := grade
export SPEED_GRADE := 1600
else ifeq ($(GRADE),compact)
GRADE_BUILD   := $(BUILD)/compact
FUNC_SDC      := constraints/func.sdc
GRADE_INPUTS  := flow/settings_compact.tcl $(wildcard flow/pins_compact.txt)
GRADE_SETTINGS := flow/settings_compact.tcl
GRADE_CONFIG  := signoff/$(TOP)_compact.toml
GRADE_DIGEST  := runs/compact_digest.sha256
LEVEL         := compact
export SPEED_GRADE := compact
else ifeq ($(GRADE),wide)
GRADE_BUILD   := $(BUILD)/wide
FUNC_SDC      := constraints/func.sdc
GRADE_INPUTS  := flow/settings_wide.tcl $(wildcard flow/pins_wide.txt)
GRADE_SETTINGS := flow/settings_wide.tcl
GRADE_CONFIG  := signoff/$(TOP)_wide.toml
GRADE_DIGEST  := runs/wide_digest.sha256
LEVEL         := wide
SYNTH_PARAMETERS := LANES=$(LANES) MAX_OUT_WIDTH=1024
SRAM_MASTERS  := fakeram_256x128 fakeram7_64x256
export SPEED_GRADE := wide
export GRADE_SRAMS := $(SRAM_MASTERS)
export GRADE_PARAMETERS := MAX_OUT_WIDTH=1024
else
$(error GRADE is 1475, 1600, compact or wide)
endif

# A grade built from a wide target's recipe must not take the wide macros
# and parameters from the environment.
ifneq ($(GRADE),wide)
unexport GRADE_SRAMS GRADE_PARAMETERS
endif
SYNTH_DIR   := $(GRADE_BUILD)/synth
FLOW_DIR    := $(GRADE_BUILD)/flow
SIGNOFF_DIR := $(BUILD)/signoff$(if $(filter-out 1475,$(GRADE)),-$(GRADE))

# Level that the views and the project's checks judge: the grade's own
# layout, that is the 1.475 GHz layout (base), the 1.6 GHz layout (grade)
# or a derivative's (compact, wide). Each takes its RTL from rtl/ and its
# testbench from the bench folder.
LEVEL_BUILD   := $(GRADE_BUILD)
LEVEL_FLOW    := $(FLOW_DIR)
LEVEL_SYNTH   := $(SYNTH_DIR)
LEVEL_FILES   := rtl/files.f
LEVEL_SOURCE  := $(BENCH_DIR)
ifeq ($(LEVEL),base)
LEVEL_DESIGN  := design.json
else ifeq ($(LEVEL),grade)
LEVEL_DESIGN  := design_1600.json
else ifeq ($(LEVEL),compact)
LEVEL_DESIGN  := design.json
else ifeq ($(LEVEL),wide)
LEVEL_DESIGN  := design_wide.json
LEVEL_SOURCE  := $(WIDE_SRC)
else
$(error LEVEL follows GRADE: base, grade, compact or wide)
endif
LEVEL_NETLIST := $(LEVEL_SYNTH)/$(TOP).v

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth layout place placed-def route final picture views check-floorplan check-route \
        check-spares early equivalence ci clean-flow path-classes compare-lef release12-equivalence FORCE

all: final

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

$(SYNTH_DIR)/inputs.sha: $(SYNTH_LIST) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call hash_inputs,$@,$(filter-out FORCE,$^),TOP=$(TOP) $(SYNTH_PARAMETERS) $(SYNTH_VERSION))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(TOP),$(SYNTH_LIST),$(FUNC_SDC),$(SYNTH_DIR),$(SYNTH_PARAMETERS)) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_INPUTS  := flow/setup.tcl flow/settings.tcl $(FUNC_SDC) $(GRADE_INPUTS) tools/tools.mk
REPORT_SCRIPTS := flow/placement_reports.tcl flow/clock_reports.tcl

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
$(eval $(call stage_rules,spares,$(FLOW_DIR)/global_place.odb))
$(eval $(call stage_rules,scan_stitch,$(FLOW_DIR)/spares.odb))
$(eval $(call stage_rules,detail_place,$(FLOW_DIR)/scan_stitch.odb,flow/placement_reports.tcl))
$(eval $(call stage_rules,clock_tree,$(FLOW_DIR)/detail_place.odb,$(REPORT_SCRIPTS) flow/bus_entry_hold.tcl flow/sram_clock_lead.tcl \
                             flow/gate_clock_lead.tcl))
$(eval $(call stage_rules,scan_hold,$(FLOW_DIR)/clock_tree.odb,constraints/shift.sdc))
$(eval $(call stage_rules,global_route,$(FLOW_DIR)/scan_hold.odb,$(REPORT_SCRIPTS)))
$(eval $(call stage_rules,detail_route,$(FLOW_DIR)/global_route.odb))
$(eval $(call stage_rules,route_extract,$(FLOW_DIR)/detail_route.odb))

# Every grade swaps SLVT cells to LVT on the routed layout ahead of the hold
# ECO.
$(eval $(call stage_rules,power_recovery,$(FLOW_DIR)/route_extract.odb,flow/read_parasitics.tcl))
$(eval $(call stage_rules,eco_hold,$(FLOW_DIR)/power_recovery.odb,constraints/shift.sdc flow/read_parasitics.tcl))
$(eval $(call stage_rules,final,$(FLOW_DIR)/eco_hold.odb,$(REPORT_SCRIPTS) flow/slack_report.tcl flow/spare_report.tcl \
                             flow/read_parasitics.tcl))

# DEF views for sign-off and checks
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb flow/write_def.tcl
	FLOW_STAGE=write_def FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_REPORTS=$(FLOW_DIR)/reports \
	    $(call layout,flow/write_def.tcl,$(FLOW_DIR)/logs/$*_def.log) > /dev/null \
	    || { tail -20 $(FLOW_DIR)/logs/$*_def.log; exit 1; }

PLACED_DEF := $(FLOW_DIR)/detail_place.def

layout place: detail_place
placed-def: $(PLACED_DEF)
route: detail_route

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The final stage writes its DEF, netlist, abstract and parasitics itself,
# the DEF before extraction changes the database.
#
# Stream merge by the platform's KLayout scripts. Its technology file finds
# the LEFs relative to the DEF's folder, so every layout folder has its own.
# The kit has no GDS of the fake SRAMs, which stay empty cells.
PLATFORM     := $(FLOW_HOME)/platforms/asap7
CELL_GDS     := $(foreach tag,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
LAYOUT_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach tag,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                $(foreach master,$(SRAM_MASTERS),$(PLATFORM)/lef/$(master).lef)

# $(call final_view_rules,LAYOUT_DIR)
define final_view_rules
$(addprefix $(1)/final.,def v lef spef) $(1)/reports/final_slack.rpt: $(1)/final.odb
	@test -f $$@

$(1)/reports/final_shift_slack.rpt: $(1)/final.odb $(1)/final.spef flow/shift_timing.tcl \
                                    flow/slack_report.tcl flow/read_parasitics.tcl constraints/shift.sdc \
                                    $(LAYOUT_INPUTS)
	FLOW_STAGE=final_shift FLOW_MODE=shift FLOW_INPUT=$$< FLOW_OUTPUT=$$@ FLOW_REPORTS=$(1)/reports \
	    $$(call layout,flow/shift_timing.tcl,$(1)/logs/final_shift.log) > /dev/null \
	    || { tail -20 $(1)/logs/final_shift.log; exit 1; }

$(1)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(1)

$(1)/final.gds: $(1)/final.def $(1)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$$< \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$$@ \
	    -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/final_gds.log 2>&1 \
	    || { tail -20 $(1)/logs/final_gds.log; exit 1; }

$(1)/final.png: $(1)/final.def scripts/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd layout=$$< -rd picture=$$@ -rd width=900 \
	    -r scripts/layout_picture.py > $(1)/logs/final_png.log 2>&1 \
	    || { tail -20 $(1)/logs/final_png.log; exit 1; }
endef

$(eval $(call final_view_rules,$(FLOW_DIR)))

FINAL_VIEWS := $(addprefix $(FLOW_DIR)/final.,def v lef spef)
SHIFT_SLACK := $(FLOW_DIR)/reports/final_shift_slack.rpt

$(FLOW_DIR)/final_func.sdc: $(FUNC_SDC)
	cp $< $@

$(FLOW_DIR)/final_shift.sdc: constraints/shift.sdc
	cp $< $@

final: $(FINAL_VIEWS) $(SHIFT_SLACK) $(FLOW_DIR)/final.gds \
       $(FLOW_DIR)/final_func.sdc $(FLOW_DIR)/final_shift.sdc
# The README's pictures are these files, committed with their generator.
PICTURE_SUFFIX := $(if $(filter grade,$(LEVEL)),_1600)$(if $(filter compact wide,$(LEVEL)),_$(LEVEL))

picture: $(LEVEL_FLOW)/final.png
	cp $< doc/layout$(PICTURE_SUFFIX).png

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every view is written from the final database, one corner per session. The
# timing sessions rerun on content like the layout stages. The checks read
# each view back and compare it with the flat timing of the routed block.
VIEWS_DIR    := $(LEVEL_BUILD)/views
VIEWS_WORK   := $(VIEWS_DIR)/work
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
FINAL_DB     := $(LEVEL_FLOW)/final.odb
VIEW_INPUTS  := $(FINAL_DB) $(LEVEL_FLOW)/final.spef flow/settings.tcl flow/views_setup.tcl tools/tools.mk
MODEL_SDC    := $(VIEWS_DIR)/$(TOP)_func_model.sdc
MODEL_INSERTION := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/model_$(corner)_insertion.rpt)

# $(call view_session,SCRIPT,OUTPUT,VARIABLES)
view_session = @mkdir -p $(VIEWS_WORK); \
    $(3) FLOW_OUTPUT=$(2) $(call layout,$(1),$(VIEWS_WORK)/$(notdir $(basename $(2))).log) > /dev/null \
    || { tail -20 $(VIEWS_WORK)/$(notdir $(basename $(2))).log; exit 1; }

# $(call view_check,CHECK,OUTPUT,OPTIONS)
view_check = python3 scripts/check_views.py $(1) $(3) --output $(basename $(2)).txt && touch $(2)

# $(call mode_sdc,MODE)
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc)

# Flat timing and the constraints as applied, for each mode and corner
define flat_rules
$(VIEWS_WORK)/flat_$(1)_$(2).sha: $(call mode_sdc,$(1)) flow/views_flat.tcl $(VIEW_INPUTS) FORCE
	$$(call hash_inputs,$$@,$$(filter-out FORCE,$$^),$(PNR_VERSION))

$(VIEWS_WORK)/flat_$(1)_$(2).rpt: $(VIEWS_WORK)/flat_$(1)_$(2).sha
	$$(call view_session,flow/views_flat.tcl,$$@,VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	    VIEW_SDC=$(call mode_sdc,$(1)) FLOW_INPUT=$(FINAL_DB))
endef

# Integration constraints read back on the block
define sdc_rules
$(VIEWS_WORK)/sdc_$(1)_$(2).sha: $(VIEWS_DIR)/$(TOP)_$(1).sdc flow/views_sdc_check.tcl $(VIEW_INPUTS) FORCE
	$$(call hash_inputs,$$@,$$(filter-out FORCE,$$^),$(PNR_VERSION))

$(VIEWS_WORK)/sdc_$(1)_$(2).rpt: $(VIEWS_WORK)/sdc_$(1)_$(2).sha
	$$(call view_session,flow/views_sdc_check.tcl,$$@,VIEW_CORNER=$(2) \
	    VIEW_SDC=$(VIEWS_DIR)/$(TOP)_$(1).sdc FLOW_INPUT=$(FINAL_DB))

$(VIEWS_WORK)/sdc_$(1)_$(2).pass: $(VIEWS_WORK)/sdc_$(1)_$(2).rpt $(VIEWS_WORK)/flat_$(1)_$(2).rpt \
                                  scripts/check_views.py scripts/view_reports.py
	$$(call view_check,sdc,$$@,--flat $(VIEWS_WORK)/flat_$(1)_$(2).rpt --view $$< \
	    --log $(VIEWS_WORK)/sdc_$(1)_$(2).log)
endef

# Timing model of each corner, and its read-back in a small top
define model_rules
$(VIEWS_WORK)/model_$(1).sha: $(VIEWS_WORK)/model_func.sdc flow/views_model.tcl scripts/model_arcs.py \
                              $(VIEW_INPUTS) FORCE
	$$(call hash_inputs,$$@,$$(filter-out FORCE,$$^),$(PNR_VERSION))

$(VIEWS_DIR)/$(TOP)_$(1).lib: $(VIEWS_WORK)/model_$(1).sha
	$$(call view_session,flow/views_model.tcl,$$@,VIEW_CORNER=$(1) \
	    VIEW_SDC=$(VIEWS_WORK)/model_func.sdc VIEW_INSERTION=$(VIEWS_WORK)/model_$(1)_insertion.rpt \
	    VIEW_INNER_ARCS=$(VIEWS_WORK)/model_$(1)_arcs.txt FLOW_INPUT=$(FINAL_DB))
	python3 scripts/model_arcs.py --lib $$@ --arcs $(VIEWS_WORK)/model_$(1)_arcs.txt

$(VIEWS_WORK)/model_$(1)_insertion.rpt: $(VIEWS_DIR)/$(TOP)_$(1).lib
	@test -f $$@

$(VIEWS_WORK)/top_$(1).sha: $(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP)_func.sdc $(MODEL_SDC) \
                            $(LEVEL_FLOW)/final.v flow/views_top.tcl flow/settings.tcl flow/views_setup.tcl \
                            tools/tools.mk FORCE
	$$(call hash_inputs,$$@,$$(filter-out FORCE,$$^),$(PNR_VERSION))

$(VIEWS_WORK)/top_$(1).rpt: $(VIEWS_WORK)/top_$(1).sha
	$$(call view_session,flow/views_top.tcl,$$@,VIEW_CORNER=$(1) VIEW_MODEL=$(VIEWS_DIR)/$(TOP)_$(1).lib \
	    VIEW_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc VIEW_MODEL_SDC=$(MODEL_SDC) VIEW_NETLIST=$(LEVEL_FLOW)/final.v)

# The same top with the model's bounds set through the instance's pins, as a
# chip sets them
$(VIEWS_WORK)/top_instance_$(1).rpt: $(VIEWS_WORK)/top_$(1).sha
	$$(call view_session,flow/views_top.tcl,$$@,VIEW_CORNER=$(1) VIEW_MODEL=$(VIEWS_DIR)/$(TOP)_$(1).lib \
	    VIEW_SDC=$(VIEWS_DIR)/$(TOP)_func.sdc VIEW_MODEL_SDC=$(MODEL_SDC) VIEW_NETLIST=$(LEVEL_FLOW)/final.v \
	    VIEW_INSTANCE=u_block)

$(VIEWS_WORK)/model_instance_$(1).pass: $(VIEWS_WORK)/top_instance_$(1).rpt $(VIEWS_WORK)/flat_func_$(1).rpt \
                                        $(VIEWS_WORK)/bounded_$(1).rpt scripts/check_views.py scripts/view_reports.py
	$$(call view_check,model,$$@,--flat $(VIEWS_WORK)/flat_func_$(1).rpt \
	    --terms $(VIEWS_WORK)/bounded_$(1).rpt --view $$<)

# Clock insertion of the bounded ports' registers without the driving cell,
# from which the check derives the tolerance of their rows
$(VIEWS_WORK)/bounded_$(1).sha: $(VIEWS_WORK)/flat_func_$(1).rpt $(VIEWS_WORK)/model_func.sdc \
                                flow/views_bounded.tcl $(VIEW_INPUTS) FORCE
	$$(call hash_inputs,$$@,$$(filter-out FORCE,$$^),$(PNR_VERSION))

$(VIEWS_WORK)/bounded_$(1).rpt: $(VIEWS_WORK)/bounded_$(1).sha
	$$(call view_session,flow/views_bounded.tcl,$$@,VIEW_CORNER=$(1) VIEW_SDC=$(VIEWS_WORK)/model_func.sdc \
	    VIEW_FLAT=$(VIEWS_WORK)/flat_func_$(1).rpt FLOW_INPUT=$(FINAL_DB))

$(VIEWS_WORK)/model_$(1).pass: $(VIEWS_WORK)/top_$(1).rpt $(VIEWS_WORK)/flat_func_$(1).rpt \
                               $(VIEWS_WORK)/bounded_$(1).rpt scripts/check_views.py scripts/view_reports.py
	$$(call view_check,model,$$@,--flat $(VIEWS_WORK)/flat_func_$(1).rpt \
	    --terms $(VIEWS_WORK)/bounded_$(1).rpt --view $$<)
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_rules,$(mode),$(corner)))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rules,$(corner))))

# The model is written without a driving cell on the ports, because the
# clock port's driver would otherwise be counted into every arc.
$(VIEWS_WORK)/model_func.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/flat_%_$(corner).rpt) \
                           scripts/integration_sdc.py scripts/view_reports.py
	python3 scripts/integration_sdc.py --mode $* --source $(call mode_sdc,$*) --written $(VIEWS_WORK)/flat_$*_SS.sdc \
	    --reports $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/flat_$*_$(corner).rpt) --output $@ \
	    $(if $(filter func,$*),--fragment $(MODEL_SDC) --insertion $(MODEL_INSERTION))

# The port bounds that a top sets around the model come with the functional
# constraints.
$(VIEWS_DIR)/$(TOP)_func.sdc: $(MODEL_INSERTION)

$(MODEL_SDC): $(VIEWS_DIR)/$(TOP)_func.sdc
	@test -f $@

# Abstract placed, routed and checked in a small top
$(VIEWS_DIR)/$(TOP).lef: $(LEVEL_FLOW)/final.lef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_WORK)/lef.sha: $(VIEWS_DIR)/$(TOP).lef flow/views_lef.tcl flow/settings.tcl tools/tools.mk \
                       $(FLOW_HOOKS)/lef_opens.tcl FORCE
	$(call hash_inputs,$@,$(filter-out FORCE,$^),$(PNR_VERSION))

$(VIEWS_WORK)/lef.rpt: $(VIEWS_WORK)/lef.sha
	$(call view_session,flow/views_lef.tcl,$@,VIEW_LEF=$(VIEWS_DIR)/$(TOP).lef)

$(VIEWS_WORK)/lef.pass: $(VIEWS_WORK)/lef.rpt scripts/check_views.py
	$(call view_check,lef,$@,--view $<)

# The kit has one set of RC rules, so the parasitics are the same at every
# corner.
$(VIEWS_DIR)/$(TOP)_%.spef: $(LEVEL_FLOW)/final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The stream writer dates the library and every structure, so the view is
# written with those dates set to zero and repeats byte for byte.
$(VIEWS_DIR)/$(TOP).gds: $(LEVEL_FLOW)/final.gds scripts/gds_view.py
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/gds_view.py --input $< --output $@

# The netlist is handed over only once it is proved equal to the RTL.
$(VIEWS_DIR)/$(TOP).v: $(LEVEL_FLOW)/final.v $(LEVEL_FILES)
	$(call check_equivalence,$(TOP),$<,$(LEVEL_SYNTH),$(LEVEL_BUILD)/equivalence,$(LEVEL_FILES))
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Power reports of the three windows. A missed power ratio or target still
# leaves complete reports, and its own check reports the miss, so only that
# outcome is let through here.
POWER_INPUTS := $(LEVEL_FLOW)/final.v $(LEVEL_FLOW)/final.spef scripts/power_ratios.py scripts/power_ratios.tcl \
                scripts/bus_scope.py $(FUNC_SDC) \
                $(LEVEL_DESIGN) $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
                    print(*design["files"], *design["bench"]["files"])' $(LEVEL_DESIGN)) $(wildcard tests/cases/*)

$(VIEWS_WORK)/power.sha: $(POWER_INPUTS) FORCE
	$(call hash_inputs,$@,$(filter-out FORCE,$^),power $(POWER_OPTIONS))

$(VIEWS_WORK)/power.pass: $(VIEWS_WORK)/power.sha scripts/check_views.py
	rm -rf $(LEVEL_BUILD)/power/*.rpt $(VIEWS_DIR)/power
	$(MAKE) --no-print-directory power-run > $(VIEWS_WORK)/power.log 2>&1 \
	    || grep -q '^power \(ratios\|targets\) missed' $(VIEWS_WORK)/power.log \
	    || { tail -20 $(VIEWS_WORK)/power.log; exit 1; }
	mkdir -p $(VIEWS_DIR)/power
	cp $(LEVEL_BUILD)/power/*.rpt $(VIEWS_DIR)/power/
	$(call view_check,power,$@,--view $(VIEWS_DIR)/power)

VIEW_FILES  := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v) \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
               $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) $(MODEL_SDC)
VIEW_CHECKS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/model_$(corner).pass) \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/model_instance_$(corner).pass) \
               $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/sdc_$(mode)_$(corner).pass)) \
               $(VIEWS_WORK)/lef.pass $(VIEWS_WORK)/power.pass

views: $(VIEW_FILES) $(VIEW_CHECKS)
	@grep -h '^\(PASS\|FAIL\)' $(VIEW_CHECKS:.pass=.txt)

# Manifest of the views: each file's size and SHA-256 with the commit, run
# and final DEF that wrote them. views-manifest writes it from a release run
# (VIEWS_RUN names the run), views-compare holds the views in the folder to
# it, and views-check rebuilds them first.
VIEWS_MANIFEST := runs/views_$(GRADE).manifest
VIEWS_FORBID   := $(CURDIR) $(realpath $(BUILD)) $(realpath $(BUILD)/..) $(FLOW_HOME) /tmp/ $(HOME) $(shell hostname)

.PHONY: views-manifest views-compare views-check
views-manifest: views
	@test -n "$(VIEWS_RUN)" || { echo "VIEWS_RUN names the run that wrote the views"; exit 1; }
	@git diff --quiet HEAD -- rtl tb constraints flow scripts tools tests Makefile design.json design_1600.json \
	    design_wide.json \
	    || { echo "the views' sources differ from the commit"; exit 1; }
	python3 scripts/view_manifest.py write --layout $(GRADE) --commit $$(git rev-parse HEAD) \
	    --run "$(VIEWS_RUN)" --views $(VIEWS_DIR) --final-def $(LEVEL_FLOW)/final.def \
	    --manifest $(VIEWS_MANIFEST) --forbid $(VIEWS_FORBID)

views-compare: views
	python3 scripts/view_manifest.py check --views $(VIEWS_DIR) --final-def $(LEVEL_FLOW)/final.def \
	    --manifest $(VIEWS_MANIFEST) --forbid $(VIEWS_FORBID) --output $(LEVEL_BUILD)/views_manifest.txt

views-check:
	rm -rf $(VIEWS_DIR)
	$(MAKE) --no-print-directory GRADE=$(GRADE) views-compare

# ----------------------------------------------------------------------------
# Views in a chip at another clock
# ----------------------------------------------------------------------------

# The layout timed flat with a chip's constraints (by default the 1.475 GHz
# ones), its integration constraints written from that timing, and its own
# timing models read in the small top under them. chip-timing sets these
# beside the same figures at the layout's own period from the views, and
# CHIP_REFERENCE can name the views work folder of a layout built for the
# chip's period.
CHIP_SDC := constraints/func.sdc
CHIP_DIR := $(LEVEL_BUILD)/chip_timing

# $(call chip_session,SCRIPT,OUTPUT,VARIABLES)
chip_session = @mkdir -p $(CHIP_DIR); \
    $(3) FLOW_OUTPUT=$(2) $(call layout,$(1),$(CHIP_DIR)/$(notdir $(basename $(2))).log) > /dev/null \
    || { tail -20 $(CHIP_DIR)/$(notdir $(basename $(2))).log; exit 1; }

define chip_rules
$(CHIP_DIR)/flat_func_$(1).rpt: $(CHIP_SDC) flow/views_flat.tcl $(VIEW_INPUTS)
	$$(call chip_session,flow/views_flat.tcl,$$@,VIEW_MODE=func VIEW_CORNER=$(1) \
	    VIEW_SDC=$(CHIP_SDC) FLOW_INPUT=$(FINAL_DB))

$(CHIP_DIR)/top_$(1).rpt: $(VIEWS_DIR)/$(TOP)_$(1).lib $(CHIP_DIR)/$(TOP)_func.sdc $(LEVEL_FLOW)/final.v \
                          flow/views_top.tcl flow/settings.tcl flow/views_setup.tcl tools/tools.mk
	$$(call chip_session,flow/views_top.tcl,$$@,VIEW_CORNER=$(1) VIEW_MODEL=$(VIEWS_DIR)/$(TOP)_$(1).lib \
	    VIEW_SDC=$(CHIP_DIR)/$(TOP)_func.sdc VIEW_MODEL_SDC=$(CHIP_DIR)/$(TOP)_func_model.sdc \
	    VIEW_NETLIST=$(LEVEL_FLOW)/final.v)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call chip_rules,$(corner))))

$(CHIP_DIR)/$(TOP)_func.sdc: $(foreach corner,$(VIEW_CORNERS),$(CHIP_DIR)/flat_func_$(corner).rpt) \
                             $(MODEL_INSERTION) scripts/integration_sdc.py scripts/view_reports.py
	python3 scripts/integration_sdc.py --mode func --source $(CHIP_SDC) --written $(CHIP_DIR)/flat_func_SS.sdc \
	    --reports $(foreach corner,$(VIEW_CORNERS),$(CHIP_DIR)/flat_func_$(corner).rpt) --output $@ \
	    --fragment $(CHIP_DIR)/$(TOP)_func_model.sdc --insertion $(MODEL_INSERTION)

.PHONY: chip-timing
chip-timing: views $(foreach corner,$(VIEW_CORNERS),$(CHIP_DIR)/top_$(corner).rpt) scripts/chip_timing.py
	python3 scripts/chip_timing.py --own-sdc $(FUNC_SDC) --chip-sdc $(CHIP_SDC) \
	    --own $(VIEWS_WORK) --chip $(CHIP_DIR) $(if $(CHIP_REFERENCE),--reference $(CHIP_REFERENCE)) \
	    --output $(LEVEL_BUILD)/chip_timing.txt

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

# Worst endpoints of the routed layout by class, setup at SS and hold at FF,
# each corner in a session of its own
PATH_DIR          := $(LEVEL_BUILD)/paths
PATH_SETUP_LIMIT  := 60
PATH_HOLD_LIMIT   := 25

$(PATH_DIR)/endpoints_%.tsv: $(FINAL_DB) $(LEVEL_FLOW)/final.spef $(FUNC_SDC) flow/path_classes.tcl \
                             flow/views_setup.tcl flow/settings.tcl tools/tools.mk
	@mkdir -p $(PATH_DIR)
	VIEW_CORNER=$* VIEW_SDC=$(FUNC_SDC) FLOW_INPUT=$(FINAL_DB) FLOW_OUTPUT=$@ \
	    PATH_SLACK_MAX=$(if $(filter FF,$*),$(PATH_HOLD_LIMIT),$(PATH_SETUP_LIMIT)) \
	    $(call layout,flow/path_classes.tcl,$(PATH_DIR)/endpoints_$*.log) > /dev/null \
	    || { tail -20 $(PATH_DIR)/endpoints_$*.log; exit 1; }

path-classes: $(PATH_DIR)/endpoints_SS.tsv $(PATH_DIR)/endpoints_FF.tsv scripts/path_classes.py
	python3 scripts/path_classes.py --setup $(PATH_DIR)/endpoints_SS.tsv --hold $(PATH_DIR)/endpoints_FF.tsv \
	    --setup-limit $(PATH_SETUP_LIMIT) --hold-limit $(PATH_HOLD_LIMIT) \
	    --setup-paths $(PATH_DIR)/endpoints_SS_paths.rpt --output $(PATH_DIR)/classes.txt
	@for corner in SS FF; do echo "Bus stage clock offsets at $$corner"; \
	    cat $(PATH_DIR)/endpoints_$${corner}_offsets.txt || exit 1; done

# ----------------------------------------------------------------------------
# Flow against sign-off
# ----------------------------------------------------------------------------

# The final stage's worst setup at SS and hold at FF beside the sign-off
# figures of the same layout. Each mode and corner is timed on the final
# database once with the flow's SPEF and once with sign-off's, each in a
# session of its own, which splits every difference into the two-corner
# session, the extraction, and the reference register with the timer.
FLOW_SIGNOFF_DIR := $(LEVEL_BUILD)/flow_signoff
FLOW_SLACK       := $(LEVEL_FLOW)/reports/final_slack.rpt $(LEVEL_FLOW)/reports/final_shift_slack.rpt

# $(call flow_signoff_rules,MODE,CORNER,SOURCE,SPEF)
define flow_signoff_rules
$(FLOW_SIGNOFF_DIR)/$(1)_$(2)_$(3).txt: $(FINAL_DB) $(4) $(call mode_sdc,$(1)) flow/flow_signoff.tcl \
                                        flow/views_setup.tcl flow/settings.tcl $(GRADE_SETTINGS) tools/tools.mk
	@mkdir -p $(FLOW_SIGNOFF_DIR)
	VIEW_CORNER=$(2) VIEW_SDC=$(call mode_sdc,$(1)) VIEW_SPEF=$(4) FLOW_INPUT=$(FINAL_DB) FLOW_OUTPUT=$$@ \
	    $$(call layout,flow/flow_signoff.tcl,$(FLOW_SIGNOFF_DIR)/$(1)_$(2)_$(3).log) > /dev/null \
	    || { tail -20 $(FLOW_SIGNOFF_DIR)/$(1)_$(2)_$(3).log; exit 1; }
endef

$(foreach mode,func shift,$(foreach corner,SS FF, \
    $(eval $(call flow_signoff_rules,$(mode),$(corner),flow,$(LEVEL_FLOW)/final.spef)) \
    $(eval $(call flow_signoff_rules,$(mode),$(corner),signoff,$(SIGNOFF_DIR)/parasitics/$(corner).spef))))

FLOW_SIGNOFF_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,$(foreach source,flow signoff, \
                             $(FLOW_SIGNOFF_DIR)/$(mode)_$(corner)_$(source).txt)))

.PHONY: flow-signoff
flow-signoff: $(FLOW_SIGNOFF_SESSIONS) $(FLOW_SLACK) $(LEVEL_FLOW)/final.def scripts/flow_signoff.py
	python3 scripts/flow_signoff.py --flow-slack $(FLOW_SLACK) --signoff $(SIGNOFF_DIR) \
	    --sessions $(FLOW_SIGNOFF_DIR) --layout $(LEVEL_FLOW)/final.def --output $(LEVEL_BUILD)/flow_signoff.txt

# ----------------------------------------------------------------------------
# Clock segments
# ----------------------------------------------------------------------------

# Clock path of every clk register by tree segment, late at SS and early at
# FF, each corner in a session of its own. The FF session also splits the
# hold need of the input ports.
SEGMENT_DIR := $(LEVEL_BUILD)/clock_segments

$(SEGMENT_DIR)/segments_%.tsv: $(FINAL_DB) $(LEVEL_FLOW)/final.spef $(FUNC_SDC) flow/clock_segments.tcl \
                               flow/views_setup.tcl flow/settings.tcl tools/tools.mk
	@mkdir -p $(SEGMENT_DIR)
	VIEW_CORNER=$* VIEW_SDC=$(FUNC_SDC) FLOW_INPUT=$(FINAL_DB) FLOW_OUTPUT=$@ \
	    $(call layout,flow/clock_segments.tcl,$(SEGMENT_DIR)/segments_$*.log) > /dev/null \
	    || { tail -20 $(SEGMENT_DIR)/segments_$*.log; exit 1; }

$(SEGMENT_DIR)/segments_FF_ports.tsv: $(SEGMENT_DIR)/segments_FF.tsv
	@test -f $@

.PHONY: clock-segments
clock-segments: $(addprefix $(SEGMENT_DIR)/segments_,SS.tsv FF.tsv FF_ports.tsv) scripts/clock_segments.py
	python3 scripts/clock_segments.py --slow $(SEGMENT_DIR)/segments_SS.tsv \
	    --fast $(SEGMENT_DIR)/segments_FF.tsv --ports $(SEGMENT_DIR)/segments_FF_ports.tsv \
	    --output $(SEGMENT_DIR)/segments.txt

# ----------------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------------

# Routing demand over capacity by tile, from the guides of the global routing
# stage's database, routed once more
CONGESTION_DIR := $(GRADE_BUILD)/congestion

$(CONGESTION_DIR)/route.guide: $(FLOW_DIR)/global_route.odb flow/congestion_map.tcl $(LAYOUT_INPUTS)
	@mkdir -p $(CONGESTION_DIR)
	FLOW_STAGE=congestion_map FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_REPORTS=$(CONGESTION_DIR) \
	    $(call layout,flow/congestion_map.tcl,$(CONGESTION_DIR)/congestion_map.log) > /dev/null \
	    || { tail -20 $(CONGESTION_DIR)/congestion_map.log; exit 1; }

.PHONY: congestion-map
congestion-map: $(CONGESTION_DIR)/route.guide $(FLOW_DIR)/global_route.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --guide $< --def $(FLOW_DIR)/global_route.def \
	    --picture $(CONGESTION_DIR)/congestion_map.png --report $(CONGESTION_DIR)/congestion_map.rpt
	@sed -n '/^map /,/^$$/p' $(CONGESTION_DIR)/congestion_map.rpt

# ----------------------------------------------------------------------------
# Slot of the two grades
# ----------------------------------------------------------------------------

# Each grade's abstract against release 1.2's, which chips already take:
# outline, pins, pin order, shapes and layers. The derivatives' abstracts are
# held to the same pins, sides, order and layers, with positions free.
compare-lef: $(FLOW_DIR)/final.lef $(RELEASE12_LEF) scripts/compare_lef.py
	python3 scripts/compare_lef.py --reference $(RELEASE12_LEF) --candidate $(FLOW_DIR)/final.lef \
	    $(if $(filter compact wide,$(GRADE)),--positions free) --output $(FLOW_DIR)/reports/lef_compare.rpt

# The derivative's pins: the release 1.2 pins, in their order along each
# edge, mapped onto the tracks of the derivative's outline. The table is
# committed, and this target writes it again after a change of the outline.
.PHONY: pin-table
ifeq ($(GRADE),wide)
# The wide derivative's banks stand in one row, so the outer banks of each
# release 1.2 pair anchor the mapping along the south edge, and the clock pin
# keeps its place below the filter channel.
PIN_ANCHORS := $(foreach pair,0:0 1:3 2:4 3:7,--anchor 'u_line_buffer.bank[$(firstword $(subst :, ,$(pair)))].u_wrap.u_ram' \
                   'u_line_buffer.g_quad_words.bank[$(lastword $(subst :, ,$(pair)))].u_wrap.u_ram') \
               $(foreach queue,0 1,--anchor 'u_descriptor_queue.ram[$(queue)].u_wrap.u_ram' \
                   'u_descriptor_queue.ram[$(queue)].u_wrap.u_ram')

pin-table: $(FLOW_DIR)/power.def $(RELEASE12_LEF) scripts/pin_table.py
	$(MAKE) --no-print-directory GRADE=1475 $(BUILD)/flow/power.def
	python3 scripts/pin_table.py --lef $(RELEASE12_LEF) --def $(FLOW_DIR)/power.def \
	    --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --reference-def $(BUILD)/flow/power.def \
	    $(foreach master,fakeram_256x64 $(SRAM_MASTERS),--macro-lef $(PLATFORM)/lef/$(master).lef) \
	    $(PIN_ANCHORS) --output flow/pins_wide.txt
else
pin-table: $(FLOW_DIR)/power.def $(RELEASE12_LEF) scripts/pin_table.py
	@test "$(GRADE)" = compact || { echo "pin-table maps the derivative's pins: make GRADE=compact pin-table"; exit 1; }
	$(MAKE) --no-print-directory GRADE=1475 $(BUILD)/flow/power.def
	python3 scripts/pin_table.py --lef $(RELEASE12_LEF) --def $(FLOW_DIR)/power.def \
	    --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --reference-def $(BUILD)/flow/power.def \
	    $(foreach master,fakeram_256x64 fakeram7_64x256,--macro-lef $(PLATFORM)/lef/$(master).lef) \
	    --output flow/pins_compact.txt
endif


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/scan_swap.def $(PLACED_DEF)
	python3 scripts/check_floorplan.py --start $(FLOW_DIR)/scan_swap.def \
	    --placed $(PLACED_DEF) --settings flow/settings.tcl $(GRADE_SETTINGS) --pending signoff/pending

check-spares: $(LEVEL_FLOW)/final.def
	python3 scripts/check_spares.py --def $< --settings flow/settings.tcl $(GRADE_SETTINGS)

check-route: $(FLOW_DIR)/final.odb $(SHIFT_SLACK)
	python3 scripts/check_route.py --route $(FLOW_DIR)/reports/eco_hold_route.rpt \
	    --slack $(FLOW_DIR)/reports/final_slack.rpt $(SHIFT_SLACK) --pending signoff/pending

early: $(PLACED_DEF)
	signoff run $(GRADE_CONFIG) --early $(PLACED_DEF)

equivalence: $(LEVEL_FLOW)/final.v $(LEVEL_FILES)
	$(call check_equivalence,$(TOP),$<,$(LEVEL_SYNTH),$(LEVEL_BUILD)/equivalence,$(LEVEL_FILES))

ci: bench-sources
	python3 -m pytest -q tests/test_model.py tests/test_model_wide.py tests/test_cases.py \
	    tests/test_area_budget.py tests/test_compare_lef.py tests/test_pin_table.py \
	    tests/test_clock_segments.py tests/test_flow_signoff.py tests/test_revision_targets.py \
	    tests/test_view_manifest.py
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	$(MAKE) gate-timing-rtl
	$(MAKE) check-route
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) compare-lef
	$(MAKE) check-spares
	$(MAKE) equivalence
	$(MAKE) release12-equivalence
	signoff run signoff/$(TOP)_1600.toml --only lock,design --out $(BUILD)/signoff-ci-1600
	$(MAKE) GRADE=1600 check-route
	$(MAKE) GRADE=1600 early
	$(MAKE) GRADE=1600 check-floorplan
	$(MAKE) GRADE=1600 compare-lef
	$(MAKE) GRADE=1600 check-spares
	$(MAKE) GRADE=1600 equivalence
	signoff run signoff/$(TOP)_compact.toml --only lock,design --out $(BUILD)/signoff-ci-compact
	$(MAKE) GRADE=compact check-route
	$(MAKE) GRADE=compact early
	$(MAKE) GRADE=compact check-floorplan
	$(MAKE) GRADE=compact compare-lef
	$(MAKE) GRADE=compact check-spares
	$(MAKE) GRADE=compact equivalence
	$(MAKE) wide-sources
	signoff run signoff/$(TOP)_wide.toml --only lock,design,bench --out $(BUILD)/signoff-ci-wide
	$(MAKE) wide-gate-timing-rtl
	$(MAKE) GRADE=wide check-route
	$(MAKE) GRADE=wide early
	$(MAKE) GRADE=wide check-floorplan
	$(MAKE) GRADE=wide compare-lef
	$(MAKE) GRADE=wide check-spares
	$(MAKE) GRADE=wide equivalence

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# ----------------------------------------------------------------------------
# Scan shift and reset checks
# ----------------------------------------------------------------------------

.PHONY: scan-shift xcheck xcheck-netlist

scan-shift: $(LEVEL_FLOW)/final.v
	python3 scripts/scan_shift.py --netlist $< --work $(LEVEL_BUILD)/scan_shift

xcheck:
	DESIGN_JSON=$(LEVEL_DESIGN) XCHECK_DIR=$(LEVEL_BUILD)/xcheck scripts/xcheck.sh

xcheck-netlist: $(LEVEL_FLOW)/final.v
	XCHECK_DIR=$(LEVEL_BUILD)/xcheck/netlist scripts/xcheck.sh --netlist $<

# ----------------------------------------------------------------------------
# Bench runs outside sign-off
# ----------------------------------------------------------------------------

.PHONY: bench-lanes1 bench-limits bench-roi-frames

# The twelve runs at LANES = 1 in the simulator. The request cycle limits are
# left out, because the throughput target is stated for two lanes only.
bench-lanes1:
	tb/run.sh simulator --lanes 1

# Times the requests that the known limits hold back, each against the cycles
# that its commands alone need.
bench-limits:
	tb/run.sh simulator +test=limits
	@grep '^FIGURE limits_' build/tb/simulator/test_limits.log

# The sustained case with its ROI inside larger frames, at two lanes, and the
# 512-pixel frames and the plain case at one lane. run.sh names each log after
# the folder of its vectors, so the log folders are made first.
ROI_FRAMES_DIR    := $(BUILD)/roi_frames
ROI_FRAMES        := 256x256 384x256_x0 384x256_x128 416x256_x0 448x256_x0 \
                     512x256_x0 512x256_x256 256x288_y0 256x288_y32
ROI_FRAMES_LANES1 := 256x256 512x256_x0 512x256_x256
ROI_FRAMES_LOGS   := test_workload_cases_$(ROI_FRAMES_DIR)

bench-roi-frames: bench-sources
	python3 tests/make_cases.py --roi-frames $(ROI_FRAMES_DIR)
	mkdir -p $(addsuffix /$(ROI_FRAMES_LOGS),build/tb/simulator build/tb/simulator-lanes1)
	tb/run.sh simulator $(foreach variant,$(ROI_FRAMES),"+test=workload +cases=$(ROI_FRAMES_DIR)/$(variant)")
	tb/run.sh simulator --lanes 1 $(foreach variant,$(ROI_FRAMES_LANES1),"+test=workload +cases=$(ROI_FRAMES_DIR)/$(variant)")
	@cd build/tb && grep '^FIGURE request_cycles' simulator*/$(ROI_FRAMES_LOGS)/*.log \
	    | sed 's|/$(ROI_FRAMES_LOGS)/| |; s|\.log:FIGURE||'

# ----------------------------------------------------------------------------
# Gate timing
# ----------------------------------------------------------------------------

.PHONY: gate-timing gate-timing-rtl

# The release 1.2 runs reach the gaps after discarded requests and the held
# beats, which the release 1.1 runs do not.
GATE_RUNS_release := halfload idle short_descriptor late_descriptor discard_idle load_meet discard_gap \
                     held_beat discard_resume gap_rules
GATE_RUNS_wide    := $(GATE_RUNS_release) wide_large
GATE_OPTIONS       = --source $(LEVEL_SOURCE) --runs $(if $(filter wide,$(LEVEL)),$(GATE_RUNS_wide),$(GATE_RUNS_release))
GATE_SOURCES      := $(if $(filter wide,$(LEVEL)),$(WIDE_MAIN),$(BENCH_MAIN))

# Clock gates closed between requests, on the RTL and both netlists. Every
# level runs even when an earlier one misses.
gate-timing-rtl: $(GATE_SOURCES)
	DESIGN_JSON=$(LEVEL_DESIGN) python3 scripts/gate_timing.py $(GATE_OPTIONS) --work $(LEVEL_BUILD)/gate_timing/rtl

gate-timing: $(LEVEL_NETLIST) $(LEVEL_FLOW)/final.v $(GATE_SOURCES)
	@status=0; export DESIGN_JSON=$(LEVEL_DESIGN); \
	python3 scripts/gate_timing.py $(GATE_OPTIONS) --work $(LEVEL_BUILD)/gate_timing/rtl || status=1; \
	python3 scripts/gate_timing.py $(GATE_OPTIONS) --netlist $(LEVEL_NETLIST) \
	    --work $(LEVEL_BUILD)/gate_timing/synth || status=1; \
	python3 scripts/gate_timing.py $(GATE_OPTIONS) --netlist $(LEVEL_FLOW)/final.v \
	    --work $(LEVEL_BUILD)/gate_timing/final || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: targets gated-flops vt-share power-run power-ratios revision-targets

gated-flops: $(LEVEL_FLOW)/final.v
	python3 scripts/gated_flops.py $<

vt-share: $(LEVEL_FLOW)/final.def
	python3 scripts/vt_share.py $<

# The power run writes the reports of the three windows and misses when a
# ratio or a target does. power-ratios reruns it only when its inputs change,
# and judges both from the last run's log.
# The 1.6 GHz grade's limits: the idle budget of the 1.475 GHz grade, and
# sustained power with energy per cycle at most 10 % above release 1.2's
# 44.116 mW at 1.475 GHz.
POWER_LIMITS_grade := --idle-max-mw 3.418 --sustained-max-mw 52.64
# The compact derivative may not buy its area with power: release 1.2's idle
# and sustained block power are its limits.
POWER_LIMITS_compact := --idle-max-mw 2.438 --sustained-max-mw 44.116
# The wide derivative keeps the 1.475 GHz grade's limits.
POWER_LIMITS_wide  := --idle-max-mw 3.418 --sustained-max-mw 44.752
POWER_OPTIONS      = --sdc $(FUNC_SDC) $(POWER_LIMITS_$(LEVEL))

# The wide derivative's runs read the bench that wide-sources writes, as
# design_wide.json lists it.
POWER_BENCH := $(if $(filter wide,$(LEVEL)),$(filter $(WIDE_SRC)/%,$(POWER_INPUTS)))

power-run: $(LEVEL_FLOW)/final.v $(LEVEL_FLOW)/final.spef scripts/power_ratios.tcl scripts/bus_scope.py \
           $(POWER_BENCH)
	DESIGN_JSON=$(LEVEL_DESIGN) python3 scripts/power_ratios.py --netlist $(LEVEL_FLOW)/final.v \
	    --spef $(LEVEL_FLOW)/final.spef --work $(LEVEL_BUILD)/power $(POWER_OPTIONS)

power-ratios: $(VIEWS_WORK)/power.pass
	@grep '^FIGURE idle_power_pct' $(VIEWS_WORK)/power.log
	@grep '^FIGURE halfload_power_pct' $(VIEWS_WORK)/power.log
	@grep '^FIGURE \(idle\|sustained\)_block_' $(VIEWS_WORK)/power.log
	@if grep '^power \(ratios\|targets\) missed' $(VIEWS_WORK)/power.log; then exit 1; fi

# A grade's revision targets against its last release's figures: release
# 1.6 of the 1.475 GHz grade against release 1.2, release 1.7 of the 1.6 GHz
# grade against release 1.3. They are read from the grade's own sign-off
# report, final DEF, clock segments and power run, and for the 1.6 GHz grade
# from the flow's timing against sign-off (make flow-signoff). A miss listed
# in signoff/pending is reported as open.
REVISION_FLOW := $(if $(filter 1600,$(GRADE)),--flow-signoff $(LEVEL_BUILD)/flow_signoff.txt)

revision-targets: $(FLOW_DIR)/final.def $(addprefix $(SEGMENT_DIR)/segments_,SS.tsv FF.tsv) \
                  $(VIEWS_WORK)/power.pass scripts/revision_targets.py scripts/clock_segments.py
	python3 scripts/revision_targets.py --grade $(GRADE) --report $(SIGNOFF_DIR)/report.json \
	    --def $(FLOW_DIR)/final.def --slow $(SEGMENT_DIR)/segments_SS.tsv --fast $(SEGMENT_DIR)/segments_FF.tsv \
	    --power $(VIEWS_WORK)/power.log $(REVISION_FLOW) --pending signoff/pending \
	    --output $(LEVEL_BUILD)/revision_targets.txt

# Runs every check even when one misses, and fails if any did.
targets:
	@status=0; \
	for check in gated-flops vt-share power-ratios; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Testbench of record
# ----------------------------------------------------------------------------

# tb/ with the release 1.2 runs that eco/testbench.patch adds and the
# shift-mode entry run of tb/shift_entry.patch. The patches are applied to a
# copy, because tb/ and the first patch are kept as they were frozen.
BENCH_PATCH       := eco/testbench.patch
SHIFT_ENTRY_PATCH := tb/shift_entry.patch
TB_FILES          = $(shell find tb -type f | sort)

.PHONY: bench-sources

$(BENCH_DIR)/sources.sha: $(BENCH_PATCH) $(TB_FILES) FORCE
	$(call hash_inputs,$@,$(filter-out FORCE,$^),bench sources)

$(BENCH_MAIN): $(BENCH_DIR)/sources.sha
	rm -rf $(BENCH_DIR)/tb
	cp -r tb $(BENCH_DIR)/
	patch -p1 -s --no-backup-if-mismatch -d $(BENCH_DIR) < $(BENCH_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(BENCH_DIR) < $(SHIFT_ENTRY_PATCH)

$(filter-out $(BENCH_MAIN),$(patsubst tb/%,$(BENCH_DIR)/tb/%,$(TB_FILES))): $(BENCH_MAIN)
	@test -f $@

bench-sources: $(BENCH_MAIN)

# ----------------------------------------------------------------------------
# Release 1.2 netlist and abstract
# ----------------------------------------------------------------------------

# The release 1.2 synthesis netlist, rebuilt from the release commit's own
# sources and scripts as its metal change's netlist, proved against rtl/ at
# the default row width

$(RELEASE12_TREE)/Makefile:
	rm -rf $(RELEASE12_TREE)
	mkdir -p $(RELEASE12_TREE)
	git archive $(RELEASE12_COMMIT) | tar -x -C $(RELEASE12_TREE)

$(RELEASE12_NETLIST): $(RELEASE12_TREE)/Makefile
	$(MAKE) -C $(RELEASE12_TREE) --no-print-directory THREADS=$(THREADS) eco-synth

# The release 1.2 abstract is the base layout's, which its metal change kept,
# rebuilt at eight threads and held to that layout's digest
$(RELEASE12_LEF): $(RELEASE12_TREE)/Makefile
	$(MAKE) -C $(RELEASE12_TREE) --no-print-directory THREADS=8 check-base

release12-equivalence: $(RELEASE12_NETLIST)
	$(MAKE) --no-print-directory GRADE=1475 $(BUILD)/synth/$(TOP).v
	@if cmp -s $(RELEASE12_NETLIST) $(BUILD)/synth/$(TOP).v; then \
	    echo "the synthesis netlist is equal to release 1.2's"; \
	else \
	    echo "the synthesis netlist differs from release 1.2's"; \
	fi
	$(call check_equivalence,$(TOP),$(RELEASE12_NETLIST),$(RELEASE12_TREE)/build/eco/synth,$(BUILD)/release12/equivalence,rtl/files.f)

# ----------------------------------------------------------------------------
# Wide derivative's testbench
# ----------------------------------------------------------------------------

# The derivative's bench is the testbench of record with runs of 1024-pixel
# rows added by a patch, built with the 256x128 macro's model in a copy. The
# RTL takes BUFFLEHEAD_MAX_OUT_WIDTH from design_wide.json.
WIDE_DESIGN      := design_wide.json
WIDE_PATCH       := tb/wide/testbench.patch
WIDE_LANES1_RUNS := test=wide_large test=wide_edges test=wide_errors test=wide_random,seed=1

.PHONY: wide-sources wide-vectors wide-bench wide-bench-simulator wide-bench-lanes1 wide-gate-timing-rtl

$(WIDE_MAIN): $(BENCH_MAIN) $(WIDE_PATCH) tb/wide/fakeram_256x128.sv
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)
	cp -r $(BENCH_DIR)/tb $(WIDE_SRC)/
	cp tb/wide/fakeram_256x128.sv $(WIDE_SRC)/tb/sram/
	patch -p1 -s --no-backup-if-mismatch -d $(WIDE_SRC) < $(WIDE_PATCH)

$(WIDE_SRC)/tb/sram/fakeram_256x128.sv $(WIDE_SRC)/tb/sram/fakeram7_64x256.sv $(WIDE_SRC)/tb/passthrough_agent.sv: $(WIDE_MAIN)
	@test -f $@

wide-sources: $(WIDE_MAIN)

# Writes the derivative's vectors alone; make_cases.py without --wide writes
# every vector of tests/cases.
wide-vectors:
	python3 tests/make_cases.py --wide

# The sign-off runs in Verilator, then in the simulator
wide-bench: wide-sources
	DESIGN_JSON=$(WIDE_DESIGN) tb/run.sh verilator
	@grep -h '^FIGURE wide_' $(BUILD)/tb/verilator/test_wide_large.log

wide-bench-simulator: wide-sources
	DESIGN_JSON=$(WIDE_DESIGN) tb/run.sh simulator
	@grep -h '^FIGURE wide_' $(BUILD)/tb/simulator/test_wide_large.log

# The short runs of 1024-pixel rows at LANES = 1, without the request cycle
# limits, which are stated for two lanes
wide-bench-lanes1: wide-sources
	DESIGN_JSON=$(WIDE_DESIGN) tb/run.sh simulator --lanes 1 $(WIDE_LANES1_RUNS)

# Clock gates closed between requests on the derivative's RTL, in the
# release's runs and between the requests of 1024-pixel rows sent alone
WIDE_GATE_RUNS := $(GATE_RUNS_wide)

wide-gate-timing-rtl: wide-sources
	DESIGN_JSON=$(WIDE_DESIGN) python3 scripts/gate_timing.py --source $(WIDE_SRC) --runs $(WIDE_GATE_RUNS) \
	    --work $(BUILD)/wide/gate_timing/rtl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-1600 signoff-compact signoff-wide signoff-grade check-base base-threads base-digest

# Every layout repeats exactly at a fixed thread count, so each grade's
# final DEF is held to the digest of its own sign-off build.
check-base: $(FLOW_DIR)/final.def
	sha256sum --check --strict $(GRADE_DIGEST)

# Writes the digest from the grade's own sign-off build.
base-digest: $(FLOW_DIR)/final.def
	sha256sum $< > $(GRADE_DIGEST)

base-threads:
	@test "$(THREADS)" = 8 || { echo "the layouts' digests were taken at THREADS=8, not $(THREADS)"; exit 1; }

# Each grade: the layout rebuilt and held to its digest, its whole sign-off
# run, and the project's checks on it. The checks that read only the layout
# run beside the sign-off command, with their output held until it ends, and
# those that read its folder run after it. Every check runs even when an
# earlier one misses.
LAYOUT_CHECKS  := compare-lef check-route check-floorplan scan-shift xcheck xcheck-netlist gate-timing \
                  check-spares targets views
SIGNOFF_CHECKS := flow-signoff $(if $(filter 1475 1600,$(GRADE)),revision-targets)

signoff:
	$(MAKE) --no-print-directory GRADE=1475 signoff-grade

signoff-1600:
	$(MAKE) --no-print-directory GRADE=1600 signoff-grade

signoff-compact:
	$(MAKE) --no-print-directory GRADE=compact signoff-grade

signoff-wide:
	$(MAKE) --no-print-directory GRADE=wide signoff-grade

signoff-grade: base-threads final bench-sources $(if $(filter wide,$(GRADE)),wide-sources)
	@status=0; \
	$(MAKE) --no-print-directory GRADE=$(GRADE) check-base || status=1; \
	( checks=0; \
	  for check in $(LAYOUT_CHECKS); do \
	      $(MAKE) --no-print-directory GRADE=$(GRADE) $$check || checks=1; \
	  done; \
	  exit $$checks ) > $(LEVEL_BUILD)/layout_checks.log 2>&1 & \
	checks=$$!; \
	signoff run $(GRADE_CONFIG) --record --out $(SIGNOFF_DIR) || status=1; \
	wait $$checks || status=1; \
	cat $(LEVEL_BUILD)/layout_checks.log; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory GRADE=$(GRADE) $$check || status=1; \
	done; \
	exit $$status
