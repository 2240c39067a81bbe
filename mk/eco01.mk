# ECO 01, metal only, on a recovered database with spare cells: the change of eco/eco01 on band A's spares, the
# changed nets routed around every other net's wiring, and the sign-off of its own configuration. Release 1.3
# (VARIANT=spares) is the layout that it was written on; release 2.0 (VARIANT=compact) replays it with its own start,
# [frozen] table and clock means
ifeq ($(VARIANT),compact)
ECO01_START ?= build/compact/flow/recovered
ECO01_DATABASE := eco01_compact
ECO01_START_RECORD := eco/eco01/start_compact.sha256
ECO01_SUFFIX := -eco01-compact
# release 2.0's own means at its port registers, from its clock report on the recovered database of the work tree's
# build, which the replay must keep within 10 ps
ECO01_CLOCK_MEANS := $(COMPACT_CLOCK_MEANS)
ECO01_FROZEN_ARGS := --start-name "release 2.0" --released
else
ECO01_START ?= build/spares/flow/recovered
ECO01_DATABASE := eco01
ECO01_START_RECORD := eco/eco01/start.sha256
ECO01_SUFFIX := -eco01
ECO01_CLOCK_MEANS := $(CLOCK_REFERENCE_MEANS)
endif
ECO01_FROZEN := signoff/database_$(ECO01_DATABASE).toml
ECO01_FLOW = $(abspath $(ECO01_DIR)/flow)
ECO01_RESULTS = $(ECO01_FLOW)/results/asap7/$(BACKEND_TOP)/eco01
ECO01_REPORTS = $(ECO01_FLOW)/reports/asap7/$(BACKEND_TOP)/eco01
ECO01_LOGS = $(ECO01_FLOW)/logs/asap7/$(BACKEND_TOP)/eco01
ECO01_LAYOUT = $(ECO01_FLOW)/$(ECO01_DATABASE)
ECO01_MAKE = $(BACKEND_MAKE) WORK_HOME=$(ECO01_FLOW) FLOW_VARIANT=eco01
ECO01_SIGNOFF = $(ECO01_DIR)/signoff/$(BACKEND_TOP)$(ECO01_SUFFIX)
ECO01_SIGNOFF_VARIANT = -D goals=$(BUILD_SUFFIX) -D suffix=$(ECO01_SUFFIX) -D build=$(ECO01_DIR) -D design=$(ECO01_DESIGN) \
	-D core_period_ps=$(CORE_PERIOD_PS) -D database=$(ECO01_DATABASE)
ECO01_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO01_DESIGN)'))['files']))" 2>/dev/null)

# spares left out of the choice, each for a reason of its own
# release 1.3, spare.A_04.ao21_0: its A2 and B pins could not both be reached among the held M2 wires; every route
# left an end-of-line spacing violation on M2 between the two nets on them (two attempts, run record ECO 01)
ifeq ($(VARIANT),compact)
ECO01_AVOID ?=
else
ECO01_AVOID ?= spare.A_04.ao21_0
endif

eco01_command = ECO_AVOID="$(ECO01_AVOID)" ECO_START_DEF=$(abspath $(ECO01_START))/$(BACKEND_TOP).def \
	ECO_START_SPEF=$(abspath $(ECO01_START))/$(BACKEND_TOP).spef ECO_SDC=$(abspath constraints/func.sdc) ECO_PATCHED_DEF=$(ECO01_RESULTS)/patched.def \
	ECO_ROUTED_DEF=$(ECO01_RESULTS)/routed.def ECO_NETS=$(ECO01_RESULTS)/nets.txt ECO_REPORT=$(ECO01_REPORTS)/spares_used.txt \
	ECO_DRC_REPORT=$(ECO01_REPORTS)/route_drc.rpt ECO_FINAL_DEF=$(ECO01_RESULTS)/spliced.def ECO_RELEASED=$(ECO01_RESULTS)/released.txt \
	$(ECO01_MAKE) run RUN_SCRIPT=$(abspath flow/eco01_$(1).tcl) RUN_LOG_NAME_STEM=eco01_$(1) > $(ECO01_REPORTS)/$(1).log 2>&1
eco01_session = $(eco01_command) || { tail -20 $(ECO01_REPORTS)/$(1).log; exit 1; }

