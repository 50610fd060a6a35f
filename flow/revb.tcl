# pins: the south edge's clock, reset, register and test pins where release 1.0.1 has them
set south_pin_file [file join [file dirname [info script]] south_pins_1_0_1.txt]

# spare cell groups: a square grid of pitch p leaves no point farther than p / sqrt(2) from a group
set spare_pitch [expr {$spare_reach * sqrt(2)}]
set spare_cells {SDFHx1 SDFHx1 NAND2x1 NOR2x1 INVx1 INVx2 AOI21x1 OAI21x1 XOR2x1 BUFx2}
set spare_prefix spare_
set spare_clock_after_tree 1

# hold repair: none on the tree's placement estimate, which reads port paths 4 ps short at the median against the
# extraction; on the routes' estimate to 5 ps less the 90th percentile of its pessimism (5.9 ps on release 1.1's
# layout); after routing, the rest to 9 ps, 4 ps above the sign-off goal, since sign-off read a register to macro
# end 2.1 ps below the flow's extraction; port budgets from the register that the extraction puts at the mean
set hold_margin 9
set extracted_port_budgets 1
set cts_hold_margin ""
set global_route_hold_margin -1
set route_hold_rounds 3

# The platform bars every fractional-drive cell to ease congestion. Its hold delay cells are freed for hold
# repair alone, where one cell of the needed delay takes the place of a chain of buffers.
set hold_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}

# input-capture registers of the row ports clocked early
set early_clock_gates {*u_row_input.u_head_gate.u_icg *u_row_input.u_tail_gate.u_icg}
set early_clock_lead 20

# setup margin for sign-off's goal of 51.6 ps, then SLVT cells back to LVT wherever 60 ps remain
set setup_margin 50
set vt_recover_slack 60

# revision B's own SLVT share
set slvt_limit 3
