# Mask list of a metal-only ECO: the layers on which two GDS files of one top
# differ, the 10 um windows that the changes touch, and a failure on any
# change to a placed cell or below M1

MASKS_PYTHON ?= $${PYTHON_EXE:-python3}
MASK_LIST ?= $(MASKS_PYTHON) checks/mask_list.py

# Both tops, as OLD_LEVEL:NEW_LEVEL, each into build/checks/masks/NEW_LEVEL
MASKS_PAIRS ?= ucu_spare:ucu_eco2 ucu_b_spare:ucu_b_eco2

# One pair of files, for a trial: make mask-pair MASKS_NEW_GDS=... MASKS_DIR=...
MASKS_OLD_GDS ?= $(BUILD)/ucu_spare/6_final.gds
MASKS_NEW_GDS ?= $(BUILD)/ucu_eco2/6_final.gds
MASKS_DEF ?= $(BUILD)/ucu_eco2/6_final.def
MASKS_DIR ?= build/checks/masks/ucu_eco2

# mask_run OLD,NEW,DEF,FOLDER writes FOLDER/masks.txt, FOLDER/masks.json and FOLDER.log
mask_run = $(MASK_LIST) --old $(1) --new $(2) --def $(3) --out $(4) > $(4).log 2>&1

.PHONY: mask-list mask-pair mask-list-selftest

