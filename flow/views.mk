# hand-off views of a routed layout, in build/views: VIEW_RESULTS holds the layout and VIEW_DESIGN its description
VIEW_RESULTS ?= $(RESULTS)
VIEW_DESIGN ?= design.json
VIEWS_DIR ?= build/views
VIEWS_RUN := $(VIEWS_DIR)/run
VIEW_TAGS := SS FF TT
VIEW_MODES := func shift
VIEW_THREADS ?= 4

include flow/activity.mk

view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

# standalone constraints of a mode: SS figures under the mode's own name, the other corners' under their tag
view_sdc = $(VIEWS_DIR)/granadilla_$(1)$(if $(filter SS,$(2)),,_$(2)).sdc
VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(foreach tag,$(VIEW_TAGS),$(call view_sdc,$(mode),$(tag))))

# timing models: the functional ones under the block's name alone, the shift ones with the mode's
view_lib = $(VIEWS_DIR)/granadilla$(if $(filter shift,$(1)),_shift)_$(2).lib
view_library = granadilla$(if $(filter shift,$(1)),_shift)_$(2)
VIEW_LIB_FILES := $(foreach mode,$(VIEW_MODES),$(foreach tag,$(VIEW_TAGS),$(call view_lib,$(mode),$(tag))))

VIEW_FILES := $(VIEWS_DIR)/granadilla.gds $(VIEWS_DIR)/granadilla.v $(VIEWS_DIR)/granadilla.spef \
    $(VIEWS_DIR)/granadilla.lef $(VIEWS_DIR)/granadilla_bumps.txt \
    $(VIEW_LIB_FILES) $(VIEW_SDC_FILES) \
    $(ACTIVITY_FILES)

.PHONY: views views-check view-check-abstract view-check-liberty view-check-sdc view-check-bumps view-check-clocks
.NOTPARALLEL: views

views: $(VIEW_FILES) views-check
	@ls -l $(VIEWS_DIR) | grep -v '^total\|run$$'

