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
# the macros' outlines, which tell the wired windows (half or more of the area outside the macros)
DRC_MACRO_LEFS ?= $(foreach macro,$(MACRO_MASTERS),$(FLOW_PLATFORM)/lef/$(macro).lef)
# --cut-only JSON files of screened seeds; when given, drc-windows also picks seeds for the wired windows never checked
DRC_SCREENS ?=
# other writes of DRC_GDS (a clean build's GDS of the same database differs in its dates alone), whose runs and
# screens count once the script has compared the two record by record
DRC_SAME_LAYOUT ?=
# windows that must be checked on DRC_GDS (cNrM, or files listing them), such as those whose wiring an ECO changed.
# One never checked fails the target, and DRC_SCREENS are chosen for them too
DRC_REQUIRE ?=
# set to count runs whose report names no GDS (given an absolute -D build=) by the content of their windows
DRC_MATCH_CONTENT ?=

drc_windows = $(PYTHON) scripts/drc_windows.py --gds $(DRC_GDS) --top $(DRC_TOP)

.PHONY: drc-windows drc-windows-selftest
drc-windows:
	@test -s $(DRC_GDS) || { echo "drc-windows: the GDS $(DRC_GDS) is missing; set DRC_GDS"; exit 2; }
	@test -n "$(strip $(DRC_RUNS))" || { echo "drc-windows: no runs; set DRC_RUNS"; exit 2; }
	mkdir -p $(DRC_WINDOWS_DIR)
	$(drc_windows) $(if $(wildcard $(DRC_DEF)),--def $(DRC_DEF) --lef $(DRC_MACRO_LEFS)) \
		$(if $(strip $(DRC_SCREENS)),--choose $(DRC_SCREENS)) $(foreach gds,$(DRC_SAME_LAYOUT),--same-layout $(gds)) \
		$(if $(strip $(DRC_MATCH_CONTENT)),--match-content) $(if $(strip $(DRC_REQUIRE)),--require $(DRC_REQUIRE)) --json $(DRC_WINDOWS_DIR)/coverage.json \
		-o $(DRC_WINDOWS_DIR)/coverage.txt $(DRC_RUNS)

# each bad input must stop the script with exit 2 and its message: a run with no drc results, an unreadable report,
# a drc check that could not run, a deck stopped on a window, a window that lies on no one cell of the grid, a
# marker off every window, and a folder with no seed; a good run of the whole die must count all of it, and a run
# that failed a rule must give exit 1 and name the rule. The macro share must follow a turned block, and a block
# with no size, a block off the die, a screen of another GDS or a counted run given as a screen must stop it too;
# of three screens, the two that cover the wired windows must be chosen, also where the greedy pick takes three.
# A run of the die counts on the die written again with other dates only when named by --same-layout, and a die
# with one shape on another layer must not pass as the same layout.
# A run whose report names no GDS must stop the script, and with --match-content it must count on a die whose
# shapes its windows hold, a pin shape drawn on its metal included, and stop it on a die that differs.
# A required window that no run checked must give exit 1 and be named, a required name off the grid must stop the
# script, a list of required windows that a run checked must pass, and seeds must be chosen for a required window
# under a macro.
# The fixtures are made here, on a 20 x 20 um die of 2 x 2 windows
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
def gds(path, boxes, number=20):
    layout = db.Layout(); layout.dbu = 0.00025
    cell, layer = layout.create_cell("$(DRC_TOP)"), layout.layer(number, 0)
    for box in boxes:
        cell.shapes(layer).insert(db.DBox(*box))
    layout.write(str(path))
gds(here / "die.gds", [(0, 0, 20, 20)])
sha = hashlib.sha256((here / "die.gds").read_bytes()).hexdigest()
gds(here / "relayered.gds", [(0, 0, 20, 20)], 21)
stream, at = bytearray((here / "die.gds").read_bytes()), 0
while at + 4 <= len(stream) and int.from_bytes(stream[at:at + 2], "big") >= 4:
    size = int.from_bytes(stream[at:at + 2], "big")
    if stream[at + 2] in (0x01, 0x05):
        stream[at + 4:at + size] = b"".join(value.to_bytes(2, "big") for value in (2001, 2, 3, 4, 5, 6) * 2)
    at += size
