# Revision B of the 1.06 GHz layout is built by the same rules as release 1.0.1, with GRADE=revb choosing its
# description, constraints, settings and folders (flow/grades.mk). From another grade these targets call make again.
REVB_TARGETS := revb revb-signoff revb-checks revb-views revb-paths revb-classes revb-cell-classes revb-hold-classes \
    revb-drc-screen
.PHONY: $(REVB_TARGETS)

ifeq ($(GRADE),revb)
revb: gds power-sources

# sign-off of revision B, then the own checks on it
revb-signoff: revb
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) revb-checks || status=1; \
	exit $$status

# the own checks: scan flush, reset, targets with the SLVT share, the spares' reach, and the hold cells' area
revb-checks:
	@status=0; \
	for target in checks spare-reach revb-hold-classes; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
revb-views: views
revb-paths: worst-paths
revb-classes: path-classes
revb-cell-classes: cell-classes

# Cells placed by hold repair on release 1.0.1, the grade and revision B, by class and cell type, each with its own
# settings and sign-off power table (HOLD_POWER_GRADE names another run's); revision B's must take at most half of
# release 1.0.1's area.
HOLD_POWER_1060 ?= build/signoff/granadilla/power/instances.tsv
HOLD_POWER_1200 ?= build/signoff/granadilla_1200/power/instances.tsv
HOLD_POWER_revb ?= build/signoff/granadilla_revb/power/instances.tsv
HOLD_LAYOUTS := 1060:build/flow:$(HOLD_POWER_1060) 1200:build/grade_1200/flow:$(HOLD_POWER_1200) revb:build/revb/flow:$(HOLD_POWER_revb)
revb-hold-classes:
	@mkdir -p $(GRADE_DIR)/checks
	@for layout in $(HOLD_LAYOUTS); do \
	    IFS=: read grade folder table <<< "$$layout"; \
	    $(MAKE) --no-print-directory GRADE=$$grade hold-causes CLASS_RESULTS=$$folder CHECKS_DIR=$(GRADE_DIR)/checks/hold_$$grade \
	        HOLD_POWER_TABLE=$$table > $(GRADE_DIR)/checks/hold_$$grade.log 2>&1 \
	        || { tail -3 $(GRADE_DIR)/checks/hold_$$grade.log; echo "revb-hold-classes: the hold causes of $$folder failed"; exit 1; }; \
	done
	set -o pipefail; python3 checks/hold_compare.py --reference release_1_0_1 --judged revision_b \
	    release_1_0_1=$(GRADE_DIR)/checks/hold_1060/hold_buffers.tsv grade_1200=$(GRADE_DIR)/checks/hold_1200/hold_buffers.tsv \
	    revision_b=$(GRADE_DIR)/checks/hold_revb/hold_buffers.tsv | tee $(GRADE_DIR)/checks/hold_compare.txt

# further sign-off DRC draws on revision B, each in its own folder
revb-drc-seed-%: gds
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j 4 --out build/signoff/revb_drc_seed$*

# which windows each seed draws on revision B's layout: runs stopped once their windows are cut, so they judge nothing
revb-drc-screen: gds
	echo $(REVB_DRC_SCREEN_SEEDS) | tr ' ' '\n' | KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) \
	    xargs -P $(REVB_DRC_SCREEN_JOBS) -I SEED checks/drc_screen.sh SEED build/signoff/revb_drc_screen $(SIGNOFF_CONFIG)
else
$(REVB_TARGETS):
	$(MAKE) GRADE=revb $@
revb-drc-seed-%:
	$(MAKE) GRADE=revb $@
endif

# Seeds of revision B's further DRC draws, in the order counted: 28 of the grade's list, since a seed draws nearly
# the same windows on every layout of this outline (checks/drc_screen.sh), then seeds chosen from revision B's own
# screened lists, each for the most windows not yet judged (make revb-drc-pick). Only judged draws count, and every
# listed draw must be there (make revb-drc-coverage).
REVB_DRC_SEEDS := 30 270 22 341 136 10 6 210 4 163 232 19 124 44 396 23 129 14 120 29 338 45 366 391 37 365 410 18 \
    235 35 334 447 492 411 424 152 5 74 331 418

# seeds screened on revision B's layout (make revb-drc-screen): those of the grade's list not yet drawn here, then
# those whose windows, as screened on the grade's layout or drawn on release 1.0.1's, added at least three to the
# judged draws
REVB_DRC_SCREEN_SEEDS ?= 235 484 413 32 492 457 451 424 421 411 392 353 342 334 331 278 449 447 432 227 74 35 5 418 27 36 \
    152 159 16 336 337 346 354 356 362 377 379 397 398 400 409 439 440 441 444 445 452 460 463 465 470 471 482 49 491 \
    497 501 506 507 81
REVB_DRC_SCREEN_JOBS ?= 4
.PHONY: revb-drc-draws revb-drc-coverage revb-drc-windows revb-drc-pick
revb-drc-draws: $(addprefix revb-drc-seed-,$(REVB_DRC_SEEDS))

# seeds, most new windows first, from revision B's screened lists, beyond its judged draws
revb-drc-pick:
	set -o pipefail; $(KLAYOUT_PYTHON) checks/drc_draws.py pick --goal 95 \
	    --judged $(wildcard build/signoff/granadilla_revb) $(wildcard $(addprefix build/signoff/revb_drc_seed,$(REVB_DRC_SEEDS))) \
	    --screened $(wildcard build/signoff/revb_drc_screen/*.txt) | tee build/signoff/revb_drc_pick.txt

# the windows that the whole run's draw and each listed seed's draw judged; it fails below the goal, and on a listed draw
# whose folder or report is missing or whose drc check did not pass
revb-drc-coverage:
	set -o pipefail; $(KLAYOUT_PYTHON) checks/drc_coverage.py --die 294 184 --columns 30 --rows 19 \
	    whole_run=build/signoff/granadilla_revb \
	    $(foreach seed,$(REVB_DRC_SEEDS),seed$(seed)=build/signoff/revb_drc_seed$(seed)) \
	    | tee build/signoff/revb_drc_coverage.txt

# the windows of every judged draw, one line a draw (a copy is kept in runs/revb_drc_windows.txt)
revb-drc-windows:
	{ echo "# generated by make revb-drc-windows (checks/drc_draws.py tiles): draw, window files, windows placed, then column,row of each"; \
	  for run in build/signoff/granadilla_revb $(addprefix build/signoff/revb_drc_seed,$(REVB_DRC_SEEDS)); do \
	    line=$$($(KLAYOUT_PYTHON) checks/drc_draws.py tiles $$run) || exit 1; echo "$$(basename $$run) $$line"; \
	  done; } > build/signoff/revb_drc_windows.txt
