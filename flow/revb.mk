# Revision B of the 1.06 GHz layout is built by the same rules as release 1.0.1, with GRADE=revb choosing its
# description, constraints, settings and folders (flow/grades.mk). From another grade these targets call make again.
REVB_TARGETS := revb revb-signoff revb-checks revb-views revb-paths revb-classes revb-cell-classes revb-hold-classes
.PHONY: $(REVB_TARGETS)

ifeq ($(GRADE),revb)
revb: gds power-sources

# sign-off of revision B, then the own checks on it
revb-signoff: revb
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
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
# settings and sign-off power table; revision B's must take at most half of release 1.0.1's area.
HOLD_LAYOUTS := 1060:build/flow:granadilla 1200:build/grade_1200/flow:granadilla_1200 revb:build/revb/flow:granadilla_revb
revb-hold-classes:
	@mkdir -p $(GRADE_DIR)/checks
	@for layout in $(HOLD_LAYOUTS); do \
	    IFS=: read grade folder config <<< "$$layout"; \
	    $(MAKE) --no-print-directory GRADE=$$grade hold-causes CLASS_RESULTS=$$folder CHECKS_DIR=$(GRADE_DIR)/checks/hold_$$grade \
	        HOLD_POWER_TABLE=build/signoff/$$config/power/instances.tsv > $(GRADE_DIR)/checks/hold_$$grade.log 2>&1 \
	        || { tail -3 $(GRADE_DIR)/checks/hold_$$grade.log; echo "revb-hold-classes: the hold causes of $$folder failed"; exit 1; }; \
	done
	set -o pipefail; python3 checks/hold_compare.py --reference release_1_0_1 --judged revision_b \
	    release_1_0_1=$(GRADE_DIR)/checks/hold_1060/hold_buffers.tsv grade_1200=$(GRADE_DIR)/checks/hold_1200/hold_buffers.tsv \
	    revision_b=$(GRADE_DIR)/checks/hold_revb/hold_buffers.tsv | tee $(GRADE_DIR)/checks/hold_compare.txt

# further sign-off DRC draws on revision B, each in its own folder
revb-drc-seed-%: gds
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j 4 --out build/signoff/revb_drc_seed$*
else
$(REVB_TARGETS):
	$(MAKE) GRADE=revb $@
revb-drc-seed-%:
	$(MAKE) GRADE=revb $@
endif
