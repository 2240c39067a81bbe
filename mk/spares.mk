# spare cells for metal-only ECOs: their list with counts and areas, and the layout picture with them marked
SPARE_DEF ?= $(BUILD)/flow/recovered/$(BACKEND_TOP).def
SPARE_OUT ?= $(BUILD)/backend/spares
# the start database of an ECO, against which the spares used by it are listed
SPARE_START ?=
SPARE_PICTURE_WIDTH ?= 120
# the flow's floorplan data of a release whose bands are not release 1.3's; with it the list also gives each band's reach
SPARE_FLOORPLAN ?=
SPARE_PICTURE ?= runs/kasai_msg$(if $(filter-out spares,$(BUILD_SUFFIX)),_$(BUILD_SUFFIX))_spares.png
spare_cells = $(PYTHON) scripts/spare_cells.py $(1) --lef $(EXTRACT_LEFS) --clock-ports core_clk fabric_clk

.PHONY: spare-list spare-picture spare-list-selftest

# the DEF is read as it stands and is no prerequisite, so that a listing never starts the flow
spare-list:
	mkdir -p $(SPARE_OUT)
	$(call spare_cells,$(SPARE_DEF)) --csv $(SPARE_OUT)/spares.csv --summary $(SPARE_OUT)/summary.rst \
		$(if $(SPARE_START),--start $(SPARE_START)) $(if $(SPARE_FLOORPLAN),--floorplan $(SPARE_FLOORPLAN))

spare-picture:
	mkdir -p $(dir $(SPARE_PICTURE))
	$(PYTHON) scripts/unit_picture.py $(SPARE_DEF) --lef $(EXTRACT_LEFS) --width $(SPARE_PICTURE_WIDTH) --spares \
		$(if $(SPARE_FLOORPLAN),--floorplan $(SPARE_FLOORPLAN)) --out $(SPARE_PICTURE)

# the listing on a small start database and its ECO, then each bad input with its exit code and message
SPARE_SELFTEST_DIR ?= $(BACKEND_BUILD)/spare_selftest
SPARE_START_CASE = tests/scripts/spares_start.def
SPARE_ECO_CASE = tests/scripts/spares_eco.def
expect_spare_failure = { $(3); } > $(SPARE_SELFTEST_DIR)/out.txt 2>&1; status=$$?; \
	if test $$status -eq $(1) && grep -q "$(2)" $(SPARE_SELFTEST_DIR)/out.txt; then echo "fails as it must: $(2)"; \
	else cat $(SPARE_SELFTEST_DIR)/out.txt; echo "expected exit $(1) with '$(2)', got $$status"; exit 1; fi

spare-list-selftest:
	rm -rf $(SPARE_SELFTEST_DIR) && mkdir -p $(SPARE_SELFTEST_DIR)

# good databases
	$(call spare_cells,$(SPARE_START_CASE)) --csv $(SPARE_SELFTEST_DIR)/start.csv
	test $$(grep -c ',free$$' $(SPARE_SELFTEST_DIR)/start.csv) -eq 19
	$(call spare_cells,$(SPARE_ECO_CASE)) --csv $(SPARE_SELFTEST_DIR)/eco.csv \
		--summary $(SPARE_SELFTEST_DIR)/summary.rst --start $(SPARE_START_CASE) | tee $(SPARE_SELFTEST_DIR)/eco.txt
	test $$(grep -c ',used$$' $(SPARE_SELFTEST_DIR)/eco.csv) -eq 5
	grep -q '^spare.D2_01.flop_0,SDFHx1_ASAP7_75t_R,flop,D2_01,D2,33.345,50.895,fabric_clk,used$$' $(SPARE_SELFTEST_DIR)/eco.csv
	grep -q '^spare.C_02.flop_0,.*,core_clk,free$$' $(SPARE_SELFTEST_DIR)/eco.csv
	grep -q 'used by the ECO against .*: 5$$' $(SPARE_SELFTEST_DIR)/eco.txt
	grep -q '^all  *all  *14  *5  *2.624$$' $(SPARE_SELFTEST_DIR)/summary.rst
	$(PYTHON) scripts/unit_picture.py $(SPARE_ECO_CASE) --lef $(EXTRACT_LEFS) --width 120 --spares \
		--out $(SPARE_SELFTEST_DIR)/spares.png | grep '14 free and 5 used spare cells marked'

