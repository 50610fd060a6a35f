# Revision B1 of the 1.06 GHz layout: release 1.4's function made on revision B's routed layout in metal alone,
# from its spare cells (eco/overflow_seen.gates). GRADE=revb1 chooses the patched sources, whose synthesis
# sign-off's equivalence compares with, and the folders. Revision B is built first by its own rules.
REVB1_TARGETS := revb1 revb1-drc-screen revb1-drc-windows revb1-drc-draws revb1-signoff revb1-checks revb1-views revb1-paths revb1-masks revb1-drc-changed \
    revb1-equivalence revb1-power-runs revb1-port-arcs
.PHONY: $(REVB1_TARGETS)

REVB1_BASE := build/revb/flow
REVB1_BASE_DEF_SHA256 := fb4c2c272e80551848bcfb10bac6ed9633fd8885f7649bb6d33b1e4dbd0362fc
# revision B1's routed DEF, as a clean checkout rebuilds it
REVB1_DEF_SHA256 := c7bdb52cd0df0ea018f5f5241d6c9d790685cfeb2e38a6900e0aa5e91a25264b
REVB1_PATCH := eco/overflow_seen.gates

# the layers that the change may redraw: the signal metals and the vias between them
REVB1_SIGNAL_LAYERS := V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

ifeq ($(GRADE),revb1)
REVB1_LOGS := $(RESULTS)/logs
revb1: $(RESULTS)/final.ok

# the result must be release 1.4's routed layout, byte for byte
$(RESULTS)/final.ok: $(RESULTS)/final.gds
	@if [ "$$(sha256sum < $(RESULTS)/final.def | cut -d' ' -f1)" != "$(REVB1_DEF_SHA256)" ]; then \
	    echo "revb1: $(RESULTS)/final.def is not the routed layout of release 1.4 (sha256 $$(sha256sum < $(RESULTS)/final.def | cut -d' ' -f1))"; exit 1; fi
	sha256sum $(RESULTS)/final.def > $@

# the base must be revision B's routed layout, byte for byte; its checksum file changes only with it
$(GRADE_DIR)/base.sum: FORCE
	@mkdir -p $(GRADE_DIR)
	$(MAKE) --no-print-directory GRADE=revb gds
	@sum=$$(sha256sum < $(REVB1_BASE)/final.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(REVB1_BASE_DEF_SHA256)" ]; then \
	    echo "revb1: $(REVB1_BASE)/final.def is not revision B's routed layout (sha256 $$sum)"; exit 1; fi; \
	echo "$$sum" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS)/eco.sum: FORCE
	@mkdir -p $(REVB1_LOGS)
	@new=$@.new.$$$$; { sha256sum $(REVB1_PATCH) $(GRADE_DIR)/base.sum $(REVB1_BASE)/scan_chains.txt flow/revb1.tcl \
	    flow/scan.tcl flow/scan_hold.tcl $(FLOW_SCRIPTS) $(SDC); echo "$(ROUTER) $(NUM_CORES)"; } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
$(RESULTS)/eco.sum: $(GRADE_DIR)/base.sum

# spares bound and wired, then the touched nets routed, then the final reports
$(RESULTS)/eco_1_patch.odb: $(RESULTS)/eco.sum
	FLOW_RESULTS=$(abspath $(RESULTS)) FLOW_IN=$(abspath $(REVB1_BASE))/9_final.odb FLOW_OUT=$(abspath $(RESULTS))/eco_1_patch \
	ECO_STEP=patch ECO_PATCH=$(abspath $(REVB1_PATCH)) ECO_BASE_CHAINS=$(abspath $(REVB1_BASE))/scan_chains.txt CLOCK_TREE_BUILT=1 \
	$(ROUTER) -exit flow/revb1.tcl 2>&1 | tee $(REVB1_LOGS)/eco_patch.log

$(RESULTS)/eco_2_route.odb: $(RESULTS)/eco_1_patch.odb
	FLOW_RESULTS=$(abspath $(RESULTS)) FLOW_IN=$(abspath $<) FLOW_OUT=$(abspath $(RESULTS))/eco_2_route \
	ECO_STEP=route CLOCK_TREE_BUILT=1 $(ROUTER) -exit flow/revb1.tcl 2>&1 | tee $(REVB1_LOGS)/eco_route.log

$(RESULTS)/9_final.odb: $(RESULTS)/eco_2_route.odb
	FLOW_RESULTS=$(abspath $(RESULTS)) FLOW_IN=$(abspath $<) FLOW_OUT=$(abspath $(RESULTS))/9_final \
	ECO_STEP=final ECO_SPARES_USED=$(abspath $(RESULTS))/spares_used.txt CLOCK_TREE_BUILT=1 \
	$(ROUTER) -exit flow/revb1.tcl 2>&1 | tee $(REVB1_LOGS)/9_final.log

$(RESULTS)/granadilla_final.v $(RESULTS)/granadilla.spef $(RESULTS)/scan_chains.txt $(RESULTS)/spares_used.txt: $(RESULTS)/9_final.odb ;

# sign-off of revision B1, then the own checks on it
revb1-signoff: revb1 $(SYNTH_NETLIST)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) revb1-checks || status=1; \
	exit $$status

