# hand-off views of one routed database: the signed-off (recovered) one by default, or another folder that
# holds the same DEF, SPEF and GDS (make views VIEWS_FROM=build/flow/final for the closed database)
VIEWS_FROM ?= $(SIGNED_DIR)
VIEWS_DB ?= $(VIEWS_FROM)/$(BACKEND_TOP).def
VIEWS_SPEF ?= $(VIEWS_FROM)/$(BACKEND_TOP).spef
VIEWS_GDS ?= $(VIEWS_FROM)/$(BACKEND_TOP).gds
VIEWS_DIR ?= $(BACKEND_FLOW)/views
VIEWS_CORNERS := SS TT FF
VIEWS_SUPPLY_LAYERS := M8 M9
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check

view_session = VIEW_PLATFORM=$(FLOW_PLATFORM) VIEW_TOP=$(BACKEND_TOP) VIEW_MACROS="$(MACRO_MASTERS)" \
	VIEW_DIR=$(abspath $(VIEWS_DIR)) VIEW_WORK=$(abspath $(VIEWS_WORK)) VIEW_DB=$(abspath $(VIEWS_DB)) VIEW_SPEF=$(abspath $(VIEWS_SPEF)) $(1) \
	$(PNR_EXE) -threads $(FLOW_THREADS) -exit $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

.PHONY: views views-check views-selftest

# the views never build their database: a missing one stops here, so that no flow stage reruns
views:
	@for input in $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_GDS); do \
		test -s $$input || { echo "views: $$input is missing; build the database first"; exit 1; }; done
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(BACKEND_TOP).gds
	for corner in $(VIEWS_CORNERS); do \
		cp $(VIEWS_SPEF) $(VIEWS_DIR)/$(BACKEND_TOP)_$$(echo $$corner | tr A-Z a-z).spef || exit 1; done
	sed 's/^set core_period 853.333$$/set core_period $(CORE_PERIOD_PS)/' constraints/func.sdc > $(VIEWS_DIR)/$(BACKEND_TOP).func.sdc
	cp constraints/shift.sdc $(VIEWS_DIR)/$(BACKEND_TOP).shift.sdc
	grep -v "^set_driving_cell" constraints/func.sdc > $(VIEWS_WORK)/timing_model.sdc
	grep "^set_driving_cell" constraints/func.sdc > $(VIEWS_WORK)/drivers.sdc
	$(call view_session,,flow/views_layout.tcl,$(VIEWS_WORK)/layout.log)
	$(PYTHON) scripts/abstract_lef.py $(VIEWS_WORK)/abstract.lef --layers $(VIEWS_SUPPLY_LAYERS) \
		--out $(VIEWS_DIR)/$(BACKEND_TOP).lef
	for corner in $(VIEWS_CORNERS); do \
		$(call view_session,VIEW_CORNER=$$corner VIEW_SDC=$(abspath $(VIEWS_WORK))/timing_model.sdc \
			VIEW_DRIVERS=$(abspath $(VIEWS_WORK))/drivers.sdc,flow/views.tcl,\
			$(VIEWS_WORK)/timing_$$corner.log); \
	done
	$(PYTHON) scripts/clock_report.py --def $(VIEWS_DB) --spef $(VIEWS_SPEF) \
		--mode func=constraints/func.sdc $(foreach corner,$(VIEWS_CORNERS),--corner $(corner)) \
		--platform-dir $(FLOW_PLATFORM) --macros $(MACRO_MASTERS) --clock-ports core_clk fabric_clk \
		--skip-ports $(CORE_SCAN_PORTS) --macro-clock-pins 7 --tool $(PNR_EXE) --out $(VIEWS_WORK)/clock > $(VIEWS_WORK)/clock.log 2>&1 \
		|| { cat $(VIEWS_WORK)/clock.log; exit 1; }
	ls -l $(VIEWS_DIR)

