# Speed grades and layouts. GRADE=1060 (the default) builds release 1.0.1's layout, whose pins and bump map every
# later layout keeps, GRADE=revc revision C of the 1.06 GHz layout, GRADE=1200 the 1.2 GHz grade and GRADE=q1k the
# derivative with 1,024-row queues in its own outline; these three are handed off. GRADE=revb and GRADE=revb1
# build the superseded revisions B and B1 of the 1.06 GHz layout. The grade chooses the design description, the
# constraint files of both modes, the flow settings added to flow/settings.tcl, and every build folder.
GRADE ?= 1060

# Release 1.6's mends, on every handed-off part: the 512-row queue starts again at word 0 when empty and takes one
# row less with an odd read pointer, the engine port slice stays in reset until the stage behind it has left it,
# and the testbench cases that show both
DELIVERY_PATCHES := eco/queue_restart.patch eco/port_reset.patch eco/delivery_tests.patch

ifeq ($(GRADE),1060)
DESIGN ?= design.json
CONSTRAINTS ?= constraints/granadilla
GRADE_SETTINGS ?=
GRADE_DIR ?= build
RESULTS ?= build/flow
SYNTH_DIR ?= build/synth
CHECKS_DIR ?= build/checks
SIGNOFF_CONFIG ?= signoff/granadilla.toml
else ifeq ($(GRADE),1200)
DESIGN ?= eco/design_1200.json
CONSTRAINTS ?= constraints/granadilla_1200
GRADE_SETTINGS ?= flow/grade_1200.tcl
# files that the grade's settings read, inputs of every stage as the settings are
GRADE_INPUTS ?= flow/south_pins_1_0_1.txt
GRADE_DIR ?= build/grade_1200
# release 1.1's function with the mends of release 1.6
SOURCE_DIR ?= $(GRADE_DIR)/src
SOURCE_PATCHES ?= eco/broadcast_guard.patch $(DELIVERY_PATCHES)
RESULTS ?= $(GRADE_DIR)/flow
SYNTH_DIR ?= $(GRADE_DIR)/synth
CHECKS_DIR ?= $(GRADE_DIR)/checks
SIGNOFF_CONFIG ?= signoff/granadilla_1200.toml
VIEW_RESULTS ?= $(RESULTS)
VIEW_DESIGN ?= $(DESIGN)
VIEWS_DIR ?= $(GRADE_DIR)/views
else ifeq ($(GRADE),revb)
DESIGN ?= eco/design.json
CONSTRAINTS ?= constraints/granadilla
GRADE_SETTINGS ?= flow/revb.tcl
GRADE_INPUTS ?= flow/south_pins_1_0_1.txt
GRADE_DIR ?= build/revb
# release 1.1's patched copy, the ECO's own
SOURCE_DIR ?= build/eco/src
SOURCE_PATCHES ?= eco/broadcast_guard.patch
RESULTS ?= $(GRADE_DIR)/flow
SYNTH_DIR ?= $(GRADE_DIR)/synth
CHECKS_DIR ?= $(GRADE_DIR)/checks
SIGNOFF_CONFIG ?= signoff/granadilla_revb.toml
VIEW_RESULTS ?= $(RESULTS)
VIEW_DESIGN ?= $(DESIGN)
VIEWS_DIR ?= $(GRADE_DIR)/views
else ifeq ($(GRADE),revb1)
DESIGN ?= eco/design_revb1.json
CONSTRAINTS ?= constraints/granadilla
GRADE_SETTINGS ?= flow/revb.tcl
GRADE_INPUTS ?= flow/south_pins_1_0_1.txt
GRADE_DIR ?= build/revb1
# release 1.1's patched copy with release 1.4's patch on it
SOURCE_DIR ?= $(GRADE_DIR)/src
SOURCE_PATCHES ?= eco/broadcast_guard.patch eco/overflow_seen.patch
RESULTS ?= $(GRADE_DIR)/flow
SYNTH_DIR ?= $(GRADE_DIR)/synth
CHECKS_DIR ?= $(GRADE_DIR)/checks
SIGNOFF_CONFIG ?= signoff/granadilla_revb1.toml
VIEW_RESULTS ?= $(RESULTS)
VIEW_DESIGN ?= $(DESIGN)
VIEWS_DIR ?= $(GRADE_DIR)/views
else ifeq ($(GRADE),revc)
DESIGN ?= eco/design_revc.json
CONSTRAINTS ?= constraints/granadilla
# revision C is laid out afresh with revision B's settings and its own
GRADE_SETTINGS ?= flow/revc.tcl
GRADE_INPUTS ?= flow/revb.tcl flow/south_pins_1_0_1.txt
GRADE_DIR ?= build/revc
# release 1.4's function with the mends of release 1.6
SOURCE_DIR ?= $(GRADE_DIR)/src
SOURCE_PATCHES ?= eco/broadcast_guard.patch eco/overflow_seen.patch $(DELIVERY_PATCHES)
RESULTS ?= $(GRADE_DIR)/flow
SYNTH_DIR ?= $(GRADE_DIR)/synth
CHECKS_DIR ?= $(GRADE_DIR)/checks
SIGNOFF_CONFIG ?= signoff/granadilla_revc.toml
VIEW_RESULTS ?= $(RESULTS)
VIEW_DESIGN ?= $(DESIGN)
VIEWS_DIR ?= $(GRADE_DIR)/views
else ifeq ($(GRADE),q1k)
DESIGN ?= eco/design_q1k.json
CONSTRAINTS ?= constraints/granadilla
GRADE_SETTINGS ?= flow/q1k.tcl
# the derivative's settings are revision B's with its own outline and macro places
GRADE_INPUTS ?= flow/revb.tcl flow/south_pins_1_0_1.txt
GRADE_DIR ?= build/q1k
# release 1.4's patched copy with the deeper queues on it, whose queue restarts already, and the port reset mend
SOURCE_DIR ?= $(GRADE_DIR)/src
SOURCE_PATCHES ?= eco/broadcast_guard.patch eco/overflow_seen.patch eco/queue_1k.patch $(filter-out eco/queue_restart.patch,$(DELIVERY_PATCHES))
RESULTS ?= $(GRADE_DIR)/flow
SYNTH_DIR ?= $(GRADE_DIR)/synth
CHECKS_DIR ?= $(GRADE_DIR)/checks
SIGNOFF_CONFIG ?= signoff/granadilla_q1k.toml
VIEW_RESULTS ?= $(RESULTS)
VIEW_DESIGN ?= $(DESIGN)
VIEWS_DIR ?= $(GRADE_DIR)/views
# the derivative's own bump grid
POWER_SOURCES ?= signoff/power_sources_q1k.toml
POWER_SOURCES_BUILT ?= build/q1k/flow/power_sources.toml
else
$(error GRADE is 1060, revc, 1200, q1k, revb or revb1, not $(GRADE))
endif

# every other layout feeds its grid from release 1.0.1's bumps
POWER_SOURCES ?= signoff/power_sources.toml
POWER_SOURCES_BUILT ?= build/flow/power_sources.toml

FUNC_SDC := $(CONSTRAINTS)_func.sdc
SHIFT_SDC := $(CONSTRAINTS)_shift.sdc

# the grade's settings reach every router session, and their content is an input of every stage
export FLOW_GRADE_SETTINGS = $(if $(GRADE_SETTINGS),$(abspath $(GRADE_SETTINGS)))
