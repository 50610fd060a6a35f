# the router pads hold ends that already meet the margin unless told otherwise
set ::hold_repair_options {-hold_missed_only}
