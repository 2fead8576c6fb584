# Release 1.5: six entries in each bank's spill queue, so that the key
# ports stay ready while banks spill at the spill-out port's rate. The RTL
# change is a patch on release 1.4's sources for both revisions and on the
# grade's sources, and every delivered level is laid out again with the
# flow and settings of the release it replaces: release 1.3's tapeout
# flow with spares and fill for A and B (release 1.4's function), and
# release 1.2's flow for the 950 MHz grade (release 1.1's function).

R15_PATCHES := eco/eco2_rtl.patch eco/eco2_tb.patch eco/spill_room_rtl.patch
GRADE15_PATCHES := eco/spill_room_rtl.patch
R15_SRC := build/r15/src
GRADE15_SRC := build/grade15/src
R15_A_LEVELS := ucu_slice_15 ucu_15
R15_B_LEVELS := ucu_slice_b_15 ucu_b_15
R15_GRADE_LEVELS := ucu_slice_b950_15 ucu_b950_15
R15_LEVELS := $(R15_A_LEVELS) $(R15_B_LEVELS) $(R15_GRADE_LEVELS)
R15_SLICE_LEVELS := ucu_slice_15 ucu_slice_b_15 ucu_slice_b950_15

# Patched copies. A and B take release 1.1's copy (eco/eco1.mk) with
# release 1.4's patches and this release's on top, and the grade takes its
# own copy with this release's patch.
R15_BASE_FILES := $(GRADE_BASE_RTL) $(addprefix $(GRADE_BASE)/,tb/ucu_ref_pkg.sv tb/ucu_tb.sv)
RTL_ucu_slice_15 = $(addprefix $(R15_SRC)/,$(RTL_ucu_slice))
RTL_ucu_15 = $(addprefix $(R15_SRC)/,$(RTL_ucu))
R15_BENCH := $(addprefix $(R15_SRC)/,tb/ucu_ref_pkg.sv tb/ucu_tb.sv)

build/r15/src.stamp: private STAMP_SETTINGS =
build/r15/src.stamp: $(R15_BASE_FILES) $(R15_PATCHES) FORCE
	$(write_stamp)

$(sort $(RTL_ucu_slice_15) $(RTL_ucu_15)) $(R15_BENCH) &: build/r15/src.stamp
	rm -rf $(R15_SRC)
	@mkdir -p $(R15_SRC)
	cp -r $(GRADE_BASE)/rtl $(GRADE_BASE)/tb $(R15_SRC)/
	for patch in $(R15_PATCHES); do patch -p1 -s -d $(R15_SRC) --no-backup-if-mismatch < $$patch; done
	@touch $(sort $(RTL_ucu_slice_15) $(RTL_ucu_15)) $(R15_BENCH)

RTL_ucu_slice_b950_15 = $(addprefix $(GRADE15_SRC)/,$(RTL_ucu_slice))
RTL_ucu_b950_15 = $(addprefix $(GRADE15_SRC)/,$(RTL_ucu))

build/grade15/src.stamp: private STAMP_SETTINGS =
build/grade15/src.stamp: $(sort $(RTL_ucu_slice_b950) $(RTL_ucu_b950)) $(GRADE15_PATCHES) FORCE
	$(write_stamp)

$(sort $(RTL_ucu_slice_b950_15) $(RTL_ucu_b950_15)) &: build/grade15/src.stamp
	rm -rf $(GRADE15_SRC)
	@mkdir -p $(GRADE15_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE15_SRC)/
	for patch in $(GRADE15_PATCHES); do patch -p1 -s -d $(GRADE15_SRC) --no-backup-if-mismatch < $$patch; done
	@touch $(sort $(RTL_ucu_slice_b950_15) $(RTL_ucu_b950_15))

.PHONY: r15-sources
r15-sources: $(sort $(RTL_ucu_slice_15) $(RTL_ucu_15)) $(R15_BENCH) $(sort $(RTL_ucu_slice_b950_15) $(RTL_ucu_b950_15))

# Synthesis: each slice alone, then its top with the slice's views. B
# takes A's netlists, as in release 1.3.
SLICE_VIEWS_15 := $(BUILD)/ucu_slice_15/views
SLICE_VIEWS_B_15 := $(BUILD)/ucu_slice_b_15/views
SLICE_VIEWS_B950_15 := $(BUILD)/ucu_slice_b950_15/views
$(foreach level,ucu_slice_15 ucu_slice_b950_15,$(eval synth_inputs_$(level) :=)$(eval synth_libs_$(level) :=) \
  $(eval synth_boxes_$(level) :=)$(eval synth_kept_$(level) = $$(synth_kept_ucu_slice)))