# the reach of each band on release 1.3's bands, and floorplan data without a band
	printf 'set ::floorplan(core) {2.16 2.16 71.55 349.11}\nset ::floorplan(halo) {2.16 1.08}\n' > $(SPARE_SELFTEST_DIR)/floorplan.tcl
	printf 'set ::floorplan(band,%s) {%s %s}\n' A 326.70 349.11 B 247.59 326.70 C 161.46 247.59 D1 112.59 161.46 \
		D2 2.16 112.59 >> $(SPARE_SELFTEST_DIR)/floorplan.tcl
	$(call spare_cells,$(SPARE_START_CASE)) --csv $(SPARE_SELFTEST_DIR)/reach.csv --floorplan $(SPARE_SELFTEST_DIR)/floorplan.tcl \
		| grep -q '^band  islands  reach (um)$$'
	grep -v 'band,D2' $(SPARE_SELFTEST_DIR)/floorplan.tcl > $(SPARE_SELFTEST_DIR)/no_band.tcl
	@$(call expect_spare_failure,2,core or halo missing,\
		$(call spare_cells,$(SPARE_START_CASE)) --csv $(SPARE_SELFTEST_DIR)/out.csv --floorplan $(SPARE_SELFTEST_DIR)/no_band.tcl)

# unreadable DEF and names off the convention
	head -n 30 $(SPARE_START_CASE) > $(SPARE_SELFTEST_DIR)/truncated.def
	@$(call expect_spare_failure,2,cannot read the DEF. no complete COMPONENTS section,\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/truncated.def) --csv $(SPARE_SELFTEST_DIR)/out.csv)
	sed 's/spare\.C_02\.and3_0/spare.C_2.and3_0/g' $(SPARE_START_CASE) > $(SPARE_SELFTEST_DIR)/short_island.def
	@$(call expect_spare_failure,2,spare name spare.C_2.and3_0 does not follow the convention,\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/short_island.def) --csv $(SPARE_SELFTEST_DIR)/out.csv)
	sed 's/spare\.C_02\.and3_0/spare.C_02.AND3_0/g' $(SPARE_START_CASE) > $(SPARE_SELFTEST_DIR)/upper_kind.def
	@$(call expect_spare_failure,2,spare name spare.C_02.AND3_0 does not follow the convention,\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/upper_kind.def) --csv $(SPARE_SELFTEST_DIR)/out.csv)
	sed 's/spare\.C_02\.and3_0/spare.C_02.mux2_0/g' $(SPARE_START_CASE) > $(SPARE_SELFTEST_DIR)/other_kind.def
	@$(call expect_spare_failure,2,spare spare.C_02.mux2_0 is a AND3x1_ASAP7_75t_R. where its kind mux2 needs a MUX2x,\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/other_kind.def) --csv $(SPARE_SELFTEST_DIR)/out.csv)
	sed 's/spare\.A_00\.nor2_0 NOR2x1/spare.A_00.nor2_0 NAND2x1/' $(SPARE_START_CASE) > $(SPARE_SELFTEST_DIR)/wrong_master.def
	@$(call expect_spare_failure,2,spare spare.A_00.nor2_0 is a NAND2x1_ASAP7_75t_R. where its kind nor2 needs a NOR2x,\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/wrong_master.def) --csv $(SPARE_SELFTEST_DIR)/out.csv)
	sed 's/spare\.D2_01\.tie_lo/u_framer.tie_lo/g' $(SPARE_START_CASE) > $(SPARE_SELFTEST_DIR)/no_tie.def
	@$(call expect_spare_failure,2,island D2_01 of spare spare.D2_01.ao22_0 has no tie cell,\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/no_tie.def) --csv $(SPARE_SELFTEST_DIR)/out.csv)
	sed '/spare\.D2_01\.xor2_0 /s/50760/199260/' $(SPARE_START_CASE) > $(SPARE_SELFTEST_DIR)/wrong_band.def
	@$(call expect_spare_failure,2,spare spare.D2_01.xor2_0 lies at y = 199.395 um. outside its band D2,\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/wrong_band.def) --csv $(SPARE_SELFTEST_DIR)/out.csv)
	sed 's/spare\./logic./g' $(SPARE_START_CASE) > $(SPARE_SELFTEST_DIR)/no_spares.def
	@$(call expect_spare_failure,2,no spare cells,\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/no_spares.def) --csv $(SPARE_SELFTEST_DIR)/out.csv)
	@$(call expect_spare_failure,1,no spare cells,$(PYTHON) scripts/unit_picture.py $(SPARE_SELFTEST_DIR)/no_spares.def \
		--lef $(EXTRACT_LEFS) --width 120 --spares --out $(SPARE_SELFTEST_DIR)/out.png)