(here / "redated.gds").write_bytes(stream)
items = [{"name": "deck", "status": "pass", "text": "ran 258 rules"}]
good = {"top": "$(DRC_TOP)", "inputs": {"die.gds": sha}, "checks": {"drc": {"status": "pass", "seconds": 1, "items": items, "notes": []}}}
broken = {"top": "$(DRC_TOP)", "inputs": {"die.gds": sha}, "checks": {"drc": {"status": "error", "seconds": 1, "notes": [],
          "items": [{"name": "run", "status": "error", "text": "deck.drc stopped early: Killed"}]}}}
failed = {"top": "$(DRC_TOP)", "inputs": {"die.gds": sha}, "checks": {"drc": {"status": "fail", "seconds": 1, "notes": [],
          "items": items + [{"name": "rule/M2.W.1", "status": "fail", "text": "1 of 'M2.W.1' at (1.05, 1.05) in $(DRC_TOP)"}]}}}
for name, report in (("nodrc", good), ("error", broken), ("stopped", good), ("astray", good), ("offside", good), ("seed-7", good), ("seed-8", failed)):
    (here / name / "drc").mkdir(parents=True)
    (here / name / "report.json").write_text(json.dumps(report))
# seed 9 checks c1r0 and c0r1 only
partial = {"top": "$(DRC_TOP)", "inputs": {"die.gds": sha}, "checks": {"drc": {"status": "pass", "seconds": 1, "items": items,
           "notes": ["the deck ran on 2 of the die's 4 windows; --seed draws others"]}}}
(here / "seed-9" / "drc").mkdir(parents=True)
(here / "seed-9" / "report.json").write_text(json.dumps(partial))
(here / "seed-9" / "drc" / "violations.txt").write_text("M1.S.2 11.0 1.0 11.1 1.1\n")
for number, (x, y) in enumerate(((11, 1), (1, 11))):
    gds(here / "seed-9" / "drc" / f"window{number}.gds", [(x, y, x + 1, y + 1)])
    (here / "seed-9" / "drc" / f"window{number}.log").write_text("DECK FINISHED\n")
    (here / "seed-9" / "drc" / f"window{number}.lyrdb").write_text("<report-database><top-cell>$(DRC_TOP)</top-cell><items/></report-database>")
(here / "required.txt").write_text("# the two windows of seed 9\nc1r0\nc0r1\n")

# a run given its build by an absolute path, whose report names no GDS; die2 holds its windows' shapes, a pin shape on
# 20/251 that the cut draws on 20/0, and an outline on 235/0 that the cut leaves out
unnamed = {"top": "$(DRC_TOP)", "checks": good["checks"]}
(here / "unnamed" / "drc").mkdir(parents=True)
(here / "unnamed" / "report.json").write_text(json.dumps(unnamed))
(here / "unnamed" / "drc" / "violations.txt").write_text("M1.S.2 11.0 11.0 11.1 11.1\n")
corners = [(1, 1), (11, 1), (1, 11), (11, 11)]
for number, (x, y) in enumerate(corners):
    gds(here / "unnamed" / "drc" / f"window{number}.gds", [(x, y, x + 1, y + 1)] + [(15, 15, 15.5, 15.5)] * (number == 3))
    (here / "unnamed" / "drc" / f"window{number}.log").write_text("DECK FINISHED\n")
    (here / "unnamed" / "drc" / f"window{number}.lyrdb").write_text("<report-database><top-cell>$(DRC_TOP)</top-cell><items/></report-database>")
layout = db.Layout(); layout.dbu = 0.00025
cell = layout.create_cell("$(DRC_TOP)")
for x, y in corners:
    cell.shapes(layout.layer(20, 0)).insert(db.DBox(x, y, x + 1, y + 1))
cell.shapes(layout.layer(20, 251)).insert(db.DBox(15, 15, 15.5, 15.5))
cell.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 20, 20))
layout.write(str(here / "die2.gds"))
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