# a route that leaves a changed net against held wiring runs again with those held nets routed too, and one that
# leaves two changed nets against each other or a changed net against a pin with the held signal wires within a
# micron of it routed too, at most three times; each round's nets are added to the ECO's list, and so to its
# [frozen] exceptions
ECO01_ROUTE_ROUNDS := 4

.PHONY: eco01 eco01-start eco01-start-record eco01-layout eco01-synth eco01-wiring eco01-frozen-table eco01-scripts eco01-signoff \
	eco01-wiring-selftest eco01-release-selftest

# the start is the release's recovered DEF and GDS, as recorded
eco01-start:
	cd $(ECO01_START) && sha256sum --strict -c $(CURDIR)/$(ECO01_START_RECORD)

# the record itself, written once from the release build of a work tree and committed
eco01-start-record:
	cd $(ECO01_START) && sha256sum $(BACKEND_TOP).def $(BACKEND_TOP).gds > $(CURDIR)/$(ECO01_START_RECORD)

# patch, route of the changed nets, splice, and the written layout with its GDS and extraction
eco01-layout: eco01-start
	case "$(VARIANT)" in spares|compact) ;; *) echo "eco01: run it with VARIANT=spares or VARIANT=compact"; exit 1;; esac
	rm -rf $(ECO01_FLOW) && mkdir -p $(ECO01_RESULTS) $(ECO01_REPORTS) $(ECO01_LOGS) $(ECO01_LAYOUT)
	$(call eco01_session,patch)
	cat $(ECO01_REPORTS)/spares_used.txt
	: > $(ECO01_RESULTS)/released.txt
	for round in $$(seq $(ECO01_ROUTE_ROUNDS)); do \
		if $(call eco01_command,route); then break; fi; \
		cp $(ECO01_REPORTS)/route.log $(ECO01_REPORTS)/route_$$round.log; \
		cp $(ECO01_REPORTS)/route_drc.rpt $(ECO01_REPORTS)/route_drc_$$round.rpt; \
		test $$round -lt $(ECO01_ROUTE_ROUNDS) || { tail -20 $(ECO01_REPORTS)/route.log; exit 1; }; \
		$(PYTHON) scripts/eco_release.py --drc $(ECO01_REPORTS)/route_drc.rpt --nets $(ECO01_RESULTS)/nets.txt \
			--def $(ECO01_RESULTS)/routed.def > $(ECO01_RESULTS)/released_$$round.txt || exit 1; \
		cat $(ECO01_RESULTS)/released_$$round.txt >> $(ECO01_RESULTS)/released.txt; \
		cat $(ECO01_RESULTS)/released_$$round.txt >> $(ECO01_RESULTS)/nets.txt; \
	done
	test -s $(ECO01_RESULTS)/released.txt && echo "held nets routed again: $$(tr '\n' ' ' < $(ECO01_RESULTS)/released.txt)" || true
	$(PYTHON) scripts/eco_splice.py --patched $(ECO01_RESULTS)/patched.def --routed $(ECO01_RESULTS)/routed.def \
		--nets $(ECO01_RESULTS)/nets.txt --released $(ECO01_RESULTS)/released.txt --out $(ECO01_RESULTS)/spliced.def
	$(call eco01_session,final)
	$(ECO01_MAKE) do-gds > $(ECO01_REPORTS)/gds.log 2>&1 || { tail -20 $(ECO01_REPORTS)/gds.log; exit 1; }
	# the merge dates the library and its cells; zero dates let a rebuild give the same bytes
	for suffix in odb v gds def; do cp $(ECO01_RESULTS)/6_final.$$suffix $(ECO01_LAYOUT)/$(BACKEND_TOP).$$suffix || exit 1; done
	$(PYTHON) scripts/gds_dates.py $(ECO01_LAYOUT)/$(BACKEND_TOP).gds
	$(call extract,$(ECO01_LAYOUT)/$(BACKEND_TOP).def,$(ECO01_LAYOUT)/$(BACKEND_TOP).spef)
	$(PYTHON) scripts/eco_wiring.py --start $(ECO01_START)/$(BACKEND_TOP).def --final $(ECO01_LAYOUT)/$(BACKEND_TOP).def \
		--nets $(ECO01_RESULTS)/nets.txt --prune-released $(ECO01_RESULTS)/released.txt
	$(MAKE) --no-print-directory eco01-wiring

