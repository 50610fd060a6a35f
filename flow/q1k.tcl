source [file join [file dirname [info script]] revb.tcl]

# outline: 16 macros and the cells at 53% of the core less the keep-out
set die_width 350.0
set die_height 219.0
set lane_pin_span [expr {$die_height / 4}]
set macros_expected 16

# four queue columns, each pair facing the channel between them; the one partition column stands west of the
# keep-out, since four buffers stacked are taller than the edge below it
set queue_columns {32.0 85.25 122.5 175.75}
set partition_columns {274.0}
set partition_rows {167.6 112.1 56.6 1.08}
set partition_slots {{0 0} {0 1} {0 2} {0 3}}
set partition_top 217.92

# each lane's two queue macros (high bank, then low, by name) side by side in its quarter's row: lanes 0 and 2 in
# the west pair of columns, 1 and 3 in the east pair
set queue_slots {{1 0} {0 0} {3 0} {2 0} {1 1} {0 1} {3 1} {2 1}}

# The bump grid is set from the keep-out's centre (330, 199), so that the monitor's bump lies wholly over it.
# A grid from the die's origin puts its rows at y 175 and 225 on this height, the first 4 um short of the keep-out.
set bump_offset_x 30.0
set bump_offset_y 49.0

# The first sign-off's drop map ran highest on VSS in the west strip, worst at lane 3's sketch (2.68%), far from
# the bumps of its net. The sketches sit at the top of their quarters, nearer the bump rows above them, and the
# M7 straps over the strip west of the first queue column are doubled, as on the 1.2 GHz grade.
set sketch_top_gap 2.0
set west_zone_width 30.0
set west_density {M5 1 M7 2}

# The routed layout with these places missed setup by 9 ps at SS on lane 0's sketch hash, behind a hold delay cell
# that the hold rounds put on the path into out_rank. One setup round on the extracted routes repairs it.
set route_setup_margin 10

# The spare groups in the strip above the partition column lie 80 um from the nearest leaf buffer, whose clock
# slew at TT then ran 67.4 ps against the 60 ps limit; leaves that reach a spare beyond 40 um take a larger buffer.
set spare_leaf_reach 40.0
