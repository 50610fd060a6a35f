# The 1.2 GHz grade is built by the same rules as release 1.0.1, with GRADE=1200 choosing its description,
# constraints, settings and folders (flow/grades.mk). From the default grade these targets call make again.
GRADE_TARGETS := grade grade-signoff grade-checks grade-views grade-power-runs grade-paths grade-classes
.PHONY: $(GRADE_TARGETS)

ifeq ($(GRADE),1200)
grade: gds power-sources

# sign-off of the grade, then the own checks on it
grade-signoff: grade
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

grade-checks: checks
grade-views: views
grade-paths: worst-paths
grade-classes: path-classes

# sign-off power over each candidate peak window at the grade's clock, with the table by group
grade-power-runs: $(addprefix grade-power-run-,$(POWER_RUNS))
	python3 checks/power_table.py --limits signoff/granadilla_1200.limits.toml \
	    $(foreach run,$(POWER_RUNS),$(run)=build/signoff/grade_1200_power_$(run)) | tee build/signoff/grade_1200_power_runs.txt

$(addprefix grade-power-run-,$(POWER_RUNS)): grade-power-run-%: gds
	signoff run signoff/power/grade_1200_$*.toml --only power -j 2 --out build/signoff/grade_1200_power_$*
else
$(GRADE_TARGETS):
	$(MAKE) GRADE=1200 $@
endif

# Setup paths by class at a stage: the failing and near endpoints, worst slack and total negative slack of each.
# CLASS_STAGE names the database; placement and global route take the stage's estimate, the final one its extraction.
CLASS_STAGE ?= 9_final
CLASS_MARGIN ?= 25
class_wires = $(if $(filter 9_final,$(1)),spef,$(if $(filter 7_global_route 8_route,$(1)),global_routing,placement))
.PHONY: path-classes
path-classes: $(RESULTS)/$(CLASS_STAGE).odb
	@mkdir -p $(CHECKS_DIR)
	FLOW_IN=$(abspath $<) CHECK_SPEF=$(abspath $(RESULTS)/granadilla.spef) FLOW_RESULTS=$(abspath $(CHECKS_DIR)) \
	NUM_CORES=$(CHECK_THREADS) CLOCK_TREE_BUILT=$(if $(filter 1_% 2_% 3_% 4_% 5_%,$(CLASS_STAGE)),0,1) \
	PATH_CLASS_WIRES=$(call class_wires,$(CLASS_STAGE)) PATH_CLASS_MARGIN=$(CLASS_MARGIN) \
	$(ROUTER) -exit checks/path_classes.tcl > $(CHECKS_DIR)/path_classes_$(CLASS_STAGE).log 2>&1
	@grep -q '^path classes reported' $(CHECKS_DIR)/path_classes_$(CLASS_STAGE).log
	sed -n '/^path classes,/,/^path classes reported/p' $(CHECKS_DIR)/path_classes_$(CLASS_STAGE).log \
	    | tee $(CHECKS_DIR)/path_classes_$(CLASS_STAGE).txt
