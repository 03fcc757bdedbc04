# Clock trees of clk_rx, clk_core and pclk, scan_clk branches, timing repair

read_db $::env(IN_DB)
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]

# settings of this stage, beside the layout ones
# A block's layout settings may name a tree setting of their own, which wins.
set settings_channel [open [file join $flow_dir cts.cfg]]
foreach line [split [read $settings_channel] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line ne "" && ![dict exists $::layout_settings [lindex $line 0]]} {
    dict set ::layout_settings [lindex $line 0] [lrange $line 1 end]
  }
}
close $settings_channel

read_sdc -mode func $::env(SDC)
set_routing_layers -signal [join [setting signal_layers] -] -clock [join [setting clock_layers] -]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_base [file rootname $::env(OUT_DB)]

# midway arrival of a rising clock edge at a pin, or nothing
proc rise_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set mux_clock [dict create {*}[concat {*}[lmap mux [setting clock_muxes] clock [setting mux_clocks] {list $mux $clock}]]]

# legal start
detailed_placement

# a driver of its own at each macro clock pin
# A macro clock pin loads 25 fF, as much as fifty register clock pins, so a
# shared leaf would arrive late and slow. Each pin gets its own buffer beside
# it, and the tree builder balances the buffer's output with the registers.
set macro_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name [setting macro_clock_pins] {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {double([$box xMin]) / $dbu - [setting macro_clock_buffer_gap]}]
    set y [expr {double([$box yMin]) / $dbu}]
    set index [llength $macro_drivers]
    set driver [insert_buffer -buffer_cell [setting macro_clock_buffer] \
      -load_pins [get_pins "[get_full_name [get_cells [$inst getName]]]/$name"] \
      -buffer_name macro_clock_buffer_$index -net_name macro_clock_net_$index -location [list $x $y]]
    lappend macro_drivers [get_full_name $driver]
  }
}
puts "macro clock buffers: [llength $macro_drivers]"
detailed_placement

# trees
clock_tree_synthesis -buf_list [setting clock_buffers] -root_buf [setting clock_root_buffer] \
  -max_skew [setting clock_tree_skew] -max_slew [setting clock_sink_slew] \
  -sink_clustering_size [setting clock_sink_cluster]
report_cts -out_file $report_base.cts.rpt

# constraints behind the trees, in the three modes
source [file join $flow_dir modes.tcl]
estimate_parasitics -placement

# macro clock pins ahead of the registers
# Each macro clock buffer's input is tried on the nets of the next three
# buffers up the tree and keeps the one whose arrival at the macro pin, at the
# slow corner, lies closest to the register mean less the advance. The
# advance gives the macro inputs part of their 50 ps of hold. A level that
# makes the clock's latest register later is refused: the wire to the macro
# loads a net high in the tree and slows every register below it.
set aim [setting macro_clock_advance]
foreach clock [dict values $mux_clock] {
  set times {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set time [rise_arrival $pin ss $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  dict set register_mean $clock [mean $times]
}

proc latest_register {clock} {
  with_output_to_variable text [list report_clock_latency -clocks $clock -scenes ss]
  regexp {\n\s*[-0-9.]+\s+([-0-9.]+) latency} $text -> latest
  return $latest
}

proc macro_arrival {driver clock} {
  estimate_parasitics -placement
  set pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver/Y]] -filter "direction == input"]
  return [rise_arrival $pin ss $clock]
}

set emptied {}
foreach driver $macro_drivers {
  set clock ""
  dict for {mux candidate} $mux_clock {
    if {[rise_arrival [get_pins $driver/A] ss $candidate] ne ""} {
      set clock $candidate
    }
  }
  set mean_time [dict get $register_mean $clock]
  set target [expr {$mean_time - $aim}]
  set input [[$block findInst $driver] findITerm A]
  set start_net [$input getNet]
  set start_time [macro_arrival $driver $clock]
  set latest [latest_register $clock]
  set best_net $start_net
  set best_gap [expr {abs($start_time - $target)}]
  for {set level 0} {$level < 3} {incr level} {
    set upper [[$input getNet] getFirstOutput]
    if {$upper eq "NULL" || [[[$upper getInst] getMaster] getName] ni [setting clock_buffers]} {
      break
    }
    set parent [[[$upper getInst] findITerm A] getNet]
    $input disconnect
    $input connect $parent
    set time [macro_arrival $driver $clock]
    if {$time < $mean_time - [setting macro_clock_largest_advance]
        || [latest_register $clock] > $latest + [setting macro_clock_tolerance]} {
      break
    }
    if {abs($time - $target) < $best_gap} {
      set best_net $parent
      set best_gap [expr {abs($time - $target)}]
    }
  }
  if {[$input getNet] ne $best_net} {
    $input disconnect
    $input connect $best_net
  }
  if {$best_net ne $start_net} {
    lappend emptied $start_net
  }
  set time [macro_arrival $driver $clock]
  puts [format "macro clock buffer %-24s %-8s %6.1f ps from the register mean, was %6.1f" \
    $driver $clock [expr {$time - $mean_time}] [expr {$start_time - $mean_time}]]
}