# a 10 x 15 um block on the lower left and a 2 x 8 um one turned on its side in the lower right: c0r0 is all macro,
# c0r1 half, c1r0 16%
block = "MACRO {0}\n  CLASS BLOCK ;\n{1}  SYMMETRY X Y R90 ;\nEND {0}\n"
(here / "blocks.lef").write_text(block.format("fakeblock", "  SIZE 10.000 BY 15.000 ;\n") + block.format("fakestrip", "  SIZE 2.000 BY 8.000 ;\n"))
(here / "nosize.lef").write_text(block.format("fakeblock", "") + block.format("fakestrip", "  SIZE 2.000 BY 8.000 ;\n"))
def def_file(path, strip):
    path.write_text("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 20000 ) ;\nCOMPONENTS 3 ;\n"
                    "    - u_block fakeblock + FIXED ( 0 0 ) FN ;\n    - u_strip fakestrip\n      + FIXED ( " + strip + " ) E ;\n"
                    "    - u_inv INVx1_ASAP7_75t_R + PLACED ( 12000 12000 ) N ;\nEND COMPONENTS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")
def_file(here / "die.def", "10000 0")
def_file(here / "offdie.def", "15000 0")
def screen(path, sha, runs):
    path.write_text(json.dumps({"grid": {"gds_sha256": sha}, "runs": runs}))
cut = lambda seed, windows: {"seed": seed, "counted": False, "windows": windows}
screen(here / "screens.json", sha, [cut(11, ["c0r0", "c1r1"]), cut(12, ["c0r1", "c1r1"]), cut(13, ["c0r0", "c1r0"])])
screen(here / "othergds.json", "0" * 64, [cut(11, ["c0r0", "c1r1"])])
screen(here / "counted.json", sha, [{"seed": 7, "counted": True, "windows": ["c0r0"]}])

