# ECO 03, all layers, on ECO 01's replay on release 2.0: the ICV_ERROR bit of eco/eco03 as new cells in free
# sites of the replay's routed layout, the changed nets routed around every other net's wiring, and the sign-off
# of its own configuration (release 2.1)
ECO03_DIR ?= $(BUILD)/eco03
ECO03_SOURCE = $(ECO03_DIR)/source
ECO03_DESIGN = $(ECO03_DIR)/design.json
ECO03_PATCHES = $(ECO01_PATCHES) $(sort $(wildcard eco/eco03/*.patch))
ECO03_START = $(ECO01_LAYOUT)
ECO03_START_RECORD := eco/eco03/start.sha256
ECO03_COLUMNS := eco/eco03/columns.json
ECO03_FROZEN := signoff/database_eco03.toml
ECO03_FLOW = $(abspath $(ECO03_DIR)/flow)
ECO03_RESULTS = $(ECO03_FLOW)/results/asap7/$(BACKEND_TOP)/eco03
ECO03_REPORTS = $(ECO03_FLOW)/reports/asap7/$(BACKEND_TOP)/eco03
ECO03_LOGS = $(ECO03_FLOW)/logs/asap7/$(BACKEND_TOP)/eco03
ECO03_LAYOUT = $(ECO03_FLOW)/eco03
# the stage's sessions run at a thread count of their own, whatever the flow's, since the router's result
# follows the count
ECO03_THREADS := 4
ECO03_MAKE = $(BACKEND_MAKE) WORK_HOME=$(ECO03_FLOW) FLOW_VARIANT=eco03 NUM_CORES=$(ECO03_THREADS)
ECO03_SIGNOFF = $(ECO03_DIR)/signoff/$(BACKEND_TOP)-eco03
ECO03_SIGNOFF_VARIANT = -D goals=$(BUILD_SUFFIX) -D suffix=-eco03 -D build=$(ECO03_DIR) -D design=$(ECO03_DESIGN) \
	-D core_period_ps=$(CORE_PERIOD_PS) -D database=eco03
ECO03_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO03_DESIGN)'))['files']))" 2>/dev/null)
ECO03_LEFS = $(FLOW_PLATFORM)/lef/asap7sc7p5t_*.lef

# a new load on a net whose worst path keeps less than this at the slow corner (ps) is taken behind a buffer
ECO03_TAP_SLACK ?= 60
# held nets on paths with less than this at the slow corner (ps) are never freed by a route round
ECO03_THIN_SLACK ?= 10
# signal nets keep ordinary wires that the router may move (1), or all are held as fixed metal (0); clock nets
# are held either way
ECO03_HOLD_CLOCKS_ONLY ?= 0
# held nets that new wires must not run beside: nets of thin paths that gained coupling from new wires in an
# earlier route of this stage (the run record gives the attempts)
ECO03_KEEP_CLEAR ?=
# setup paths at the slow corner below this (ps) are mended by the fix session
ECO03_FIX_MARGIN ?= 2
# clock wires that no new wire may run beside
ECO03_CLOCK_LAYERS ?= M5 M6 M7
# held nets with M1 wiring or vias over a new cell, which would short to the cell, are routed again
ECO03_OVERHEAD ?= 1

eco03_command = ECO_START_DEF=$(abspath $(ECO03_START))/$(BACKEND_TOP).def ECO_START_SPEF=$(abspath $(ECO03_START))/$(BACKEND_TOP).spef \
	ECO_SDC=$(abspath constraints/func.sdc) ECO_EDITS=$(ECO03_RESULTS)/edits.tcl ECO_CHAIN_MAP=$(ECO03_RESULTS)/chains.tcl \
	ECO_TAP_SLACK=$(ECO03_TAP_SLACK) ECO_CLOCK_LAYERS="$(ECO03_CLOCK_LAYERS)" ECO_KEEP_CHANGED_WIRES=1 ECO_ROUTE_SDC=$(abspath constraints/func.sdc) ECO_OVERHEAD=$(ECO03_OVERHEAD) ECO_THIN_SLACK=$(ECO03_THIN_SLACK) ECO_THIN_NETS=$(ECO03_RESULTS)/thin_nets.txt ECO_KEEP_CLEAR_NETS=$(abspath $(ECO03_KEEP_CLEAR)) ECO_HOLD_CLOCKS_ONLY=$(ECO03_HOLD_CLOCKS_ONLY) ECO_PATCHED_DEF=$(ECO03_RESULTS)/patched.def ECO_ROUTED_DEF=$(ECO03_RESULTS)/routed.def \
	ECO_NETS=$(ECO03_RESULTS)/nets.txt ECO_REPORT=$(ECO03_REPORTS)/cells.txt ECO_FILLERS=$(ECO03_RESULTS)/fillers_removed.txt \
	ECO_ADDED=$(ECO03_RESULTS)/cells_added.txt ECO_REROUTED=$(ECO03_RESULTS)/rerouted.txt \
	ECO_FIX_DEF=$(ECO03_RESULTS)/6_final.def ECO_FIX_SPEF=$(ECO03_RESULTS)/unfixed.spef ECO_FIX_OUT_DEF=$(ECO03_RESULTS)/6_final.def \
	ECO_FIX_REPORT=$(ECO03_REPORTS)/fix.txt ECO_FIX_MARGIN=$(ECO03_FIX_MARGIN) ECO_RESIZED=$(ECO03_RESULTS)/resized.txt ECO_SINKS=$(ECO03_RESULTS)/sinks.txt \
	ECO_DRC_REPORT=$(ECO03_REPORTS)/route_drc.rpt ECO_FINAL_DEF=$(ECO03_RESULTS)/spliced.def ECO_RELEASED=$(ECO03_RESULTS)/released.txt \
	$(ECO03_MAKE) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=eco03_$(1) > $(ECO03_REPORTS)/$(1).log 2>&1
eco03_session = $(call eco03_command,$(1),$(2)) || { tail -20 $(ECO03_REPORTS)/$(1).log; exit 1; }

.PHONY: eco03 eco03-start eco03-start-record eco03-source eco03-synth eco03-edits eco03-layout eco03-finish eco03-wiring \
	eco03-frozen-table eco03-scripts eco03-signoff

# the start is the replay's routed DEF and GDS, as recorded
eco03-start:
	cd $(ECO03_START) && sha256sum --strict -c $(CURDIR)/$(ECO03_START_RECORD)

eco03-start-record:
	cd $(ECO03_START) && sha256sum $(BACKEND_TOP).def $(BACKEND_TOP).gds > $(CURDIR)/$(ECO03_START_RECORD)

# the sources with ECO 01's patches and then ECO 03's, made as ECO 01's copy is
eco03-source:
	test "$(VARIANT)" = compact
	$(MAKE) --no-print-directory eco01-source ECO01_DIR=$(ECO03_DIR) ECO01_SOURCE=$(ECO03_SOURCE) ECO01_DESIGN=$(ECO03_DESIGN) \
		ECO01_PATCHES="$(ECO03_PATCHES)"

eco03-synth:
	test -f $(ECO03_DESIGN) || { echo "eco03: no $(ECO03_DESIGN); make eco03-source first"; exit 1; }
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO03_DIR)/synth DESIGN_FILES="$(ECO03_RTL)"

# the new registers' columns cloned from the start's netlist, and the start's chains
eco03-edits: eco03-start
	rm -rf $(ECO03_FLOW) && mkdir -p $(ECO03_RESULTS) $(ECO03_REPORTS) $(ECO03_LOGS) $(ECO03_LAYOUT)
	$(PYTHON) scripts/eco_clone.py $(ECO03_START)/$(BACKEND_TOP).v --top $(BACKEND_TOP) --spec $(ECO03_COLUMNS) \
		--lef "$(ECO03_LEFS)" --out $(ECO03_RESULTS)/edits.json --verilog $(ECO03_RESULTS)/edited.v \
		--chains 8 --clock-ports core_clk fabric_clk --chain-map $(ECO03_RESULTS)/chains.json \
		| tee $(ECO03_REPORTS)/edits.txt

# new cells placed and the fill mended around them, the chains stitched, the changed nets routed, the splice,
# and the written layout with its GDS and extraction
eco03-layout: eco03-edits
	$(call eco03_session,patch,flow/eco03_patch.tcl)
	cat $(ECO03_REPORTS)/cells.txt | tail -3
	: > $(ECO03_RESULTS)/released.txt
	for round in $$(seq $(ECO01_ROUTE_ROUNDS)); do \
		if $(call eco03_command,route,flow/eco01_route.tcl); then break; fi; \
		cp $(ECO03_REPORTS)/route.log $(ECO03_REPORTS)/route_$$round.log; \
		cp $(ECO03_REPORTS)/route_drc.rpt $(ECO03_REPORTS)/route_drc_$$round.rpt; \
		test $$round -lt $(ECO01_ROUTE_ROUNDS) || { tail -20 $(ECO03_REPORTS)/route.log; exit 1; }; \
		$(PYTHON) scripts/eco_release.py --drc $(ECO03_REPORTS)/route_drc.rpt --nets $(ECO03_RESULTS)/nets.txt \
			--def $(ECO03_RESULTS)/routed.def > $(ECO03_RESULTS)/released_all_$$round.txt || exit 1; \
		grep -vx 'VDD\|VSS' $(ECO03_RESULTS)/released_all_$$round.txt | grep -vxFf $(ECO03_RESULTS)/thin_nets.txt \
			> $(ECO03_RESULTS)/released_$$round.txt; \
		cat $(ECO03_RESULTS)/released_$$round.txt >> $(ECO03_RESULTS)/released.txt; \
		cat $(ECO03_RESULTS)/released_$$round.txt >> $(ECO03_RESULTS)/nets.txt; \
	done
	test -s $(ECO03_RESULTS)/released.txt && echo "held nets routed again: $$(tr '\n' ' ' < $(ECO03_RESULTS)/released.txt)" || true
	$(MAKE) --no-print-directory eco03-finish

# the splice of the routed nets into the patched layout, the written layout, its GDS and extraction
eco03-finish:
	$(PYTHON) scripts/eco_splice.py --patched $(ECO03_RESULTS)/patched.def --routed $(ECO03_RESULTS)/routed.def \
		--nets $(ECO03_RESULTS)/nets.txt --released $(ECO03_RESULTS)/released.txt --kept-wires \
		$(if $(filter 1,$(ECO03_HOLD_CLOCKS_ONLY)),--moved $(ECO03_RESULTS)/moved.txt) --out $(ECO03_RESULTS)/spliced.def
	$(if $(filter 1,$(ECO03_HOLD_CLOCKS_ONLY)),cat $(ECO03_RESULTS)/moved.txt >> $(ECO03_RESULTS)/nets.txt)
	$(call eco03_session,final,flow/eco01_final.tcl)
	$(call extract,$(ECO03_RESULTS)/6_final.def,$(ECO03_RESULTS)/unfixed.spef)
	$(call eco03_session,fix,flow/eco03_fix.tcl)
	cat $(ECO03_REPORTS)/fix.txt
	$(ECO03_MAKE) do-gds > $(ECO03_REPORTS)/gds.log 2>&1 || { tail -20 $(ECO03_REPORTS)/gds.log; exit 1; }
	for suffix in odb v gds def; do cp $(ECO03_RESULTS)/6_final.$$suffix $(ECO03_LAYOUT)/$(BACKEND_TOP).$$suffix || exit 1; done
	$(PYTHON) scripts/gds_dates.py $(ECO03_LAYOUT)/$(BACKEND_TOP).gds
	$(call extract,$(ECO03_LAYOUT)/$(BACKEND_TOP).def,$(ECO03_LAYOUT)/$(BACKEND_TOP).spef)
	cat $(ECO03_RESULTS)/released.txt $(ECO03_RESULTS)/rerouted.txt | sort -u > $(ECO03_RESULTS)/freed.txt
	$(PYTHON) scripts/eco_wiring.py --start $(ECO03_START)/$(BACKEND_TOP).def --final $(ECO03_LAYOUT)/$(BACKEND_TOP).def \
		--nets $(ECO03_RESULTS)/nets.txt --prune-released $(ECO03_RESULTS)/freed.txt
	$(MAKE) --no-print-directory eco03-wiring

# every net outside the change keeps its wiring, no start cell moves, and only the listed fillers leave
ECO03_WIRING_LISTS = --added $(ECO03_RESULTS)/cells_added.txt --removed $(ECO03_RESULTS)/fillers_removed.txt --special-nets VDD \
	--resized $(ECO03_RESULTS)/resized.txt
ECO03_FROZEN_ARGS = --start-name "ECO 01's replay on release 2.0" --eco-name "ECO 03" --sinks $(ECO03_RESULTS)/sinks.txt \
	--removed $(ECO03_RESULTS)/fillers_removed.txt --special-nets VDD --start-path $(ECO01_DIR)/flow/$(ECO01_DATABASE)/$(BACKEND_TOP).def
eco03-wiring:
	$(PYTHON) scripts/eco_wiring.py --start $(ECO03_START)/$(BACKEND_TOP).def --final $(ECO03_LAYOUT)/$(BACKEND_TOP).def \
		--nets $(ECO03_RESULTS)/nets.txt $(ECO03_WIRING_LISTS) --report $(ECO03_REPORTS)/wiring.txt
	$(PYTHON) scripts/eco_wiring.py --nets $(ECO03_RESULTS)/nets.txt --frozen-toml $(ECO03_FROZEN) $(ECO03_FROZEN_ARGS)

eco03-frozen-table:
	$(PYTHON) scripts/eco_wiring.py --nets $(ECO03_RESULTS)/nets.txt --frozen-toml $(ECO03_FROZEN) $(ECO03_FROZEN_ARGS) --write

# the project's own scripts on the ECO's layout, with release 2.0's means at the port registers
eco03-scripts:
	$(MAKE) --no-print-directory clock-report vt-mix scan-shift reset-outputs SIGNED_DIR=$(ECO03_LAYOUT) \
		BACKEND_BUILD=$(abspath $(ECO03_DIR)/backend) CLOCK_REFERENCE_MEANS="$(COMPACT_CLOCK_MEANS)"

eco03-signoff:
	status=0; signoff run signoff/$(BACKEND_TOP).toml $(ECO03_SIGNOFF_VARIANT) -j $(SIGNOFF_CORES) --out $(ECO03_SIGNOFF) \
		$(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco03-scripts || status=1; exit $$status

# the whole ECO from the replay's routed database
eco03:
	$(MAKE) --no-print-directory eco03-source
	$(MAKE) --no-print-directory eco03-synth
	$(MAKE) --no-print-directory eco03-layout

# the layout picture at release 2.0's scale, units coloured, spares and the new cells marked
ECO03_PICTURE := runs/kasai_msg_compact_eco03.png
.PHONY: eco03-picture eco03-count eco03-risk
eco03-picture:
	$(PYTHON) scripts/unit_picture.py $(ECO03_LAYOUT)/$(BACKEND_TOP).def --lef $(EXTRACT_LEFS) --width $(SPARE_PICTURE_WIDTH) \
		--spares --floorplan $(SPARE_FLOORPLAN) --mark $(ECO03_RESULTS)/cells_added.txt --out $(ECO03_PICTURE)

# the new cells by band and spare kind, beside the free spares within each band's reach (release 2.0's reach,
# Place 11), which the change could have taken instead
ECO03_REACH := A=8.8 B=15.3 C=18.8 D1=17.4 D2=17.2
eco03-count:
	$(PYTHON) scripts/eco_count.py --start $(ECO03_START)/$(BACKEND_TOP).def --final $(ECO03_LAYOUT)/$(BACKEND_TOP).def \
		--added $(ECO03_RESULTS)/cells_added.txt --lef $(EXTRACT_LEFS) --floorplan $(SPARE_FLOORPLAN) --reach $(ECO03_REACH) \
		--json $(ECO03_REPORTS)/count.json | tee $(ECO03_REPORTS)/count.txt

# the risk classes at the slow corner on the start and on the ECO's layout, with sign-off's extraction of each
eco03-risk:
	for database in $(ECO03_START) $(ECO03_LAYOUT); do \
		$(MAKE) --no-print-directory risk-report RISK_STAGE=recovered RISK_DB=$$database/$(BACKEND_TOP).odb \
			RISK_SPEF=$$database/$(BACKEND_TOP).spef || exit 1; \
	done | tee $(ECO03_REPORTS)/risk.txt