# tree buffers left without a load
foreach net [lsort -unique $emptied] {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni [setting clock_buffers]} {
      break
    }
    set parent [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $parent
  }
}

# scan_clk branches
# In the test modes scan_clk enters each tree at its mux. Buffers ahead of
# the muxes of the earlier trees bring the three trees' mean arrivals
# together, which leaves the functional insertion as it is. One buffer is
# put ahead of each earlier mux to learn its delay, and the rest follow at
# once, so the trees end within half a buffer of each other.
set test_pin [setting mux_test_pin]
set group_pins {}
dict for {mux clock} $mux_clock {
  dict set group_pins $mux [all_registers -rise_clock $clock -clock_pins]
}
proc scan_means {} {
  set means {}
  dict for {mux pins} $::group_pins {
    set times {}
    foreach pin $pins {
      set time [rise_arrival $pin capture_ss scan_clk]
      if {$time ne ""} {
        lappend times $time
      }
    }
    dict set means $mux [mean $times]
  }
  return $means
}
set balance_count 0
proc balance_buffer {mux count} {
  set gate [$::block findInst $mux.[lindex [split $::test_pin /] 0]]
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell [setting scan_balance_buffer] -load_pins [get_pins $mux.$::test_pin] \
      -buffer_name scan_balance_$::balance_count -net_name scan_balance_net_$::balance_count \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    incr ::balance_count
  }
}

set_mode capture
set before [scan_means]
set latest [tcl::mathfunc::max {*}[dict values $before]]
set early_muxes [dict keys [dict filter $before script {mux time} {expr {$latest - $time > [setting scan_balance_step]}}]]
foreach mux $early_muxes {
  balance_buffer $mux 1
}
estimate_parasitics -placement
set probe [scan_means]
foreach mux $early_muxes {
  set delay [expr {max(1.0, [dict get $probe $mux] - [dict get $before $mux])}]
  set count [expr {round(($latest - [dict get $before $mux]) / $delay)}]
  balance_buffer $mux [expr {$count - 1}]
}
estimate_parasitics -placement
set after [scan_means]
puts "scan_clk tree means before: [dict map {mux time} $before {format %.1f $time}]"
puts "scan_clk tree means after:  [dict map {mux time} $after {format %.1f $time}]"
puts "scan_clk branch buffers: $balance_count"
set_mode func

# the trees before repair
estimate_parasitics -placement
set ::env(CLOCK_REPORT) $report_base.tree.rpt
if {[catch {source [file join $flow_dir .. scripts clock_report.tcl]} message]} {
  puts "clock report before repair: $message"
}

# repair, setup and then hold, over every mode and corner
repair_timing -setup -setup_margin [setting setup_margin]
repair_timing -hold -hold_margin [setting hold_margin] -max_buffer_percent [setting hold_buffer_percent] \
  -warn_on_max_buffer_count
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
# worst and total negative slack of each path group
proc group_summary {scene delay} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene \
    -group_path_count 1000000 -format end]
  set summary {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
      dict set summary $group [list 1e30 0.0 0]
    } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> slack]} {
      lassign [dict get $summary $group] worst total failing
      if {$slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      dict set summary $group [list $worst $total $failing]
    }
  }
  return $summary
}

set channel [open $report_base.timing.rpt w]
puts $channel [format "%-8s %-11s %-6s %-20s %9s %11s %7s" mode scene check group worst total failing]
foreach mode {func shift capture} {
  set_mode $mode
  foreach scene [lmap item [get_scenes -modes $mode] {get_name $item}] {
    if {[string match *tt $scene]} {
      continue
    }
    foreach {delay check} {max setup min hold} {
      dict for {group figures} [group_summary $scene $delay] {
        lassign $figures worst total failing
        puts $channel [format "%-8s %-11s %-6s %-20s %9.1f %11.1f %7d" $mode $scene $check $group $worst $total $failing]
      }
    }
  }
}
set_mode func
with_output_to_variable paths [list report_checks -path_delay max -scenes ss -group_path_count 3]
puts $channel "\n$paths"
close $channel
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# clock trees against their limits
set ::env(CLOCK_REPORT) $report_base.clock.rpt
if {[catch {source [file join $flow_dir .. scripts clock_report.tcl]} message]} {
  puts "clock report: $message"
}
