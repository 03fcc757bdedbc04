# ECO layout back in the database, compared with the start, and its timing on extracted wires

set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
read_def $::env(FINAL_DEF)
write_db $::env(OUT_DB)
set block [ord::get_db_block]

# against the start database
# Every start cell stands with its master, place and orientation, but for
# those that the patch removed and the fill under new cells. The pins keep
# their shapes.
set added {}
set removed [dict create]
set channel [open $::env(CELL_REPORT)]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    added { lappend added [lindex $line 1] }
    removed - removed_fill { dict set removed [lindex $line 1] 1 }
  }
}
close $channel

set faults {}
set start_cells 0
set start_pins {}
set channel [open $::env(START_REPORT)]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    cell {
      lassign $line - name master x y orient
      incr start_cells
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        if {![dict exists $removed $name]} {
          lappend faults "$name removed"
        }
      } elseif {[dict exists $removed $name]} {
        lappend faults "$name listed as removed but present"
      } elseif {[[$inst getMaster] getName] ne $master} {
        lappend faults "$name resized"
      } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        lappend faults "$name moved"
      }
    }
    pin {
      lappend start_pins [lrange $line 1 end]
    }
  }
}
close $channel

set final_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend final_pins [list [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[lsort $start_pins] ne [lsort $final_pins]} {
  lappend faults "pin shapes differ from the start"
}
foreach name $added {
  if {[$block findInst $name] eq "NULL"} {
    lappend faults "added cell $name missing"
  }
}
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr new_fill
  }
}
puts "start cells: $start_cells, removed: [dict size $removed], added: [llength $added], new fill: $new_fill"
if {[llength $faults]} {
  error "the ECO layout departs from the start: [lrange $faults 0 19] ([llength $faults] in all)"
}

# scan chains
# Every scan flop of the layout, the new ones included, stands in exactly one
# chain of the chain file, and each chain's length is its count of flops.
set listed [dict create]
set chain_faults {}
set chain ""
set channel [open $::env(SCAN_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) domain (\S+) length (\d+)$} $line -> index domain length]} {
    if {$chain ne "" && $count != $stated} {
      lappend chain_faults "chain $chain lists $count flops, not $stated"
    }
    lassign [list $index $length 0] chain stated count
  } elseif {[regexp {^  (\S+)$} $line -> name] && $chain ne ""} {
    incr count
    if {[dict exists $listed $name]} {
      lappend chain_faults "$name in chains [dict get $listed $name] and $chain"
    }
    dict set listed $name $chain
  } elseif {[string trim $line] ne ""} {
    error "$::env(SCAN_CHAINS): unread line '$line'"
  }
}
close $channel
if {$chain eq ""} {
  error "$::env(SCAN_CHAINS) holds no chain"
}
if {$count != $stated} {
  lappend chain_faults "chain $chain lists $count flops, not $stated"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $listed [$inst getName]]} {
      lappend chain_faults "[$inst getName] in no chain"
    }
  }
}
dict for {name index} $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    lappend chain_faults "$name of chain $index is no scan flop of the layout"
  }
}
puts "scan chains: $scan_flops scan flops, [dict size $listed] listed"
if {[llength $chain_faults]} {
  error "the chain file does not match the layout: [lrange $chain_faults 0 19] ([llength $chain_faults] in all)"
}

# timing of the three modes
source [file join $flow_dir modes.tcl]
foreach mode {func shift capture} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set report [open $::env(TIMING_REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
}

note "== ECO layout, extracted"
foreach command {{report_worst_slack -max -digits 1} {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1} {report_tns -min -digits 1}} {
  note [string trimright [with_output_to_variable text $command; set text]]
}
foreach scene [sta::scenes] {
  if {[string match *tt [$scene name]]} {
    continue
  }
  note "-- setup at [$scene name]"
  note [string trimright [with_output_to_variable text [list report_check_types -scenes [$scene name] -max_delay -digits 1]; set text]]
  note "-- hold at [$scene name]"
  note [string trimright [with_output_to_variable text [list report_check_types -scenes [$scene name] -min_delay -digits 1]; set text]]
}
note [string trimright [with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}; set text]]

# worst paths through the new cells
set outputs [get_pins -quiet -of_objects [get_cells -quiet $added] -filter "direction == output"]
if {[llength $outputs] == 0} {
  error "no output pin of a new cell found"
}
foreach scene [sta::scenes] {
  if {[string match *tt [$scene name]]} {
    continue
  }
  foreach delay {max min} {
    note "-- worst $delay path through the new cells at [$scene name]"
    note [string trimright [with_output_to_variable text [list report_checks -through $outputs -path_delay $delay \
      -scenes [$scene name] -group_path_count 1 -digits 1 -format end]; set text]]
  }
}

# worst paths from and to the new registers
set registers {}
foreach name $added {
  if {[string match SDFH* [[[$block findInst $name] getMaster] getName]]} {
    lappend registers $name
  }
}
if {[llength $registers]} {
  set register_cells [get_cells $registers]
  set register_inputs [get_pins [concat {*}[lmap name $registers {list $name/D $name/SI $name/SE}]]]
  foreach scene [sta::scenes] {
    if {[string match *tt [$scene name]]} {
      continue
    }
    foreach delay {max min} {
      note "-- worst $delay paths from and to the new registers at [$scene name]"
      note [string trimright [with_output_to_variable text [list report_checks -from $register_cells -path_delay $delay \
        -scenes [$scene name] -group_path_count 1 -digits 1 -format end]; set text]]
      note [string trimright [with_output_to_variable text [list report_checks -to $register_inputs -path_delay $delay \
        -scenes [$scene name] -endpoint_path_count 3 -group_path_count 3 -digits 1 -format end]; set text]]
    }
  }
}
note "-- worst setup path through the new cells at ss"
note [string trimright [with_output_to_variable text [list report_checks -through $outputs -path_delay max \
  -scenes ss -digits 1 -fields {capacitance slew}]; set text]]
note "-- worst hold path through the new cells at ff"
note [string trimright [with_output_to_variable text [list report_checks -through $outputs -path_delay min \
  -scenes ff -digits 1 -fields {capacitance slew}]; set text]]
close $report
report_wire_length -summary -detailed_route
report_design_area