# each view read once by the tool that consumes it
VIEWS_TIMER ?= sta
VIEWS_TOP_TOOL ?= openroad
VIEWS_LAYERS ?= $(FLOW_PLATFORM)/KLayout/asap7.lyp
views_read = VIEW_PLATFORM=$(FLOW_PLATFORM) VIEW_TOP=$(BACKEND_TOP) VIEW_MACROS="$(MACRO_MASTERS)" \
	VIEW_DIR=$(abspath $(VIEWS_DIR)) VIEW_WORK=$(abspath $(VIEWS_WORK)) $(1) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
views_expect = grep -q "$(1)" $(2) || { grep "views:" $(2); echo "views-check: $(2) lacks: $(1)"; exit 1; }
# ports that the chip times with a margin of its own, where the model cannot read as sign-off does
VIEWS_MARGINS := doc/integration_margins.csv

views-check:
	@test -s $(VIEWS_DIR)/$(BACKEND_TOP).lef || { echo "views-check: no views in $(VIEWS_DIR); make views first"; exit 1; }
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)

	$(PYTHON) scripts/views_top.py $(VIEWS_DIR)/$(BACKEND_TOP).lef --macro $(BACKEND_TOP) --top $(BACKEND_TOP)_top \
		--out $(VIEWS_CHECK_DIR)/top.v
	for corner in $(VIEWS_CORNERS); do \
		$(call views_read,VIEW_CORNER=$$corner VIEW_SDC=$(abspath $(VIEWS_DIR))/$(BACKEND_TOP).func.sdc \
			VIEW_TOP_NETLIST=$(abspath $(VIEWS_CHECK_DIR))/top.v VIEW_PORTS=$(abspath $(VIEWS_CHECK_DIR))/top_$$corner.tsv,\
			$(VIEWS_TOP_TOOL) -no_splash -threads $(FLOW_THREADS) -exit flow/views_top.tcl,$(VIEWS_CHECK_DIR)/top_$$corner.log); \
		$(call views_expect,views: top $$corner done,$(VIEWS_CHECK_DIR)/top_$$corner.log); \
	done
	grep -h "^views: \|^worst slack" $(VIEWS_CHECK_DIR)/top_*.log
	$(PYTHON) scripts/views_ports.py $(foreach corner,$(VIEWS_CORNERS),--top $(corner)=$(VIEWS_CHECK_DIR)/top_$(corner).tsv) \
		--signoff $(VIEWS_SIGNOFF) --margins $(VIEWS_MARGINS) --out $(VIEWS_CHECK_DIR)/ports.rst

	for corner in $(filter-out SS,$(VIEWS_CORNERS)); do \
		cmp $(VIEWS_DIR)/$(BACKEND_TOP)_ss.spef $(VIEWS_DIR)/$(BACKEND_TOP)_$$(echo $$corner | tr A-Z a-z).spef || exit 1; done
	$(call views_read,VIEW_CORNER=SS VIEW_SDC=$(abspath $(VIEWS_DIR))/$(BACKEND_TOP).func.sdc \
		VIEW_SPEF=$(abspath $(VIEWS_DIR))/$(BACKEND_TOP)_ss.spef,\
		$(VIEWS_TIMER) -no_splash -exit flow/views_netlist.tcl,$(VIEWS_CHECK_DIR)/netlist_func.log)
	$(call views_read,VIEW_CORNER=SS VIEW_SDC=$(abspath $(VIEWS_DIR))/$(BACKEND_TOP).shift.sdc \
		VIEW_SPEF=$(abspath $(VIEWS_DIR))/$(BACKEND_TOP)_ss.spef,\
		$(VIEWS_TIMER) -no_splash -exit flow/views_netlist.tcl,$(VIEWS_CHECK_DIR)/netlist_shift.log)
	grep -h "^views: \|^worst slack" $(VIEWS_CHECK_DIR)/netlist_*.log
	for mode in func shift; do \
		$(call views_expect,0 of them with a load,$(VIEWS_CHECK_DIR)/netlist_$$mode.log); \
		$(call views_expect,read$(comma) complete$(comma) 0 names that match nothing,$(VIEWS_CHECK_DIR)/netlist_$$mode.log); \
	done

	$(call views_read,,$(VIEWS_TOP_TOOL) -no_splash -threads $(FLOW_THREADS) -exit flow/views_physical.tcl,\
		$(VIEWS_CHECK_DIR)/physical.log)
	grep "^views: " $(VIEWS_CHECK_DIR)/physical.log
	components=$$(awk '/^COMPONENTS/ {print $$2; exit}' $(VIEWS_DB)); \
		$(call views_expect,physical netlist $$components instances$(comma) 0 supply pins unconnected,$(VIEWS_CHECK_DIR)/physical.log)

	$(PYTHON) scripts/gds_summary.py $(VIEWS_DIR)/$(BACKEND_TOP).gds --top $(BACKEND_TOP) --lef $(VIEWS_DIR)/$(BACKEND_TOP).lef \
		--netlist $(VIEWS_DIR)/$(BACKEND_TOP).physical.v --layer-properties $(VIEWS_LAYERS) | tee $(VIEWS_CHECK_DIR)/gds.log

	mkdir -p $(VIEWS_CHECK_DIR)/reset_outputs
	$(PYTHON) scripts/cell_models.py --model-dir $(FLOW_PLATFORM)/verilog/stdcell --out $(VIEWS_CHECK_DIR)/reset_outputs/cells.v
	printf '%s\n' $(abspath $(VIEWS_CHECK_DIR))/reset_outputs/cells.v $(foreach m,$(MACRO_MASTERS),$(abspath sim/macros/$(m).sv)) \
		$(abspath $(VIEWS_DIR))/$(BACKEND_TOP).v $(abspath tests/netlist/reset_outputs_tb.sv) > $(VIEWS_CHECK_DIR)/reset_outputs/files.f
	$(call netlist_sim,reset_outputs_tb,$(VIEWS_CHECK_DIR)/reset_outputs/files.f,$(VIEWS_CHECK_DIR)/reset_outputs/run.log) \
		|| { tail -20 $(VIEWS_CHECK_DIR)/reset_outputs/run.log; exit 1; }
	grep "reset outputs" $(VIEWS_CHECK_DIR)/reset_outputs/run.log
	grep -q "reset outputs: PASS" $(VIEWS_CHECK_DIR)/reset_outputs/run.log
	@echo "views-check: every view read back"

