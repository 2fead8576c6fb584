# Tool commands for synthesis, layout and pictures

THREADS ?= 4

SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium

LAYOUT_TOOL := laypnr

PICTURE_TOOL := openroad

# synth_run LOG
synth_run = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -30 $(1); false; }

# layout_run SCRIPT,LOG
layout_run = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# picture_run SCRIPT,LOG
picture_run = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

tool_versions = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(PICTURE_TOOL) -version

# GDS stream and merge by the open tools: the DEF with the kit's layer map,
# the cells' and blocks' own GDS merged in
GDS_TOOL := klayout

# gds_run SCRIPT,TECH,DEF,TOP,GDS_FILES,OUT,EMPTY,LOG
gds_run = GDS_ALLOW_EMPTY='$(7)' $(GDS_TOOL) -zz -rd design_name=$(4) -rd in_def=$(3) -rd in_files="$(5)" \
  -rd seal_file="" -rd out_file=$(6) -rd tech_file=$(2) -rd layer_map="" -r $(1) > $(8) 2>&1 || { tail -30 $(8); false; }
tool_versions += ; $(GDS_TOOL) -v
