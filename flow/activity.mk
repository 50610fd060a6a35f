# peak-workload activity of the routed netlist, in build/views
ACTIVITY_RUN = $(VIEWS_DIR)/run/activity
ACTIVITY_NETLIST ?= $(RESULTS)/granadilla_final.v
ACTIVITY_DB ?= $(RESULTS)/9_final.odb

# The workload overflows its build in cycle 652 and the first row leaves in cycle 660. Every lane takes
# rows until its build ends, first in cycle 1936, so the window lies between.
ACTIVITY_START ?= 800
ACTIVITY_CYCLES ?= 1000

ifeq ($(strip $(ACTIVITY_SIMULATE)),)
$(error ACTIVITY_SIMULATE, the simulator's command for the workload activity, is not set by tools/tools.mk)
endif
export ACTIVITY_SIMULATE

# the router's power engine reads the file back, and every pin of the routed block must take activity from it
$(VIEWS_DIR)/granadilla_workload.saif $(VIEWS_DIR)/granadilla_workload.txt &: $(ACTIVITY_NETLIST) $(ACTIVITY_DB) \
        $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(wildcard tb/*.sv tb/vectors/*) design.json \
        flow/activity.py flow/activity_window.sv flow/activity_check.tcl
	@mkdir -p $(ACTIVITY_RUN)
	python3 flow/activity.py --netlist $(ACTIVITY_NETLIST) --cells $(CHECK_CELLS) --macro-models $(CHECK_MACRO_MODELS) \
	    --start $(ACTIVITY_START) --cycles $(ACTIVITY_CYCLES) --work $(ACTIVITY_RUN) \
	    --saif $(VIEWS_DIR)/granadilla_workload.saif --summary $(VIEWS_DIR)/granadilla_workload.txt \
	    | tee $(ACTIVITY_RUN)/check.txt
	FLOW_IN=$(abspath $(ACTIVITY_DB)) FLOW_RESULTS=$(abspath $(ACTIVITY_RUN)) FLOW_CORNERS="typical TT" \
	CLOCK_TREE_BUILT=1 NUM_CORES=4 ACTIVITY_FILE=$(abspath $(VIEWS_DIR)/granadilla_workload.saif) \
	ACTIVITY_SCOPE=granadilla_tb/dut $(ROUTER) -exit flow/activity_check.tcl > $(ACTIVITY_RUN)/read_back.log 2>&1 \
	    || { tail -5 $(ACTIVITY_RUN)/read_back.log; exit 1; }
	grep -E '^(Annotated|saif|unannotated) ' $(ACTIVITY_RUN)/read_back.log | tee -a $(ACTIVITY_RUN)/check.txt
	grep -qE '^unannotated +0$$' $(ACTIVITY_RUN)/read_back.log
