# Synthesis of the block at the slow corner, run by gatesyn

set top      $::env(TOP)
set depth    $::env(FIFO_DEPTH)
set out      $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set rtl      $::env(RTL_FILES)
set sdc      $::env(SYNTH_SDC)
set_thread_count $::env(THREADS)
file mkdir $out

# libraries, slow corner first since the first file sets the units
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# Every flop must have a scan twin, so only DFFHQN stays (SDFH after the swap).
# The reset synchronizers' DFFASRHQN is the one exception and has no twin.
# The platform's bars on the odd and the smallest sizes hold here too.
set_dont_use {
    DFFHQx4_* DFFLQ* DHL* DLL* SDF*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# SLVT only where the slow corner needs it
set leak_price [expr {[info exists ::env(LEAK_PRICE)] ? $::env(LEAK_PRICE) : 0.04}]
set_layout_estimate -figures [list leak_price $leak_price]

# registers keep their names for the RTL and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -parameter FIFO_DEPTH=$depth {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 20 > $out/estimate.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_checks -group_path_count 10 > $out/paths.txt
foreach clock {clk_rx clk_core pclk} {
    report_checks -to [all_registers -clock $clock] -path_count 5 > $out/paths_$clock.txt
}
report_check_types -violators > $out/limits.txt

# threshold mix, measured on the netlist
set counts [dict create L 0 R 0 SL 0 macro 0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $ref -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts macro
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set report [open $out/threshold.txt w]
puts $report [format "cells %d  macros %d" $cells [dict get $counts macro]]
foreach {vt name} {L LVT R RVT SL SLVT} {
    puts $report [format "%-5s %6d  %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
close $report
