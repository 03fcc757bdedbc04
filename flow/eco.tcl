# Functional ECO on the routed database: patch, placement of the new cells, repair and routes

read_db $::env(IN_DB)
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
source $::env(ROUTER_HOOKS)
set_routing_layers -signal [join [setting signal_layers] -] -clock [join [setting clock_layers] -]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set started [clock seconds]

proc step_done {name} {
  puts [format "step %-28s %5d s" $name [expr {[clock seconds] - $::started}]]
  set ::started [clock seconds]
}

# start state
# Every cell of the start database keeps its master, place and orientation
# unless the patch removes it. Fill is taken out for the edits and put back
# wherever no new cell stands.
set start_cells [dict create]
set fill_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set record [list [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill_cells [list [$inst getName] {*}$record]
  } else {
    dict set start_cells [$inst getName] $record
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

set snapshot [open $::env(START_REPORT) w]
dict for {name record} $start_cells {
  puts $snapshot [list cell $name {*}[lrange $record 0 3]]
}
foreach record $fill_cells {
  puts $snapshot [list cell {*}[lrange $record 0 4]]
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $snapshot [list pin [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $snapshot
puts "start: [dict size $start_cells] cells, [llength $fill_cells] fill cells, [dict size $start_pins] signal nets"

# constraints of the three modes, with the built trees
source [file join $flow_dir modes.tcl]
foreach mode {func shift capture} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

proc report_scenes {title} {
  puts "== $title"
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
}

# release 1.0's global routes
# They are the routes that the detailed router followed, so the untouched
# nets keep them and only the changed nets are routed again.
read_guides $::env(IN_GUIDE_FILE)
estimate_parasitics -global_routing
report_scenes "release 1.0 on its global routes"

proc worst_slack {delay} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 3]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "no worst slack in '$text'"
  }
  return $slack
}
set start_setup [worst_slack max]
set start_hold [worst_slack min]

# markers of the start database
# The router's own check finds markers in release 1.0 that OpenROAD's
# router and sign-off do not report: spacing between the blockages of
# abutting register files, and minimum area on M4. The ECO may keep those,
# but no other marker may remain.
proc read_markers {file} {
  if {![file exists $file]} {
    error "the router wrote no marker report $file"
  }
  set channel [open $file]
  set markers {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {bbox = (.*)$} $line -> box]} {
      lappend markers "$type $box"
    }
  }
  close $channel
  return $markers
}
set_thread_count $::env(ROUTE_THREADS)
eco_check_markers $::env(START_DRC_REPORT)
set_thread_count [setting layout_threads]
set start_markers [read_markers $::env(START_DRC_REPORT)]
puts "start database: [llength $start_markers] markers"
step_done "start state"

# patch
remove_fillers
global_route -start_incremental
source $::env(PATCH)
foreach name {eco_added eco_removed eco_touched_nets eco_sinks} {
  if {![info exists ::$name]} {
    error "the patch did not set ::$name"
  }
}
foreach name $::eco_removed {
  if {![dict exists $start_cells $name] || [$block findInst $name] ne "NULL"} {
    error "the patch lists $name as removed, but it was not in the start database or is still there"
  }
}
set added_cells {}
foreach name $::eco_added {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $start_cells $name]} {
    error "the patch lists $name as added, but it is missing or was there before"
  }
  lappend added_cells $inst
}
puts "patch: [llength $::eco_added] cells added, [llength $::eco_removed] removed, [llength $::eco_sinks] sinks moved"

# new flops
# Each new register becomes the scan twin of its master, made anew under its
# own name as in the main flow's scan swap. Its SE joins the scan_en net that
# the scan flops on its clock net use, a leaf of the scan_en tree near them.
if {![info exists ::eco_new_registers]} {
  error "the patch did not set ::eco_new_registers"
}
set twins [dict create {*}[setting scan_flop_masters]]
foreach inst $added_cells {
  set name [$inst getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]] && $name ni $::eco_new_registers} {
    error "the patch adds the sequential cell $name without listing it as a new register"
  }
}

