# DRC coverage of release 1.4's metal-only ECO. Every window that a changed
# shape touches must be judged by a draw on release 1.4's GDS. A window whose
# shapes and whose neighbours' shapes are the same in both releases may rest
# on release 1.3's draws. This is a report of coverage; the rules are judged
# by the sign-off command. It reads the mask lists that mask-list writes.

ECO_PYTHON ?= $${PYTHON_EXE:-python3}
DRC_CHANGED ?= $(ECO_PYTHON) checks/drc_changed.py

# Pairs of release 1.3's level and release 1.4's, as OLD_LEVEL:NEW_LEVEL
ECO_DRC_PAIRS ?= ucu_spare:ucu_eco2 ucu_b_spare:ucu_b_eco2
ECO_MASKS_DIR ?= build/checks/masks
ECO_DRC_DIR ?= build/checks

# eco_drc_draws VARIABLE,LEVEL: sets the shell VARIABLE to the level's whole
# sign-off run and its seeds, as NAME=FOLDER in seed order
eco_drc_draws = $(1)="whole=build/signoff/$(2)"; \
  for folder in $$(ls -d build/drc/$(2)_seed* 2>/dev/null | sort -V); do $(1)="$$$(1) $${folder\#\#*_}=$$folder"; done

.PHONY: report-drc-eco report-drc-eco-selftest

