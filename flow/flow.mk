FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_CORES ?= 4
ROUTE_CORES ?= $(FLOW_CORES)
FLOW_VARIANT ?= base
LINE_BUFFERS ?= 2

FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/l1c_pair/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/l1c_pair/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/l1c_pair/$(FLOW_VARIANT)
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# The platform sets DONT_USE_CELLS itself, so the list is given on make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) LINE_BUFFERS=$(LINE_BUFFERS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth outline floorplan place cts route final ci-place ci-place-check placement-image

synth:
	$(ORFS) synth

# The outline is derived once from the synthesized area and then kept in flow/outline.mk.
outline: synth
	openroad -python -exit scripts/outline.py --odb $(FLOW_RESULTS)/1_synth.odb --output flow/outline.mk

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# Detailed routing depends on its thread count, so it has a count of its own.
final:
	$(ORFS) grt
	$(ORFS) route NUM_CORES=$(ROUTE_CORES)
	$(ORFS) finish

# The stock stage reports are left out here to save CI time, since the check writes its own.
ci-place:
	$(ORFS) place SKIP_REPORT_METRICS=1

# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
ci-place-check: ci-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_check.tcl RUN_LOG_NAME_STEM=place_check

placement-image:
	$(PYTHON_EXE) scripts/layout_image.py --odb $(PLACED_ODB) --output $(FLOW_REPORTS)/placement.png

# One ORFS stage on the saved database of the stage before, without rebuilding earlier stages from newer sources
# (for example do-cts, do-route, do-finish).
do-%:
	$(ORFS) do-$*

# TIMING ECO
# Repairs the routed database of variant ECO_SOURCE into variant FLOW_VARIANT, for example make -f flow/flow.mk eco
# ECO_SOURCE=base FLOW_VARIANT=eco1. The final report and the GDS follow by the stock steps alone, since the variant
# has no earlier stages and make would otherwise rebuild it from synthesis.
ECO_SOURCE ?= base
ECO_SOURCE_RESULTS = $(FLOW_WORK)/results/asap7/l1c_pair/$(ECO_SOURCE)

.PHONY: eco
eco:
	mkdir -p $(FLOW_RESULTS)
	cp $(ECO_SOURCE_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_0_eco_in.odb
	cp $(ECO_SOURCE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_0_eco_in.sdc
	cp $(ECO_SOURCE_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco NUM_CORES=$(ROUTE_CORES)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply NUM_CORES=$(ROUTE_CORES)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl RUN_LOG_NAME_STEM=6_0_eco_check NUM_CORES=$(ROUTE_CORES)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=6_0_eco_final
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(ORFS) do-6_report
	$(ORFS) $(CURDIR)/$(FLOW_WORK)/objects/asap7/l1c_pair/$(FLOW_VARIANT)/klayout.lyt
	$(ORFS) do-gds-merged
	cp $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_RESULTS)/6_final.gds