# each read-back check stops on a bad input; views-check must have run
views-selftest: SELFTEST_DIR = $(VIEWS_CHECK_DIR)/selftest
views-selftest:
	rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	sed 's/^    LAYER M8 ;$$/&\n     RECT  0 0 1 1 ;/' $(VIEWS_WORK)/abstract.lef > $(SELFTEST_DIR)/stray.lef
	@$(call expect_failure,1,obstruction outside every supply pin,$(PYTHON) scripts/abstract_lef.py \
		$(SELFTEST_DIR)/stray.lef --layers $(VIEWS_SUPPLY_LAYERS) --out $(SELFTEST_DIR)/out.lef)
	grep -v "^tx_tready" $(VIEWS_CHECK_DIR)/top_SS.tsv > $(SELFTEST_DIR)/top_SS.tsv
	@$(call expect_failure,1,which the top does not know,$(PYTHON) scripts/views_ports.py \
		--top SS=$(SELFTEST_DIR)/top_SS.tsv --signoff $(VIEWS_SIGNOFF) --out $(SELFTEST_DIR)/ports.rst)
	awk -F '\t' -v OFS='\t' '$$1 == "desc_valid" {$$3 += 500} {print}' $(VIEWS_CHECK_DIR)/top_SS.tsv > $(SELFTEST_DIR)/better_SS.tsv
	@$(call expect_failure,1,desc_valid setup reads,$(PYTHON) scripts/views_ports.py \
		--top SS=$(SELFTEST_DIR)/better_SS.tsv --signoff $(VIEWS_SIGNOFF) --margins $(VIEWS_MARGINS) --out $(SELFTEST_DIR)/ports.rst)
	awk -F '\t' -v OFS='\t' '$$1 == "desc_data[10]" {$$4 += 500} {print}' $(VIEWS_CHECK_DIR)/top_SS.tsv > $(SELFTEST_DIR)/hold_SS.tsv
	@$(call expect_failure,1,beyond its margin,$(PYTHON) scripts/views_ports.py \
		--top SS=$(SELFTEST_DIR)/hold_SS.tsv --signoff $(VIEWS_SIGNOFF) --margins $(VIEWS_MARGINS) --out $(SELFTEST_DIR)/ports.rst)
	@$(call expect_failure,1,top cells are,$(PYTHON) scripts/gds_summary.py $(VIEWS_DIR)/$(BACKEND_TOP).gds \
		--top $(BACKEND_TOP)_top --lef $(VIEWS_DIR)/$(BACKEND_TOP).lef --netlist $(VIEWS_DIR)/$(BACKEND_TOP).physical.v)
	{ cat constraints/shift.sdc; echo "set_input_delay -clock core_clk 1 [get_ports no_such_port]"; } > $(SELFTEST_DIR)/stray.sdc
	$(call views_read,VIEW_CORNER=SS VIEW_SDC=$(abspath $(SELFTEST_DIR))/stray.sdc VIEW_SPEF=,\
		$(VIEWS_TIMER) -no_splash -exit flow/views_netlist.tcl,$(SELFTEST_DIR)/netlist.log)
	@$(call expect_failure,1,1 names that match nothing,grep "names that match nothing" $(SELFTEST_DIR)/netlist.log \
		&& grep -q " 0 names that match nothing" $(SELFTEST_DIR)/netlist.log)