mask-list:
	@mkdir -p build/checks/masks
	@status=0; for pair in $(MASKS_PAIRS); do \
	  old=$${pair%%:*}; new=$${pair##*:}; \
	  echo "$$new against $$old:"; \
	  $(call mask_run,$(BUILD)/$$old/6_final.gds,$(BUILD)/$$new/6_final.gds,$(BUILD)/$$new/6_final.def,build/checks/masks/$$new) || status=1; \
	  tail -1 build/checks/masks/$$new.log; \
	done; exit $$status

mask-pair:
	@mkdir -p $(dir $(MASKS_DIR))
	@if $(call mask_run,$(MASKS_OLD_GDS),$(MASKS_NEW_GDS),$(MASKS_DEF),$(MASKS_DIR)); then status=0; else status=1; fi; \
	  cat $(MASKS_DIR).log; exit $$status

# Self-test on release 1.3's top A. Each copy is release 1.3's GDS read and
# written again by KLayout with one edit. The copy with an M2 box in the
# middle of one window must pass with M2 alone in that window, and each bad
# copy must fail with its own reason. The copies are 90 MB each, so each is
# deleted once it has been judged.
MASKS_SELFTEST_GDS ?= $(BUILD)/ucu_spare/6_final.gds
MASKS_SELFTEST_DEF ?= $(BUILD)/ucu_spare/6_final.def
MASKS_SELFTEST_DIR ?= build/checks/masks_selftest
MASKS_SELFTEST_WINDOW ?= 10 5

# masks_edit IN,OUT,STATEMENTS: a copy of IN with STATEMENTS run on layout and top
masks_edit = $(MASKS_PYTHON) -c 'import sys; sys.path.insert(0, "checks"); import klayout.db as db; \
  from drc_windows import die_of, grid_of; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
  $(3); layout.write(sys.argv[2])' $(1) $(2)

masks_column := $(word 1,$(MASKS_SELFTEST_WINDOW))
masks_row := $(word 2,$(MASKS_SELFTEST_WINDOW))
masks_add_m2 = die = die_of("$(MASKS_SELFTEST_DEF)"); grid = grid_of(die); \
  x = die[0] + ($(masks_column) + 0.5) * (die[2] - die[0]) / grid[0]; y = die[1] + ($(masks_row) + 0.5) * (die[3] - die[1]) / grid[1]; \
  top.shapes(layout.layer(20, 0)).insert(db.DBox(x - 1, y - 0.036, x + 1, y + 0.036))
masks_add_active = top.shapes(layout.layer(11, 0)).insert(db.DBox(100, 50, 100.5, 50.5))
masks_add_unknown = top.shapes(layout.layer(63, 0)).insert(db.DBox(100, 50, 100.5, 50.5))
masks_first_cell = next(item for item in top.each_inst() if not layout.cell(item.cell_index).name.startswith("VIA_"))
masks_move_instance = instance = $(masks_first_cell); print("moved", instance.property(1)); instance.transform(db.Trans(216, 0))
masks_add_gate = cell = layout.cell($(masks_first_cell).cell_index); print("edited", cell.name); \
  cell.shapes(layout.layer(7, 0)).insert(db.Box(0, 0, 200, 200))

# masks_expect_fail NAME,STATEMENTS,PATTERN: the copy must fail with PATTERN in its verdict line
define masks_expect_fail
	@$(call masks_edit,$(MASKS_SELFTEST_GDS),$(MASKS_SELFTEST_DIR)/$(1).gds,$(2))
	@if $(call mask_run,$(MASKS_SELFTEST_GDS),$(MASKS_SELFTEST_DIR)/$(1).gds,$(MASKS_SELFTEST_DEF),$(MASKS_SELFTEST_DIR)/$(1)); then \
	  tail -3 $(MASKS_SELFTEST_DIR)/$(1).log; echo "the mask list passed the copy with $(1)"; false; fi
	@tail -1 $(MASKS_SELFTEST_DIR)/$(1).log | grep -E '^MASKS FAIL: .*$(3)' || { \
	  tail -3 $(MASKS_SELFTEST_DIR)/$(1).log; echo "the mask list failed the copy with $(1) for another reason"; false; }
	@rm -f $(MASKS_SELFTEST_DIR)/$(1).gds
endef

mask-list-selftest:
	@for file in $(MASKS_SELFTEST_GDS) $(MASKS_SELFTEST_DEF); do \
	  test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	@mkdir -p $(MASKS_SELFTEST_DIR)

	@if ! $(call mask_run,$(MASKS_SELFTEST_GDS),$(MASKS_SELFTEST_GDS),$(MASKS_SELFTEST_DEF),$(MASKS_SELFTEST_DIR)/same); then \
	  tail -3 $(MASKS_SELFTEST_DIR)/same.log; echo "the mask list failed a GDS against itself"; false; fi
	@grep -qx 'No layer changed.' $(MASKS_SELFTEST_DIR)/same/masks.txt || { \
	  echo "the mask list found changes between a GDS and itself"; false; }
	@tail -1 $(MASKS_SELFTEST_DIR)/same.log

	@$(call masks_edit,$(MASKS_SELFTEST_GDS),$(MASKS_SELFTEST_DIR)/m2.gds,$(masks_add_m2))
	@if ! $(call mask_run,$(MASKS_SELFTEST_GDS),$(MASKS_SELFTEST_DIR)/m2.gds,$(MASKS_SELFTEST_DEF),$(MASKS_SELFTEST_DIR)/m2); then \
	  tail -3 $(MASKS_SELFTEST_DIR)/m2.log; echo "the mask list failed the copy with an M2 box"; false; fi
	@$(MASKS_PYTHON) -c 'import json, sys; result = json.load(open(sys.argv[1])); \
	  found = [(entry["name"], entry["windows"]) for entry in result["layers"]]; print("changed:", found); \
	  sys.exit(found != [("M2", [[$(masks_column), $(masks_row)]])])' $(MASKS_SELFTEST_DIR)/m2/masks.json || { \
	  echo "the mask list did not find M2 alone in window ($(masks_column), $(masks_row))"; false; }
	@tail -1 $(MASKS_SELFTEST_DIR)/m2.log
	@rm -f $(MASKS_SELFTEST_DIR)/m2.gds

	$(call masks_expect_fail,active,$(masks_add_active),Active \(11/0\) changed below M1)
	$(call masks_expect_fail,moved,$(masks_move_instance),1 instance moved)
	$(call masks_expect_fail,gate,$(masks_add_gate),cell [^ ]+ differs on GATE)
	$(call masks_expect_fail,unknown,$(masks_add_unknown),unknown layer 63/0)

	@if $(call mask_run,$(MASKS_SELFTEST_GDS),$(MASKS_SELFTEST_DIR)/absent.gds,$(MASKS_SELFTEST_DEF),$(MASKS_SELFTEST_DIR)/absent); then \
	  echo "the mask list passed a missing GDS"; false; fi
	@tail -1 $(MASKS_SELFTEST_DIR)/absent.log | grep -E '^MASKS FAIL: cannot compare: .*No such file' || { \
	  tail -3 $(MASKS_SELFTEST_DIR)/absent.log; echo "the mask list failed a missing GDS for another reason"; false; }
	@echo "the mask list passed the M2 copy and rejected every bad copy, as it must"