# the own checks: scan flush with the spares put to use, reset, targets and the spares' reach
revb1-checks:
	@status=0; \
	for target in checks spare-reach; do \
	    $(MAKE) --no-print-directory $$target CHECK_SPARES_USED=$(RESULTS)/spares_used.txt SPARE_USED=$(RESULTS)/spares_used.txt \
	        CHECK_MACRO_LEAD=$(REVB1_BASE)/reports/macro_clock_lead.txt || status=1; \
	done; \
	exit $$status
revb1-views: views

# the register port's arcs in revision B1's timing models beside revision B's, each corner of the functional mode
revb1-port-arcs:
	@for tag in SS TT FF; do \
	    python3 checks/liberty_arcs.py --pin 'reg_*' build/revb/views/granadilla_$$tag.lib $(VIEWS_DIR)/granadilla_$$tag.lib \
	        > $(VIEWS_DIR)/run/port_arcs_$$tag.txt || { cat $(VIEWS_DIR)/run/port_arcs_$$tag.txt; exit 1; }; \
	    echo "$$tag: $$(tail -1 $(VIEWS_DIR)/run/port_arcs_$$tag.txt)"; \
	done

# worst setup and hold paths through the spares put to use, in each mode at SS and FF, and from the input ports into
# the flag's flip-flop and the read-data bit that it reaches
REVB1_READ_DATA_D := u_control_path.u_register_file.reg_rdata?2?*/D
revb1-paths: $(RESULTS)/9_final.odb
	@mkdir -p $(CHECKS_DIR)
	@for mode in func shift; do \
	    FLOW_IN=$(abspath $(RESULTS)/9_final.odb) CHECK_SPEF=$(abspath $(RESULTS)/granadilla.spef) \
	    FLOW_RESULTS=$(abspath $(CHECKS_DIR)) FLOW_SDC=$(abspath constraints/granadilla_$$mode.sdc) \
	    ECO_ADDED=$(abspath $(RESULTS)/spares_used.txt) ECO_ADDED_COLUMN=1 ECO_ADDED_MIN=1 ECO_PATHS_BOTH_CORNERS=1 ECO_PATHS_MODE=$$mode \
	    ECO_PATHS_ENDS="$$(awk '$$3 ~ /^SDFH/ { print $$2 "/D" }' $(RESULTS)/spares_used.txt) $(REVB1_READ_DATA_D)" \
	    NUM_CORES=$(CHECK_THREADS) CLOCK_TREE_BUILT=1 \
	    $(ROUTER) -exit checks/eco_paths.tcl > $(CHECKS_DIR)/revb1_paths_$$mode.txt 2>&1; \
	    grep -q '^eco paths reported' $(CHECKS_DIR)/revb1_paths_$$mode.txt \
	        || { tail -5 $(CHECKS_DIR)/revb1_paths_$$mode.txt; exit 1; }; \
	    grep -A1 '^== ' $(CHECKS_DIR)/revb1_paths_$$mode.txt | grep -v '^--' | paste - - | sed "s/^== /$$mode: /; s/FIGURE/slack/"; \
	done

