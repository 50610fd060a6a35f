SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# the grade's description, constraints and folders, then the patched sources that a grade or the ECO builds from
include flow/grades.mk
include flow/sources.mk

# the router's command, the synthesis rule and the netlist come from the tool include
include tools/tools.mk

# own checks of the routed block, and the protocol models (outside CI)
include checks/checks.mk
include protocol/model.mk

NETLIST ?= $(SYNTH_NETLIST)
SDC ?= $(FUNC_SDC)
LOGS := $(RESULTS)/logs

# the router runs on 8 threads, one run at a time
NUM_CORES ?= 8

export FLOW_HOME
export FLOW_RESULTS = $(abspath $(RESULTS))
export FLOW_SDC = $(abspath $(SDC))
export NUM_CORES
export FLOW_SETUP_HOOK

ifeq ($(strip $(ROUTER)),)
$(error ROUTER, the router's command, is not set by tools/tools.mk)
endif

.PHONY: ci synth floorplan place cts route gds ir ci-flow picture check-floorplan clean-flow FORCE

synth: $(NETLIST)
floorplan: $(RESULTS)/1_floorplan.odb
place: $(RESULTS)/5_place.odb
cts: $(RESULTS)/6_cts.odb
route: $(RESULTS)/8_route.odb
gds: $(RESULTS)/final.gds
picture: $(RESULTS)/granadilla.png
ir: $(RESULTS)/reports/ir_drop.txt

# every landing: for each handed-off layout, synthesis and its constraints, the flow through the stitch with the
# floorplan check, equivalence of the stitched netlist, the sign-off command's early run, the model tests of its
# patched copy, and the sign-off command's lock, design, bench, coverage and mutant checks. The three chains run
# side by side, each line of their output marked with its chain: revision C of the 1.06 GHz layout, the 1.2 GHz
# grade and the derivative with 1,024-row queues. The ECO's source copy, which holds the bench's vectors, is made
# first. CI fails when any chain fails, and says which.
.PHONY: ci ci-revc ci-grade ci-q1k
ci:
	python3 -m pytest -q tests/model
	$(MAKE) eco-source
	@status=0; \
	( $(MAKE) GRADE=revc ci-revc 2>&1 | sed -u 's/^/[revision C] /' ) & revc=$$!; \
	( $(MAKE) GRADE=1200 ci-grade 2>&1 | sed -u 's/^/[grade 1.2] /' ) & grade=$$!; \
	( $(MAKE) GRADE=q1k ci-q1k 2>&1 | sed -u 's/^/[derivative] /' ) & q1k=$$!; \
	wait $$revc || { echo "ci: revision C's chain failed"; status=1; }; \
	wait $$grade || { echo "ci: the 1.2 GHz grade's chain failed"; status=1; }; \
	wait $$q1k || { echo "ci: the derivative's chain failed"; status=1; }; \
	exit $$status

# one handed-off layout on every landing
ci-revc ci-grade ci-q1k:
	$(MAKE) synth check-constraints
	$(MAKE) ci-flow
	$(MAKE) equivalence-placed PLACED_DB=$(RESULTS)/4_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/4_scan_stitch.def
	python3 -m pytest -q $(SOURCE_DIR)/tests/model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_$(GRADE)

# CI goes through the stitch after the first global placement, so the chains are judged too
ci-flow: check-floorplan

check-floorplan: $(RESULTS)/4_scan_stitch.odb
	CHECK_DB=$(abspath $<) $(ROUTER) -exit checks/floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

clean-flow:
	rm -rf $(RESULTS)

# A stage reruns when the checksum of its inputs changes. The checksum file is rewritten only
# when its content differs, so its date moves only then. Each make writes the new checksum to a file of its own,
# so that makes that read one layout side by side (sign-off DRC draws, views) never remove each other's.
FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl $(GRADE_SETTINGS) $(GRADE_INPUTS) $(FLOW_SETUP_HOOK)

define inputs_rule
$(RESULTS)/$(1).sum: FORCE
	@mkdir -p $(LOGS)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2) $(FLOW_SCRIPTS); echo "$(ROUTER) $(NUM_CORES) $(CTS_ARGS) $(FLOW_SETUP_HOOK)"; } > $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

