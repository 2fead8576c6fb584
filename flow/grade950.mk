# Release 1.2: the 950 MHz speed grade on revision B's outline, with
# release 1.1's function. Both levels are synthesized again from the patched
# RTL at the grade's period and laid out with revision B's flow and stages,
# the scan-port path stage included. Their outline, pins and ports are
# revision B's; the constraints are each level's own, read after the grade's
# file, which sets the core period.

GRADE_LEVELS := ucu_slice_b950 ucu_b950
GRADE_SDC := constraints/grade_950.sdc

# The grade's RTL: release 1.1's patched copies (eco/eco1.mk, whose copy
# holds the slice's sources too, as release 1.0 has them) with the grade's
# own patches on top. eco/grade950_rtl.patch registers hresetn on hclk at the
# east edge before it crosses into the core's synchronizer, since the path
# from the pin missed the core-period bound at the first placement (run r10).
GRADE_BASE := build/eco1/src
GRADE_SRC := build/grade/src
GRADE_PATCHES := eco/grade950_rtl.patch
GRADE_BASE_RTL = $(addprefix $(GRADE_BASE)/,$(RTL_ucu) $(sort $(wildcard rtl/slice/*.sv)))
$(addprefix $(GRADE_BASE)/,$(sort $(wildcard rtl/slice/*.sv))): $(GRADE_BASE)/rtl/ucu_pkg.sv
	@test -s $@
RTL_ucu_slice_b950 = $(addprefix $(GRADE_SRC)/,$(RTL_ucu_slice))
RTL_ucu_b950 = $(addprefix $(GRADE_SRC)/,$(RTL_ucu))

build/grade/src.stamp: $(GRADE_BASE_RTL) $(GRADE_PATCHES) FORCE
	$(write_stamp)

$(sort $(RTL_ucu_slice_b950) $(RTL_ucu_b950)) &: build/grade/src.stamp
	rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	cp -r $(GRADE_BASE)/rtl $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch; done
	@touch $(sort $(RTL_ucu_slice_b950) $(RTL_ucu_b950))

.PHONY: grade-sources
grade-sources: $(sort $(RTL_ucu_slice_b950) $(RTL_ucu_b950))

# Each level's constraints for the layout flow: the grade's file, then the
# level's own, and at the top the flow's own additions (constraints/ucu_flow.sdc),
# in one file for the tools that read one
grade_flow_sdc_ucu_b950 := constraints/ucu_flow.sdc
grade_sdc_files = $(GRADE_SDC) $(grade_flow_first_$(1)) constraints/$(call base_level,$(1)).sdc $(grade_flow_sdc_$(1))
define grade_sdc
$(BUILD)/$(1)/constraints.sdc: $(call grade_sdc_files,$(1)) FORCE
	@mkdir -p $$(@D)
	@{ echo "# $(1): $(subst $(space), followed by ,$(strip $(call grade_sdc_files,$(1))))"; \
	  cat $(call grade_sdc_files,$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_sdc,$(level))))

# The top reads the grade's slice as a hardened block
SLICE_VIEWS_B950 := $(BUILD)/ucu_slice_b950/views
synth_inputs_ucu_b950 := $(SLICE_VIEWS_B950)/ucu_slice_slow.lib
synth_libs_ucu_b950 := $(SLICE_VIEWS_B950)/ucu_slice_slow.lib
synth_boxes_ucu_b950 :=
synth_kept_ucu_b950 = $(synth_kept_ucu)
synth_inputs_ucu_slice_b950 :=
synth_libs_ucu_slice_b950 :=
synth_boxes_ucu_slice_b950 :=
synth_kept_ucu_slice_b950 = $(synth_kept_ucu_slice)
$(foreach level,$(GRADE_LEVELS),$(eval $(call synth_level,$(level))))

# Layout settings: revision B's, with the grade's changes on top
cfg_files_ucu_slice_b950 := flow/ucu_slice_b950.cfg.tcl $(cfg_files_ucu_slice_b)
cfg_files_ucu_b950 := flow/ucu_b950.cfg.tcl $(cfg_files_ucu_b)

block_lefs_ucu_b950 := $(SLICE_VIEWS_B950)/ucu_slice.lef
block_libs_ucu_b950 := $(SLICE_VIEWS_B950)/ucu_slice_slow.lib
block_libs_fast_ucu_b950 := $(SLICE_VIEWS_B950)/ucu_slice_fast.lib
block_clock_ucu_b950 := $(BUILD)/ucu_slice_b950/reports/clock_mean.txt
block_gds_ucu_b950 := $(BUILD)/ucu_slice_b950/6_final.gds
gds_empty_ucu_slice_b950 = $(gds_empty_ucu_slice)
gds_empty_ucu_b950 = $(gds_empty_ucu)

# Pins from revision B's final layouts: the slice's from release 1.0's
# slice, the top's from release 1.1's top. The chains are stitched anew by
# location, since the netlist is new.
reference_ucu_slice_b950 := ucu_slice_b
reference_ucu_b950 := ucu_b_eco1

# Equivalence of each final netlist with the RTL it was built from
GRADE_EQUIV_DIR := build/grade/equiv
$(eval $(call level_equiv,ucu_slice_b950,ucu_slice,$(RTL_ucu_slice_b950),clk,,$(GRADE_EQUIV_DIR)))
$(eval $(call level_equiv,ucu_b950,ucu,$(RTL_ucu_b950),clk hclk,control_rule:off,$(GRADE_EQUIV_DIR)))

.PHONY: grade-slice-place grade-top-place grade-slice-final grade-top-final grade-slice-views grade
grade-slice-place: $(BUILD)/ucu_slice_b950/3_2_detail_place.odb
grade-top-place: $(BUILD)/ucu_b950/3_2_detail_place.odb
grade-slice-final: $(addprefix $(BUILD)/ucu_slice_b950/,6_final.odb 6_final.v 6_final.gds)
grade-slice-views: $(addprefix $(SLICE_VIEWS_B950)/ucu_slice,.lef _slow.lib _typical.lib _fast.lib)
grade-top-final: $(addprefix $(BUILD)/ucu_b950/,6_final.odb 6_final.v 6_final.gds)
grade: grade-slice-final grade-slice-views grade-top-final
