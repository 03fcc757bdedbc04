# Routed design back in the database, and its timing on extracted wires

source [file join [file dirname [info script]] platform.tcl]
read_def $::env(FINAL_DEF)

# The database is written ahead of the extraction, which drops the router's
# small patches of metal.
write_db $::env(OUT_DB)

source [file join [file dirname [info script]] modes.tcl]
foreach mode {func shift capture} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# timing for the run record
# Sign-off extracts and times the final DEF itself, so this is only a report.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach scene [sta::scenes] {
  if {[string match *tt [$scene name]]} {
    continue
  }
  puts "-- setup at [$scene name]"
  report_check_types -scenes [$scene name] -max_delay -digits 1
  puts "-- hold at [$scene name]"
  report_check_types -scenes [$scene name] -min_delay -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -detailed_route
report_design_area
