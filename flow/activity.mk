# peak activity of the routed netlist, in build/views: the workload run, on which sign-off judges power and drop,
# and the scatter run, whose standard cells draw a little more
ACTIVITY_RUNS := workload scatter
ACTIVITY_NETLIST ?= $(VIEW_RESULTS)/granadilla_final.v
ACTIVITY_DB ?= $(VIEW_RESULTS)/9_final.odb
ACTIVITY_BENCH := $(shell python3 -c "import json; d = json.load(open('$(VIEW_DESIGN)'))['bench']; print(' '.join(d['files']))")

# The workload overflows its build in cycle 652 and the first row leaves in cycle 660. Every lane takes
# rows until its build ends, first in cycle 1936, so the window lies between. On the derivative the build
# overflows near cycle 1,163, and every lane takes rows and every port sends them from cycle 1,300 to 2,400.
ifeq ($(GRADE),q1k)
ACTIVITY_START_workload := 1300
else
ACTIVITY_START_workload := 800
endif
ACTIVITY_CYCLES_workload := 1000

# Scatter delivers its first probe row near cycle 1460, and every lane offers probe rows until near cycle 4400.
ACTIVITY_START_scatter := 1800
ACTIVITY_CYCLES_scatter := 1600

ifeq ($(strip $(ACTIVITY_SIMULATE)),)
$(error ACTIVITY_SIMULATE, the simulator's command for the workload activity, is not set by tools/tools.mk)
endif
export ACTIVITY_SIMULATE

ACTIVITY_FILES := $(foreach run,$(ACTIVITY_RUNS),$(VIEWS_DIR)/granadilla_$(run).saif $(VIEWS_DIR)/granadilla_$(run).txt)

# the router's power engine reads each file back, and every pin of the routed block must take activity from it
define activity_rule
$(VIEWS_DIR)/granadilla_$(1).saif $(VIEWS_DIR)/granadilla_$(1).txt &: $(ACTIVITY_NETLIST) $(ACTIVITY_DB) \
        $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(ACTIVITY_BENCH) $(wildcard tb/vectors/*) $(VIEW_DESIGN) \
        flow/activity.py flow/activity_window.sv flow/activity_check.tcl
	@mkdir -p $(VIEWS_DIR)/run/activity_$(1)
	python3 flow/activity.py --test $(1) --design $(VIEW_DESIGN) --netlist $(ACTIVITY_NETLIST) --cells $(CHECK_CELLS) \
	    --macro-models $(CHECK_MACRO_MODELS) --start $(ACTIVITY_START_$(1)) --cycles $(ACTIVITY_CYCLES_$(1)) \
	    --work $(VIEWS_DIR)/run/activity_$(1) --saif $(VIEWS_DIR)/granadilla_$(1).saif $$(if $$(SPARE_PREFIX),--spare-prefix $$(SPARE_PREFIX)) \
	    --summary $(VIEWS_DIR)/granadilla_$(1).txt | tee $(VIEWS_DIR)/run/activity_$(1)/check.txt
	FLOW_IN=$(abspath $(ACTIVITY_DB)) FLOW_RESULTS=$(abspath $(VIEWS_DIR)/run/activity_$(1)) FLOW_CORNERS="typical TT" \
	CLOCK_TREE_BUILT=1 NUM_CORES=4 ACTIVITY_FILE=$(abspath $(VIEWS_DIR)/granadilla_$(1).saif) \
	ACTIVITY_SCOPE=granadilla_tb/dut $(ROUTER) -exit flow/activity_check.tcl > $(VIEWS_DIR)/run/activity_$(1)/read_back.log 2>&1 \
	    || { tail -5 $(VIEWS_DIR)/run/activity_$(1)/read_back.log; exit 1; }
	grep -E '^(Annotated|saif|unannotated) ' $(VIEWS_DIR)/run/activity_$(1)/read_back.log | tee -a $(VIEWS_DIR)/run/activity_$(1)/check.txt
	grep -qE '^unannotated +0$$$$' $(VIEWS_DIR)/run/activity_$(1)/read_back.log
endef
$(foreach run,$(ACTIVITY_RUNS),$(eval $(call activity_rule,$(run))))
