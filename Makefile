# Pointer-UCU implementation: synthesis and layout of the slice and the top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk
include tools/checks.mk

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS

BUILD := build/flow

.PHONY: all ci synth slice-synth top-synth slice-place top-place slice-views slice-check top-check \
        slice-place-check top-place-check check-selftest slice-equiv slice-bench top-bench eco1-bench grade-bench r15-bench grade15-bench \
        slice-b-views versions clean FORCE

all: slice-place top-place

# Kit views, all three threshold flavours
VT_TAGS := R L SL
LIB_FAMILIES := AO INVBUF OA SIMPLE SEQ
corner_libs = $(foreach vt,$(VT_TAGS),$(foreach family,$(LIB_FAMILIES),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)VT_$(1)_nldm_2*.lib*)))

export LIBS_SLOW := $(call corner_libs,SS)
export LIBS_TYPICAL := $(call corner_libs,TT)
export LIBS_FAST := $(call corner_libs,FF)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Weakest sizes (congestion), scan flops (placed by the scan step) and
# DFFHQx4, which has no scan twin
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# Macro views: run-time copies of the kit's files
MACROS := fakeregfile_128x64 fakeram_256x64
MACRO_DIR := $(BUILD)/macros
export MACRO_LEFS := $(MACROS:%=$(MACRO_DIR)/%.lef)
export MACRO_LIBS := $(MACROS:%=$(MACRO_DIR)/%.lib)

