# Slew and capacitance repair of the routed design, as an ECO
#
# Hold repair can leave a small buffer in front of a heavy load, such as a
# macro's write mask, and the routed wires then break the libraries' slew
# limit at SS. This stage times the routed design on extracted wires, and
# where a pin misses a slew or capacitance limit it buffers the net in place:
# every cell of the routed design keeps its master and place, only new
# buffers are placed, and only nets whose pins changed are routed again. A
# design without such a miss is passed on unchanged, byte for byte.

source [file join [file dirname [info script]] platform.tcl]
read_def $::env(IN_DEF)
source [file join [file dirname [info script]] modes.tcl]
foreach mode {func shift capture} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set block [ord::get_db_block]
set_routing_layers -signal [join [setting signal_layers] -] -clock [join [setting clock_layers] -]

proc limit_misses {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all -line {\(VIOLATED\)} $text]
}

# misses on the extracted wires
# The extraction drops the router's small patches of metal from the
# database, so a first session only counts the misses and writes the SPEF,
# and a second one, which reads the DEF afresh, makes the repair.
set spef $::env(REPAIR_SPEF)
if {$::env(REPAIR_PHASE) eq "check"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  report_check_types -max_slew -max_capacitance -violators
  set start_misses [limit_misses]
  puts "repair: $start_misses slew and capacitance misses on the routed wires"
  if {$start_misses == 0} {
    file copy -force $::env(IN_DEF) $::env(OUT_DEF)
  }
  exit
}
read_spef $spef
set start_misses [limit_misses]
if {$start_misses == 0} {
  error "repair: no miss on the routed wires, so there is nothing to repair"
}

# faster twins of the drivers first
# A twin of another threshold flavor has the same size and pins, so it keeps
# every wire. Where it clears the misses nothing is routed again, and the
# router cannot disturb nets beside the register files' markers.
proc faster_twin {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return "[string range $master 0 end-[string length $from]]$to"
    }
  }
  return ""
}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set swapped 0
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set twin [faster_twin [[$inst getMaster] getName]]
    if {$twin ne "" && [[ord::get_db] findMaster $twin] ne "NULL"} {
      puts "repair: [$inst getName] [[$inst getMaster] getName] to $twin for $pin"
      replace_cell [$inst getName] $twin
      incr swapped
    }
  }
}
if {$swapped > 0 && [limit_misses] == 0} {
  write_def $::env(OUT_DEF)
  puts "repair: $swapped drivers swapped to faster twins, 0 slew and capacitance misses left"
  exit
}

# routed design as it stands
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# buffers on the nets that miss, with every cell of the design held
# The fill goes first and comes back after the route, so the new buffers
# find room in the rows.
remove_fillers
global_route -start_incremental
set_dont_touch [get_cells *]
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
repair_design
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  }
}
unset_dont_touch [get_cells *]

# nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental -guide_file $::env(GUIDE_FILE)
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
puts "repair: $added cells added, $rerouted nets to route again"
if {$added == 0} {
  error "repair: $start_misses misses and no buffer added"
}

# detailed route of those nets
# The router keeps the wires that are left and draws the nets that have
# none, and it may move a net beside a marker.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1

# nets left in markers
# Markers between abutting register files name no net, and the router reports
# them on each layout. A marker that names a signal net is a fault of this
# route, which sign-off would find as a short or a spacing error.
set marked {}
set report [open $::env(DRC_REPORT)]
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set name [string map {\\ ""} $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "repair: the marker report names net $name, which is not in the design"
    }
    if {[$net getSigType] ni {POWER GROUND} && $name ni $marked} {
      lappend marked $name
    }
  }
}
close $report
if {[llength $marked] > 0} {
  error "repair: [llength $marked] nets left in markers after the route: [join $marked]"
}
set_thread_count [setting layout_threads]

# fill and supplies, as after the main route
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# misses left on the extracted wires, after the DEF is written
write_def $::env(OUT_DEF)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_check_types -max_slew -max_capacitance -violators
set end_misses [limit_misses]
puts "repair: $end_misses slew and capacitance misses left"
if {$end_misses > 0} {
  error "repair: $end_misses slew and capacitance misses left after the repair"
}
