# Madikeri-L1C build and sign-off

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_CONFIG := signoff/l1c_pair.toml

.PHONY: all ci ci-function ci-early check-floorplan model bench-sizes signoff scan-shift xcheck clean

all: ci

include flow/flow.mk
include flow/own_checks.mk
include flow/views.mk

# CI
# The function checks run beside the flow. Once the design is placed, its placement check, the early sign-off and
# the floorplan check run side by side, so make needs four jobs (make -j4 ci).
FUNCTION_JOBS ?= 4

ci: ci-function ci-place-check ci-early check-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/ci_function

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j 4

check-floorplan: ci-place
	$(PYTHON_EXE) scripts/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk

# MODEL CHECKING
model:
	$(MAKE) -C model

# OTHER LINE-BUFFER COUNTS
# The sign-off bench is built with the default LINE_BUFFERS only. This builds the same bench on copies of the RTL in
# build/bench_sizes with the default set to each count and runs every run of design.json, or those of
# BENCH_SIZES_RUNS (names such as test=cases).
BENCH_SIZES = 4 6
BENCH_SIZES_RUNS =

bench-sizes:
	$(PYTHON_EXE) scripts/bench_sizes.py --line-buffers $(BENCH_SIZES) $(addprefix --run ,$(BENCH_SIZES_RUNS))

# SIGN-OFF
# The base variant is built from the checkout to its routed database, and the ECO stage repairs that into variant
# eco, which sign-off, the own checks and the hand-off views take. If the ECO stage fails, they take the base variant
# instead. Every step after the build runs, and the target fails at the end if any of them failed.
SIGNOFF_VARIANT = eco
# Thread counts of the recorded runs, since the router's result depends on them. The steps up to global route keep
# eight threads; the detailed route and the ECO stage take all fifteen cores of the build machine.
SIGNOFF_CORES = FLOW_CORES=8 ROUTE_CORES=15
# make signoff judges a new layout, so its sign-off run records the figures in runs/signoff.csv (commit the file
# after the run); 'make signoff SIGNOFF_RECORD=' compares them with the recorded ones instead.
SIGNOFF_RECORD = --record
SIGNOFF_CHAINS = build/flow/reports/asap7/l1c_pair/base/scan_chains.txt

signoff:
	$(MAKE) final FLOW_VARIANT=base $(SIGNOFF_CORES)
	@failed=""; variant=$(SIGNOFF_VARIANT); \
	$(MAKE) eco ECO_SOURCE=base FLOW_VARIANT=$(SIGNOFF_VARIANT) $(SIGNOFF_CORES) || { failed="$$failed eco"; variant=base; }; \
	echo $$variant >$(JUDGED_VARIANT_FILE); \
	signoff run $(SIGNOFF_CONFIG) -D variant=$$variant -j 12 $(SIGNOFF_RECORD) || failed="$$failed signoff"; \
	$(MAKE) own-checks FLOW_VARIANT=$$variant || failed="$$failed own-checks"; \
	$(MAKE) scan-shift FLOW_VARIANT=$$variant || failed="$$failed scan-shift"; \
	$(MAKE) xcheck || failed="$$failed xcheck"; \
	$(MAKE) views FLOW_VARIANT=$$variant VIEWS_RUN="make signoff, variant $$variant" || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed (judged variant $$variant)"; exit 1; fi; \
	echo "make signoff passed"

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