# with the strip alone every window is wired; the greedy pick would take seed 11 first and need three
def_file(here / "strip.def", "10000 0")
(here / "strip.def").write_text((here / "strip.def").read_text().replace("    - u_block fakeblock + FIXED ( 0 0 ) FN ;\n", ""))
screen(here / "cover.json", sha, [cut(11, ["c0r1", "c1r0"]), cut(12, ["c0r0", "c0r1"]), cut(13, ["c1r0", "c1r1"])])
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
	@$(call drc_expect_failure,2,a run of another layout,$(drc_selftest:die.gds=redated.gds) $(DRC_SELFTEST_DIR)/seed-7)
	@$(call drc_expect_failure,2,not the same layout,$(drc_selftest:die.gds=relayered.gds) --same-layout $(DRC_SELFTEST_DIR)/die.gds $(DRC_SELFTEST_DIR)/seed-7)
	$(drc_selftest:die.gds=redated.gds) --same-layout $(DRC_SELFTEST_DIR)/die.gds $(DRC_SELFTEST_DIR)/seed-7 > $(DRC_SELFTEST_DIR)/redated.txt
	grep -q "covered: 4 of 4 windows; never checked: 0" $(DRC_SELFTEST_DIR)/redated.txt
	@$(call drc_expect_failure,1,MISS seed 8: rule/M2.W.1,$(drc_selftest) $(DRC_SELFTEST_DIR)/seed-7 $(DRC_SELFTEST_DIR)/seed-8)
	@$(call drc_expect_failure,2,has no SIZE,$(drc_selftest) $(DRC_SELFTEST_DIR)/seed-7 --def $(DRC_SELFTEST_DIR)/die.def --lef $(DRC_SELFTEST_DIR)/nosize.lef)
	@$(call drc_expect_failure,2,reaches outside the die,$(drc_selftest) $(DRC_SELFTEST_DIR)/seed-7 --def $(DRC_SELFTEST_DIR)/offdie.def --lef $(DRC_SELFTEST_DIR)/blocks.lef)
	@$(call drc_expect_failure,2,a screen of another GDS,$(drc_selftest) --def $(DRC_SELFTEST_DIR)/die.def --lef $(DRC_SELFTEST_DIR)/blocks.lef --choose $(DRC_SELFTEST_DIR)/othergds.json)
	@$(call drc_expect_failure,2,a counted run,$(drc_selftest) --def $(DRC_SELFTEST_DIR)/die.def --lef $(DRC_SELFTEST_DIR)/blocks.lef --choose $(DRC_SELFTEST_DIR)/counted.json)
	@$(call drc_expect_failure,2,needs --def and --lef,$(drc_selftest) --choose $(DRC_SELFTEST_DIR)/screens.json)
	$(drc_selftest) --def $(DRC_SELFTEST_DIR)/die.def --lef $(DRC_SELFTEST_DIR)/blocks.lef --json $(DRC_SELFTEST_DIR)/share.json \
		--choose $(DRC_SELFTEST_DIR)/screens.json > $(DRC_SELFTEST_DIR)/choose.txt
	$(PYTHON) -c "import json, sys; share = json.load(open(sys.argv[1]))['macro_share']; \
		sys.exit(share != {'c0r0': 1.0, 'c0r1': 0.5, 'c1r0': 0.16, 'c1r1': 0.0} and f'macro share {share}')" $(DRC_SELFTEST_DIR)/share.json
	grep -q "wired windows (half or more of the area outside the macros): 3 of 4; never checked: 3: c0r1 c1r0 c1r1" $(DRC_SELFTEST_DIR)/choose.txt
	grep -q "choose: seeds 12 13; in no screen: none" $(DRC_SELFTEST_DIR)/choose.txt
	$(drc_selftest) --def $(DRC_SELFTEST_DIR)/strip.def --lef $(DRC_SELFTEST_DIR)/blocks.lef \
		--choose $(DRC_SELFTEST_DIR)/cover.json > $(DRC_SELFTEST_DIR)/cover.txt
	grep -q "choose: seeds 12 13; in no screen: none" $(DRC_SELFTEST_DIR)/cover.txt
	@$(call drc_expect_failure,2,c2r0 is no window,$(drc_selftest) $(DRC_SELFTEST_DIR)/seed-9 --require c0r1 c2r0)
	@$(call drc_expect_failure,1,MISS required window c0r0: never checked,$(drc_selftest) $(DRC_SELFTEST_DIR)/seed-9 --require c0r1 c0r0)
	$(drc_selftest) $(DRC_SELFTEST_DIR)/seed-9 --require $(DRC_SELFTEST_DIR)/required.txt > $(DRC_SELFTEST_DIR)/required.out
	grep -q "required windows: 2; checked: 2; never checked: 0: none" $(DRC_SELFTEST_DIR)/required.out
	@$(call drc_expect_failure,1,MISS required window c0r0: never checked,$(drc_selftest) $(DRC_SELFTEST_DIR)/seed-9 \
		--def $(DRC_SELFTEST_DIR)/die.def --lef $(DRC_SELFTEST_DIR)/blocks.lef --choose $(DRC_SELFTEST_DIR)/cover.json --require c0r0)
	grep -q "choose: seeds 12 13; in no screen: none" $(DRC_SELFTEST_DIR)/out.txt
	grep -q "choose for the required windows alone: seeds 12; in no screen: none" $(DRC_SELFTEST_DIR)/out.txt
	@$(call drc_expect_failure,2,no GDS at all,$(drc_selftest:die.gds=die2.gds) $(DRC_SELFTEST_DIR)/unnamed@5)
	@$(call drc_expect_failure,2,match-content needs --def and --lef,$(drc_selftest:die.gds=die2.gds) --match-content $(DRC_SELFTEST_DIR)/unnamed@5)
	@$(call drc_expect_failure,2,window1.gds does not match the GDS in c1r0,$(drc_selftest) $(DRC_SELFTEST_DIR)/unnamed@5 \
		--match-content --def $(DRC_SELFTEST_DIR)/die.def --lef $(DRC_SELFTEST_DIR)/blocks.lef)
	@$(call drc_expect_failure,2,a run of another layout,$(drc_selftest:die.gds=die2.gds) $(DRC_SELFTEST_DIR)/seed-7 \
		--match-content --def $(DRC_SELFTEST_DIR)/die.def --lef $(DRC_SELFTEST_DIR)/blocks.lef)
	$(drc_selftest:die.gds=die2.gds) $(DRC_SELFTEST_DIR)/unnamed@5 --match-content --def $(DRC_SELFTEST_DIR)/die.def \
		--lef $(DRC_SELFTEST_DIR)/blocks.lef > $(DRC_SELFTEST_DIR)/matched.txt
	grep -q "covered: 4 of 4 windows; never checked: 0" $(DRC_SELFTEST_DIR)/matched.txt
	grep -q "its windows match the GDS; layers left out of the cut: 20/251 235/0" $(DRC_SELFTEST_DIR)/matched.txt
	@echo "drc-windows-selftest: every bad input stopped the script, a good run of the whole die counted 4 of 4, a failed rule was named, a run counted on the die written again with other dates and on no other layout, the macro share followed a turned block, the fewest screens were chosen, a required window never checked was a miss and seeds were chosen for it, and a run whose report names no GDS counted only where its windows matched the GDS"
