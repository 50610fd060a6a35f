source [file join [file dirname [info script]] revb.tcl]

# The first routed layout of revision C ran the clock slew at TT to 71.8 ps against the 60 ps limit at 19 spare
# flip-flops, each far from the leaf buffer that drives it. Leaves that reach a spare beyond 40 um take the
# largest tree buffer, as on the derivative.
set spare_leaf_reach 40.0
