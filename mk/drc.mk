# coverage of the sampled DRC deck: sign-off runs the deck on a draw of the die's 10 um windows only (a fifth of them;
# --seed draws others), so the windows that the drc runs of one GDS checked are counted here
# make drc-windows DRC_RUNS="FOLDER@SEED ..." reads the sign-off output folders of such runs, in the order they ran (a
# folder named seed-N needs no @SEED), and writes the coverage table; it exits 1 when a run failed a rule and 2 on a
# folder that can't be counted
DRC_TOP ?= kasai_msg
DRC_GDS ?= $(BUILD)/flow/recovered/$(DRC_TOP).gds
DRC_DEF ?= $(BUILD)/flow/recovered/$(DRC_TOP).def
DRC_SEEDS_DIR ?= $(BUILD)/drc
# the sign-off's own run (seed 0), then the runs of further seeds, each with --out $(DRC_SEEDS_DIR)/seed-N
DRC_RUNS ?= $(SIGNOFF_OUT)@0 $(shell ls -d $(DRC_SEEDS_DIR)/seed-[0-9]* 2>/dev/null | sort -t- -k2 -n)
DRC_WINDOWS_DIR ?= $(BUILD)/drc-windows

drc_windows = $(PYTHON) scripts/drc_windows.py --gds $(DRC_GDS) --top $(DRC_TOP)

.PHONY: drc-windows drc-windows-selftest
drc-windows:
	@test -s $(DRC_GDS) || { echo "drc-windows: the GDS $(DRC_GDS) is missing; set DRC_GDS"; exit 2; }
	@test -n "$(strip $(DRC_RUNS))" || { echo "drc-windows: no runs; set DRC_RUNS"; exit 2; }
	mkdir -p $(DRC_WINDOWS_DIR)
	$(drc_windows) $(if $(wildcard $(DRC_DEF)),--def $(DRC_DEF)) --json $(DRC_WINDOWS_DIR)/coverage.json \
		-o $(DRC_WINDOWS_DIR)/coverage.txt $(DRC_RUNS)

# each bad input must stop the script with exit 2 and its message: a run with no drc results, an unreadable report,
# a drc check that could not run, a deck stopped on a window, a window that lies on no one cell of the grid, a
# marker off every window, and a folder with no seed; a good run of the whole die must count all of it, and a run
# that failed a rule must give exit 1 and name the rule. The fixtures are made here, on a
# 20 x 20 um die of 2 x 2 windows
DRC_SELFTEST_DIR = $(DRC_WINDOWS_DIR)/selftest
drc_expect_failure = { $(3); } > $(DRC_SELFTEST_DIR)/out.txt 2>&1; status=$$?; \
	if test $$status -eq $(1) && grep -q "$(2)" $(DRC_SELFTEST_DIR)/out.txt; then echo "fails as it must: $(2)"; \
	else cat $(DRC_SELFTEST_DIR)/out.txt; echo "expected exit $(1) with '$(2)', got $$status"; exit 1; fi
drc_selftest = $(PYTHON) scripts/drc_windows.py --gds $(DRC_SELFTEST_DIR)/die.gds --top $(DRC_TOP)
# the die, and a window file with one shape in the lower left window and one in the upper right
define DRC_SELFTEST_FIXTURES
import hashlib, json, pathlib, sys
import klayout.db as db
here = pathlib.Path(sys.argv[1])
def gds(path, boxes):
    layout = db.Layout(); layout.dbu = 0.00025
    cell, layer = layout.create_cell("$(DRC_TOP)"), layout.layer(20, 0)
    for box in boxes:
        cell.shapes(layer).insert(db.DBox(*box))
    layout.write(str(path))
gds(here / "die.gds", [(0, 0, 20, 20)])
sha = hashlib.sha256((here / "die.gds").read_bytes()).hexdigest()
items = [{"name": "deck", "status": "pass", "text": "ran 258 rules"}]
good = {"top": "$(DRC_TOP)", "inputs": {"die.gds": sha}, "checks": {"drc": {"status": "pass", "seconds": 1, "items": items, "notes": []}}}
broken = {"top": "$(DRC_TOP)", "inputs": {"die.gds": sha}, "checks": {"drc": {"status": "error", "seconds": 1, "notes": [],
          "items": [{"name": "run", "status": "error", "text": "deck.drc stopped early: Killed"}]}}}