$(MACRO_DIR)/%.lef: $(PLATFORM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	cp $< $@

$(MACRO_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Sources and constraints of each level. BANKS=N builds the package with N
# banks in place of its default, for sizing trials.
ifeq ($(BANKS),)
PACKAGE := rtl/ucu_pkg.sv
else
PACKAGE := $(BUILD)/banks$(BANKS)/ucu_pkg.sv
$(PACKAGE): rtl/ucu_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(parameter int BANKS = )[0-9]+;/\1$(BANKS);/' $< > $@
	grep -q 'parameter int BANKS = $(BANKS);' $@
endif
RTL_COMMON = $(PACKAGE) $(sort $(wildcard rtl/common/*.sv))
RTL_ucu_slice = $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_ucu = $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))

# The layout flow reads each level's constraints without a mode file, so
# scan_en stays free. They source the sign-off helper for their port budgets.
sdc_for = $(if $(filter $(GRADE_LEVELS),$(1)),$(BUILD)/$(1)/constraints.sdc,constraints/$(call base_level,$(1)).sdc)

# Outline revision B: the levels of A with a _b suffix, the same netlists,
# and A's final layouts as references for pins and scan chains. The 950 MHz
# grade's levels have a _b950 suffix.
base_level = $(patsubst %_b,%,$(patsubst %_b950,%,$(patsubst %_eco1,%,$(patsubst %_eco2,%,$(patsubst %_spare,%,$(patsubst %_15,%,$(1)))))))
A_LEVELS := ucu_slice ucu
B_LEVELS := ucu_slice_b ucu_b
LEVELS := $(A_LEVELS) $(B_LEVELS)
export SDC_HELPER_DIR := /opt/signoff

# The top reads the slice as a hardened block: its abstract and its timing
# views, or a black box with SLICE_VIEW=box
SLICE_VIEW ?= liberty
SLICE_VIEWS := $(BUILD)/ucu_slice/views
SLICE_LEF := $(SLICE_VIEWS)/ucu_slice.lef
SLICE_LIB_SLOW := $(SLICE_VIEWS)/ucu_slice_slow.lib
SLICE_VIEWS_B := $(BUILD)/ucu_slice_b/views
ifeq ($(SLICE_VIEW),box)
synth_inputs_ucu := rtl/slice/ucu_slice.sv
synth_boxes_ucu := ucu_slice
synth_libs_ucu :=
else
synth_inputs_ucu := $(SLICE_LIB_SLOW)
synth_boxes_ucu :=
synth_libs_ucu := $(SLICE_LIB_SLOW)
endif
# The reset synchronizer keeps its borders. Merged into the logic around it,
# its test-mode mux gained a redundant term that case analysis can't block,
# and rst_n reached hresp and the slices' resets in func mode.
synth_kept_ucu := ucu_reset_sync
synth_kept_ucu_slice :=

block_lefs_ucu := $(SLICE_LEF)
block_libs_ucu := $(SLICE_LIB_SLOW)
block_lefs_ucu_b := $(SLICE_VIEWS_B)/ucu_slice.lef
block_clock_ucu := $(BUILD)/ucu_slice/reports/clock_mean.txt
block_clock_ucu_b := $(BUILD)/ucu_slice_b/reports/clock_mean.txt
block_libs_ucu_b := $(SLICE_VIEWS_B)/ucu_slice_slow.lib

# B's references: A's final pins and its scan chains
reference_ucu_slice_b := ucu_slice
reference_ucu_b := ucu
reference_files = $(if $(reference_$(1)),$(addprefix $(BUILD)/$(reference_$(1))/reports/,pins.txt scan_order.txt))

# Content stamps: a stage runs again when the md5 sums of its inputs, or
# its settings, differ from those of its last run, whatever the file dates
# (settings are private to the stamp that sets them, so that a stamp with
# none of its own, such as a source copy, does not take those of whichever
# target asked for it and read as changed when another target asks)
define write_stamp
	@mkdir -p $(@D)
	@{ md5sum $(sort $(filter-out FORCE,$^)); echo 'settings: $(strip $(STAMP_SETTINGS))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# Synthesis
define synth_level
$(BUILD)/$(1)/1_synth.stamp: private STAMP_SETTINGS = $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(LIBS_SLOW) $(synth_boxes_$(1)) $(synth_kept_$(1)) $(SYNTH_DEFINES)
$(BUILD)/$(1)/1_synth.stamp: $(RTL_$(1)) $(synth_inputs_$(1)) $(SYNTH_SCRIPT) $(call sdc_for,$(1)) $(MACRO_LIBS) $(TECH_LEF) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	SYNTH_TOP=$(call base_level,$(1)) SYNTH_RTL="$(RTL_$(1)) $(synth_inputs_$(1):%.lib=)" \
	SYNTH_LIBS="$(LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(synth_libs_$(1))" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_SDC=$(call sdc_for,$(1)) \
	SYNTH_BLACKBOXES="$(synth_boxes_$(1))" SYNTH_KEPT_MODULES="$(synth_kept_$(1))" SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_REPORTS=$(BUILD)/$(1)/reports/synth SYNTH_NETLIST=$$@ \
	$$(call synth_run,$(BUILD)/$(1)/logs/1_synth.log)
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(BUILD)/$(1)/reports/synth/results.txt
	@cat $(BUILD)/$(1)/reports/synth/vt_mix.txt
endef

$(foreach level,ucu_slice ucu,$(eval $(call synth_level,$(level))))

# B lays out A's netlists
$(foreach level,$(B_LEVELS),$(eval $(BUILD)/$(level)/1_synth.v: $(BUILD)/$(call base_level,$(level))/1_synth.v ; \
  @mkdir -p $$(@D) && cp $$< $$@))

# Release 1.2, the 950 MHz grade: its own synthesis, and B's layout stages
include flow/grade950.mk
LEVELS += $(GRADE_LEVELS)

# Release 1.3, the tapeout databases with spare cells and decap fill
include flow/spare.mk
LEVELS += $(SPARE_LEVELS)

# Release 1.5, every delivered level laid out again with six-entry spill queues
include flow/release_1_5.mk
LEVELS += $(R15_LEVELS)

# Layout stages, each with its own script, database and DEF
STAGES := 2_1_floorplan 2_2_pdn 2_3_taps 2_4_scan 3_1_global_place 3_2_detail_place
input_2_1_floorplan := 1_synth.v
input_2_2_pdn := 2_1_floorplan.odb
input_2_3_taps := 2_2_pdn.odb
input_2_4_scan := 2_3_taps.odb
input_3_1_global_place := 2_4_scan.odb
input_3_2_detail_place := 3_1_global_place.odb
script_2_1_floorplan := flow/floorplan.tcl
script_2_2_pdn := flow/pdn.tcl
script_2_3_taps := flow/taps.tcl
script_2_4_scan := flow/scan.tcl
script_3_1_global_place := flow/global_place.tcl
script_3_2_detail_place := flow/detail_place.tcl

# layout_env LEVEL,STAGE,INPUT
layout_env = DESIGN_NAME=$(call base_level,$(1)) STAGE=$(2) INPUT=$(3) FLOW_DIR=flow LEVEL_CFG=flow/$(1).cfg.tcl \
  RESULTS_DIR=$(BUILD)/$(1) SDC_FILE=$(call sdc_for,$(1)) \
  BLOCK_LEFS="$(block_lefs_$(1))" BLOCK_LIBS_SLOW="$(block_libs_$(1))" \
  REFERENCE_DIR=$(if $(reference_$(1)),$(BUILD)/$(reference_$(1))) BLOCK_CLOCK_MEAN=$(block_clock_$(1))

define layout_stage
$(BUILD)/$(1)/$(2).stamp: private STAMP_SETTINGS = $(LIBS_SLOW) $(DONT_USE_CELLS)
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(input_$(2)) $(script_$(2)) flow/load.tcl $(cfg_files_$(1)) \
  $(call sdc_for,$(1)) $(MACRO_LEFS) $(MACRO_LIBS) $(block_lefs_$(1)) $(block_libs_$(1)) $(call reference_files,$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def &: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(call layout_env,$(1),$(2),$(BUILD)/$(1)/$(input_$(2))) \
	$$(call layout_run,$(script_$(2)),$(BUILD)/$(1)/logs/$(2).log)
endef

cfg_files_ucu_slice := flow/ucu_slice.cfg.tcl
cfg_files_ucu := flow/ucu.cfg.tcl
cfg_files_ucu_slice_b := flow/ucu_slice_b.cfg.tcl flow/ucu_slice.cfg.tcl
cfg_files_ucu_b := flow/ucu_b.cfg.tcl flow/ucu.cfg.tcl

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# Clock tree, routing, final layout and GDS
include flow/backend.mk

# Hand-off views, and the pin comparison of the two revisions
include flow/handoff.mk
include checks/pins.mk

# Floorplan check on a stage's DEF
floorplan_check = python3 checks/floorplan_check.py --def $(1) --cfg flow/$(2).cfg.tcl \
  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(block_lefs_$(2))

# Pictures, drawn from the DEF by the open tools
define picture
$(BUILD)/$(1)/images/%.png: $(BUILD)/$(1)/%.def flow/picture.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	DEF_FILE=$$< IMAGE_FILE=$$@ BLOCK_LEFS="$(block_lefs_$(1))" \
	$$(call picture_run,flow/picture.tcl,$(BUILD)/$(1)/logs/picture_$$*.log)
	@test -s $$@
endef

$(foreach level,$(LEVELS),$(eval $(call picture,$(level))))

# Release 1.1, an ECO on the routed tops
include eco/eco1.mk


# Views of the placed slice for the top: an abstract, and a timing model
# per corner, each written in a session of its own from constraints
# without driving cells
SLICE_VIEW_SOURCE ?= 3_2_detail_place
define slice_views
$(BUILD)/$(1)/views/ucu_slice_views.sdc: $(call sdc_for,$(1)) FORCE
	@mkdir -p $$(@D)
	@grep -v 'set_driving_cell' $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(BUILD)/$(1)/views/views.stamp: private STAMP_SETTINGS = $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST)
$(BUILD)/$(1)/views/views.stamp: $(BUILD)/$(1)/$(SLICE_VIEW_SOURCE).odb $(BUILD)/$(1)/views/ucu_slice_views.sdc \
  flow/abstract.tcl flow/timing_model.tcl flow/load.tcl $(cfg_files_$(1)) $(MACRO_LIBS) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/views/ucu_slice.lef: $(BUILD)/$(1)/views/views.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$(call layout_env,$(1),views,$(BUILD)/$(1)/$(SLICE_VIEW_SOURCE).odb) VIEW_FILE=$$@ \
	$(call layout_run,flow/abstract.tcl,$(BUILD)/$(1)/logs/abstract.log)

$(BUILD)/$(1)/views/ucu_slice_%.lib: $(BUILD)/$(1)/views/views.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$(call layout_env,$(1),views,$(BUILD)/$(1)/$(SLICE_VIEW_SOURCE).odb) \
	VIEW_FILE=$$@ VIEW_CORNER=$$* SDC_FILE=$(BUILD)/$(1)/views/ucu_slice_views.sdc \
	$(call layout_run,flow/timing_model.tcl,$(BUILD)/$(1)/logs/timing_model_$$*.log)
endef

$(foreach level,ucu_slice ucu_slice_b ucu_slice_b950,$(eval $(call slice_views,$(level))))

# Release 1.3's stages and spare checks
include checks/spares.mk
include flow/spare_stages.mk
$(foreach level,$(R15_SLICE_LEVELS),$(eval $(call slice_views,$(level))))


# Short names
slice-synth: $(BUILD)/ucu_slice/1_synth.v
top-synth: $(BUILD)/ucu/1_synth.v
synth: slice-synth top-synth

short_name = $(word 3,$(subst _, ,$(1)))
$(foreach stage,$(STAGES),$(eval .PHONY: slice-$(call short_name,$(stage)) top-$(call short_name,$(stage))))
$(foreach stage,$(STAGES),$(eval slice-$(call short_name,$(stage)): $(BUILD)/ucu_slice/$(stage).odb))
$(foreach stage,$(STAGES),$(eval top-$(call short_name,$(stage)): $(BUILD)/ucu/$(stage).odb))

slice-place: $(BUILD)/ucu_slice/3_2_detail_place.odb $(BUILD)/ucu_slice/images/3_2_detail_place.png
	$(call floorplan_check,$(BUILD)/ucu_slice/3_2_detail_place.def,ucu_slice)
top-place: $(BUILD)/ucu/3_2_detail_place.odb $(BUILD)/ucu/images/3_2_detail_place.png
	$(call floorplan_check,$(BUILD)/ucu/3_2_detail_place.def,ucu)

slice-views: $(SLICE_LEF) $(SLICE_VIEWS)/ucu_slice_slow.lib $(SLICE_VIEWS)/ucu_slice_typical.lib \
  $(SLICE_VIEWS)/ucu_slice_fast.lib
slice-b-views: $(addprefix $(SLICE_VIEWS_B)/ucu_slice,.lef _slow.lib _typical.lib _fast.lib)

slice-check: $(BUILD)/ucu_slice/2_1_floorplan.def
	$(call floorplan_check,$<,ucu_slice)
top-check: $(BUILD)/ucu/2_1_floorplan.def
	$(call floorplan_check,$<,ucu)

# The check must reject a floorplan with one bank turned
check-selftest: $(BUILD)/ucu_slice/2_1_floorplan.def
	@mkdir -p $(BUILD)/selftest
	awk '!done && /fakeregfile_128x64/ && / FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' $< \
	  > $(BUILD)/selftest/turned.def
	if $(call floorplan_check,$(BUILD)/selftest/turned.def,ucu_slice) > $(BUILD)/selftest/turned.txt; then \
	  echo "floorplan check passed a turned bank"; false; fi
	grep 'MISS  pair .* turned MY / R0' $(BUILD)/selftest/turned.txt
	@echo "floorplan check rejected the turned bank, as it must"

# Floorplan check on the placed DEFs
slice-place-check: $(BUILD)/ucu_slice/3_2_detail_place.def
	$(call floorplan_check,$<,ucu_slice)
top-place-check: $(BUILD)/ucu/3_2_detail_place.def
	$(call floorplan_check,$<,ucu)

# Equivalence of the slice's last placed netlist with its RTL. The scan
# outputs, which the RTL ties low, are left out on both sides.
EQUIV_STAGE ?= 3_2_detail_place
EQUIV_DIR := build/ci/equiv/ucu_slice

slice-equiv: $(BUILD)/ucu_slice/$(EQUIV_STAGE).odb $(MACRO_LIBS)
	rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	$(call equiv_netlist_run,$<,$(EQUIV_DIR)/ucu_slice.v,$(EQUIV_DIR)/in/netlist.v,scan_out,$(EQUIV_DIR)/netlist.log)
	$(call equiv_reference_run,ucu_slice,$(RTL_ucu_slice),scan_out,$(EQUIV_DIR)/in/reference.v,$(EQUIV_DIR)/reference.log)
	@$(call equiv_job,ucu_slice,clk,scan_en=0,$(EQUIV_DIR)/job.yaml)
	$(call equiv_run,$(EQUIV_DIR),equiv.log)

# Sign-off runs, each in its own folder: the testbench and its mutants, and
# the constraints and taps of every delivered level
SIGNOFF_DIR := build/ci/signoff
signoff_run = signoff run signoff/$(1).toml -j $(THREADS) --out $(SIGNOFF_DIR)/$(2)

slice-bench:
	$(call signoff_run,ucu_slice,ucu_slice_bench) --only lock,design,bench,coverage,mutants
top-bench:
	$(call signoff_run,ucu,ucu_bench) --only lock,design,bench,coverage,mutants
eco1-bench: eco1-sources
	$(call signoff_run,ucu_eco1,ucu_eco1_bench) --only lock,design,bench
grade-bench: eco1-sources grade-sources
	$(call signoff_run,ucu_b950,ucu_b950_bench) --only lock,design,bench
r15-bench: r15-sources
	$(call signoff_run,ucu_15,ucu_15_bench) --only lock,design,bench
grade15-bench: r15-sources
	$(call signoff_run,ucu_b950_15,ucu_b950_15_bench) --only lock,design,bench

# early_run LEVEL,INPUT: the early checks, which must end SIGNOFF PARTIAL.
# A run that stops before its verdict leaves no such line, so it fails too.
early_run = mkdir -p $(SIGNOFF_DIR); $(call signoff_run,$(1),$(1)_early) --early $(2) 2>&1 \
  | tee $(SIGNOFF_DIR)/$(1)_early.log || true; \
  tail -n 1 $(SIGNOFF_DIR)/$(1)_early.log | grep '^SIGNOFF PARTIAL ' || { echo "$(1): no SIGNOFF PARTIAL verdict"; false; }
slice_view_files = $(addprefix $(BUILD)/$(1)/views/ucu_slice,.lef _slow.lib _typical.lib _fast.lib)

# Release 1.5's levels, one by one (make LEVEL-early). The slices are judged
# on their own placements. The tops are judged on their own netlists, with
# their slices' views, because a top's placement needs the final pins of its
# reference: release 1.1's ECO tops, and for B the routed A top.
R15_EARLY := $(R15_LEVELS:%=%-early)
.PHONY: r15-early $(R15_EARLY)

ucu_slice_15-early: $(BUILD)/ucu_slice_15/3_2_detail_place.def
	$(call early_run,ucu_slice_15,$<)
ucu_15-early: $(BUILD)/ucu_15/1_synth.v $(call slice_view_files,ucu_slice_15)
	$(call early_run,ucu_15,$<)
ucu_slice_b_15-early: $(BUILD)/ucu_slice_b_15/3_2_detail_place.def
	$(call early_run,ucu_slice_b_15,$<)
ucu_b_15-early: $(BUILD)/ucu_b_15/1_synth.v $(call slice_view_files,ucu_slice_b_15)
	$(call early_run,ucu_b_15,$<)
ucu_slice_b950_15-early: $(BUILD)/ucu_slice_b950_15/3_2_detail_place.def
	$(call early_run,ucu_slice_b950_15,$<)
ucu_b950_15-early: $(BUILD)/ucu_b950_15/1_synth.v $(call slice_view_files,ucu_slice_b950_15)
	$(call early_run,ucu_b950_15,$<)

# All six, EARLY_JOBS at a time. One make runs them, so that the stages they
# share are built once, and never by two jobs together.
EARLY_JOBS ?= 3
r15-early:
	@rm -f $(R15_LEVELS:%=$(SIGNOFF_DIR)/%_early.log)
	@status=0; $(MAKE) --no-print-directory -k -j$(EARLY_JOBS) -O $(R15_EARLY) || status=1; \
	for level in $(R15_LEVELS); do \
	  echo "$$level: $$(tail -n 1 $(SIGNOFF_DIR)/$${level}_early.log 2>/dev/null || echo no verdict)"; done; \
	exit $$status

# Continuous integration. Each lane is a list of steps that run in turn,
# and the lanes run side by side. Steps that build the same files must
# share a lane, since their stamps would race. A failed step does not stop
# the others, and a step after it that needs its result fails in turn.
# Release 1.5's levels take their sources from the same patched copies as
# the release benches, and their pins from release 1.0's slice, so all of
# these share the one lane.
CI_LANES := slice-bench top-bench \
  "slice-global slice-detail slice-equiv slice-place-check check-selftest top-detail top-place-check \
   eco1-bench grade-bench r15-bench grade15-bench spill-rate-r15 spill-rate-grade15 spill-rate-selftest r15-early spare-ci"

ci:
	@MAKE="$(MAKE)" bash checks/ci_summary.sh $(CI_LANES)

# Release 1.5's A slice database to its final spare report, and the
# report's self-test on it
.PHONY: spare-ci
spare-ci: $(BUILD)/ucu_slice_15/reports/spares_final.txt
	$(MAKE) --no-print-directory spare-report-selftest SELFTEST_DEF=$(BUILD)/ucu_slice_15/6_final.def \
	  SELFTEST_EXPECT=$(BUILD)/ucu_slice_15/reports/spares.txt

# The project's own checks, on the final outputs of one revision as they
# stand, each into its own folder: REV=a or b for release 1.0, a_eco1 or
# b_eco1 for release 1.1's tops, b950 for release 1.2's grade, a_spare or
# b_spare for release 1.3, a_15, b_15 or b950_15 for release 1.5. They
# rebuild none of them, since a layout run may be writing there. `make
# checks` runs them on every revision, and the pin comparisons.
REV ?= a_15
REVISIONS := a b a_eco1 b_eco1 b950 a_spare b_spare a_15 b_15 b950_15
rev_levels_a := ucu_slice ucu
rev_levels_b := ucu_slice_b ucu_b
rev_levels_a_eco1 := ucu_slice ucu_eco1
rev_levels_b_eco1 := ucu_slice_b ucu_b_eco1
rev_levels_b950 := ucu_slice_b950 ucu_b950
rev_levels_a_spare := ucu_slice_spare ucu_spare
rev_levels_b_spare := ucu_slice_b_spare ucu_b_spare
rev_levels_a_15 := ucu_slice_15 ucu_15
rev_levels_b_15 := ucu_slice_b_15 ucu_b_15
rev_levels_b950_15 := ucu_slice_b950_15 ucu_b950_15
rev_check = $(if $(filter $(REV),$(REVISIONS)),,$(error REV must be one of $(REVISIONS)))
SLICE_LEVEL = $(rev_check)$(word 1,$(rev_levels_$(REV)))
TOP_LEVEL = $(rev_check)$(word 2,$(rev_levels_$(REV)))
# The grade's constraints start with its period. Each release's RTL is its
# patched copy; release 1.0's is rtl/ itself.
check_sdc_prefix = $(if $(filter b950 b950_15,$(REV)),$(GRADE_SDC))
rev_rtl_dir_a_eco1 = $(GRADE_BASE)
rev_rtl_dir_b_eco1 = $(GRADE_BASE)
rev_rtl_dir_a_spare = $(GRADE_BASE)
rev_rtl_dir_b_spare = $(GRADE_BASE)
rev_rtl_dir_b950 = $(GRADE_SRC)
rev_rtl_dir_a_15 = $(R15_SRC)
rev_rtl_dir_b_15 = $(R15_SRC)
rev_rtl_dir_b950_15 = $(GRADE15_SRC)
check_rtl_dir = $(rev_rtl_dir_$(REV))
CHECK_RTL = $(if $(check_rtl_dir),$(addprefix $(check_rtl_dir)/,$(filter rtl/%,$(SIM_RTL))) $(filter-out rtl/%,$(SIM_RTL)),$(SIM_RTL))
CHECK_DIR = build/checks/$(REV)
CHECKS := check-floorplan check-vt check-flat check-scan check-xcheck
.PHONY: checks signoff report-cells $(CHECKS) check-cell-models

# check_inputs FILES: every file there and not empty
check_inputs = @for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done

FINAL_NETLISTS = $(BUILD)/$(SLICE_LEVEL)/6_final.v $(BUILD)/$(TOP_LEVEL)/6_final.v

checks:
	@status=0; summary=""; \
	for rev in $(REVISIONS); do for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$check REV=$$rev; then summary="$$summary $$rev:$$check PASS"; \
	  else summary="$$summary $$rev:$$check FAIL"; status=1; fi; \
	done; done; \
	if $(MAKE) --no-print-directory check-pins; then summary="$$summary check-pins PASS"; \
	else summary="$$summary check-pins FAIL"; status=1; fi; \
	echo "checks:$$summary"; exit $$status

check-floorplan:
	$(call check_inputs,$(BUILD)/$(SLICE_LEVEL)/6_final.def $(BUILD)/$(TOP_LEVEL)/6_final.def $(MACRO_LEFS) $(block_lefs_$(TOP_LEVEL)))
	@mkdir -p $(CHECK_DIR)
	$(call floorplan_check,$(BUILD)/$(SLICE_LEVEL)/6_final.def,$(SLICE_LEVEL)) | tee $(CHECK_DIR)/floorplan_ucu_slice.txt
	$(call floorplan_check,$(BUILD)/$(TOP_LEVEL)/6_final.def,$(TOP_LEVEL)) | tee $(CHECK_DIR)/floorplan_ucu.txt

check-vt:
	$(call check_inputs,$(FINAL_NETLISTS))
	@mkdir -p $(CHECK_DIR)
	python3 checks/vt_mix.py --block $(BUILD)/$(SLICE_LEVEL)/6_final.v --top $(BUILD)/$(TOP_LEVEL)/6_final.v \
	  --limit 32 --report $(CHECK_DIR)/vt_mix.txt

# Placed cells of each level by what put them there (a report, not a check)
report-cells:
	$(call check_inputs,$(BUILD)/$(SLICE_LEVEL)/6_final.def $(BUILD)/$(TOP_LEVEL)/6_final.def)
	@mkdir -p $(CHECK_DIR)
	python3 checks/cell_count.py ucu_slice=$(BUILD)/$(SLICE_LEVEL)/6_final.def ucu=$(BUILD)/$(TOP_LEVEL)/6_final.def \
	  | tee $(CHECK_DIR)/cells.txt

# Flat timing: each level's parasitics, then one session a mode. The bank
# and spill SRAMs' views are read from the kit.
# The shift mode reads scan_en's second clock last, as sign-off does.
FLAT_SHIFT_LAST := constraints/ucu_shift_scan_en.sdc
FLAT_DIR = $(CHECK_DIR)/flat
flat_env = MODE=$(1) OUT_DIR=$(FLAT_DIR) \
  SDC_FILES="$(check_sdc_prefix) constraints/ucu_$(1).sdc constraints/ucu.sdc $$(test $(1) = shift && echo $(FLAT_SHIFT_LAST))" \
  SLICE_NETLIST=$(BUILD)/$(SLICE_LEVEL)/6_final.v TOP_NETLIST=$(BUILD)/$(TOP_LEVEL)/6_final.v \
  SLICE_SPEF=$(FLAT_DIR)/ucu_slice.spef TOP_SPEF=$(FLAT_DIR)/ucu.spef \
  MACRO_LIBS="$(MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)"

check-flat:
	$(call check_inputs,$(FINAL_NETLISTS) $(BUILD)/$(SLICE_LEVEL)/6_final.odb $(BUILD)/$(TOP_LEVEL)/6_final.odb)
	@mkdir -p $(FLAT_DIR)
	$(call extract_run,$(BUILD)/$(SLICE_LEVEL)/6_final.odb,$(FLAT_DIR)/ucu_slice.spef,$(FLAT_DIR)/extract_ucu_slice.log)
	$(call extract_run,$(BUILD)/$(TOP_LEVEL)/6_final.odb,$(FLAT_DIR)/ucu.spef,$(FLAT_DIR)/extract_ucu.log)
	@status=0; for mode in func shift; do \
	  echo "flat timing, mode $$mode: $(FLAT_DIR)/$$mode.log"; \
	  $(call flat_env,$$mode) $(call timer_run,checks/flat_timing.tcl,$(FLAT_DIR)/$$mode.log) || status=1; \
	  grep -E '^(Error|func|shift|clk|hclk|flat timing)' $(FLAT_DIR)/$$mode.log || true; \
	  grep -q "^flat timing $$mode: PASS" $(FLAT_DIR)/$$mode.log || status=1; \
	done; exit $$status

# Cell models for the netlists. The kit models its RVT cells only. The LVT
# and SLVT cells have the same functions, so their models are run-time copies
# under those names, without the primitives that the RVT files define already.
CELL_MODEL_DIR := build/checks/cells
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
FLAVOUR_MODELS := $(foreach flavour,L SL,$(foreach model,$(KIT_CELL_MODELS),$(CELL_MODEL_DIR)/$(notdir $(model:.v=))_$(flavour).v))
NETLIST_SIM_FILES = $(addprefix -v ,$(KIT_CELL_MODELS) $(FLAVOUR_MODELS)) macros/fakeregfile_128x64.sv \
  macros/fakeram_256x64.sv $(FINAL_NETLISTS)

check-cell-models:
	@mkdir -p $(CELL_MODEL_DIR)
	@for flavour in L SL; do for model in $(KIT_CELL_MODELS); do \
	  awk '/^primitive/,/^endprimitive/ {next} {print}' $$model | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	    > $(CELL_MODEL_DIR)/$$(basename $$model .v)_$$flavour.v; \
	done; done

# Scan shift through all ten chains of the flat netlist, with the chain
# lengths of each level's stitching report
check-scan: check-cell-models
	$(call check_inputs,$(FINAL_NETLISTS) $(BUILD)/$(SLICE_LEVEL)/reports/scan_chains.txt $(BUILD)/$(TOP_LEVEL)/reports/scan_chains.txt)
	@mkdir -p $(CHECK_DIR)/scan
	@echo "scan shift: $(CHECK_DIR)/scan/scan_shift.log"
	@$(call check_sim_run,$(NETLIST_SIM_FILES) tests/scan/scan_shift_tb.sv,scan_shift_tb,$(check_sim_netlist_options) \
	  +slice_chains=$(BUILD)/$(SLICE_LEVEL)/reports/scan_chains.txt +top_chains=$(BUILD)/$(TOP_LEVEL)/reports/scan_chains.txt,\
	  $(CHECK_DIR)/scan/scan_shift.log)
	@grep -E '^(chain|SCAN)' $(CHECK_DIR)/scan/scan_shift.log
	@grep -q '^SCAN PASS' $(CHECK_DIR)/scan/scan_shift.log

# No unknown control output after the resets, on the RTL and on the flat netlist
check-xcheck: check-cell-models
	$(call check_inputs,$(FINAL_NETLISTS) $(CHECK_RTL))
	@mkdir -p $(CHECK_DIR)/xcheck
	@status=0; \
	$(call check_sim_run,$(addprefix -v ,$(SIM_CELLS)) $(CHECK_RTL) tests/xcheck/xcheck_tb.sv,xcheck_tb,,$(CHECK_DIR)/xcheck/rtl.log) || status=1; \
	echo "RTL: $$(grep -E '^(XCHECK|[0-9]+ samples)' $(CHECK_DIR)/xcheck/rtl.log | tr '\n' ' ')"; \
	grep -q '^XCHECK PASS' $(CHECK_DIR)/xcheck/rtl.log || status=1; \
	$(call check_sim_run,$(NETLIST_SIM_FILES) tests/xcheck/xcheck_tb.sv,xcheck_tb,$(check_sim_netlist_options),$(CHECK_DIR)/xcheck/netlist.log) || status=1; \
	echo "netlist: $$(grep -E '^(XCHECK|[0-9]+ samples)' $(CHECK_DIR)/xcheck/netlist.log | tr '\n' ' ')"; \
	grep -q '^XCHECK PASS' $(CHECK_DIR)/xcheck/netlist.log || status=1; \
	exit $$status

# Sign-off of one release: its levels rebuilt to GDS, the sign-off command
# on each in turn, then the project's own checks on its revisions. Every
# part runs, and the run fails unless each level says SIGNOFF PASS and the
# checks pass. The verdicts are read in a line of their own, so that make -n
# runs no sign-off. RELEASE chooses the release (1.0 to 1.3, 1.5, or all);
# release 1.4's metal-only ECO is built and signed off at commit 03efb23.
# A top's levels check reads its slices' own runs, so release 1.1 signs off
# release 1.0's slices again before its tops. SIGNOFF_FLAGS passes options
# to each run, such as --record or --release.
RELEASE ?= 1.5
SIGNOFF_FLAGS ?=
release_levels_1.0 := ucu_slice ucu ucu_slice_b ucu_b
release_levels_1.1 := ucu_slice ucu_slice_b ucu_eco1 ucu_b_eco1
release_levels_1.2 := ucu_slice_b950 ucu_b950
release_levels_1.3 := ucu_slice_spare ucu_spare ucu_slice_b_spare ucu_b_spare
release_levels_1.5 := $(R15_LEVELS)
release_levels_all := ucu_slice ucu ucu_slice_b ucu_b ucu_eco1 ucu_b_eco1 $(release_levels_1.2) $(release_levels_1.3) \
  $(release_levels_1.5)
# B's levels are also held to A's by second configurations, whose frozen
# check alone runs
release_parts_1.1 := ucu_b_eco1_logic
release_parts_1.3 := ucu_slice_b_spare_logic ucu_b_spare_logic
release_parts_1.5 := ucu_slice_b_15_logic ucu_b_15_logic
release_parts_all := ucu_b_eco1_logic $(release_parts_1.3) $(release_parts_1.5)
release_checks_1.0 := a b
release_checks_1.1 := a_eco1 b_eco1
release_checks_1.2 := b950
release_checks_1.3 := a_spare b_spare
release_checks_1.5 := a_15 b_15 b950_15
release_checks_all := $(REVISIONS)
release_builds_1.0 := slice-final slice-views top-final slice-b-final slice-b-views top-b-final
release_builds_1.1 := $(release_builds_1.0) eco1
release_builds_1.2 := grade
release_builds_1.3 := spare
release_builds_1.5 := r15
release_builds_all := $(release_builds_1.1) grade spare r15
release_pins_1.0 := ucu_slice:ucu_slice_b ucu:ucu_b
release_pins_1.1 := ucu_eco1:ucu_b_eco1
release_pins_1.2 := ucu_slice_b:ucu_slice_b950 ucu_b_eco1:ucu_b950
release_pins_1.3 := ucu_slice_spare:ucu_slice_b_spare ucu_spare:ucu_b_spare ucu_slice:ucu_slice_spare ucu_slice_b:ucu_slice_b_spare \
  ucu_eco1:ucu_spare ucu_b_eco1:ucu_b_spare
release_pins_1.5 := $(R15_PINS_PAIRS)
release_pins_all := $(release_pins_1.0) $(release_pins_1.1) $(release_pins_1.2) $(release_pins_1.3) $(release_pins_1.5)
# Releases 1.2 and later also rebuild the earlier releases that the tree
# builds and compare them with their recorded checksums
release_sums_1.2 := check-releases
release_sums_1.3 := check-releases
release_sums_1.5 := check-releases
release_sums_all := check-releases
$(if $(release_levels_$(RELEASE)),,$(error RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.5 or all))
SIGNOFF_LEVELS := $(release_levels_$(RELEASE))
SIGNOFF_PARTS := $(release_parts_$(RELEASE))
# The layouts that the levels' frozen checks start from, read from their
# configurations, so that a release builds them before it signs off, even
# where no build of its own needs them (as release 1.0's B slice for 1.3)
frozen_start = $(shell sed -n 's/^start *= *"\(.*\)"/\1/p' signoff/$(1).toml)
SIGNOFF_STARTS := $(sort $(foreach level,$(SIGNOFF_LEVELS) $(SIGNOFF_PARTS),$(call frozen_start,$(level))))

signoff: $(release_builds_$(RELEASE)) $(SIGNOFF_STARTS)
	@mkdir -p build/signoff
	@for level in $(SIGNOFF_LEVELS); do \
	  rm -f build/signoff/$$level.log; \
	  signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$$level 2>&1 \
	    | tee build/signoff/$$level.log || true; \
	done
	@for part in $(SIGNOFF_PARTS); do \
	  rm -f build/signoff/$$part.log; \
	  signoff run signoff/$$part.toml --only frozen -j $(THREADS) --out build/signoff/$$part 2>&1 \
	    | tee build/signoff/$$part.log || true; \
	done
	@status=0; summary=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(tail -1 build/signoff/$$level.log 2>/dev/null || true); \
	  summary="$$summary $$level $${verdict:-no verdict},"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	done; \
	for part in $(SIGNOFF_PARTS); do \
	  verdict=$$(tail -1 build/signoff/$$part.log 2>/dev/null || true); \
	  summary="$$summary $$part $${verdict:-no verdict},"; \
	  case "$$verdict" in "SIGNOFF PARTIAL"*) ;; *) status=1 ;; esac; \
	done; \
	if $(MAKE) --no-print-directory checks REVISIONS="$(release_checks_$(RELEASE))" PINS_PAIRS="$(release_pins_$(RELEASE))"; \
	then summary="$$summary checks PASS"; else summary="$$summary checks FAIL"; status=1; fi; \
	for check in $(release_sums_$(RELEASE)); do \
	  if $(MAKE) --no-print-directory $$check; then summary="$$summary $$check PASS"; \
	  else summary="$$summary $$check FAIL"; status=1; fi; \
	done; \
	echo "signoff summary (release $(RELEASE)):$$summary"; exit $$status

# Further DRC draws on every final GDS, one folder a level and seed, and the
# windows that the whole runs' draws and these covered together (a report;
# the rules are judged by the sign-off command)
DRC_SEEDS ?= 2 3
.PHONY: drc-seeds report-drc
drc-seeds:
	@status=0; for level in $(SIGNOFF_LEVELS); do for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$$level.toml --only drc --seed $$seed -j $(THREADS) --out build/drc/$${level}_seed$$seed \
	    > build/drc_$${level}_seed$$seed.log 2>&1 || status=1; \
	  echo "$$level seed $$seed: $$(tail -1 build/drc_$${level}_seed$$seed.log)"; \
	done; done; exit $$status

report-drc:
	@mkdir -p build/checks
	@{ status=0; for level in $(SIGNOFF_LEVELS); do \
	  runs="whole=build/signoff/$$level"; \
	  for folder in $$(ls -d build/drc/$${level}_seed* 2>/dev/null); do runs="$$runs $${folder##*_}=$$folder"; done; \
	  echo "$$level:"; $${PYTHON_EXE:-python3} checks/drc_windows.py --def $(BUILD)/$$level/6_final.def $$runs || status=1; \
	done; exit $$status; } | tee build/checks/drc_windows.txt

# Worst setup path of each class at one stage of a level (a report, read
# to judge a placement): make path-classes CLASS_LEVEL=ucu_b950 CLASS_STAGE=3_2_detail_place
# With CLASS_MODE=func the test pins are held at 0, as sign-off's
# functional mode holds them; the flow's constraints leave them free.
CLASS_LEVEL ?= ucu_b950
CLASS_STAGE ?= 3_2_detail_place
CLASS_MODE ?=
class_name = classes_$(CLASS_STAGE)$(if $(CLASS_MODE),_$(CLASS_MODE))
.PHONY: path-classes
path-classes:
	$(call check_inputs,$(BUILD)/$(CLASS_LEVEL)/$(CLASS_STAGE).odb)
	@mkdir -p $(BUILD)/$(CLASS_LEVEL)/logs $(BUILD)/$(CLASS_LEVEL)/reports
	$(call layout_env,$(CLASS_LEVEL),classes,$(BUILD)/$(CLASS_LEVEL)/$(CLASS_STAGE).odb) \
	CLASS_MODE=$(CLASS_MODE) CLASS_REPORT=$(BUILD)/$(CLASS_LEVEL)/reports/$(class_name).txt \
	$(call layout_run,checks/path_classes.tcl,$(BUILD)/$(CLASS_LEVEL)/logs/$(class_name).log)
	@cat $(BUILD)/$(CLASS_LEVEL)/reports/$(class_name).txt

# Releases 1.0 to 1.3 still build byte for byte: their twelve levels are
# rebuilt, and the final DEF, GDS and netlist of each are compared with the
# checksums of the clean-checkout release runs that built them (runs r09,
# r10 and r11). The self-test alters one recorded checksum in each file, which
# the comparison must reject.
RELEASE_SUMS := runs/releases_1_0_1_1.sha256 runs/release_1_2.sha256 runs/release_1_3.sha256
.PHONY: check-releases check-releases-selftest
check-releases: $(release_builds_1.1) $(release_builds_1.2) $(release_builds_1.3)
	@status=0; for sums in $(RELEASE_SUMS); do \
	  python3 checks/release_sums.py check --flow $(BUILD) --sums $$sums || status=1; \
	done; exit $$status

check-releases-selftest:
	@mkdir -p build/selftest
	@for sums in $(RELEASE_SUMS); do \
	  altered=build/selftest/$$(basename $$sums .sha256)_altered.sha256; \
	  awk '!/^#/ && !done { $$1 = substr($$1, 1, 63) (substr($$1, 64) == "0" ? "1" : "0"); done = 1 } { print }' \
	    OFS='  ' $$sums > $$altered; \
	  if python3 checks/release_sums.py check --flow $(BUILD) --sums $$altered > $${altered%.sha256}.txt; then \
	    echo "the comparison passed an altered checksum in $$sums"; exit 1; fi; \
	  grep '^FAIL ' $${altered%.sha256}.txt; \
	  echo "the comparison rejected the altered checksum in $$sums, as it must"; \
	done

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)
