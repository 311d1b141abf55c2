# FUNCTIONAL ECO OF RELEASE 1.1
# The frozen design's RTL and bench stay as they are. The change is a patch in eco/, applied here to a copy. The copy
# is synthesised into variant wberr_rtl. Its changed cones are copied both into release 1.0's synthesised netlist,
# which gives files.synth of the ECO's sign-off (1_2_yosys.v of variants wberr_edit and wberr), and into release
# 1.0's routed database. Compared with the fresh synthesis instead, sign-off's equivalence left 2,356 points of the
# ECC datapaths undecided after an hour, because the two syntheses map that logic differently. Variant wberr_edit is
# release 1.0's routed database with the patched netlist's new and changed cones copied in and routed, and variant
# wberr is that database after two rounds of the timing ECO stage (make eco, variant wberr_eco1 between them), which
# repair only what the change left short.
FUNCTION_ECO_VARIANT = wberr
FUNCTION_ECO_RELEASE = eco
FUNCTION_ECO_COPY = build/eco/src
FUNCTION_ECO_CONFIG = signoff/l1c_pair_wberr.toml
FUNCTION_ECO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RELEASE_RESULTS = $(FLOW_WORK)/results/asap7/l1c_pair/$(FUNCTION_ECO_RELEASE)
RTL_RESULTS = $(FLOW_WORK)/results/asap7/l1c_pair/wberr_rtl
EDIT_RESULTS = $(FLOW_WORK)/results/asap7/l1c_pair/wberr_edit
EDIT_REPORTS = $(FLOW_WORK)/reports/asap7/l1c_pair/wberr_edit

.PHONY: eco-sources eco-synth eco-edit eco-function

eco-sources:
	rm -rf $(FUNCTION_ECO_COPY)
	mkdir -p $(FUNCTION_ECO_COPY)
	cp -r rtl tb tests $(FUNCTION_ECO_COPY)/
	cd $(FUNCTION_ECO_COPY) && for patch in $(sort $(wildcard $(CURDIR)/eco/*.patch)); do \
	  patch -p1 --forward --no-backup-if-mismatch --reject-file=- <$$patch || exit 1; done

eco-synth: eco-sources
	$(ORFS) synth FLOW_VARIANT=wberr_rtl \
	  VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(FUNCTION_ECO_COPY)/rtl/*.sv))"

# The cones of the patched netlist copied into release 1.0's routed database, placed with every release cell locked
# and routed incrementally (flow/eco_apply.tcl with the edits of flow/function_eco_lib.tcl and no Vt swaps)
eco-edit:
	rm -rf $(EDIT_RESULTS) $(EDIT_REPORTS)
	mkdir -p $(EDIT_RESULTS) $(EDIT_REPORTS)/synthesis
	cp $(RELEASE_RESULTS)/6_final.odb $(EDIT_RESULTS)/6_0_eco_in.odb
	cp $(RELEASE_RESULTS)/6_final.sdc $(EDIT_RESULTS)/6_0_eco_in.sdc
	$(PYTHON_EXE) flow/eco_cones.py --old $(RELEASE_RESULTS)/1_2_yosys.v --new $(RTL_RESULTS)/1_2_yosys.v \
	  --renamed $(EDIT_RESULTS)/1_2_yosys_rtl.v \
	  --liberty $(wildcard $(FUNCTION_ECO_LIBERTY)/asap7sc7p5t_*_SS_*.lib*) $(wildcard $(FUNCTION_ECO_LIBERTY)/fake*.lib) \
	  --output $(EDIT_RESULTS)/6_0_function_cones.tcl | tee $(EDIT_REPORTS)/6_0_function_cones.txt
	echo "source $(CURDIR)/flow/function_eco_lib.tcl" >$(EDIT_RESULTS)/6_0_eco_edits.tcl
	echo "eco_function $(CURDIR)/$(EDIT_RESULTS)/6_0_function_cones.tcl $(CURDIR)/$(SIGNOFF_CHAINS) $(CURDIR)/$(EDIT_REPORTS)/scan_chains.txt $(CURDIR)/$(EDIT_REPORTS)/6_0_function_removed.txt" \
	  >>$(EDIT_RESULTS)/6_0_eco_edits.tcl
	RELEASE_SYNTH_ODB=$(FLOW_WORK)/results/asap7/l1c_pair/base/1_synth.odb \
	FUNCTION_ECO_CONES=$(EDIT_RESULTS)/6_0_function_cones.tcl FUNCTION_ECO_NETLIST=$(EDIT_RESULTS)/1_2_yosys.v \
	FUNCTION_ECO_NETLIST_REMOVED=$(EDIT_REPORTS)/synthesis/6_0_function_removed.txt \
	  openroad -exit -no_splash -log $(EDIT_REPORTS)/6_0_function_netlist.log flow/function_eco_netlist.tcl
	: >$(EDIT_RESULTS)/6_0_eco_swaps.txt
	$(ORFS) run FLOW_VARIANT=wberr_edit RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply \
	  NUM_CORES=$(ROUTE_CORES)
	cp $(EDIT_RESULTS)/6_1_fill.sdc $(EDIT_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=wberr_edit do-6_report

# Two rounds of the timing ECO stage: on feco-3 the first left four long nets of the new cones over the slew target
# (375 to 381 ps), since its repeaters sit at one point of a wire that the weak synthesised driver still had to
# charge.
eco-function: eco-synth
	$(MAKE) eco-edit
	$(MAKE) eco ECO_SOURCE=wberr_edit FLOW_VARIANT=wberr_eco1
	$(MAKE) eco ECO_SOURCE=wberr_eco1 FLOW_VARIANT=$(FUNCTION_ECO_VARIANT)
	mkdir -p $(FLOW_WORK)/reports/asap7/l1c_pair/$(FUNCTION_ECO_VARIANT)
	cp $(EDIT_REPORTS)/scan_chains.txt $(EDIT_REPORTS)/6_0_function_*.txt $(FLOW_WORK)/reports/asap7/l1c_pair/$(FUNCTION_ECO_VARIANT)/