failed = {"top": "$(DRC_TOP)", "inputs": {"die.gds": sha}, "checks": {"drc": {"status": "fail", "seconds": 1, "notes": [],
          "items": items + [{"name": "rule/M2.W.1", "status": "fail", "text": "1 of 'M2.W.1' at (1.05, 1.05) in $(DRC_TOP)"}]}}}
for name, report in (("nodrc", good), ("error", broken), ("stopped", good), ("astray", good), ("offside", good), ("seed-7", good), ("seed-8", failed)):
    (here / name / "drc").mkdir(parents=True)
    (here / name / "report.json").write_text(json.dumps(report))
for name in ("error", "stopped", "astray", "offside", "seed-7", "seed-8"):
    (here / name / "drc" / "violations.txt").write_text("M1.S.2 1.0 1.0 1.1 1.1\n" + "M2.W.1 25.0 25.0 25.1 25.1\n" * (name == "offside"))
    for number in range(4):
        gds(here / name / "drc" / f"window{number}.gds", [(1 + 10 * (number % 2), 1 + 10 * (number // 2), 2 + 10 * (number % 2), 2 + 10 * (number // 2))])
        (here / name / "drc" / f"window{number}.log").write_text("DECK FINISHED\n" * (name != "stopped" or number != 2))
        (here / name / "drc" / f"window{number}.lyrdb").write_text("<report-database><top-cell>$(DRC_TOP)</top-cell><items/></report-database>")
gds(here / "astray" / "drc" / "window3.gds", [(1, 1, 2, 2), (18, 18, 19, 19)])
(here / "unreadable").mkdir()
(here / "empty").mkdir()
(here / "unreadable" / "report.json").write_text('{"checks": {"drc": ')
endef
export DRC_SELFTEST_FIXTURES

drc-windows-selftest:
	rm -rf $(DRC_SELFTEST_DIR) && mkdir -p $(DRC_SELFTEST_DIR)
	$(PYTHON) -c "$$DRC_SELFTEST_FIXTURES" $(DRC_SELFTEST_DIR)
	@$(call drc_expect_failure,2,no drc results,$(drc_selftest) $(DRC_SELFTEST_DIR)/nodrc@1)
	@$(call drc_expect_failure,2,unreadable report,$(drc_selftest) $(DRC_SELFTEST_DIR)/unreadable@1)
	@$(call drc_expect_failure,2,unreadable report,$(drc_selftest) $(DRC_SELFTEST_DIR)/empty@1)
	@$(call drc_expect_failure,2,the drc check could not run,$(drc_selftest) $(DRC_SELFTEST_DIR)/error@1)
	@$(call drc_expect_failure,2,the deck did not finish on window2.gds,$(drc_selftest) $(DRC_SELFTEST_DIR)/stopped@1)
	@$(call drc_expect_failure,2,cannot place the window,$(drc_selftest) $(DRC_SELFTEST_DIR)/astray@1)
	@$(call drc_expect_failure,2,touch none of the windows placed,$(drc_selftest) $(DRC_SELFTEST_DIR)/offside@1)
	@$(call drc_expect_failure,2,no seed in its name,$(drc_selftest) $(DRC_SELFTEST_DIR)/astray)
	$(drc_selftest) $(DRC_SELFTEST_DIR)/seed-7 > $(DRC_SELFTEST_DIR)/good.txt
	grep -q "covered: 4 of 4 windows; never checked: 0" $(DRC_SELFTEST_DIR)/good.txt
	@$(call drc_expect_failure,1,MISS seed 8: rule/M2.W.1,$(drc_selftest) $(DRC_SELFTEST_DIR)/seed-7 $(DRC_SELFTEST_DIR)/seed-8)
	@echo "drc-windows-selftest: every bad input stopped the script, a good run of the whole die counted 4 of 4, and a failed rule was named"
