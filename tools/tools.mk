# commands of the four tools
SYNTHESIZER := gatesyn
ROUTER := laypnr -no_splash
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Revision B's hold repair, which revision C and the derivative take too, pads only the ends that miss its margin; by
# default the router also pads ends that meet it narrowly, which placed more than twice the delay cells on the same
# routed layout
ifneq ($(filter revb revc q1k,$(GRADE)),)
FLOW_SETUP_HOOK := tools/router_hold.tcl
else
FLOW_SETUP_HOOK :=
endif

# synthesis and equivalence keep to four threads
TOOL_THREADS := 4

# the grade's design description, folders and constraints (flow/grades.mk)
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
RTL_FILES := $(call design_files,$(DESIGN))
SYNTH_NETLIST := $(SYNTH_DIR)/granadilla.v
SYNTH_SDC := $(FUNC_SDC)

# LVT alone; SL or R may be added, as in SYNTH_FLAVOURS="L SL"
SYNTH_FLAVOURS ?= L
export SYNTH_FLAVOURS

KIT_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_MASTERS := fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64
flavour_tag = $(if $(filter L,$(1)),LVT,$(if $(filter SL,$(1)),SLVT,RVT))
CHECK_LIB_FILES = $(foreach flavour,$(SYNTH_FLAVOURS), \
    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(call flavour_tag,$(flavour))_SS_nldm_220122.lib.gz \
    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(call flavour_tag,$(flavour))_SS_nldm_211120.lib.gz \
    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(call flavour_tag,$(flavour))_SS_nldm_211120.lib.gz \
    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(call flavour_tag,$(flavour))_SS_nldm_211120.lib.gz \
    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(call flavour_tag,$(flavour))_SS_nldm_220123.lib) \
    $(foreach macro,$(MACRO_MASTERS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
CHECK_LEF_FILES = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,$(SYNTH_FLAVOURS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach macro,$(MACRO_MASTERS),$(KIT_DIR)/lef/$(macro).lef)

# synthesis into a folder, from constraints, a file list and the prerequisites that stand for the files
define synthesis_rule
$(1)/granadilla.v: tools/synth.tcl $(2) $(4)
	@mkdir -p $(1)
	$(SYNTHESIZER) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-4]' $(1)/synth.log || true
	@cat $(1)/registers_by_clock.txt
endef

# the grade's synthesis; a patched copy of the sources stands for its files
$(eval $(call synthesis_rule,$(SYNTH_DIR),$(SYNTH_SDC),$(RTL_FILES),$(DESIGN) $(if $(SOURCE_DIR),$(SOURCE_DIR)/applied,$(RTL_FILES))))

# synthesis of the ECO's patched copy, with the same script and the constraints of release 1.0.1
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/granadilla.v
ECO_RTL_FILES := $(call design_files,eco/design.json)
$(eval $(call synthesis_rule,$(ECO_SYNTH_DIR),constraints/granadilla_func.sdc,$(ECO_RTL_FILES),build/eco/src/applied))

# both modes' constraints on the synthesized netlist; a check_setup finding or a query that matches nothing fails
.PHONY: check-constraints equivalence-synth equivalence-placed tool-versions
check-constraints: $(SYNTH_NETLIST)
	@for mode in func shift; do \
	    report=$(SYNTH_DIR)/check_$$mode; \
	    NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(CONSTRAINTS)_$$mode.sdc REPORT_DIR=$$report \
	    LIB_FILES="$(strip $(CHECK_LIB_FILES))" LEF_FILES="$(strip $(CHECK_LEF_FILES))" \
	    $(ROUTER) -exit -threads $(TOOL_THREADS) -log $$report.log constraints/check_netlist.tcl > /dev/null 2>&1 \
	        || { echo "$$mode: check failed, see $$report.log"; exit 1; }; \
	    if grep -E '^\[(WARNING|ERROR) STA' $$report.log; then echo "$$mode: constraint warnings"; exit 1; fi; \
	    echo "$$mode: check_setup clean, $$(head -1 $$report/worst_slack.txt)"; \
	done

# the equivalence script, for the rules here and the ECO's
EQUIVALENCE_SCRIPT := tools/eqcheck.sh

# equivalence of the synthesized netlist, and of the last placed one with its chains, with the RTL
EQCHECK_DIR := $(GRADE_DIR)/eqcheck
equivalence-synth: $(SYNTH_NETLIST)
	$(EQUIVALENCE_SCRIPT) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQCHECK_DIR)/synth $(RTL_FILES)

PLACED_DB ?= $(RESULTS)/4_scan_stitch.odb
equivalence-placed: $(PLACED_DB)
	@mkdir -p $(EQCHECK_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(PLACED_DB)) $(abspath $(EQCHECK_DIR)/placed.v) > $(EQCHECK_DIR)/export.tcl
	$(ROUTER) -exit $(EQCHECK_DIR)/export.tcl > $(EQCHECK_DIR)/export.log 2>&1
	$(EQUIVALENCE_SCRIPT) $(EQCHECK_DIR)/placed.v $(SYNTH_DIR)/stages $(EQCHECK_DIR)/placed $(RTL_FILES)

tool-versions:
	@for tool in $(SYNTHESIZER) laypnr $(SIMULATOR) $(EQUIVALENCE); do $$tool --version | head -1; done

# the simulator without timing checks, for the scan shift and reset simulations of checks/checks.mk
CHECK_SIMULATE ?= $(SIMULATOR) sim --threads 4 --build-threads 4 -nospecify --seed 1 -f {files} --top {top}

# The same without assertions, for the reset simulation after a core reset of one edge: from an all-unknown start
# the RTL's assertions read the unknown state of the edge at which their reset rises, and fail on it.
CHECK_SIMULATE_UNASSERTED ?= $(CHECK_SIMULATE) --no-assert

# the simulator for the workload activity of flow/activity.mk, two runs side by side on two threads each;
# {start} is in picoseconds, and the activity counts from then to the end of the run
ACTIVITY_SIMULATE ?= $(SIMULATOR) sim --threads 2 --build-threads 2 -nospecify --seed 1 -f {files} --top {top} \
    --top {monitor} --activity {activity} --activity-from {start} --activity-scope {scope}
