# HAND-OFF VIEWS
# Every view is written again from the final database of FLOW_VARIANT, each Liberty corner and each mode's SDC in an
# OpenROAD session of its own. The target fails if any view is missing or empty at the end.
VIEWS_DIR = build/views
VIEWS_SOURCE = $(FLOW_RESULTS)/6_final
VIEWS = l1c_pair.gds l1c_pair.lef l1c_pair.v l1c_pair_power.v l1c_pair.spef l1c_pair_slow.lib l1c_pair_fast.lib \
	l1c_pair_func.sdc l1c_pair_shift.sdc
SIGNOFF_PARASITICS ?= build/signoff/l1c_pair/parasitics

# Sign-off's extraction for a corner (SS or FF) is taken only if sign-off's report lists this very database among
# its inputs, because its last run may have judged another variant. Otherwise the views extract their own.
signoff_spef = $(shell spef=$$(ls $(SIGNOFF_PARASITICS)/$(1).spef $(SIGNOFF_PARASITICS)/$(1)_*.spef 2>/dev/null | head -n 1); \
	test -n "$$spef" -a -s $(VIEWS_SOURCE).odb \
	&& grep -qs "\"$$(sha256sum <$(VIEWS_SOURCE).odb | cut -c 1-64)\"" $(SIGNOFF_PARASITICS)/../report.json \
	&& realpath $$spef)
VIEWS_SPEF = $(CURDIR)/$(VIEWS_DIR)/l1c_pair.spef
VIEWS_ENV = VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) SLOW_SPEF=$(or $(call signoff_spef,SS),$(VIEWS_SPEF)) \
	FAST_SPEF=$(or $(call signoff_spef,FF),$(VIEWS_SPEF))

.PHONY: views

views:
	rm -rf $(VIEWS_DIR)
	@test -s $(VIEWS_SOURCE).odb || { echo "views: $(VIEWS_SOURCE).odb is missing or empty"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_SOURCE).gds $(VIEWS_DIR)/l1c_pair.gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views SIGNOFF_SPEF=$(call signoff_spef,SS) \
	  $(VIEWS_ENV)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow $(VIEWS_ENV)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast $(VIEWS_ENV)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_func VIEW_MODE=func \
	  VIEW_SDC=$(CURDIR)/constraints/func.sdc $(VIEWS_ENV)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_shift VIEW_MODE=shift \
	  VIEW_SDC=$(CURDIR)/constraints/shift.sdc $(VIEWS_ENV)
	@missing=""; \
	for view in $(VIEWS); do \
	  test -s $(VIEWS_DIR)/$$view || missing="$$missing $$view"; \
	done; \
	if [ -n "$$missing" ]; then echo "views missing or empty:$$missing"; exit 1; fi; \
	echo "views written from $(VIEWS_SOURCE).odb to $(VIEWS_DIR)"