$(VIEWS_DIR)/granadilla.gds: $(VIEW_RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/granadilla.v: $(VIEW_RESULTS)/granadilla_final.v
	@mkdir -p $(@D)
	cp $< $@

# one extraction serves every corner, since the kit has one set of wire rules
$(VIEWS_DIR)/granadilla.spef: $(VIEW_RESULTS)/granadilla.spef
	@mkdir -p $(@D)
	cp $< $@

# Port delays in the project's constraints count from the sign-off installation's at_mean_arrival. The standalone
# files give them as numbers, from the clock's mean arrival at that corner on the routed layout.
define standalone_sdc_rules
$(call view_sdc,$(1),$(2)) $(VIEWS_RUN)/sdc_$(1)_$(2).txt &: $(VIEW_RESULTS)/9_final.odb $(VIEW_RESULTS)/granadilla.spef \
        $(CONSTRAINTS)_$(1).sdc flow/standalone_sdc.tcl flow/settings.tcl flow/setup.tcl
	@mkdir -p $(VIEWS_RUN)
	FLOW_IN=$(abspath $(VIEW_RESULTS)/9_final.odb) FLOW_SDC=$(abspath $(CONSTRAINTS)_$(1).sdc) \
	FLOW_CORNERS="$(call view_corner,$(2)) $(2)" CLOCK_TREE_BUILT=1 NUM_CORES=$(VIEW_THREADS) \
	SDC_STEP=write SDC_MODE=$(1) SDC_SPEF=$(abspath $(VIEW_RESULTS)/granadilla.spef) \
	SDC_OUT=$(abspath $(call view_sdc,$(1),$(2))) SDC_FIGURES=$(abspath $(VIEWS_RUN)/sdc_$(1)_$(2).txt) \
	$(ROUTER) -exit flow/standalone_sdc.tcl 2>&1 | tee $(VIEWS_RUN)/sdc_$(1)_$(2).log
	test -s $(call view_sdc,$(1),$(2))

# read back on the routed netlist alone, as an integrator would
view-check-sdc-$(1)-$(2): $(call view_sdc,$(1),$(2)) $(VIEWS_RUN)/sdc_$(1)_$(2).txt \
        $(VIEWS_DIR)/granadilla.v $(VIEWS_DIR)/granadilla.spef
	FLOW_IN=$(abspath $(VIEWS_DIR)/granadilla.v) FLOW_SDC=$(abspath $(call view_sdc,$(1),$(2))) \
	FLOW_CORNERS="$(call view_corner,$(2)) $(2)" CLOCK_TREE_BUILT=1 NUM_CORES=$(VIEW_THREADS) \
	SDC_STEP=check SDC_MODE=$(1) SDC_SPEF=$(abspath $(VIEWS_DIR)/granadilla.spef) \
	SDC_FIGURES=$(abspath $(VIEWS_RUN)/sdc_$(1)_$(2).txt) SDC_REPORT=$(abspath $(VIEWS_RUN)/sdc_$(1)_$(2)_check_setup.txt) \
	$(ROUTER) -exit flow/standalone_sdc.tcl 2>&1 | tee $(VIEWS_RUN)/sdc_$(1)_$(2)_check.log
	grep -q '^standalone constraints .* read back clean' $(VIEWS_RUN)/sdc_$(1)_$(2)_check.log

.PHONY: view-check-sdc-$(1)-$(2)
endef
$(foreach mode,$(VIEW_MODES),$(foreach tag,$(VIEW_TAGS),$(eval $(call standalone_sdc_rules,$(mode),$(tag)))))

# a driving cell on the clock port would be counted into every arc of the timing models
$(VIEWS_RUN)/granadilla_views_%.sdc: $(CONSTRAINTS)_%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

VIEW_SESSION = VIEW_DIR=$(abspath $(VIEWS_DIR)) FLOW_IN=$(abspath $(VIEW_RESULTS)/9_final.odb) \
    CLOCK_TREE_BUILT=1 NUM_CORES=$(VIEW_THREADS)

$(VIEWS_DIR)/granadilla.lef $(VIEWS_DIR)/granadilla_bumps.txt &: $(VIEW_RESULTS)/9_final.odb $(VIEWS_RUN)/granadilla_views_func.sdc \
        flow/views.tcl flow/settings.tcl flow/setup.tcl
	$(VIEW_SESSION) FLOW_SDC=$(abspath $(VIEWS_RUN)/granadilla_views_func.sdc) VIEW_STEP=abstract FLOW_CORNERS="typical TT" \
	$(ROUTER) -exit flow/views.tcl 2>&1 | tee $(VIEWS_RUN)/abstract.log
	cat $(VIEWS_DIR)/granadilla_bumps.txt

# one corner and one mode a session
define view_liberty_rule
$(call view_lib,$(1),$(2)): $(VIEW_RESULTS)/9_final.odb $(VIEW_RESULTS)/granadilla.spef $(VIEWS_RUN)/granadilla_views_$(1).sdc \
        flow/views.tcl flow/settings.tcl flow/setup.tcl
	$(VIEW_SESSION) FLOW_SDC=$(abspath $(VIEWS_RUN)/granadilla_views_$(1).sdc) VIEW_STEP=timing \
	FLOW_CORNERS="$(call view_corner,$(2)) $(2)" VIEW_SPEF=$(abspath $(VIEW_RESULTS)/granadilla.spef) \
	VIEW_LIBRARY=$(call view_library,$(1),$(2)) VIEW_LIB=$(abspath $(call view_lib,$(1),$(2))) \
	$(ROUTER) -exit flow/views.tcl 2>&1 | tee $(VIEWS_RUN)/timing_$(1)_$(2).log
	test -s $(call view_lib,$(1),$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach tag,$(VIEW_TAGS),$(eval $(call view_liberty_rule,$(mode),$(tag)))))

views-check: view-check-abstract view-check-liberty view-check-sdc view-check-bumps view-check-clocks

# the handed-off core period and crossing bounds are the design description's, and a copy with the period cut is refused
view-check-clocks: $(VIEW_SDC_FILES) $(VIEW_DESIGN)
	python3 checks/view_clocks.py --design $(VIEW_DESIGN) --func $(filter $(VIEWS_DIR)/granadilla_func%,$(VIEW_SDC_FILES)) \
	    --other $(filter-out $(VIEWS_DIR)/granadilla_func%,$(VIEW_SDC_FILES)) | tee $(VIEWS_RUN)/view_clocks.txt
	@sed -f tests/cases/view_period_cut.sed $(call view_sdc,func,SS) > $(VIEWS_RUN)/view_period_cut.sdc
	@if cmp -s $(call view_sdc,func,SS) $(VIEWS_RUN)/view_period_cut.sdc; then echo "tests/cases/view_period_cut.sed changes nothing"; exit 1; fi
	@if python3 checks/view_clocks.py --design $(VIEW_DESIGN) --func $(VIEWS_RUN)/view_period_cut.sdc \
	    > $(VIEWS_RUN)/view_period_cut.log; then echo "the clock check passed tests/cases/view_period_cut.sed"; exit 1; fi
	@grep -q '^FAIL view clocks' $(VIEWS_RUN)/view_period_cut.log
	@echo "tests/cases/view_period_cut.sed refused: $$(head -1 $(VIEWS_RUN)/view_period_cut.log)"

