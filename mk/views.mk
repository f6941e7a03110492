# HAND-OFF VIEWS

VIEWS_DIR ?= build/views/out
VIEWS_DB ?= $(FINAL_ODB)
VIEWS_SCRIPT ?= flow/views.tcl
VIEWS_OPENROAD := openroad -no_splash -exit -threads 1

.PHONY: views

$(VIEWS_DIR):
	mkdir -p $@

# $(call views_session,STEP,CORNER): one openroad session, its log kept beside the views
views_session = VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=flow/cle_slice.sdc VIEWS_STEP=$(1) VIEWS_CORNER=$(2) \
	VIEWS_LIBERTY="$$(cat $(MEASURE_DIR)/$(2).libs)" VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	$(VIEWS_OPENROAD) $(VIEWS_SCRIPT) > $(VIEWS_DIR)/$(1)_$(2).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/$(1)_$(2).log; echo "views: $(1) at $(2) failed"; exit 1; }

# The timing sessions extract and write each corner's SPEF, which the abstract session then reads
views: finish $(MEASURE_DIR)/slow.libs $(MEASURE_DIR)/fast.libs | $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/cle_slice.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/cle_slice.v
	@for corner in slow fast; do \
	    echo "views: timing model at $$corner"; \
	    $(call views_session,timing,$$corner); \
	done
	@echo "views: abstract and constraints"
	@$(call views_session,abstract,slow)
	@ls $(VIEWS_DIR)/cle_slice*
