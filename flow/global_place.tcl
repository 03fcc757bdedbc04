# Global placement, scan stitching by location, placement again and repair

read_db $::env(IN_DB)
source [file join [file dirname [info script]] platform.tcl]
read_sdc $::env(SDC)
set_routing_layers -signal [join [setting signal_layers] -] -clock [join [setting clock_layers] -]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ingress registers in the west band
# The flops that take the rx_* ports, through buffers if any, are held in a
# band along the west edge, next to their pins. Other cells may share it.
set core [$block getCoreArea]
set band [expr {round([setting ingress_band] * $dbu)}]
set ingress_region [odb::dbRegion_create $block ingress]
$ingress_region setRegionType INCLUSIVE
odb::dbBox_create $ingress_region [$core xMin] [$core yMin] [expr {[$core xMin] + $band}] [$core yMax]
set ingress_group [odb::dbGroup_create $ingress_region ingress]
set ingress_flops 0
foreach bterm [$block getBTerms] {
  if {![string match rx_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        $ingress_group addInst $inst
        incr ingress_flops
      } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
puts "ingress band: $ingress_flops flops within [setting ingress_band] um of the west edge"

# first placement
global_placement -timing_driven -density [setting place_density]

# clock domain of a clock net
# Walks back from the net through clock gates (CLK only), buffers and the
# clock muxes to the ports, and keeps the functional clock ports it meets.
set functional_clocks [lsearch -all -inline -not [setting clock_ports] scan_clk]
set domain_of_net [dict create]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_clocks {net depth} {
  global domain_of_net functional_clocks
  if {[dict exists $domain_of_net $net]} {
    return [dict get $domain_of_net $net]
  }
  set clocks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $functional_clocks} {
      lappend clocks [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && $depth < 16} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[string match DFF* $master] || [string match SDF* $master]} {
        continue
      }
      lappend clocks {*}[net_clocks [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  set clocks [lsort -unique $clocks]
  dict set domain_of_net $net $clocks
  return $clocks
}

# source of a data net, behind buffers and inverters
proc data_source {net} {
  for {set hops 0} {$hops < 8} {incr hops} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# scan flops by domain
set flops_by_domain [dict create]
set domain_of_flop [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [net_clocks [[$inst findITerm CLK] getNet] 0]
  if {[llength $clocks] != 1} {
    error "flop [$inst getName] is clocked by '$clocks', not by one functional clock"
  }
  dict lappend flops_by_domain $clocks $inst
  dict set domain_of_flop $inst $clocks
}

# synchronizer first stages
# A flop is one if its name has the synchronizer pattern and no flop of the
# same synchronizer feeds it, or if a flop of another domain feeds it straight.
set first_stages [dict create]
dict for {inst domain} $domain_of_flop {
  set source [data_source [[$inst findITerm D] getNet]]
  set source_is_flop [expr {$source ne "NULL" && [dict exists $domain_of_flop $source]}]
  if {$source_is_flop && [dict get $domain_of_flop $source] ne $domain} {
    dict set first_stages $inst 1
  } elseif {[string match [setting sync_pattern] [$inst getName]]} {
    if {!$source_is_flop || ![string match [setting sync_pattern] [$source getName]]} {
      dict set first_stages $inst 1
    }
  }
}

# chains per domain
# Every domain gets one, and each further chain goes to the domain whose
# chains are longest at that point, which keeps the longest chain short.
set chain_count [setting scan_chains]
set chains_of [dict create]
dict for {domain flops} $flops_by_domain {
  dict set chains_of $domain 1
}
for {set given [dict size $chains_of]} {$given < $chain_count} {incr given} {
  set longest ""
  set longest_length -1
  dict for {domain flops} $flops_by_domain {
    set length [expr {double([llength $flops]) / [dict get $chains_of $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# order by location
# A serpentine over strips of 20 rows, cut into chains of equal length, so
# each chain covers a band of the die and its links stay short.
set strip [expr {round(5.4 * $dbu)}]
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {$y / $::strip}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

proc compare_keys {a b} {
  foreach u $a v $b {
    if {$u < $v} {
      return -1
    }
    if {$u > $v} {
      return 1
    }
  }
  return 0
}

set chains {}
dict for {domain flops} $flops_by_domain {
  set keyed [lmap inst $flops {list [serpentine_key $inst] $inst}]
  set ordered [lmap pair [lsort -command compare_keys -index 0 $keyed] {lindex $pair 1}]
  set count [dict get $chains_of $domain]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]
    # A chain must not end on a synchronizer's first stage: the last other
    # flop moves to the end instead.
    if {[dict exists $first_stages [lindex $chain end]]} {
      for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [lindex $chain $index]]} {
          set moved [lindex $chain $index]
          set chain [lreplace $chain $index $index]
          lappend chain $moved
          break
        }
      }
    }
    lappend chains [list $domain $chain]
  }
}

# stitch
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net NULL
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_scan"]
    $bterm connect $net
  }
  return $net
}

proc sinks_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A cell that drives nothing any more goes, and so do the cells and nets
# behind it that fed only it.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && [sinks_of $net] > 0} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[sinks_of $net] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      remove_unloaded [$driver getInst]
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# The scan outputs are tied low in the netlist. Their ties and buffers go,
# and a buffer from the chain's last flop drives each port, so the port's
# wire does not load the flop's functional net.
proc free_port {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    $driver disconnect
    remove_unloaded $inst
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(SCAN_REPORT) w]
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set out_net [port_net "scan_out\[$index\]"]
  free_port $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $index domain $domain length [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts [format "scan chain %2d: %-8s %5d flops" $index $domain [llength $chain]]
  incr index
}
close $report
global_connect

# port buffers
# Every port that switches meets one buffer next to its pin, so the board
# side sees a known load and driver. The test straps are under case analysis,
# which buffer_ports passes over, so they get theirs by insert_buffer.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# placement again, with the chains
global_placement -timing_driven -density [setting place_density] -incremental

# repair
# This also builds the buffer tree of scan_en to every SE pin.
estimate_parasitics -placement
repair_design

# report
report_design_area
report_worst_slack -max
report_tns
if {[check_routability -allow_congestion -report_file $::env(CONGESTION_REPORT)]} {
  puts "routability: routes without overflow"
} else {
  puts "routability: overflow left, see $::env(CONGESTION_REPORT)"
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_VERILOG)