# the generated tables of the integration notes, from the views and their read-back
VIEWS_RUN ?= views 01
.PHONY: integration-tables
integration-tables:
	$(PYTHON) doc/integration_tables.py --views $(VIEWS_DIR) --top $(BACKEND_TOP) --run "$(VIEWS_RUN)" \
		--pins-out doc/integration_pins.rst --arrivals-out doc/integration_arrivals.rst --slacks-out doc/integration_slacks.rst

# drop-in check of the abstract against a released one (same die, pins and M8/M9 straps), or with VIEWS_DERIVATIVE
# (the die's width and height) the check of a derivative on its own outline
VIEWS_REFERENCE_LEF ?=
VIEWS_DERIVATIVE ?=
.PHONY: views-compare views-compare-selftest
views-compare:
	@test -n "$(VIEWS_REFERENCE_LEF)" || { echo "views-compare: name the released abstract with VIEWS_REFERENCE_LEF"; exit 1; }
	@test -s "$(VIEWS_REFERENCE_LEF)" || { echo "views-compare: reference $(VIEWS_REFERENCE_LEF) is missing"; exit 1; }
	@test -s $(VIEWS_DIR)/$(BACKEND_TOP).lef || { echo "views-compare: no abstract in $(VIEWS_DIR); make views first"; exit 1; }
	$(PYTHON) scripts/compare_abstracts.py $(VIEWS_REFERENCE_LEF) $(VIEWS_DIR)/$(BACKEND_TOP).lef --macro $(BACKEND_TOP) \
		$(if $(VIEWS_DERIVATIVE),--derivative $(VIEWS_DERIVATIVE))