# the netlist of revision B1 against the patched RTL, before sign-off proves it again
revb1-equivalence: $(RESULTS)/9_final.odb $(SYNTH_NETLIST)
	$(EQUIVALENCE_SCRIPT) $(RESULTS)/granadilla_final.v $(SYNTH_DIR)/stages $(GRADE_DIR)/equivalence $(RTL_FILES)

# the masks that revision B1 changes: GDS layers whose geometry differs from revision B's
revb1-masks: $(RESULTS)/final.gds
	set -o pipefail; $(KLAYOUT_PYTHON) checks/gds_layers.py --base $(REVB1_BASE)/final.gds --changed $< --may-change $(REVB1_SIGNAL_LAYERS) \
	    | tee $(GRADE_DIR)/masks_changed.txt

# DRC of the change: the windows whose geometry differs from revision B's, each judged by a sign-off drc draw
# the whole run's draw judges 10 of the 24 changed windows; these seeds, chosen from the screens below, draw the rest
REVB1_DRC_SEEDS := 410 507 129 16 18 353 377
revb1-drc-windows: $(GRADE_DIR)/drc_windows_changed.txt
$(GRADE_DIR)/drc_windows_changed.txt: $(RESULTS)/final.gds $(REVB1_BASE)/final.gds checks/gds_windows.py
	$(KLAYOUT_PYTHON) checks/gds_windows.py --base $(REVB1_BASE)/final.gds --changed $(RESULTS)/final.gds \
	    --die 294 184 --columns 30 --rows 19 > $@.new
	mv $@.new $@
	tail -1 $@

# which windows each seed draws on revision B1's layout, as make revb-drc-screen does for revision B
# seeds that drew a changed window on revision B's layout, most such windows first
REVB1_DRC_SCREEN_SEEDS ?= 410 377 18 129 507 470 465 463 447 424 356 35 346 337 74 29 411 16 353 379 439 501
revb1-drc-screen: $(RESULTS)/final.gds
	echo $(REVB1_DRC_SCREEN_SEEDS) | tr ' ' '\n' | KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) \
	    xargs -P 4 -I SEED checks/drc_screen.sh SEED build/signoff/revb1_drc_screen $(SIGNOFF_CONFIG)

revb1-drc-seed-%: $(RESULTS)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j 4 --out build/signoff/revb1_drc_seed$*

revb1-drc-draws: $(addprefix revb1-drc-seed-,$(REVB1_DRC_SEEDS))

revb1-drc-changed: $(GRADE_DIR)/drc_windows_changed.txt
	set -o pipefail; $(KLAYOUT_PYTHON) checks/drc_draws.py changed --windows $< \
	    --judged build/signoff/granadilla_revb1 $(addprefix build/signoff/revb1_drc_seed,$(REVB1_DRC_SEEDS)) \
	    | tee build/signoff/revb1_drc_changed.txt

# sign-off power of revision B1 over each candidate peak window of release 1.0.1, with the table by group in both
# accountings
revb1-power-runs: $(addprefix revb1-power-run-,$(POWER_RUNS))
	set -o pipefail; python3 checks/power_table.py --limits signoff/granadilla.limits.toml \
	    $(foreach run,$(POWER_RUNS),$(run)=build/signoff/revb1_power_$(run)) | tee build/signoff/revb1_power_runs.txt

$(addprefix revb1-power-run-,$(POWER_RUNS)): revb1-power-run-%: $(RESULTS)/final.gds
	signoff run signoff/power/revb1_$*.toml --only power -j 2 --out build/signoff/revb1_power_$*
else
$(REVB1_TARGETS):
	$(MAKE) GRADE=revb1 $@
revb1-drc-seed-% revb1-power-run-%:
	$(MAKE) GRADE=revb1 $@
endif