define stage_rule
$(RESULTS)/$(1).odb: $(RESULTS)/$(1).sum
	FLOW_IN=$(abspath $(2)) FLOW_OUT=$(FLOW_RESULTS)/$(1) $(4) \
	$(ROUTER) -exit $(3) 2>&1 | tee $(LOGS)/$(1).log
endef

# revision B1 is made from revision B's routed layout by its own rules (flow/revb1.mk)
ifneq ($(GRADE),revb1)
$(eval $(call inputs_rule,1_floorplan,$(NETLIST) $(SDC) flow/floorplan.tcl flow/grid.tcl))
$(eval $(call stage_rule,1_floorplan,$(NETLIST),flow/floorplan.tcl))
$(RESULTS)/1_floorplan.sum: $(NETLIST)

$(eval $(call inputs_rule,2_scan_swap,$(RESULTS)/1_floorplan.odb $(SDC) flow/scan_stage.tcl flow/scan.tcl))
$(eval $(call stage_rule,2_scan_swap,$(RESULTS)/1_floorplan.odb,flow/scan_stage.tcl,SCAN_STEP=swap))
$(RESULTS)/2_scan_swap.sum: $(RESULTS)/1_floorplan.odb

$(eval $(call inputs_rule,3_global_place,$(RESULTS)/2_scan_swap.odb $(SDC) flow/global_place.tcl))
$(eval $(call stage_rule,3_global_place,$(RESULTS)/2_scan_swap.odb,flow/global_place.tcl))
$(RESULTS)/3_global_place.sum: $(RESULTS)/2_scan_swap.odb

$(eval $(call inputs_rule,4_scan_stitch,$(RESULTS)/3_global_place.odb $(SDC) flow/scan_stage.tcl flow/scan.tcl))
$(eval $(call stage_rule,4_scan_stitch,$(RESULTS)/3_global_place.odb,flow/scan_stage.tcl,SCAN_STEP=stitch))
$(RESULTS)/4_scan_stitch.sum: $(RESULTS)/3_global_place.odb

$(eval $(call inputs_rule,5_place,$(RESULTS)/4_scan_stitch.odb $(SDC) flow/place.tcl flow/spares.tcl))
$(eval $(call stage_rule,5_place,$(RESULTS)/4_scan_stitch.odb,flow/place.tcl))
$(RESULTS)/5_place.sum: $(RESULTS)/4_scan_stitch.odb

$(eval $(call inputs_rule,6_cts,$(RESULTS)/5_place.odb $(SDC) flow/cts.tcl flow/scan.tcl flow/scan_hold.tcl))
$(eval $(call stage_rule,6_cts,$(RESULTS)/5_place.odb,flow/cts.tcl,CTS_ARGS="$(CTS_ARGS)"))
$(RESULTS)/6_cts.sum: $(RESULTS)/5_place.odb

$(eval $(call inputs_rule,7_global_route,$(RESULTS)/6_cts.odb $(SDC) flow/global_route.tcl))
$(eval $(call stage_rule,7_global_route,$(RESULTS)/6_cts.odb,flow/global_route.tcl,CLOCK_TREE_BUILT=1))
$(RESULTS)/7_global_route.sum: $(RESULTS)/6_cts.odb

$(eval $(call inputs_rule,8_route,$(RESULTS)/7_global_route.odb $(SDC) flow/route.tcl))
$(eval $(call stage_rule,8_route,$(RESULTS)/7_global_route.odb,flow/route.tcl,CLOCK_TREE_BUILT=1))
$(RESULTS)/8_route.sum: $(RESULTS)/7_global_route.odb

$(eval $(call inputs_rule,9_final,$(RESULTS)/8_route.odb $(SDC) flow/finish.tcl flow/scan.tcl flow/scan_hold.tcl))
$(eval $(call stage_rule,9_final,$(RESULTS)/8_route.odb,flow/finish.tcl,CLOCK_TREE_BUILT=1))
$(RESULTS)/9_final.sum: $(RESULTS)/8_route.odb
endif

# static drop estimate on the routed design, fed at the bumps
$(RESULTS)/reports/ir_drop.txt: $(RESULTS)/9_final.odb flow/ir.tcl signoff/granadilla.limits.toml
	FLOW_IN=$(abspath $<) FLOW_OUT=$(FLOW_RESULTS)/ir CLOCK_TREE_BUILT=1 \
	$(ROUTER) -exit flow/ir.tcl 2>&1 | tee $(LOGS)/ir.log
	cat $@

