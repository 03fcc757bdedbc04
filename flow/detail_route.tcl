# Detailed route, fill and supply connections, written as the final DEF

# This stage runs in OpenROAD, on the DEF and the route guides of the global
# route stage. The router of the other stages left spacing faults and shorts
# at the pins of the channel context and statistics macros, whose supply bars
# end 48 nm from the pin edge, where OpenROAD's router reaches them clean.

# kit and macro views ahead of the DEF, then the common settings
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
source [file join [file dirname [info script]] platform.tcl]
read_guides $::env(GUIDE_FILE)
set_routing_layers -signal [join [setting signal_layers] -] -clock [join [setting clock_layers] -]

# The route is the longest step and runs on more threads than the others.
# Its wires depend on the thread count, so the count is fixed here.
set_thread_count $::env(ROUTE_THREADS)

# detailed route
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1

# fill
# Plain fillers only: decap cells placed after routing can break the
# spacing to wires that are already drawn.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# checks of the routed design
check_antennas -report_file $::env(ANTENNA_REPORT)
report_wire_length -summary -detailed_route

write_def $::env(FINAL_DEF)
