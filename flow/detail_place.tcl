# Detailed placement: legal sites for every cell, then annealing

read_db $::env(IN_DB)
source [file join [file dirname [info script]] platform.tcl]

# This stage follows the clock tree, so the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal [join [setting signal_layers] -] -clock [join [setting clock_layers] -]

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_VERILOG)