# stream-out by KLayout, under the names that sign-off reads
$(RESULTS)/final.gds: $(RESULTS)/9_final.odb flow/gds.py
	cp $(RESULTS)/9_final.def $(RESULTS)/final.def
	klayout -zz -rd def_file=$(RESULTS)/final.def -rd gds_file=$@ -r flow/gds.py 2>&1 | tee $(LOGS)/gds.log
	test -s $@

# picture of a stage's layout by openroad, the final one unless PICTURE_STAGE names another
PICTURE_STAGE ?= 9_final
$(RESULTS)/granadilla.png: $(RESULTS)/$(PICTURE_STAGE).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/$(PICTURE_STAGE).def PICTURE_PNG=$@ \
	openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	test -s $@

# the committed feed points must be the grid's own
power-sources: $(RESULTS)/1_floorplan.odb
	{ echo "# bump feed points, written by flow/grid.tcl into $(POWER_SOURCES_BUILT) and copied here by make power-sources"; \
	  cat $(RESULTS)/power_sources.toml; } > $(POWER_SOURCES).new
	if cmp -s $(POWER_SOURCES).new $(POWER_SOURCES); then rm $(POWER_SOURCES).new; \
	else mv $(POWER_SOURCES).new $(POWER_SOURCES); echo "$(POWER_SOURCES) changed: commit it"; exit 1; fi

# The handed-off layouts from a clean checkout: revision C of the 1.06 GHz layout, the 1.2 GHz grade and the
# derivative with 1,024-row queues are built one after another, each at the router's pinned thread count, and then
# signed off SIGNOFF_SIDE_MAX at a time, each with its own checks, on SIGNOFF_SIDE_JOBS threads each.
# Every chain's output goes to its own log in build/signoff/logs, and all are run before the status is given.
SIGNOFF_JOBS ?= 8
SIGNOFF_SIDE_JOBS ?= 8
# A whole sign-off run holds up to about 8 GB and takes the cores that it is given, so they run one at a time.
SIGNOFF_SIDE_MAX ?= 1
SIGNOFF_CHAINS := GRADE=revc:revc-signoff GRADE=1200:grade-signoff GRADE=q1k:q1k-signoff
.PHONY: signoff
signoff:
	$(MAKE) GRADE=revc revc
	$(MAKE) GRADE=1200 grade
	$(MAKE) GRADE=q1k q1k
	@mkdir -p build/signoff/logs
	@status=0; \
	printf '%s\n' $(SIGNOFF_CHAINS) | xargs -P $(SIGNOFF_SIDE_MAX) -I CHAIN bash -c \
	    'log=build/signoff/logs/$$(echo CHAIN | tr ":=" "__").log; \
	     $(MAKE) SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) $$(echo CHAIN | tr ":" " ") > $$log 2>&1 \
	         || { echo "signoff: CHAIN failed, see $$log"; exit 1; }' || status=1; \
	for chain in $(SIGNOFF_CHAINS); do \
	    echo "$$chain: $$(grep -h '^SIGNOFF ' build/signoff/logs/$$(echo $$chain | tr ':=' '__').log)"; \
	done; \
	exit $$status

# release 1.0.1's sign-off, outside make signoff since its layout is superseded
.PHONY: signoff-1060
ifeq ($(GRADE),1060)
signoff-1060: gds power-sources
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
endif

# sign-off power of each candidate peak run over its window, and the table by group in both accountings
POWER_RUNS := workload scatter broadcast
.PHONY: power-runs $(addprefix power-run-,$(POWER_RUNS))
power-runs: $(addprefix power-run-,$(POWER_RUNS))
	python3 checks/power_table.py --limits signoff/granadilla.limits.toml \
	    $(foreach run,$(POWER_RUNS),$(run)=build/signoff/power_$(run)) | tee build/signoff/power_runs.txt

$(addprefix power-run-,$(POWER_RUNS)): power-run-%: gds
	signoff run signoff/power/$*.toml --only power -j 2 --out build/signoff/power_$*

# Sign-off's DRC checks a draw of the die's windows. Further draws go each in their own folder, and the
# coverage counts the windows of every draw found, the whole run's included.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: drc-coverage
drc-seed-%: gds
	signoff run signoff/granadilla.toml --only drc --seed $* -j 4 --out build/signoff/drc_seed$*