# abstract and models read back in a fresh session, against the netlist's ports and the routed layout
view-check-abstract: $(VIEW_FILES) $(VIEW_RESULTS)/9_final.odb
	VIEW_DIR=$(abspath $(VIEWS_DIR)) VIEW_STEP=check FLOW_IN=$(abspath $(VIEW_RESULTS)/9_final.odb) \
	$(ROUTER) -exit flow/views.tcl 2>&1 | tee $(VIEWS_RUN)/check.log
	grep -q '^views agree' $(VIEWS_RUN)/check.log

# directions, clock pins and arcs of every port at each corner, and clock to output falling from SS to FF, mode by mode
view-check-liberty: $(VIEW_LIB_FILES) $(VIEWS_DIR)/granadilla.v
	@for mode in $(VIEW_MODES); do \
	    python3 checks/timing_views.py --mode $$mode --netlist $(VIEWS_DIR)/granadilla.v \
	        --liberty $(foreach tag,$(VIEW_TAGS),$(tag)=$(VIEWS_DIR)/granadilla$$([ $$mode = shift ] && echo _shift)_$(tag).lib) \
	        $$([ $$mode = shift ] && echo --against $(foreach tag,$(VIEW_TAGS),$(tag)=$(VIEWS_DIR)/granadilla_$(tag).lib)) \
	        > $(VIEWS_RUN)/timing_views_$$mode.txt; \
	    status=$$?; \
	    cat $(VIEWS_RUN)/timing_views_$$mode.txt; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	@sed -f tests/cases/liberty_shape_changed.sed $(VIEWS_DIR)/granadilla_shift_SS.lib > $(VIEWS_RUN)/liberty_shape_changed.lib
	@if cmp -s $(VIEWS_DIR)/granadilla_shift_SS.lib $(VIEWS_RUN)/liberty_shape_changed.lib; then \
	    echo "tests/cases/liberty_shape_changed.sed changes nothing"; exit 1; fi
	@if python3 checks/timing_views.py --mode shift --netlist $(VIEWS_DIR)/granadilla.v \
	    --liberty SS=$(VIEWS_RUN)/liberty_shape_changed.lib $(foreach tag,$(filter-out SS,$(VIEW_TAGS)),$(tag)=$(VIEWS_DIR)/granadilla_shift_$(tag).lib) \
	    --against $(foreach tag,$(VIEW_TAGS),$(tag)=$(VIEWS_DIR)/granadilla_$(tag).lib) > $(VIEWS_RUN)/liberty_shape_changed.log; then \
	    echo "the model comparison passed tests/cases/liberty_shape_changed.sed"; exit 1; fi
	@grep -q '^FAIL SS model and .* differ in more than their figures' $(VIEWS_RUN)/liberty_shape_changed.log
	@echo "tests/cases/liberty_shape_changed.sed refused: $$(grep -m1 '^FAIL SS model' $(VIEWS_RUN)/liberty_shape_changed.log)"

view-check-sdc: $(foreach mode,$(VIEW_MODES),$(foreach tag,$(VIEW_TAGS),view-check-sdc-$(mode)-$(tag)))

# the map against the GDS, and each broken copy of it in tests/cases refused
BUMP_SETTINGS := flow/settings.tcl $(filter %.tcl,$(GRADE_INPUTS)) $(GRADE_SETTINGS)
view-check-bumps: $(VIEWS_DIR)/granadilla_bumps.txt $(VIEWS_DIR)/granadilla.gds $(BUMP_SETTINGS)
	python3 checks/bump_map.py --map $< --gds $(VIEWS_DIR)/granadilla.gds --settings $(BUMP_SETTINGS) \
	    | tee $(VIEWS_RUN)/bump_map.txt
	@for case in tests/cases/bump_map_*.sed; do \
	    broken=$(VIEWS_RUN)/$$(basename $$case .sed).txt; \
	    sed -f $$case $< > $$broken; \
	    if cmp -s $< $$broken; then echo "$$case changes nothing in the bump map"; exit 1; fi; \
	    python3 checks/bump_map.py --map $$broken --gds $(VIEWS_DIR)/granadilla.gds --settings $(BUMP_SETTINGS) \
	        > $$broken.log 2>&1 && { echo "the bump map check passed $$case"; exit 1; }; \
	    grep -q '^FAIL bump map' $$broken.log || { echo "the bump map check did not run on $$case"; tail -3 $$broken.log; exit 1; }; \
	    echo "$$case refused: $$(grep -m1 '^FAIL' $$broken.log)"; \
	done

