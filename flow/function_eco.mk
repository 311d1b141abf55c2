# FUNCTIONAL ECO OF RELEASE 1.1
# The frozen design's RTL and bench stay as they are. The change is a patch in eco/, applied here to a copy, and the
# copy is synthesised into variant $(FUNCTION_ECO_VARIANT), whose netlist the ECO stage copies into the released
# database.
FUNCTION_ECO_VARIANT = wberr
FUNCTION_ECO_SOURCE = eco
FUNCTION_ECO_COPY = build/eco/src
FUNCTION_ECO_RESULTS = $(FLOW_WORK)/results/asap7/l1c_pair/$(FUNCTION_ECO_VARIANT)
FUNCTION_ECO_CONFIG = signoff/l1c_pair_wberr.toml

.PHONY: eco-sources eco-synth eco-function

eco-sources:
	rm -rf $(FUNCTION_ECO_COPY)
	mkdir -p $(FUNCTION_ECO_COPY)
	cp -r rtl tb tests $(FUNCTION_ECO_COPY)/
	cd $(FUNCTION_ECO_COPY) && for patch in $(sort $(wildcard $(CURDIR)/eco/*.patch)); do \
	  patch -p1 --forward --no-backup-if-mismatch --reject-file=- <$$patch || exit 1; done

eco-synth: eco-sources
	$(ORFS) synth FLOW_VARIANT=$(FUNCTION_ECO_VARIANT) \
	  VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(FUNCTION_ECO_COPY)/rtl/*.sv))"