proc scan_enable_near {inst clock_net} {
  set counts [dict create]
  foreach iterm [$clock_net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set net [[$other findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict incr counts [$net getName]
    }
  }
  if {[dict size $counts] == 0} {
    error "no scan flop shares the clock net [$clock_net getName] of [$inst getName]"
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
  return [$::block findNet [lindex $ranked 0]]
}

foreach name $::eco_new_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $name ni $::eco_added} {
    error "the patch lists $name as a new register, but did not add it"
  }
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell flavor]
      || ![dict exists $twins $cell]} {
    error "new register $name is a $master_name, which has no scan twin"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "new register $name has no clock"
  }
  set scan_enable [scan_enable_near $inst $clock_net]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [dict get $twins $cell]$flavor
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  puts "new flop $name: $master_name to $twin, clock [$clock_net getName], SE on [$scan_enable getName]"
}
set added_cells [lmap name $::eco_added {$block findInst $name}]
step_done "patch"

# placement of the new cells
# Each new cell starts at the mean of its nets' centres, taken over the
# pins that are already placed. Cells whose nets reach only other new cells
# wait for a later pass. Every other cell is locked while the placer makes
# the new ones legal.
proc net_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc cell_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set centre [net_centre $net]
    if {$centre ne ""} {
      lappend xs [lindex $centre 0]
      lappend ys [lindex $centre 1]
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set waiting $added_cells
while {[llength $waiting]} {
  set later {}
  foreach inst $waiting {
    set centre [cell_centre $inst]
    if {$centre eq ""} {
      lappend later $inst
      continue
    }
    lassign $centre x y
    $inst setOrient R0
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $later] == [llength $waiting]} {
    error "new cells without a placed neighbour: [lmap inst $later {$inst getName}]"
  }
  set waiting $later
}

proc check_unchanged {} {
  set faults {}
  dict for {name record} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      if {$name ni $::eco_removed} {
        lappend faults "$name removed"
      }
      continue
    }
    lassign $record master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name resized to [[$inst getMaster] getName]"
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend faults "$name moved"
    }
  }
  if {[llength $faults]} {
    error "cells of the start database changed: [lrange $faults 0 19] ([llength $faults] in all)"
  }
}

proc lock_start_cells {} {
  dict for {name record} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {} {
  dict for {name record} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $record 4]
    }
  }
  check_unchanged
}

lock_start_cells
detailed_placement
release_start_cells

# scan chains
# Each new flop goes into the chain of the nearest scan flop A on its clock
# net, between A and its successor B: the new flop's SI takes B's SI net and
# B's SI takes the new flop's QN. A is never the last flop of its chain, so
# the scan_out buffers stay as they are.
proc read_chains {file} {
  set channel [open $file]
  set chains {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) domain (\S+) length (\d+)$} $line -> index domain length]} {
      lappend chains [list $index $domain {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      lset chains end 2 [concat [lindex $chains end 2] [list $name]]
    } elseif {[string trim $line] ne ""} {
      error "$file: unread line '$line'"
    }
  }
  close $channel
  return $chains
}

proc write_chains {file chains} {
  set channel [open $file w]
  foreach chain $chains {
    lassign $chain index domain flops
    puts $channel "chain $index domain $domain length [llength $flops]"
    foreach name $flops {
      puts $channel "  $name"
    }
  }
  close $channel
}