drc-coverage:
	set -o pipefail; $(KLAYOUT_PYTHON) checks/drc_coverage.py --die 294 184 --columns 30 --rows 19 \
	    $(if $(wildcard build/signoff/granadilla/report.json),whole_run=build/signoff/granadilla) \
	    $(foreach seed,$(DRC_SEEDS),seed$(seed)=build/signoff/drc_seed$(seed)) | tee build/signoff/drc_coverage.txt

# Seeds whose draws sign-off judged, besides the whole run's default draw (runs record DRC coverage).
# 1 to 42 were taken in order; the rest were chosen by make drc-pick from the screened draws.
DRC_SEEDS := $(shell seq 1 42) 129 152 45 136 163 44 74 120 124 235 81 159 227 232 270 278 49 56 71 118 210
.PHONY: drc-draws drc-screen drc-pick drc-windows
drc-draws: $(addprefix drc-seed-,$(DRC_SEEDS))

# which windows each seed draws: runs stopped once their windows are cut, so they judge nothing
DRC_SCREEN_FIRST ?= 43
DRC_SCREEN_LAST ?= 400
DRC_SCREEN_JOBS ?= 12
drc-screen: gds
	seq $(DRC_SCREEN_FIRST) $(DRC_SCREEN_LAST) | KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) \
	    xargs -P $(DRC_SCREEN_JOBS) -I SEED checks/drc_screen.sh SEED build/signoff/drc_screen

# the windows of every judged draw, one line a draw (a copy is kept in runs/drc_windows.txt)
drc-windows:
	{ echo "# generated by make drc-windows (checks/drc_draws.py tiles): draw, window files, windows placed, then column,row of each"; \
	  for run in $(wildcard build/signoff/granadilla) $(addprefix build/signoff/drc_seed,$(DRC_SEEDS)); do \
	    line=$$($(KLAYOUT_PYTHON) checks/drc_draws.py tiles $$run) || exit 1; echo "$$(basename $$run) $$line"; \
	  done; } > build/signoff/drc_windows.txt

drc-pick:
	set -o pipefail; $(KLAYOUT_PYTHON) checks/drc_draws.py pick --goal 95 \
	    --judged $(wildcard build/signoff/granadilla) $(addprefix build/signoff/drc_seed,$(shell seq 1 42)) \
	    --screened $(wildcard build/signoff/drc_screen/*.txt) | tee build/signoff/drc_pick.txt

# the README's picture, of revision C's final layout, and a small one of each handed-off layout in runs/; the
# pictures of earlier layouts in runs/ were made by this target at their releases
.PHONY: pictures
pictures:
	$(MAKE) GRADE=revc picture
	$(MAKE) GRADE=1200 picture
	$(MAKE) GRADE=q1k picture
	convert build/revc/flow/granadilla.png -resize 720x -colors 64 doc/layout.png
	convert build/revc/flow/granadilla.png -resize 360x -colors 64 runs/layout_revc.png
	convert build/grade_1200/flow/granadilla.png -resize 360x -colors 64 runs/layout_grade_1200.png
	convert build/q1k/flow/granadilla.png -resize 360x -colors 64 runs/layout_q1k.png

# Hand-off views, after the results folder is set. They are release 1.1's, of the ECO layout; release 1.0.1's come
# from make views VIEW_RESULTS=build/flow VIEW_DESIGN=design.json VIEWS_DIR=build/views_1_0_1.
VIEW_RESULTS ?= build/eco
VIEW_DESIGN ?= eco/design.json
include flow/views.mk

# the functional ECO on the routed layout of release 1.0.1
ifeq ($(GRADE),1060)
include flow/eco.mk
endif

# the 1.2 GHz grade, by the same rules under GRADE=1200
include flow/grade.mk

# revision B of the 1.06 GHz layout, likewise under GRADE=revb, and its metal-only change under GRADE=revb1
include flow/revb.mk
include flow/revb1.mk

# the derivative with 1,024-row queues, in its own outline, under GRADE=q1k
include flow/q1k.mk

# revision C of the 1.06 GHz layout, under GRADE=revc
include flow/revc.mk

# spare cell groups of a routed layout: their list and their reach
include flow/spares.mk
