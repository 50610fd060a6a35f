source [file join [file dirname [info script]] setup.tcl]

read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
report_activity_annotation