# flop behind a scan input, past the buffers and inverters of the link
proc link_source {net} {
  for {set hops 0} {$hops < 16} {incr hops} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      return ""
    }
    set inst [[lindex $drivers 0] getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chains [read_chains $::env(IN_SCAN_CHAINS)]
foreach name $::eco_new_registers {
  set inst [$block findInst $name]
  set clock_net [[$inst findITerm CLK] getNet]
  set place [dict create]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain 2]
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
      dict set place [lindex $flops $position] [list $chain $position]
    }
  }
  set nearest ""
  foreach iterm [$clock_net getITerms] {
    set other [$iterm getInst]
    if {![dict exists $place [$other getName]] || ![dict exists $start_cells [$other getName]]} {
      continue
    }
    if {$nearest eq "" || [distance $inst $other] < [distance $inst $nearest]} {
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    error "no chain flop with a successor shares the clock net [$clock_net getName] of $name"
  }
  lassign [dict get $place [$nearest getName]] chain position
  set flops [lindex $chains $chain 2]
  set successor [$block findInst [lindex $flops $position+1]]
  set successor_input [$successor findITerm SI]
  set link [$successor_input getNet]
  if {$link eq "NULL" || [link_source $link] ne [$nearest getName]} {
    error "the chain file has [$successor getName] after [$nearest getName], but the database does not"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $link
  $successor_input disconnect
  $successor_input connect $output
  lset chains $chain 2 [linsert $flops $position+1 $name]
  puts [format "new flop %s: chain %d, after %s (%.2f um away), before %s" $name [lindex $chains $chain 0] \
    [$nearest getName] [expr {double([distance $inst $nearest]) / $dbu}] [$successor getName]]
}
write_chains $::env(SCAN_CHAINS_OUT) $chains

global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "patched, before repair"
step_done "placement"

# repair
# Only new cells may change. The others are locked and marked dont_touch,
# so the repairs can buffer their nets but not size, move or remove them,
# and the clock trees stay as built. The margins are the main flow's (15 ps
# of setup, 20 ps of hold), but never above the slack that release 1.0
# shows on the same routes: its ends that sit a fraction of a picosecond
# under a margin would otherwise take buffers that the change does not need,
# and for the same reason ends that meet the margin are not padded further
# (the router's options are in the hooks).
global_route -start_incremental
set_dont_touch [get_cells *]
if {[llength $::eco_added]} {
  unset_dont_touch [get_cells $::eco_added]
}
set setup_margin [expr {min(15.0, floor($start_setup * 10) / 10.0 - 0.1)}]
set hold_margin [expr {min(20.0, floor($start_hold * 10) / 10.0 - 0.1)}]
puts [format "repair margins: setup %.1f ps, hold %.1f ps" $setup_margin $hold_margin]
lock_start_cells
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$::eco_setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}$::eco_hold_repair_options
detailed_placement
release_start_cells
unset_dont_touch [get_cells *]
step_done "repair"

# nets to route again
# A net whose pins changed loses its wires, and the detailed router draws
# it anew from its global route. The others keep their wires.
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach name $::eco_touched_nets {
  if {$name ni $rerouted && [$block findNet $name] ne "NULL"} {
    error "the patch names $name as touched, but its pins did not change"
  }
}
global_route -end_incremental -guide_file $::env(GUIDE_FILE)
estimate_parasitics -global_routing
report_scenes "patched and repaired, global routes"
report_check_types -max_slew -max_capacitance -max_fanout -violators
step_done "global route"

# detailed route of the changed nets
# The main flow routes in detail in OpenROAD, from the DEF and the guides.
# On this database OpenROAD's router went over the whole die on its first
# pass and stopped 17 minutes in at a pin of an untouched net without access
# point (DRT-1231). This router goes on from the wires that are left and
# draws only the nets that have none.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
set_thread_count [setting layout_threads]
set markers [read_markers $::env(DRC_REPORT)]
set new_markers [lmap marker $markers {expr {$marker in $start_markers ? [continue] : $marker}}]
puts "markers left: [llength $markers], of which not in the start database: [llength $new_markers]"
foreach marker $markers {
  puts "  marker: $marker"
}
if {[llength $new_markers] > 0} {
  write_def $::env(OUT_DEF).drc
  error "the router left [llength $new_markers] new markers, see $::env(DRC_REPORT)"
}
step_done "detailed route"

# fill
# Fill of the start database goes back wherever no new cell stands, and
# the gaps around the new cells get fillers of their own names.
set new_cells {}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  lappend new_cells $inst
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set removed_fill {}
foreach record $fill_cells {
  lassign $record name master x y orient status
  set master_object [$db findMaster $master]
  set right [expr {$x + [$master_object getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend removed_fill $name
    continue
  }
  set inst [odb::dbInst_create $block $master_object $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set report [open $::env(CELL_REPORT) w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [list added [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
}
foreach name $::eco_removed {
  puts $report [list removed $name [lindex [dict get $start_cells $name] 0]]
}
foreach name $removed_fill {
  puts $report [list removed_fill $name]
}
foreach name $rerouted {
  puts $report [list rerouted $name]
}
close $report

# exceptions of the frozen check, as the netlist names them
set report [open $::env(REMOVED_REPORT) w]
foreach name [concat $::eco_removed $removed_fill] {
  puts $report $name
}
close $report
puts "ECO: [llength $new_cells] cells added ([llength $::eco_added] by the patch),\
  [llength $::eco_removed] removed, [llength $removed_fill] fill cells removed, [llength $rerouted] nets to route"
step_done "fill"

check_antennas -report_file $::env(ANTENNA_REPORT)
report_wire_length -summary -detailed_route

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
