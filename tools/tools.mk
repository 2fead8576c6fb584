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
