CHECK_DB ?= $(RESULTS)/9_final.odb
CHECK_SPEF ?= $(RESULTS)/granadilla.spef
CHECK_NETLIST ?= $(RESULTS)/granadilla_final.v
CHECK_CHAINS ?= $(RESULTS)/scan_chains.txt
CHECK_MACRO_LEAD ?= $(RESULTS)/reports/macro_clock_lead.txt
# spares that a metal change put to use, which the chain checks count as design flip-flops
CHECK_SPARES_USED ?=
CHECK_THREADS ?= 4
CHECK_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_MACRO_MODELS := $(wildcard models/*.v)

# the simulator's command line for a file list and a top comes from the tool include
ifeq ($(strip $(CHECK_SIMULATE)),)
$(error CHECK_SIMULATE, the simulator's command for the checks, is not set by tools/tools.mk)
endif
export CHECK_SIMULATE
ifeq ($(strip $(CHECK_SIMULATE_UNASSERTED)),)
$(error CHECK_SIMULATE_UNASSERTED, the simulator's command without assertions, is not set by tools/tools.mk)
endif

.PHONY: checks scan-sim reset-sim check-targets worst-paths

checks:
	@status=0; \
	for target in scan-sim reset-sim check-targets; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

$(CHECK_CELLS): checks/cell_models.py
	python3 checks/cell_models.py $(KIT_DIR)/verilog/stdcell $@

scan-sim: $(CHECK_CELLS)
	python3 checks/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --cells $(CHECK_CELLS) \
	    --macro-models $(CHECK_MACRO_MODELS) --work $(CHECKS_DIR)/scan_sim $(if $(SPARE_PREFIX),--spare-prefix $(SPARE_PREFIX)) \
	    $(if $(CHECK_SPARES_USED),--spares-used $(CHECK_SPARES_USED)) | tee $(CHECKS_DIR)/scan_sim.txt

# the RTL and the routed netlist, each after resets of eight cycles and after a core reset of one edge, all run
# whatever the first gives; the one-edge runs leave out the RTL's assertions (tools/tools.mk)
reset-sim: $(CHECK_CELLS)
	@status=0; \
	python3 checks/reset_sim.py --label rtl --work $(CHECKS_DIR)/reset_rtl \
	    $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(RTL_FILES) > $(CHECKS_DIR)/reset_sim.txt || status=1; \
	python3 checks/reset_sim.py --label netlist --work $(CHECKS_DIR)/reset_netlist \
	    $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_NETLIST) >> $(CHECKS_DIR)/reset_sim.txt || status=1; \
	python3 checks/reset_sim.py --label rtl_core_one_edge --plusarg +one_edge_core --simulate "$(CHECK_SIMULATE_UNASSERTED)" --work $(CHECKS_DIR)/reset_rtl_core_one_edge \
	    $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(RTL_FILES) >> $(CHECKS_DIR)/reset_sim.txt || status=1; \
	python3 checks/reset_sim.py --label netlist_core_one_edge --plusarg +one_edge_core --simulate "$(CHECK_SIMULATE_UNASSERTED)" --work $(CHECKS_DIR)/reset_netlist_core_one_edge \
	    $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_NETLIST) >> $(CHECKS_DIR)/reset_sim.txt || status=1; \
	cat $(CHECKS_DIR)/reset_sim.txt; \
	exit $$status

check-targets:
	@mkdir -p $(CHECKS_DIR)
	@FLOW_IN=$(abspath $(CHECK_DB)) CHECK_SPEF=$(abspath $(CHECK_SPEF)) FLOW_RESULTS=$(abspath $(CHECKS_DIR)) \
	CHECK_MACRO_LEAD=$(abspath $(CHECK_MACRO_LEAD)) CHECK_SPARES_USED=$(if $(CHECK_SPARES_USED),$(abspath $(CHECK_SPARES_USED))) NUM_CORES=$(CHECK_THREADS) CLOCK_TREE_BUILT=1 \
	$(ROUTER) -exit checks/targets.tcl > $(CHECKS_DIR)/targets.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|FIGURE|NOTE|[0-9]+ failed)' $(CHECKS_DIR)/targets.log | tee $(CHECKS_DIR)/targets.txt; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS_DIR)/targets.txt; then tail -5 $(CHECKS_DIR)/targets.log; fi; \
	exit $$status

# worst setup path of each group at SS and the worst hold path at FF, in the mode of WORST_SDC
WORST_SDC ?= $(FUNC_SDC)
worst-paths:
	@mkdir -p $(CHECKS_DIR)
	FLOW_IN=$(abspath $(CHECK_DB)) CHECK_SPEF=$(abspath $(CHECK_SPEF)) FLOW_RESULTS=$(abspath $(CHECKS_DIR)) \
	FLOW_SDC=$(abspath $(WORST_SDC)) NUM_CORES=$(CHECK_THREADS) CLOCK_TREE_BUILT=1 \
	$(ROUTER) -exit checks/worst_paths.tcl > $(CHECKS_DIR)/worst_paths_$(notdir $(basename $(WORST_SDC))).txt 2>&1
	grep -q '^worst paths reported' $(CHECKS_DIR)/worst_paths_$(notdir $(basename $(WORST_SDC))).txt

# hold buffers and endpoints of a routed layout (CLASS_RESULTS) by class, the delay placed against that needed,
# the estimates before routing against the extraction, and the buffers' power in sign-off's table
# The layout is no prerequisite, because make would rebuild it first wherever a stage looks out of date.
HOLD_SDC ?= $(FUNC_SDC)
HOLD_POWER_TABLE ?= build/signoff/granadilla_eco/power/instances.tsv
HOLD_SECTIONS := 'hold causes,' 'layout instances ' 'hold buffers ' 'endpoints ' 'placement estimate:' \
    'global_route estimate:' 'hold causes reported'
.PHONY: hold-causes
hold-causes:
	@for file in $(CLASS_RESULTS)/9_final.odb $(CLASS_RESULTS)/granadilla.spef $(HOLD_POWER_TABLE); do \
	    test -f $$file || { echo "hold-causes: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(addprefix $(CHECKS_DIR)/,hold_causes.txt hold_buffers.tsv hold_power.txt hold_causes_congestion.rpt)
	FLOW_IN=$(abspath $(CLASS_RESULTS)/9_final.odb) CHECK_SPEF=$(abspath $(CLASS_RESULTS)/granadilla.spef) \
	FLOW_RESULTS=$(abspath $(CHECKS_DIR)) FLOW_SDC=$(abspath $(HOLD_SDC)) NUM_CORES=$(CHECK_THREADS) CLOCK_TREE_BUILT=1 \
	$(ROUTER) -exit checks/hold_causes.tcl > $(CHECKS_DIR)/hold_causes.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(CHECKS_DIR)/hold_causes.log || tail -5 $(CHECKS_DIR)/hold_causes.log; exit 1; }
	@for section in $(HOLD_SECTIONS); do \
	    grep -q "^$$section" $(CHECKS_DIR)/hold_causes.txt || { echo "hold-causes: no '$$section' in the report"; exit 1; }; \
	done
	@cat $(CHECKS_DIR)/hold_causes.txt
	@instances=$$(sed -n 's/^layout instances \([0-9][0-9]*\)$$/\1/p' $(CHECKS_DIR)/hold_causes.txt); \
	python3 checks/hold_power.py --buffers $(CHECKS_DIR)/hold_buffers.tsv --power $(HOLD_POWER_TABLE) \
	    --instances "$$instances" | tee $(CHECKS_DIR)/hold_power.txt
	@grep -q '^hold power reported' $(CHECKS_DIR)/hold_power.txt
