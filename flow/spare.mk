# Release 1.3: the tapeout databases of both outline revisions, release
# 1.1's function synthesized again at 1.176 ns and laid out with spare cell
# groups and decap fill. Revision A's layouts stitch the chains and name the
# spare groups; revision B's take both from them, so that the two keep one
# netlist.

SPARE_A_LEVELS := ucu_slice_spare ucu_spare
SPARE_B_LEVELS := ucu_slice_b_spare ucu_b_spare
SPARE_LEVELS := $(SPARE_A_LEVELS) $(SPARE_B_LEVELS)

# Release 1.1's patched RTL (eco/eco1.mk), whose copy holds the slice's
# sources too
RTL_ucu_slice_spare = $(addprefix $(GRADE_BASE)/,$(RTL_ucu_slice))
RTL_ucu_spare = $(addprefix $(GRADE_BASE)/,$(RTL_ucu))

# Synthesis: the slice alone, then the top with that slice as a hardened
# block. Revision B takes A's netlists.
SLICE_VIEWS_SPARE := $(BUILD)/ucu_slice_spare/views
SLICE_VIEWS_B_SPARE := $(BUILD)/ucu_slice_b_spare/views
synth_inputs_ucu_slice_spare :=
synth_libs_ucu_slice_spare :=
synth_boxes_ucu_slice_spare :=
synth_kept_ucu_slice_spare = $(synth_kept_ucu_slice)
synth_inputs_ucu_spare := $(SLICE_VIEWS_SPARE)/ucu_slice_slow.lib
synth_libs_ucu_spare := $(SLICE_VIEWS_SPARE)/ucu_slice_slow.lib
synth_boxes_ucu_spare :=
synth_kept_ucu_spare = $(synth_kept_ucu)
$(foreach level,$(SPARE_A_LEVELS),$(eval $(call synth_level,$(level))))
$(BUILD)/ucu_slice_b_spare/1_synth.v: $(BUILD)/ucu_slice_spare/1_synth.v
	@mkdir -p $(@D)
	cp $< $@
$(BUILD)/ucu_b_spare/1_synth.v: $(BUILD)/ucu_spare/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# Layout settings: each revision's own, with the spare groups and the fill
cfg_files_ucu_slice_spare := flow/ucu_slice_spare.cfg.tcl flow/slice_spares.cfg.tcl flow/decap.cfg.tcl $(cfg_files_ucu_slice)
cfg_files_ucu_slice_b_spare := flow/ucu_slice_b_spare.cfg.tcl flow/slice_spares.cfg.tcl flow/decap.cfg.tcl $(cfg_files_ucu_slice_b)
cfg_files_ucu_spare := flow/ucu_spare.cfg.tcl flow/top_spares.cfg.tcl flow/decap.cfg.tcl $(cfg_files_ucu)
cfg_files_ucu_b_spare := flow/ucu_b_spare.cfg.tcl flow/top_spares.cfg.tcl flow/decap.cfg.tcl $(cfg_files_ucu_b)

# References. A's slice keeps release 1.0's pins and A's top release 1.1's
# footprint; B takes pins, chains and spare names from A's layout of the
# same level, whose pins are those of release 1.0 and 1.1 in A's frame.
reference_ucu_slice_spare := ucu_slice
reference_ucu_spare := ucu_eco1
reference_ucu_slice_b_spare := ucu_slice_spare
reference_ucu_b_spare := ucu_spare

# The tops read their own revision's slice
block_lefs_ucu_spare := $(SLICE_VIEWS_SPARE)/ucu_slice.lef
block_libs_ucu_spare := $(SLICE_VIEWS_SPARE)/ucu_slice_slow.lib
block_libs_fast_ucu_spare := $(SLICE_VIEWS_SPARE)/ucu_slice_fast.lib
block_clock_ucu_spare := $(BUILD)/ucu_slice_spare/reports/clock_mean.txt
block_gds_ucu_spare := $(BUILD)/ucu_slice_spare/6_final.gds
block_lefs_ucu_b_spare := $(SLICE_VIEWS_B_SPARE)/ucu_slice.lef
block_libs_ucu_b_spare := $(SLICE_VIEWS_B_SPARE)/ucu_slice_slow.lib
block_libs_fast_ucu_b_spare := $(SLICE_VIEWS_B_SPARE)/ucu_slice_fast.lib
block_clock_ucu_b_spare := $(BUILD)/ucu_slice_b_spare/reports/clock_mean.txt
block_gds_ucu_b_spare := $(BUILD)/ucu_slice_b_spare/6_final.gds
$(foreach level,$(SPARE_LEVELS),$(eval gds_empty_$(level) = $$(gds_empty_$(call base_level,$(level)))))

# Two stages of their own: the spare groups after the first detailed
# placement, and the decap fill between global and detailed routing
script_3_3_spares := flow/spares.tcl
input_3_3_spares := 3_2_detail_place.odb
script_5_1_decap := flow/decap.tcl
input_5_1_decap := 5_1_global_route.odb
$(foreach level,$(SPARE_LEVELS),$(eval input_4_cts_$(level) := 3_3_spares.odb))
$(foreach level,$(SPARE_LEVELS),$(eval input_5_2_route_$(level) := 5_1_decap.odb))
