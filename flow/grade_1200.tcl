# power grid
# At the grade's power, the drop of release 1.1's grid reaches 2.44% on VSS beside lane 3's sketch, and the
# whole west strip runs highest on both nets, far from the bumps of its net. M7 straps there are doubled, up to
# the first queue column; M5 and M6 stay as they are, because the row inputs and the lanes' first stages route on them.
set west_zone_width 38.0
set west_density {M5 1 M7 2}

# pins: the south edge's clock, reset, register and test pins where release 1.0.1 has them. The pin placer places
# them by the netlist, and for the grade's netlist it moved 94 of them (make GRADE=1200 grade-views refused the LEF).
set south_pin_file [file join [file dirname [info script]] south_pins_1_0_1.txt]