# clocks of spare flops that cannot be traced to a clock port
	sed 's/clkbuf_0 BUFx4_ASAP7_75t_R/clkbuf_0 NAND2x1_ASAP7_75t_R/' $(SPARE_START_CASE) > $(SPARE_SELFTEST_DIR)/gate_on_clock.def
	@$(call expect_spare_failure,2,clock of spare flop spare.A_00.flop_0 cannot be traced: net clkbuf_0_out is driven by clkbuf_0,\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/gate_on_clock.def) --csv $(SPARE_SELFTEST_DIR)/out.csv)
	sed 's/ ( spare\.C_02\.flop_0 CLK )//' $(SPARE_START_CASE) > $(SPARE_SELFTEST_DIR)/open_clock.def
	@$(call expect_spare_failure,2,clock of spare flop spare.C_02.flop_0 cannot be traced: .* unconnected clock input,\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/open_clock.def) --csv $(SPARE_SELFTEST_DIR)/out.csv)
	@$(call expect_spare_failure,2,clock of spare flop spare.D2_01.flop_0 cannot be traced: it reaches port fabric_clk,\
		$(PYTHON) scripts/spare_cells.py $(SPARE_START_CASE) --lef $(EXTRACT_LEFS) --clock-ports core_clk \
		--csv $(SPARE_SELFTEST_DIR)/out.csv)

# spares of the start database moved, changed or removed by the ECO
	sed -e '/spare\.C_02\.and2_0 /s/30240/30294/' -e 's/spare\.A_00\.buf_0 BUFx2_/spare.A_00.buf_0 BUFx3_/' \
		-e '/spare\.D2_01\.aoi22_0 AOI22/d' -e 's/^COMPONENTS 31 ;/COMPONENTS 30 ;/' \
		$(SPARE_ECO_CASE) > $(SPARE_SELFTEST_DIR)/changed.def
	@$(call expect_spare_failure,1,moved: spare.C_02.and2_0 from ( 30.240 199.260 N ) to ( 30.294 199.260 N ),\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/changed.def) --csv $(SPARE_SELFTEST_DIR)/out.csv --start $(SPARE_START_CASE))
	@$(call expect_spare_failure,1,master changed: spare.A_00.buf_0 from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R,\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/changed.def) --csv $(SPARE_SELFTEST_DIR)/out.csv --start $(SPARE_START_CASE))
	@$(call expect_spare_failure,1,vanished: spare.D2_01.aoi22_0,\
		$(call spare_cells,$(SPARE_SELFTEST_DIR)/changed.def) --csv $(SPARE_SELFTEST_DIR)/out.csv --start $(SPARE_START_CASE))
