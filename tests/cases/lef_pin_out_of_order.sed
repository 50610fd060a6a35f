# moves row0_tvalid from the top of the west edge to its foot: the pin order comparison must refuse it
/PIN row0_tvalid$/,/END row0_tvalid/s/RECT  0 [0-9.]* 0.084 [0-9.]*/RECT  0 1 0.084 1.024/