synth_inputs_ucu_15 := $(SLICE_VIEWS_15)/ucu_slice_slow.lib
synth_libs_ucu_15 := $(SLICE_VIEWS_15)/ucu_slice_slow.lib
synth_boxes_ucu_15 :=
synth_kept_ucu_15 = $(synth_kept_ucu)
synth_inputs_ucu_b950_15 := $(SLICE_VIEWS_B950_15)/ucu_slice_slow.lib
synth_libs_ucu_b950_15 := $(SLICE_VIEWS_B950_15)/ucu_slice_slow.lib
synth_boxes_ucu_b950_15 :=
synth_kept_ucu_b950_15 = $(synth_kept_ucu)

# The grade's levels read the grade's period and the flow's additions
GRADE_LEVELS += $(R15_GRADE_LEVELS)
grade_flow_sdc_ucu_b950_15 := constraints/ucu_flow.sdc
$(foreach level,$(R15_GRADE_LEVELS),$(eval $(call grade_sdc,$(level))))

$(foreach level,ucu_slice_15 ucu_15 $(R15_GRADE_LEVELS),$(eval $(call synth_level,$(level))))
$(BUILD)/ucu_slice_b_15/1_synth.v: $(BUILD)/ucu_slice_15/1_synth.v
	@mkdir -p $(@D)
	cp $< $@
$(BUILD)/ucu_b_15/1_synth.v: $(BUILD)/ucu_15/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# Layout settings of the releases that these levels replace
cfg_files_ucu_slice_15 := flow/ucu_slice_15.cfg.tcl $(cfg_files_ucu_slice_spare)
cfg_files_ucu_15 := flow/ucu_15.cfg.tcl $(cfg_files_ucu_spare)
cfg_files_ucu_slice_b_15 := flow/ucu_slice_b_15.cfg.tcl $(cfg_files_ucu_slice_b_spare)
cfg_files_ucu_b_15 := flow/ucu_b_15.cfg.tcl $(cfg_files_ucu_b_spare)
cfg_files_ucu_slice_b950_15 := flow/ucu_slice_b950_15.cfg.tcl $(cfg_files_ucu_slice_b950)
cfg_files_ucu_b950_15 := flow/ucu_b950_15.cfg.tcl $(cfg_files_ucu_b950)

# Pins from the same references as the releases replaced; B takes A's
# pins, chains and spare names
reference_ucu_slice_15 := ucu_slice
reference_ucu_15 := ucu_eco1
reference_ucu_slice_b_15 := ucu_slice_15
reference_ucu_b_15 := ucu_15
reference_ucu_slice_b950_15 := ucu_slice_b
reference_ucu_b950_15 := ucu_b_eco1

# Each top reads its own slice
block_lefs_ucu_15 := $(SLICE_VIEWS_15)/ucu_slice.lef
block_libs_ucu_15 := $(SLICE_VIEWS_15)/ucu_slice_slow.lib
block_libs_fast_ucu_15 := $(SLICE_VIEWS_15)/ucu_slice_fast.lib
block_clock_ucu_15 := $(BUILD)/ucu_slice_15/reports/clock_mean.txt
block_gds_ucu_15 := $(BUILD)/ucu_slice_15/6_final.gds
block_lefs_ucu_b_15 := $(SLICE_VIEWS_B_15)/ucu_slice.lef
block_libs_ucu_b_15 := $(SLICE_VIEWS_B_15)/ucu_slice_slow.lib
block_libs_fast_ucu_b_15 := $(SLICE_VIEWS_B_15)/ucu_slice_fast.lib
block_clock_ucu_b_15 := $(BUILD)/ucu_slice_b_15/reports/clock_mean.txt
block_gds_ucu_b_15 := $(BUILD)/ucu_slice_b_15/6_final.gds
block_lefs_ucu_b950_15 := $(SLICE_VIEWS_B950_15)/ucu_slice.lef
block_libs_ucu_b950_15 := $(SLICE_VIEWS_B950_15)/ucu_slice_slow.lib
block_libs_fast_ucu_b950_15 := $(SLICE_VIEWS_B950_15)/ucu_slice_fast.lib
block_clock_ucu_b950_15 := $(BUILD)/ucu_slice_b950_15/reports/clock_mean.txt
block_gds_ucu_b950_15 := $(BUILD)/ucu_slice_b950_15/6_final.gds
$(foreach level,$(R15_LEVELS),$(eval gds_empty_$(level) = $$(gds_empty_$(call base_level,$(level)))))

