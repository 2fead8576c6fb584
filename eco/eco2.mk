# Release 1.4: a metal-only ECO on both revisions' tapeout tops, with the
# end marker's flag in spill_data[63] and the ID's stepping 2. Release 1.1's
# patched copies (eco/eco1.mk) take this release's patches on top; release
# 1.0 to 1.3 sources stay as they are.

ECO2_SRC := build/eco2/src
ECO2_PATCHES := $(wildcard eco/eco2_rtl.patch eco/eco2_tb.patch)
ECO2_LEVELS := ucu_eco2 ucu_b_eco2

# Patched copies of the RTL and the testbench
ECO2_BASE_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_ucu) $(sort $(wildcard rtl/slice/*.sv))) $(ECO1_BENCH)
RTL_ucu_eco2 = $(addprefix $(ECO2_SRC)/,$(RTL_ucu))
ECO2_BENCH := $(addprefix $(ECO2_SRC)/,tb/ucu_ref_pkg.sv tb/ucu_tb.sv)

build/eco2/src.stamp: private STAMP_SETTINGS =
build/eco2/src.stamp: $(ECO2_BASE_FILES) $(ECO2_PATCHES) FORCE
	$(write_stamp)

$(RTL_ucu_eco2) $(ECO2_BENCH) &: build/eco2/src.stamp
	rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch; done
	@touch $(RTL_ucu_eco2) $(ECO2_BENCH)

.PHONY: eco2-sources
eco2-sources: $(RTL_ucu_eco2) $(ECO2_BENCH)

# The patched RTL synthesized with release 1.3's settings, as the reference
# of the equivalence check only
synth_inputs_ucu_eco2 := $(synth_inputs_ucu_spare)
synth_libs_ucu_eco2 := $(synth_libs_ucu_spare)
synth_boxes_ucu_eco2 :=
synth_kept_ucu_eco2 = $(synth_kept_ucu)
$(eval $(call synth_level,ucu_eco2))

# Each ECO level starts from its revision's final release 1.3 top, whose
# checksums the first stage compares before it edits anything
eco2_start_ucu_eco2 := ucu_spare
eco2_start_ucu_b_eco2 := ucu_b_spare
ECO2_SUMS := runs/release_1_3.sha256
ECO2_CHANGES := eco/eco2_changes.txt
$(foreach level,$(ECO2_LEVELS),$(eval cfg_files_$(level) := flow/$(level).cfg.tcl $$(cfg_files_$(eco2_start_$(level)))))
$(foreach level,$(ECO2_LEVELS),$(foreach kind,block_lefs block_libs block_libs_fast block_clock block_gds gds_empty,\
  $(eval $(kind)_$(level) = $$($(kind)_$(eco2_start_$(level))))))

# Stages: the change of function on the spares, the touched nets routed,
# then the final outputs as for the other levels. The fill is kept.
script_8_1_edit := flow/eco2_edit.tcl
script_8_2_route := flow/eco2_route.tcl
input_8_2_route := 8_1_edit.odb
$(foreach level,$(ECO2_LEVELS),$(eval input_6_final_$(level) := 8_2_route.odb))

define eco2_stage
$(BUILD)/$(1)/$(2).stamp: private STAMP_SETTINGS = $(LIBS_SLOW) $(LIBS_FAST) $(DONT_USE_CELLS)
$(BUILD)/$(1)/$(2).stamp: $(if $(filter 8_1_edit,$(2)),$(addprefix $(BUILD)/$(eco2_start_$(1))/,6_final.odb 6_final.def 6_final.gds \
  6_final.v reports/spares.txt reports/scan_chains.txt reports/scan_order.txt) $(ECO2_SUMS) $(ECO2_CHANGES),$(BUILD)/$(1)/$(call stage_input,$(1),$(2))) \
  $(script_$(2)) flow/eco2_paths.tcl flow/load.tcl flow/corners.tcl $(cfg_files_$(1)) $(call sdc_for,$(1)) $(MACRO_LEFS) $(MACRO_LIBS) \
  $(block_lefs_$(1)) $(block_libs_$(1)) $(block_libs_fast_$(1)) FORCE
	$$(write_stamp)

$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def &: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(if $(filter 8_1_edit,$(2)),cp $(addprefix $(BUILD)/$(eco2_start_$(1))/reports/,spares.txt scan_chains.txt scan_order.txt) $(BUILD)/$(1)/reports/)
	$(call layout_env,$(1),$(2),$(if $(filter 8_1_edit,$(2)),$(BUILD)/$(eco2_start_$(1))/6_final.odb,$(BUILD)/$(1)/$(call stage_input,$(1),$(2)))) \
	BLOCK_LIBS_FAST="$(block_libs_fast_$(1))" START_LEVEL=$(eco2_start_$(1)) START_REPORTS=$(BUILD)/$(eco2_start_$(1))/reports \
	START_DEF=$(BUILD)/$(eco2_start_$(1))/6_final.def RELEASE_SUMS=$(ECO2_SUMS) ECO_CHANGES=$(ECO2_CHANGES) \
	$$(call layout_run,$(script_$(2)),$(BUILD)/$(1)/logs/$(2).log)
	@grep -E '^(eco|route):' $(BUILD)/$(1)/logs/$(2).log || true
endef

$(foreach level,$(ECO2_LEVELS),$(foreach stage,8_1_edit 8_2_route,$(eval $(call eco2_stage,$(level),$(stage)))))
$(foreach level,$(ECO2_LEVELS),$(eval $(call backend_stage,$(level),6_final)))

# Final outputs, GDS and pictures as for the other levels
$(foreach level,$(ECO2_LEVELS),$(eval $(addprefix $(BUILD)/$(level)/,6_final.v reports/pins.txt reports/clock_mean.txt): \
  $(BUILD)/$(level)/6_final.odb))
$(foreach level,$(ECO2_LEVELS),$(eval $(addprefix $(BUILD)/$(level)/reports/,spares.txt scan_order.txt scan_chains.txt \
  eco2_changes.txt spare_marks.txt eco2_touched_nets.txt): $(BUILD)/$(level)/8_1_edit.odb))
$(foreach level,$(ECO2_LEVELS),$(eval $(call gds_level,$(level))))
$(foreach level,$(ECO2_LEVELS),$(eval $(call picture,$(level))))
.SECONDARY: $(foreach level,$(ECO2_LEVELS),$(BUILD)/$(level)/images/8_2_route.png)
$(foreach level,$(ECO2_LEVELS),$(eval runs/img/$(level)_route.png: $(BUILD)/$(level)/images/8_2_route.png ; cp $$< $$@))

.PHONY: eco2 eco2-a eco2-b
eco2-a: $(addprefix $(BUILD)/ucu_eco2/,1_synth.v 6_final.odb 6_final.v 6_final.gds reports/eco2_wires.txt reports/spares_final.txt)
eco2-b: $(addprefix $(BUILD)/ucu_b_eco2/,1_synth.v 6_final.odb 6_final.v 6_final.gds reports/eco2_wires.txt reports/spares_final.txt)
eco2: eco2-a eco2-b

# Nets whose wiring the ECO changed, and their layers before and after
$(foreach level,$(ECO2_LEVELS),$(eval $(BUILD)/$(level)/reports/eco2_wires.txt: $(BUILD)/$(eco2_start_$(level))/6_final.def \
  $(BUILD)/$(level)/6_final.def $(BUILD)/$(level)/reports/eco2_touched_nets.txt checks/eco_wires.py ; \
  python3 checks/eco_wires.py --before $(BUILD)/$(eco2_start_$(level))/6_final.def --after $(BUILD)/$(level)/6_final.def \
  --lef $(TECH_LEF) --touched $(BUILD)/$(level)/reports/eco2_touched_nets.txt --report $$@ > /dev/null))

# Revision B's reference is A's synthesis of the patched RTL
$(BUILD)/ucu_b_eco2/1_synth.v: $(BUILD)/ucu_eco2/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# Equivalence of each ECO level's final netlist with the patched RTL
ECO2_EQUIV_DIR := build/eco2/equiv
$(foreach level,$(ECO2_LEVELS),$(eval $(call level_equiv,$(level),ucu,$(RTL_ucu_eco2),clk hclk,control_rule:off,$(ECO2_EQUIV_DIR))))

# The final spare report: every spare free or used as the change list
# says, the reach of the groups still complete, and the marks
$(foreach level,$(ECO2_LEVELS),$(eval $(BUILD)/$(level)/reports/spares_final.txt: $(BUILD)/$(level)/6_final.def \
  $(BUILD)/$(level)/reports/eco2_changes.txt $(BUILD)/$(level)/reports/spare_marks.txt \
  $(BUILD)/$(eco2_start_$(level))/reports/spares.txt checks/spare_report.py ; \
  $$(call spare_check,$$<,$(call spare_lefs,$(eco2_start_$(level))),$$@,--expect $(BUILD)/$(eco2_start_$(level))/reports/spares.txt \
  --reach $(spare_reach_$(call base_level,$(level))) --changes $(BUILD)/$(level)/reports/eco2_changes.txt \
  --marks $(BUILD)/$(level)/reports/spare_marks.txt)))

# The first stage must refuse a start that is not release 1.3's: a copy of
# A's start whose database is B's, and one whose netlist has a line more
.PHONY: eco2-start-selftest
ECO2_SELFTEST_DIR := build/selftest/eco2_start
eco2_refusal = mkdir -p $(ECO2_SELFTEST_DIR)/$(1)/reports && \
  if $(call layout_env,ucu_eco2,8_1_edit,$(ECO2_SELFTEST_DIR)/$(1)/start/6_final.odb) RESULTS_DIR=$(ECO2_SELFTEST_DIR)/$(1) \
    BLOCK_LIBS_FAST="$(block_libs_fast_ucu_eco2)" START_LEVEL=ucu_spare START_REPORTS=$(BUILD)/ucu_spare/reports \
    RELEASE_SUMS=$(ECO2_SUMS) ECO_CHANGES=$(ECO2_CHANGES) \
    $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/eco2_edit.tcl > $(ECO2_SELFTEST_DIR)/$(1).log 2>&1; then \
    echo "the ECO stage took the altered start $(1)"; exit 1; fi; \
  grep -m 1 'eco: refused the start' $(ECO2_SELFTEST_DIR)/$(1).log || { tail -5 $(ECO2_SELFTEST_DIR)/$(1).log; \
    echo "the ECO stage failed on $(1) without refusing it"; exit 1; }

eco2-start-selftest: $(addprefix $(BUILD)/ucu_spare/,6_final.odb 6_final.gds 6_final.v) $(BUILD)/ucu_b_spare/6_final.odb
	rm -rf $(ECO2_SELFTEST_DIR)
	@mkdir -p $(ECO2_SELFTEST_DIR)/database/start $(ECO2_SELFTEST_DIR)/netlist/start
	cp $(BUILD)/ucu_b_spare/6_final.odb $(addprefix $(BUILD)/ucu_spare/,6_final.gds 6_final.v) $(ECO2_SELFTEST_DIR)/database/start/
	cp $(addprefix $(BUILD)/ucu_spare/,6_final.odb 6_final.gds 6_final.v) $(ECO2_SELFTEST_DIR)/netlist/start/
	echo '// altered' >> $(ECO2_SELFTEST_DIR)/netlist/start/6_final.v
	@$(call eco2_refusal,database)
	@$(call eco2_refusal,netlist)
	@echo "the ECO stage refused both altered starts, as it must"

# Details of the centre channel, where the marker's net runs from the skid
# buffer down to its pin (um)
ECO2_DETAIL_AREA := 255 0 315 100
$(foreach level,$(ECO2_LEVELS),$(eval runs/img/$(level)_detail.png: $(BUILD)/$(level)/8_2_route.def flow/picture.tcl ; \
  DEF_FILE=$$< IMAGE_FILE=$$@ IMAGE_AREA="$(ECO2_DETAIL_AREA)" BLOCK_LEFS="$(block_lefs_$(level))" \
  $$(call picture_run,flow/picture.tcl,$(BUILD)/$(level)/logs/picture_detail.log)))