report-drc-eco:
	@mkdir -p $(ECO_DRC_DIR)
	@status=0; for pair in $(ECO_DRC_PAIRS); do \
	  old=$${pair%%:*}; new=$${pair##*:}; \
	  $(call eco_drc_draws,old_draws,$${old}); $(call eco_drc_draws,new_draws,$${new}); \
	  echo "$$new against $$old:"; \
	  $(DRC_CHANGED) --masks $(ECO_MASKS_DIR)/$$new/masks.json --old $$old_draws --new $$new_draws \
	    --report $(ECO_DRC_DIR)/drc_eco_$$new.txt --json $(ECO_DRC_DIR)/drc_eco_$$new.json || status=1; \
	done; exit $$status

# Self-test on release 1.3's draws of one level, compared with themselves.
# Release 1.3's whole run stands in for release 1.4's draws and all of its
# draws for release 1.3's, so that windows can rest on release 1.3. The
# synthetic mask lists take their windows from the first report: a window
# judged on "release 1.4" beside a resting one, and a resting one, which is
# judged only on release 1.3 and must fail once it is changed.
ECO_DRC_SELFTEST_LEVEL ?= ucu_spare
ECO_DRC_SELFTEST_DIR ?= build/checks/drc_eco_selftest
eco_selftest_dir := $(ECO_DRC_SELFTEST_DIR)

# eco_drc_run MASKS,NAME: coverage with the self-test's draws into NAME.txt, NAME.json and NAME.log
eco_drc_run = { $(call eco_drc_draws,old_draws,$(ECO_DRC_SELFTEST_LEVEL)); \
  $(DRC_CHANGED) --masks $(1) --old $$old_draws --new whole=build/signoff/$(ECO_DRC_SELFTEST_LEVEL) \
  --report $(eco_selftest_dir)/$(2).txt --json $(eco_selftest_dir)/$(2).json > $(eco_selftest_dir)/$(2).log 2>&1; }

# eco_drc_python ARGUMENTS,STATEMENTS: runs STATEMENTS with json, sys, load(N)
# for the JSON file of argument N, and near(window, windows) for the 3 x 3 around a window
eco_drc_python = $(ECO_PYTHON) -c 'import json, sys; load = lambda index: json.load(open(sys.argv[index])); \
  near = lambda window, others: any(abs(window[0] - other[0]) <= 1 and abs(window[1] - other[1]) <= 1 for other in others); \
  $(2)' $(1)

# Synthetic mask lists, from the level's own mask list and the first report
eco_fake_head = masks = load(1); cover = load(2); \
  beside = next(window for window in cover["judged_new"] if near(window, cover["resting"]));
eco_fake_tail = print("changed windows:", windows); \
  masks["layers"] = [dict(name="M2", gds="20/0", routing=True, added_um2=0.1, removed_um2=0.0, polygons=len(windows), \
                          labels_added=0, labels_removed=0, windows=windows)]; \
  masks["windows"] = windows; json.dump(masks, open(sys.argv[3], "w"))
eco_fake_both = $(eco_fake_head) windows = [beside, cover["resting"][0]]; $(eco_fake_tail)
eco_fake_one = $(eco_fake_head) windows = [beside]; $(eco_fake_tail)
eco_fake_stale = masks = load(1); masks["new"]["sha256"] = "0" * 64; json.dump(masks, open(sys.argv[3], "w"))

# Expectations on the coverage JSON (and the mask list and log where named)
eco_expect_base = cover = load(1); \
  sys.exit(bool(cover["changed"]) or not cover["resting"] or any(window in cover["judged_new"] for window in cover["resting"]))
eco_expect_both = masks = load(1); cover = load(2); changed = masks["windows"]; \
  verdict = open(sys.argv[3]).read().splitlines()[-1]; \
  sys.exit(not (cover["changed_unjudged"] == [changed[1]] and changed[0] in cover["judged_new"] \
    and not any(near(window, changed) for window in cover["resting"]) \
    and verdict.startswith("DRC ECO FAIL: ") and "(%d, %d)" % tuple(changed[1]) in verdict))
eco_expect_one = masks = load(1); cover = load(2); base = load(3); changed = masks["windows"]; \
  sys.exit(not (cover["changed_unjudged"] == [] and changed[0] in cover["judged_new"] \
    and not any(near(window, changed) for window in cover["resting"]) and len(cover["resting"]) < len(base["resting"])))

eco_fake = $(call eco_drc_python,$(eco_selftest_dir)/same/masks.json $(eco_selftest_dir)/base.json $(eco_selftest_dir)/$(1).masks.json,$(2))

report-drc-eco-selftest:
	@mkdir -p $(eco_selftest_dir)
	@if ! $(call mask_run,$(BUILD)/$(ECO_DRC_SELFTEST_LEVEL)/6_final.gds,$(BUILD)/$(ECO_DRC_SELFTEST_LEVEL)/6_final.gds,$(BUILD)/$(ECO_DRC_SELFTEST_LEVEL)/6_final.def,$(eco_selftest_dir)/same); then \
	  tail -3 $(eco_selftest_dir)/same.log; echo "the mask list failed a GDS against itself"; false; fi

	@if ! $(call eco_drc_run,$(eco_selftest_dir)/same/masks.json,base); then \
	  tail -3 $(eco_selftest_dir)/base.log; echo "the coverage report failed release 1.3 against itself"; false; fi
	@$(call eco_drc_python,$(eco_selftest_dir)/base.json,$(eco_expect_base)) || { \
	  echo "the coverage report of release 1.3 against itself has changed windows, or none resting on release 1.3"; false; }
	@tail -1 $(eco_selftest_dir)/base.log

	@$(call eco_fake,both,$(eco_fake_both))
	@if $(call eco_drc_run,$(eco_selftest_dir)/both.masks.json,both); then \
	  echo "the coverage report passed a changed window that release 1.4's draws did not judge"; false; fi
	@$(call eco_drc_python,$(eco_selftest_dir)/both.masks.json $(eco_selftest_dir)/both.json $(eco_selftest_dir)/both.log,$(eco_expect_both)) || { \
	  tail -1 $(eco_selftest_dir)/both.log; echo "the coverage report failed, but not for the changed window that only release 1.3 judged"; false; }
	@tail -1 $(eco_selftest_dir)/both.log

	@$(call eco_fake,one,$(eco_fake_one))
	@if ! $(call eco_drc_run,$(eco_selftest_dir)/one.masks.json,one); then \
	  tail -3 $(eco_selftest_dir)/one.log; echo "the coverage report failed a changed window judged on release 1.4"; false; fi
	@$(call eco_drc_python,$(eco_selftest_dir)/one.masks.json $(eco_selftest_dir)/one.json $(eco_selftest_dir)/base.json,$(eco_expect_one)) || { \
	  echo "the coverage report let windows beside the changed one rest on release 1.3"; false; }
	@tail -1 $(eco_selftest_dir)/one.log

	@$(call eco_fake,stale,$(eco_fake_stale))
	@if $(call eco_drc_run,$(eco_selftest_dir)/stale.masks.json,stale); then \
	  echo "the coverage report passed draws of another GDS than the mask list's"; false; fi
	@tail -1 $(eco_selftest_dir)/stale.log | grep -E "^DRC ECO FAIL: .*judged another GDS than the mask list compared" || { \
	  tail -1 $(eco_selftest_dir)/stale.log; echo "the coverage report failed stale draws for another reason"; false; }

	@echo "the coverage report passed release 1.3 against itself and a judged change, and failed an unjudged change and stale draws, as it must"
