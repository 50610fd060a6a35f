# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {L SL}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64}

# corners
set corners {slow SS fast FF}
set cell_groups {AO INVBUF OA SIMPLE SEQ}

# floorplan
set target_utilization 53.0
set utilization_tolerance 2.0
set die_width 294.0
set die_height 184.0
set core_margin 1.08
set keepout_size 40.0
set lane_pin_span [expr {$die_height / 4}]
set engine_pin_span 35.0
set pin_corner_gap 1.0
# a list of south pins to place as listed (flow/south_pins.py); empty: the pin placer places them
set south_pin_file ""
set macro_row_halo 2.0
set tap_distance 25.0
set channel_blockage_gap 18.0

# macro columns, lower left x of each column and y of each row
set macros_expected 12
set queue_columns {40.0 93.25}
set sketch_x 10.0
# gap from a sketch's top to its lane's quarter's top (empty: the sketch is centred in the quarter)
set sketch_top_gap ""
set partition_columns {206.5 255.75}
set partition_rows {91.2 14.0}
set partition_top 138.0
# column and row of each queue and partition buffer, in the order of their instance names; queue row 0 is the
# north one
set queue_slots {{0 0} {1 0} {0 1} {1 1}}
set partition_slots {{0 0} {1 0} {0 1} {1 1}}

# power grid
set bump_pitch 50.0
set bump_offset_x 25.0
set bump_offset_y 25.0
set bump_width 16.0
set m5_pitch 2.7
set m6_pitch 5.4
set m6_width 0.288
set m7_pitch 7.2
set m8_pitch 5.2
set m8_width 1.6
set m8_spacing 1.0
set m9_width 1.6
set m9_gap 1.0
set m9_pairs 7
set crossbar_spread 2
set staging_width 30.0
set east_density 2
set macro_m5_pitch 1.35
set west_zone_width 0.0
set west_density {M5 1 M7 1}

# placement
set place_density 0.62
# setup margin of the repairs before routing, and the share of paths whose slack above it goes to power (empty: none)
set setup_margin ""
set recover_power ""
# setup slack above which SLVT cells go back to LVT after the repair on the routes' estimates (empty: none)
set vt_recover_slack ""
# spare cell groups for metal-only changes on a grid of this pitch (0: none), the reach that every
# placed cell keeps to a group and the part of it kept in hand at placement, the group's cells besides
# its two ties, and the prefix of their names
set spare_pitch 0
set spare_reach 25.0
set spare_margin 1.0
set spare_cells {}
set spare_prefix ""
# spare flip-flops hung on the tree's nearest leaf after it is built, instead of being its sinks
set spare_clock_after_tree 0
# a leaf buffer that drives a spare flip-flop farther than this takes the largest tree buffer (empty: never)
set spare_leaf_reach ""

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_lead 40
set macro_clock_buffers {BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
                         BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set macro_buffer_delay 20
set macro_lead_corner fast
set macro_lead_tolerance 10
# clock gates of input-capture registers clocked early, by instance pattern, and their lead at the fast corner
set early_clock_gates {}
set early_clock_lead 20

# hold repair before routing keeps a small margin, and misses on the extracted routes are repaired after them
set hold_margin 5
# margins of the repairs on the tree's and the routes' estimates (empty: no repair there), and rounds after routing
set cts_hold_margin $hold_margin
set global_route_hold_margin $hold_margin
set route_hold_rounds 1
# setup margin of one repair round on the extracted routes after the hold rounds (empty: none)
set route_setup_margin ""
# Port budgets count from the register nearest the mean clock arrival, which each session picks when it reads
# the constraints. Picked again on the extraction, it is the register that sign-off picks on its own.
set extracted_port_budgets 0
# delay cells barred from every step but hold repair, and cells that hold repair may not use
set hold_cells {}
set hold_barred {}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2 M7 0.2}

# checks: the specification's SLVT share
set slvt_limit 28

# finishing
set filler_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
