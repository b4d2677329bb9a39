source [file join [file dirname [info script]] bsc_func.sdc]

# Placement, tree and repair run with scan_en free, so that the shift paths from each scan flop to
# the next get their hold repair at the functional clocks. Sign-off times both modes on their own.
unset_case_analysis [get_ports scan_en]
