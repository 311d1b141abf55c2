# Madikeri-L1C build and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/l1c_pair.toml

.PHONY: all ci ci-function ci-eco-bench ci-early check-floorplan model signoff signoff-eco scan-shift xcheck clean

all: ci

include flow/flow.mk
include flow/own_checks.mk
include flow/views.mk
include flow/function_eco.mk

# CI
# The function checks run beside the flow. Once the design is placed, its placement check, the early sign-off and
# the floorplan check run side by side, so make needs four jobs (make -j4 ci).
FUNCTION_JOBS ?= 4

ci: ci-function ci-eco-bench ci-place-check ci-early check-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/ci_function

# The bench of release 1.1's patched copy
ci-eco-bench:
	$(MAKE) eco-sources
	signoff run $(FUNCTION_ECO_CONFIG) --only design,bench -j 2 --out build/signoff/ci_eco_bench

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j 4

check-floorplan: ci-place
	$(PYTHON_EXE) scripts/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk

# MODEL CHECKING
model:
	$(MAKE) -C model

# SIGN-OFF
# Release 1.0: the base variant is built from the checkout to its routed database, and the ECO stage repairs that
# into variant eco, which its sign-off and own checks take. If the ECO stage fails, they take the base variant
# instead. Release 1.1: the functional ECO (flow/function_eco.mk) patches release 1.0's database into variant wberr,
# which the ECO's own sign-off configuration, the own checks and the hand-off views take. Every step after the build
# runs, and the target fails at the end if any of them failed.
SIGNOFF_VARIANT = eco
# Thread counts of the recorded runs, since the router's result depends on them
SIGNOFF_CORES = FLOW_CORES=8 ROUTE_CORES=12
# make signoff judges a new layout, so its sign-off runs record the figures in runs/signoff.csv (commit the file
# after the run); 'make signoff SIGNOFF_RECORD=' compares them with the recorded ones instead.
SIGNOFF_RECORD = --record
SIGNOFF_CHAINS = build/flow/reports/asap7/l1c_pair/base/scan_chains.txt
ECO_CHAINS = build/flow/reports/asap7/l1c_pair/$(FUNCTION_ECO_VARIANT)/scan_chains.txt

signoff:
	$(MAKE) final FLOW_VARIANT=base $(SIGNOFF_CORES)
	@failed=""; variant=$(SIGNOFF_VARIANT); \
	$(MAKE) eco ECO_SOURCE=base FLOW_VARIANT=$(SIGNOFF_VARIANT) $(SIGNOFF_CORES) || { failed="$$failed eco"; variant=base; }; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$$variant -j 12 $(SIGNOFF_RECORD) || failed="$$failed signoff"; \
	$(MAKE) own-checks FLOW_VARIANT=$$variant || failed="$$failed own-checks"; \
	$(MAKE) scan-shift FLOW_VARIANT=$$variant || failed="$$failed scan-shift"; \
	$(MAKE) xcheck || failed="$$failed xcheck"; \
	$(MAKE) signoff-eco FUNCTION_ECO_RELEASE=$$variant || failed="$$failed signoff-eco"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

# The release 1.1 half of make signoff, on the release 1.0 database that the first half left in this checkout's build
# folder (variant FUNCTION_ECO_RELEASE). It runs alone where that database is kept from an earlier make signoff of
# the same commit: on a machine that needs longer than one working session for both halves, they can run in two.
signoff-eco:
	@test -s $(FLOW_WORK)/results/asap7/l1c_pair/$(FUNCTION_ECO_RELEASE)/6_final.odb || \
	  { echo "signoff-eco: release 1.0's database (variant $(FUNCTION_ECO_RELEASE)) is missing; run make signoff"; exit 1; }
	@failed=""; \
	if $(MAKE) eco-function FUNCTION_ECO_RELEASE=$(FUNCTION_ECO_RELEASE) $(SIGNOFF_CORES); then \
	  echo $(FUNCTION_ECO_VARIANT) >$(JUDGED_VARIANT_FILE); \
	  signoff run $(FUNCTION_ECO_CONFIG) -j 12 $(SIGNOFF_RECORD) || failed="$$failed signoff-$(FUNCTION_ECO_VARIANT)"; \
	  $(MAKE) own-checks FLOW_VARIANT=$(FUNCTION_ECO_VARIANT) OWN_CHECKS_DIR=build/own_checks/$(FUNCTION_ECO_VARIANT) \
	    SIGNOFF_PARASITICS=build/signoff/l1c_pair_$(FUNCTION_ECO_VARIANT)/parasitics || failed="$$failed own-checks-$(FUNCTION_ECO_VARIANT)"; \
	  $(MAKE) scan-shift FLOW_VARIANT=$(FUNCTION_ECO_VARIANT) SIGNOFF_CHAINS=$(ECO_CHAINS) \
	    SCAN_SHIFT_WORK=build/own_checks/$(FUNCTION_ECO_VARIANT)/scan_shift || failed="$$failed scan-shift-$(FUNCTION_ECO_VARIANT)"; \
	  $(MAKE) xcheck XCHECK_RTL=$(FUNCTION_ECO_COPY)/rtl XCHECK_WORK=build/own_checks/$(FUNCTION_ECO_VARIANT)/xcheck \
	    || failed="$$failed xcheck-$(FUNCTION_ECO_VARIANT)"; \
	  $(MAKE) views FLOW_VARIANT=$(FUNCTION_ECO_VARIANT) SIGNOFF_PARASITICS=build/signoff/l1c_pair_$(FUNCTION_ECO_VARIANT)/parasitics \
	    VIEWS_RUN="make signoff, variant $(FUNCTION_ECO_VARIANT)" || failed="$$failed views"; \
	else \
	  failed="$$failed eco-function"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff-eco failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco passed"

# Shift through every chain of the final netlist
SCAN_SHIFT_WORK = build/own_checks/scan_shift
XCHECK_RTL = rtl
XCHECK_WORK = build/own_checks/xcheck

scan-shift:
	$(PYTHON_EXE) scripts/scan_shift_sim $(FLOW_RESULTS)/6_final.odb --chains $(SIGNOFF_CHAINS) \
	  --work $(SCAN_SHIFT_WORK)

# No control output unknown after reset, in Icarus on the RTL
xcheck:
	$(PYTHON_EXE) scripts/xcheck --rtl $(XCHECK_RTL) --work $(XCHECK_WORK)

clean:
	rm -rf build/flow build/signoff build/model