# every net outside the change keeps its wiring, and cells, pins and the supply grid stay as they were
eco01-wiring:
	$(PYTHON) scripts/eco_wiring.py --start $(ECO01_START)/$(BACKEND_TOP).def --final $(ECO01_LAYOUT)/$(BACKEND_TOP).def \
		--nets $(ECO01_RESULTS)/nets.txt --report $(ECO01_REPORTS)/wiring.txt
	$(PYTHON) scripts/eco_wiring.py --nets $(ECO01_RESULTS)/nets.txt --frozen-toml $(ECO01_FROZEN) \
		--start-path $(ECO01_START)/$(BACKEND_TOP).def $(ECO01_FROZEN_ARGS)

# the [frozen] table of the ECO's sign-off, with the changed nets as its exceptions
eco01-frozen-table:
	$(PYTHON) scripts/eco_wiring.py --nets $(ECO01_RESULTS)/nets.txt --frozen-toml $(ECO01_FROZEN) \
		--start-path $(ECO01_START)/$(BACKEND_TOP).def --write $(ECO01_FROZEN_ARGS)

eco01-wiring-selftest:
	$(PYTHON) tests/scripts/eco_wiring_selftest.py
	$(MAKE) --no-print-directory eco01-release-selftest

# held nets in a violation with a changed net are released, a clock keep-clear is left alone, the held signal wires
# near a changed net against fixed metal are released with the routed DEF (clock and supply wires stay), and fixed
# metal without it, a report with no such violation and an unparsed line stop the script
ECO01_RELEASE_CASES = tests/scripts/eco_release
eco01-release-selftest:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/eco_release.py --drc $(ECO01_RELEASE_CASES)/held.rpt --nets $(ECO01_RELEASE_CASES)/nets.txt \
		| tr '\n' ' ' | grep -qx '_0119_ scan_en_l0_3 '
	$(PYTHON) scripts/eco_release.py --drc $(ECO01_RELEASE_CASES)/fixed.rpt --nets $(ECO01_RELEASE_CASES)/nets.txt \
		--def $(ECO01_RELEASE_CASES)/routed.def | tr '\n' ' ' | grep -qx '_0200_ '
	for case in fixed:'against fixed metal' others:'no violation of a changed net' unparsed:'unparsed line'; do \
		$(PYTHON) scripts/eco_release.py --drc $(ECO01_RELEASE_CASES)/$${case%%:*}.rpt --nets $(ECO01_RELEASE_CASES)/nets.txt \
			> /dev/null 2> $(BUILD)/eco_release_selftest.txt; status=$$?; \
		if test $$status -eq 2 && grep -q "$${case#*:}" $(BUILD)/eco_release_selftest.txt; then \
			echo "fails as it must: $${case#*:}"; else cat $(BUILD)/eco_release_selftest.txt; exit 1; fi; \
	done

# the patched RTL synthesized again, which sign-off's equivalence compares the ECO's netlist with
eco01-synth:
	test -f $(ECO01_DESIGN) || { echo "eco01: no $(ECO01_DESIGN); make eco01-source first"; exit 1; }
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO01_DIR)/synth DESIGN_FILES="$(ECO01_RTL)"

# the project's own scripts on the ECO's layout, as for the releases
eco01-scripts:
	$(MAKE) --no-print-directory clock-report vt-mix scan-shift reset-outputs SIGNED_DIR=$(ECO01_LAYOUT) \
		BACKEND_BUILD=$(abspath $(ECO01_DIR)/backend) CLOCK_REFERENCE_MEANS="$(ECO01_CLOCK_MEANS)"

eco01-signoff:
	status=0; signoff run signoff/$(BACKEND_TOP).toml $(ECO01_SIGNOFF_VARIANT) -j $(SIGNOFF_CORES) --out $(ECO01_SIGNOFF) \
		$(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco01-scripts || status=1; exit $$status

# the whole ECO from the release's recovered database
eco01:
	$(MAKE) --no-print-directory eco01-source
	$(MAKE) --no-print-directory eco01-synth
	$(MAKE) --no-print-directory eco01-layout
