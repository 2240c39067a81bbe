.PHONY: views

# hand-off views, each corner's Liberty in a session of its own
views: $(FINAL_DIR)/$(BACKEND_TOP).def
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/$(BACKEND_TOP).gds $(FINAL_DIR)/$(BACKEND_TOP).v $(FINAL_DIR)/$(BACKEND_TOP).spef $(VIEWS_DIR)/
	cp constraints/func.sdc $(VIEWS_DIR)/$(BACKEND_TOP).func.sdc
	cp constraints/shift.sdc $(VIEWS_DIR)/$(BACKEND_TOP).shift.sdc
	grep -v "^set_driving_cell" constraints/func.sdc > $(VIEWS_DIR)/timing_model.sdc
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner VIEW_DB=$(BACKEND_RESULTS)/6_final.odb VIEW_SPEF=$(FINAL_DIR)/$(BACKEND_TOP).spef \
		VIEW_SDC=$(VIEWS_DIR)/timing_model.sdc VIEW_DIR=$(VIEWS_DIR) VIEW_TOP=$(BACKEND_TOP) \
		VIEW_PLATFORM=$(FLOW_PLATFORM) VIEW_MACROS="$(MACRO_MASTERS)" \
		$(PNR_EXE) -threads $(FLOW_THREADS) -exit flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	test -s $(VIEWS_DIR)/$(BACKEND_TOP).lef
	for corner in ss tt ff; do test -s $(VIEWS_DIR)/$(BACKEND_TOP)_$$corner.lib || exit 1; done