# Release 1.0.1's abstract and bump map, written by the same rules from its own layout. The ECO and the 1.2 GHz
# grade must leave the pins and the bump map as they were; a moved pin is refused, to show that the comparison
# can fail.
VIEWS_BASE_DIR := build/views_1_0_1
.PHONY: view-check-release
ifneq ($(VIEWS_DIR),$(VIEWS_BASE_DIR))
views-check: view-check-release

$(VIEWS_BASE_DIR)/granadilla.lef $(VIEWS_BASE_DIR)/granadilla_bumps.txt &: FORCE
	$(MAKE) GRADE=1060 VIEW_RESULTS=build/flow VIEW_DESIGN=design.json VIEWS_DIR=$(VIEWS_BASE_DIR) $(VIEWS_BASE_DIR)/granadilla.lef

ifeq ($(GRADE),q1k)
# The derivative has an outline of its own: its pins keep release 1.0.1's edges and their order along each edge,
# and its bump map is held to its own GDS (view-check-bumps). A pin moved out of order is refused.
view-check-release: $(VIEWS_DIR)/granadilla.lef $(VIEWS_BASE_DIR)/granadilla.lef
	python3 checks/lef_pins.py --order --base $(VIEWS_BASE_DIR)/granadilla.lef --changed $(VIEWS_DIR)/granadilla.lef \
	    | tee $(VIEWS_RUN)/lef_pins.txt
	@sed -f tests/cases/lef_pin_out_of_order.sed $(VIEWS_DIR)/granadilla.lef > $(VIEWS_RUN)/lef_pin_out_of_order.lef
	@if cmp -s $(VIEWS_DIR)/granadilla.lef $(VIEWS_RUN)/lef_pin_out_of_order.lef; then \
	    echo "tests/cases/lef_pin_out_of_order.sed changes nothing"; exit 1; fi
	@if python3 checks/lef_pins.py --order --base $(VIEWS_BASE_DIR)/granadilla.lef --changed $(VIEWS_RUN)/lef_pin_out_of_order.lef \
	    > $(VIEWS_RUN)/lef_pin_out_of_order.log; then echo "the pin order comparison passed tests/cases/lef_pin_out_of_order.sed"; exit 1; fi
	@grep -q '^FAIL lef pin order' $(VIEWS_RUN)/lef_pin_out_of_order.log
	@echo "tests/cases/lef_pin_out_of_order.sed refused: $$(cat $(VIEWS_RUN)/lef_pin_out_of_order.log)"
else
view-check-release: $(VIEWS_DIR)/granadilla.lef $(VIEWS_DIR)/granadilla_bumps.txt \
        $(VIEWS_BASE_DIR)/granadilla.lef $(VIEWS_BASE_DIR)/granadilla_bumps.txt
	python3 checks/lef_pins.py --base $(VIEWS_BASE_DIR)/granadilla.lef --changed $(VIEWS_DIR)/granadilla.lef \
	    | tee $(VIEWS_RUN)/lef_pins.txt
	cmp $(VIEWS_BASE_DIR)/granadilla_bumps.txt $(VIEWS_DIR)/granadilla_bumps.txt
	@echo "bump map equal to release 1.0.1's" | tee -a $(VIEWS_RUN)/lef_pins.txt
	@sed -f tests/cases/lef_pin_moved.sed $(VIEWS_DIR)/granadilla.lef > $(VIEWS_RUN)/lef_pin_moved.lef
	@if python3 checks/lef_pins.py --base $(VIEWS_BASE_DIR)/granadilla.lef --changed $(VIEWS_RUN)/lef_pin_moved.lef \
	    > $(VIEWS_RUN)/lef_pin_moved.log; then echo "the pin comparison passed tests/cases/lef_pin_moved.sed"; exit 1; fi
	@grep -q '^FAIL lef pins' $(VIEWS_RUN)/lef_pin_moved.log
	@echo "tests/cases/lef_pin_moved.sed refused: $$(cat $(VIEWS_RUN)/lef_pin_moved.log)"
endif
endif
