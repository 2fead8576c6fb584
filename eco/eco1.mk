# Release 1.1: the end marker's spill word count, as an ECO on the routed
# tops of release 1.0. Release 1.0's sources stay as they are; the patched
# copies, their synthesis and the ECO levels are built under build/.

ECO1_SRC := build/eco1/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO1_LEVELS := ucu_eco1 ucu_b_eco1

# Patched copies of the RTL and the testbench
RTL_ucu_eco1 := $(addprefix $(ECO1_SRC)/,$(RTL_ucu))
ECO1_BENCH := $(addprefix $(ECO1_SRC)/,tb/ucu_ref_pkg.sv tb/ucu_tb.sv)

build/eco1/src.stamp: rtl/ucu_pkg.sv $(sort $(wildcard rtl/*/*.sv)) $(wildcard tb/*.sv) $(ECO1_PATCHES) FORCE
	$(write_stamp)

$(RTL_ucu_eco1) $(ECO1_BENCH) &: build/eco1/src.stamp
	rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch; done
	@touch $(RTL_ucu_eco1) $(ECO1_BENCH)

.PHONY: eco1-sources
eco1-sources: $(RTL_ucu_eco1) $(ECO1_BENCH)

# Synthesis of the patched RTL with release 1.0's settings. Revision B
# takes the same netlist.
synth_inputs_ucu_eco1 := $(synth_inputs_ucu)
synth_boxes_ucu_eco1 := $(synth_boxes_ucu)
synth_libs_ucu_eco1 := $(synth_libs_ucu)
synth_kept_ucu_eco1 := $(synth_kept_ucu)
$(eval $(call synth_level,ucu_eco1))
$(BUILD)/ucu_b_eco1/1_synth.v: $(BUILD)/ucu_eco1/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# Each ECO level starts from its revision's final release 1.0 database
eco1_start_ucu_eco1 := ucu
eco1_start_ucu_b_eco1 := ucu_b
cfg_files_ucu_eco1 := flow/ucu_eco1.cfg.tcl flow/eco1.cfg.tcl $(cfg_files_ucu)
cfg_files_ucu_b_eco1 := flow/ucu_b_eco1.cfg.tcl flow/eco1.cfg.tcl $(cfg_files_ucu_b)
block_lefs_ucu_eco1 := $(block_lefs_ucu)
block_libs_ucu_eco1 := $(block_libs_ucu)
block_libs_fast_ucu_eco1 := $(block_libs_fast_ucu)
block_lefs_ucu_b_eco1 := $(block_lefs_ucu_b)
block_libs_ucu_b_eco1 := $(block_libs_ucu_b)
block_libs_fast_ucu_b_eco1 := $(block_libs_fast_ucu_b)
block_clock_ucu_eco1 := $(block_clock_ucu)
block_clock_ucu_b_eco1 := $(block_clock_ucu_b)
block_gds_ucu_eco1 := $(block_gds_ucu)
block_gds_ucu_b_eco1 := $(block_gds_ucu_b)
gds_empty_ucu_eco1 := $(gds_empty_ucu)
gds_empty_ucu_b_eco1 := $(gds_empty_ucu)

# Stages: the new cones copied in and the dead gates swept, the new cells
# placed with their clock leaves and scan stitching, the touched nets
# routed, then fill and the final outputs as in release 1.0
ECO1_STAGES := 7_1_cones 7_2_place 7_3_route 6_final
script_7_1_cones := flow/eco_cones.tcl
script_7_2_place := flow/eco_place.tcl
script_7_3_route := flow/eco_route.tcl
input_7_2_place := 7_1_cones.odb
input_7_3_route := 7_2_place.odb
$(foreach level,$(ECO1_LEVELS),$(eval input_6_final_$(level) := 7_3_route.odb))

define eco1_stage
$(BUILD)/$(1)/$(2).stamp: private STAMP_SETTINGS = $(LIBS_SLOW) $(LIBS_FAST) $(DONT_USE_CELLS)
$(BUILD)/$(1)/$(2).stamp: $(if $(filter 7_1_cones,$(2)),$(BUILD)/$(eco1_start_$(1))/6_final.odb \
  $(BUILD)/$(eco1_start_$(1))/6_final.v $(BUILD)/$(eco1_start_$(1))/reports/scan_order.txt \
  $(BUILD)/$(eco1_start_$(1))/reports/scan_chains.txt $(BUILD)/$(1)/1_synth.v flow/eco_cones.py flow/eco1.cfg.tcl,$(BUILD)/$(1)/$(call stage_input,$(1),$(2))) \
  $(script_$(2)) flow/eco_common.tcl flow/load.tcl flow/corners.tcl $(cfg_files_$(1)) $(call sdc_for,$(1)) $(MACRO_LEFS) $(MACRO_LIBS) \
  $(block_lefs_$(1)) $(block_libs_$(1)) $(block_libs_fast_$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def &: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(if $(filter 7_1_cones,$(2)),python3 flow/eco_cones.py --netlist $(BUILD)/$(1)/1_synth.v \
	  --start $(BUILD)/$(eco1_start_$(1))/6_final.v --config flow/eco1.cfg.tcl \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) $(block_lefs_$(1)) --out $(BUILD)/$(1)/reports/cones.tcl \
	  > $(BUILD)/$(1)/logs/cones.log)
	$(call layout_env,$(1),$(2),$(if $(filter 7_1_cones,$(2)),$(BUILD)/$(eco1_start_$(1))/6_final.odb,$(BUILD)/$(1)/$(call stage_input,$(1),$(2)))) \
	BLOCK_LIBS_FAST="$(block_libs_fast_$(1))" ECO_CONES=$(BUILD)/$(1)/reports/cones.tcl \
	START_REPORTS=$(BUILD)/$(eco1_start_$(1))/reports \
	$$(call layout_run,$(script_$(2)),$(BUILD)/$(1)/logs/$(2).log)
	@grep -E '^($(2)|eco|route|finish):' $(BUILD)/$(1)/logs/$(2).log || true
endef

$(foreach level,$(ECO1_LEVELS),$(foreach stage,$(ECO1_STAGES),$(eval $(call eco1_stage,$(level),$(stage)))))

# Final outputs, GDS and pictures as for the other levels
$(foreach level,$(ECO1_LEVELS),$(eval $(addprefix $(BUILD)/$(level)/,6_final.v reports/pins.txt reports/clock_mean.txt): \
  $(BUILD)/$(level)/6_final.odb))
$(foreach level,$(ECO1_LEVELS),$(eval $(addprefix $(BUILD)/$(level)/reports/,scan_order.txt scan_chains.txt): \
  $(BUILD)/$(level)/7_2_place.odb))
$(foreach level,$(ECO1_LEVELS),$(eval $(call gds_level,$(level))))
$(foreach level,$(ECO1_LEVELS),$(eval $(call picture,$(level))))
.SECONDARY: $(foreach level,$(ECO1_LEVELS),$(BUILD)/$(level)/images/7_3_route.png)
$(foreach level,$(ECO1_LEVELS),$(eval runs/img/$(level)_route.png: $(BUILD)/$(level)/images/7_3_route.png ; cp $$< $$@))

.PHONY: eco1 eco1-a eco1-b
eco1-a: $(addprefix $(BUILD)/ucu_eco1/,6_final.odb 6_final.v 6_final.gds)
eco1-b: $(addprefix $(BUILD)/ucu_b_eco1/,6_final.odb 6_final.v 6_final.gds)
eco1: eco1-a eco1-b

# Equivalence of each ECO level's final netlist with the patched RTL. The
# top has two clocks, so the rule that relates control signals to one clock
# is off.
ECO1_EQUIV_DIR := build/eco1/equiv
$(foreach level,$(ECO1_LEVELS),$(eval $(call level_equiv,$(level),ucu,$(RTL_ucu_eco1),clk hclk,control_rule:off,$(ECO1_EQUIV_DIR))))

# Details of the area that the ECO changed, above the centre channel (um)
ECO1_DETAIL_AREA := 262 84 330 136
$(foreach level,$(ECO1_LEVELS),$(eval runs/img/$(level)_detail.png: $(BUILD)/$(level)/7_3_route.def flow/picture.tcl ; \
  DEF_FILE=$$< IMAGE_FILE=$$@ IMAGE_AREA="$(ECO1_DETAIL_AREA)" BLOCK_LEFS="$(block_lefs_$(level))" \
  $$(call picture_run,flow/picture.tcl,$(BUILD)/$(level)/logs/picture_detail.log)))