# A and B have release 1.3's spare and fill stages
SPARE_A_LEVELS += $(R15_A_LEVELS)
SPARE_B_LEVELS += $(R15_B_LEVELS)
SPARE_LEVELS += $(R15_A_LEVELS) $(R15_B_LEVELS)
$(foreach level,$(R15_A_LEVELS) $(R15_B_LEVELS),$(eval input_4_cts_$(level) := 3_3_spares.odb))
$(foreach level,$(R15_A_LEVELS) $(R15_B_LEVELS),$(eval input_5_2_route_$(level) := 5_1_decap.odb))

# Equivalence of each final netlist with its RTL
R15_EQUIV_DIR := build/r15/equiv
$(foreach level,ucu_slice_15 ucu_slice_b_15,$(eval $(call level_equiv,$(level),ucu_slice,$(RTL_ucu_slice_15),clk,,$(R15_EQUIV_DIR))))
$(foreach level,ucu_15 ucu_b_15,$(eval $(call level_equiv,$(level),ucu,$(RTL_ucu_15),clk hclk,control_rule:off,$(R15_EQUIV_DIR))))
$(eval $(call level_equiv,ucu_slice_b950_15,ucu_slice,$(RTL_ucu_slice_b950_15),clk,,$(R15_EQUIV_DIR)))
$(eval $(call level_equiv,ucu_b950_15,ucu,$(RTL_ucu_b950_15),clk hclk,control_rule:off,$(R15_EQUIV_DIR)))

# Final outputs of each level, with the slices' views and spare reports
r15_final = $(addprefix $(BUILD)/$(1)/,6_final.odb 6_final.v 6_final.gds) \
  $(if $(filter $(R15_SLICE_LEVELS),$(1)),$(addprefix $(BUILD)/$(1)/views/ucu_slice,.lef _slow.lib _typical.lib _fast.lib)) \
  $(if $(filter $(R15_A_LEVELS) $(R15_B_LEVELS),$(1)),$(BUILD)/$(1)/reports/spares_final.txt)
.PHONY: r15 r15-a r15-b r15-grade $(addprefix r15-,$(R15_LEVELS))
$(foreach level,$(R15_LEVELS),$(eval r15-$(level): $(call r15_final,$(level))))
r15-a: $(addprefix r15-,$(R15_A_LEVELS))
r15-b: $(addprefix r15-,$(R15_B_LEVELS))
r15-grade: $(addprefix r15-,$(R15_GRADE_LEVELS))
r15: r15-a r15-b r15-grade

# Pin comparisons: B against A, and every level against the one that it
# replaces, on all four edges
R15_PINS_PAIRS := ucu_slice_15:ucu_slice_b_15 ucu_15:ucu_b_15 ucu_slice_spare:ucu_slice_15:all ucu_spare:ucu_15:all \
  ucu_slice_b_spare:ucu_slice_b_15:all ucu_b_spare:ucu_b_15:all ucu_slice_b950:ucu_slice_b950_15:all ucu_b950:ucu_b950_15:all

# The spill-rate bench on this release's RTL of both kinds, and on the
# grade's RTL before the mend, where its runs must fail
.PHONY: spill-rate-r15 spill-rate-grade15 spill-rate-selftest
spill-rate-r15: $(sort $(RTL_ucu_slice_15) $(RTL_ucu_15))
	$(MAKE) --no-print-directory spill-rate-bench SPILL_RATE_RTL=$(R15_SRC) SPILL_RATE_DIR=build/spill_rate/r15
spill-rate-grade15: $(sort $(RTL_ucu_slice_b950_15) $(RTL_ucu_b950_15))
	$(MAKE) --no-print-directory spill-rate-bench SPILL_RATE_RTL=$(GRADE15_SRC) SPILL_RATE_DIR=build/spill_rate/grade15
spill-rate-selftest: $(sort $(RTL_ucu_slice_b950) $(RTL_ucu_b950))
	@mkdir -p build/spill_rate
	@if $(MAKE) --no-print-directory spill-rate-bench SPILL_RATE_RTL=$(GRADE_SRC) SPILL_RATE_DIR=build/spill_rate/grade \
	    > build/spill_rate/grade.log 2>&1; then \
	  cat build/spill_rate/grade.log; echo "the spill-rate bench passed the grade's RTL with five-entry spill queues"; exit 1; fi
	@grep -E '^(FAIL|case|[0-9]+ passed)' build/spill_rate/grade.log
	@grep -q '^0 passed, 7 failed$$' build/spill_rate/grade.log || { echo "the spill-rate bench passed some runs on five-entry spill queues"; exit 1; }
	@echo "the spill-rate bench failed every run on five-entry spill queues, as it must"

# The README's picture: release 1.5's routed top on revision A, at most 1,600
# pixels wide
runs/img/ucu_15_route_small.png: runs/img/ucu_15_route.png
	convert $< -resize '1600x>' $@