# a copy with tx_tvalid moved by one M4 track (48 nm) and one without irq must each fail, as must
# a pin shape that is not understood and a missing file or macro; as a derivative, another size, two pins out of
# order, a pin on another edge and a narrower strap must fail too
VIEWS_COMPARE_SAMPLE := tests/scripts/abstract_few_pins.lef
views-compare-selftest: SELFTEST_DIR = $(BACKEND_BUILD)/views_compare_selftest
views-compare-selftest:
	rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	$(PYTHON) scripts/compare_abstracts.py $(VIEWS_COMPARE_SAMPLE) $(VIEWS_COMPARE_SAMPLE)
	sed 's/RECT  73.626 96.576 73.71 96.6 ;/RECT  73.626 96.624 73.71 96.648 ;/' $(VIEWS_COMPARE_SAMPLE) > $(SELFTEST_DIR)/moved.lef
	@$(call expect_failure,1,pin tx_tvalid: shapes differ,$(PYTHON) scripts/compare_abstracts.py \
		$(VIEWS_COMPARE_SAMPLE) $(SELFTEST_DIR)/moved.lef)
	sed '/^  PIN irq$$/,/^  END irq$$/d' $(VIEWS_COMPARE_SAMPLE) > $(SELFTEST_DIR)/missing.lef
	@$(call expect_failure,1,pin irq: in the reference$(comma) missing in the candidate,$(PYTHON) scripts/compare_abstracts.py \
		$(VIEWS_COMPARE_SAMPLE) $(SELFTEST_DIR)/missing.lef)
	sed 's/^        RECT  33.888 351.186 33.912 351.27 ;/        POLYGON 33.888 351.186 33.912 351.186 33.912 351.27 ;/' \
		$(VIEWS_COMPARE_SAMPLE) > $(SELFTEST_DIR)/polygon.lef
	@$(call expect_failure,2,pin core_clk: port statement not understood,$(PYTHON) scripts/compare_abstracts.py \
		$(VIEWS_COMPARE_SAMPLE) $(SELFTEST_DIR)/polygon.lef)
	@$(call expect_failure,2,cannot read,$(PYTHON) scripts/compare_abstracts.py \
		$(VIEWS_COMPARE_SAMPLE) $(SELFTEST_DIR)/absent.lef)
	@$(call expect_failure,2,no macro kasai_msg_top,$(PYTHON) scripts/compare_abstracts.py \
		$(VIEWS_COMPARE_SAMPLE) $(VIEWS_COMPARE_SAMPLE) --macro kasai_msg_top)
	$(PYTHON) scripts/compare_abstracts.py $(VIEWS_COMPARE_SAMPLE) $(VIEWS_COMPARE_SAMPLE) --derivative 73.71 351.27
	@$(call expect_failure,1,SIZE: candidate 73.71 BY 351.27,$(PYTHON) scripts/compare_abstracts.py \
		$(VIEWS_COMPARE_SAMPLE) $(VIEWS_COMPARE_SAMPLE) --derivative 69.984 332.64)
	sed 's/RECT  0 284.16 0.084 284.184 ;/RECT  0 270.0 0.084 270.024 ;/' $(VIEWS_COMPARE_SAMPLE) > $(SELFTEST_DIR)/reordered.lef
	@$(call expect_failure,1,west edge: pin desc_data.0. stands where the reference has desc_valid,\
		$(PYTHON) scripts/compare_abstracts.py $(VIEWS_COMPARE_SAMPLE) $(SELFTEST_DIR)/reordered.lef --derivative 73.71 351.27)
	sed 's/RECT  73.626 96.48 73.71 96.504 ;/RECT  0 96.48 0.084 96.504 ;/' $(VIEWS_COMPARE_SAMPLE) > $(SELFTEST_DIR)/other_edge.lef
	@$(call expect_failure,1,pin tx_tready: on the west edge,\
		$(PYTHON) scripts/compare_abstracts.py $(VIEWS_COMPARE_SAMPLE) $(SELFTEST_DIR)/other_edge.lef --derivative 73.71 351.27)
	sed 's/RECT  64.16 0 65.76 351.27 ;/RECT  64.36 0 65.56 351.27 ;/' $(VIEWS_COMPARE_SAMPLE) > $(SELFTEST_DIR)/thin_strap.lef
	@$(call expect_failure,1,pin VDD: vertical straps on M9,\
		$(PYTHON) scripts/compare_abstracts.py $(VIEWS_COMPARE_SAMPLE) $(SELFTEST_DIR)/thin_strap.lef --derivative 73.71 351.27)
