# Abstract and Liberty views of the block in a top that instantiates it

set design $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set platform $::env(PLATFORM_DIR)
set corners {ss tt ff}
file mkdir $check_dir
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "handoff_check: FAIL: $message"
}

foreach view [concat [list $design.lef ${design}_func.sdc] [lmap corner $corners {string cat ${design}_$corner.lib}]] {
  if {![file readable $views_dir/$view]} {
    puts "handoff_check: FAIL: cannot read $views_dir/$view"
    exit 1
  }
}

# The flat read-back of the netlist tells, for each corner, which ports the
# timer finds a path at, and which paths start or end at a register file.
set flat {}
foreach corner $corners {
  set port_table $check_dir/ports_$corner.tsv
  if {![file readable $port_table]} {
    puts "handoff_check: FAIL: cannot read $port_table from the flat read-back"
    exit 1
  }
  set handle [open $port_table]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] port direction late early clock register_file
    foreach {key value} [list late $late early $early register_file $register_file] {
      set before [expr {[dict exists $flat $port $key] ? [dict get $flat $port $key] : 0}]
      dict set flat $port $key [expr {$before || $value}]
    }
  }
  close $handle
}

# one scene a corner
# The top reads the kit's buffer of each corner too, for the driving cell of
# the hand-off SDC.
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  read_liberty -corner $corner $views_dir/${design}_$corner.lib
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
}

# abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "handoff_check: FAIL: $design.lef has no macro $design"
  exit 1
}

# abstract pins against each corner's Liberty pins
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
foreach corner $corners {
  set lib_pins {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  set missing {}
  set turned {}
  dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
      lappend missing $name
    } elseif {[dict get $lib_pins $name] ne $direction} {
      lappend turned $name
    }
  }
  set extra {}
  foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} {
      lappend extra $name
    }
  }
  puts "handoff_check: $corner, [dict size $lib_pins] Liberty pins, [dict size $lef_pins] abstract signal pins,\
    [llength $missing] missing, [llength $extra] extra, [llength $turned] of another direction"
  if {[llength $missing] || [llength $extra] || [llength $turned]} {
    fail "$corner Liberty and abstract disagree: missing [lrange $missing 0 4], extra [lrange $extra 0 4], direction [lrange $turned 0 4]"
  }
}

# trivial top, written from the abstract's pins
set singles {}
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    dict set singles $name $direction
  }
}
set names [concat [dict keys $singles] [dict keys $buses]]
set top_file $check_dir/${design}_top.v
set handle [open $top_file w]
puts $handle "module ${design}_top ([join $names {, }]);"
dict for {name direction} $singles {
  puts $handle "  $direction $name;"
}
dict for {name bits} $buses {
  puts $handle "  [dict get $bus_direction $name] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
}
puts $handle "  $design u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top_file
link_design ${design}_top
puts "handoff_check: ${design}_top linked, [llength [get_ports *]] ports, [llength [get_pins u_block/*]] pins on u_block"

# hand-off SDC at the top
# The SDC was written for the block's netlist. Port budgets count from a
# register clock pin inside the block (-reference_pin), and the crossing
# exceptions and register-file derates name cells inside it. With the
# Liberty model those objects do not exist, so the budgets are taken from
# the clock port and the inner exceptions are left to the model.
set handle [open $views_dir/${design}_func.sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set read 0
set reference_pins 0
set trimmed 0
set inner {}
foreach command [split $text \n] {
  if {[regexp {^\s*(#|$)} $command] || [regexp {^current_design} $command]} continue
  incr reference_pins [regsub -all {\s+-reference_pin\s+\[get_pins \{[^\}]*\}\]} $command "" command]
  if {[regexp {\[get_(pins|cells) } $command] || [regexp {get_lib_cells \{fakeregfile_} $command]} {
    regsub -all {\s*\[get_(pins|cells) \{[^\}]*\}\]} $command "" command
    if {![regexp {\[get_ports } $command] || [regexp -- {-(from|to|through)\s+(\[list\s*\]|[^\[\s])} $command]} {
      lappend inner [lindex [split $command] 0]
      continue
    }
    incr trimmed
  }
  eval $command
  incr read
}
puts "handoff_check: ${design}_func.sdc at the top, $read commands read, $reference_pins reference pins taken at the clock port,\
  $trimmed exceptions kept for their ports alone, [llength $inner] left to the model ([lsort -unique $inner])"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne [lsort {clk_rx clk_core pclk}]} {
  fail "the functional SDC gives the clocks $clocks"
}

# arcs of the block, as the timer evaluates them in each scene
set scenes [lmap scene [sta::scenes] {$scene name}]
set arcs {}
foreach edge [get_timing_edges -of_objects [get_cells u_block]] {
  set from [get_name [$edge from_pin]]
  set to [get_name [$edge to_pin]]
  set role [$edge role]
  foreach arc [$edge timing_arcs] {
    set values [$edge arc_delays $arc]
    set late {}
    foreach scene $scenes {
      set index [lsearch $scenes $scene]
      lappend late [expr {max([lindex $values [expr {2 * $index}]], [lindex $values [expr {2 * $index + 1}]]) * 1e12}]
    }
    dict lappend arcs $to [list $role $from [$arc from_edge_name] [$arc to_edge_name] $late]
  }
}

# clock-tree insertion of each clock pin, at the smallest slew
proc insertion {file pin type} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : $type" $text $start]
  regexp {values\("([-\d.]+)} [string range $text $at end] -> value
  return $value
}
set clock_pins {clk_rx clk_core pclk}
foreach clock $clock_pins {
  foreach corner $corners {
    dict set tree $clock $corner [insertion $views_dir/${design}_$corner.lib $clock min_clock_tree_path]
  }
}

# interfaces
# Each functional port must be timed on its clock: inputs by a setup and a
# hold arc, outputs by a clock-to-output arc. The resets and the scan heads
# have their hold cut in the SDC, and ports at which the netlist has no path
# carry no arc.
set interfaces {
  rx      {rx_valid rx_data[*] rx_ctrl[*] fc_high_water}  clk_rx
  egress  {eg_valid eg_data[*] eg_seg_* eg_credit}          clk_core
  apb     {apb_*}                                           pclk
  resets  {rst_rx_n rst_core_n rst_apb_n}                   {}
  scan    {scan_in[*] scan_out[*]}                          {}
}
set table [open $check_dir/liberty_arcs.tsv w]
puts $table "port\tinterface\tclock\tarc\tss_ps\ttt_ps\tff_ps\torder\tnote"
set out_of_order 0
set estimates 0
foreach {interface patterns expected_clock} $interfaces {
  set counts [dict create ports 0 setup 0 hold 0 output 0 untimed 0]
  foreach port [get_ports $patterns] {
    set name [get_name $port]
    dict incr counts ports
    set direction [get_property $port direction]
    set note [expr {[dict get $flat $name register_file] ? "estimate, register file on the path" : ""}]
    incr estimates [expr {$note ne ""}]
    set kinds {}
    set clocks {}
    foreach entry [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}] {
      lassign $entry role from from_edge to_edge late
      dict lappend kinds $role [list $to_edge $late]
      lappend clocks $from
    }
    set clocks [lsort -unique $clocks]
    if {![dict size $kinds]} {
      dict incr counts untimed
      if {[dict get $flat $name late] || [dict get $flat $name early]} {
        fail "$name has no arc in the Liberty views, but the netlist has a path there"
      }
      puts $table "$name\t$interface\t\t-\t\t\t\t\tno path in the netlist either"
      continue
    }
    if {$expected_clock ne "" && $clocks ne $expected_clock} {
      fail "$name is timed on $clocks, not on $expected_clock"
    }
    if {$direction eq "input"} {
      if {[dict exists $kinds setup]} { dict incr counts setup }
      if {[dict exists $kinds hold]} { dict incr counts hold }
      if {![dict exists $kinds setup]} {
        fail "$name has no setup arc"
      }
      if {![dict exists $kinds hold] && [dict get $flat $name early]} {
        fail "$name has no hold arc, but the netlist has an early path there"
      }
    } else {
      if {[dict exists $kinds "Reg Clk to Q"]} { dict incr counts output }
      if {![dict exists $kinds "Reg Clk to Q"]} {
        fail "$name has no clock-to-output arc"
      }
    }

    # corner order
    # Clock-to-output arcs must grow from FF to SS. A setup or hold arc alone
    # is a difference between data and clock delays, which can shrink at SS,
    # so inputs are ordered by the setup-to-hold window, or by setup plus the
    # clock's insertion where hold is cut.
    set figures {}
    if {$direction eq "output"} {
      foreach value [dict get $kinds "Reg Clk to Q"] {
        lappend figures [list "clock to [lindex $value 0]" [lindex $value 1]]
      }
    } elseif {[dict exists $kinds hold]} {
      foreach hold [dict get $kinds hold] {
        dict set hold_by_edge [lindex $hold 0] [lindex $hold 1]
      }
      foreach setup [dict get $kinds setup] {
        lassign $setup to_edge setup_values
        set hold_values [dict get $hold_by_edge $to_edge]
        lappend figures [list "window $to_edge" [lmap a $setup_values b $hold_values {expr {$a + $b}}]]
      }
    } else {
      foreach setup [dict get $kinds setup] {
        set values [lmap value [lindex $setup 1] corner $corners {expr {$value + [dict get $tree $clocks $corner]}}]
        lappend figures [list "setup and insertion [lindex $setup 0]" $values]
      }
    }
    foreach figure $figures {
      lassign $figure arc values
      lassign $values slow typical fast
      set order [expr {$slow > $typical && $typical > $fast ? "ok" : "wrong"}]
      if {$order ne "ok"} {
        incr out_of_order
        if {$out_of_order <= 10} {
          fail [format "%s %s: SS %.1f, TT %.1f, FF %.1f ps" $name $arc $slow $typical $fast]
        }
      }
      puts $table [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%s" $name $interface $clocks $arc $slow $typical $fast $order $note]
    }
  }
  puts [format "handoff_check: %-7s %4d ports, setup %4d, hold %4d, clock to output %4d, no arc %2d" $interface \
    [dict get $counts ports] [dict get $counts setup] [dict get $counts hold] [dict get $counts output] [dict get $counts untimed]]
}

# clock pins
foreach clock $clock_pins {
  set lib_pin [get_lib_pins ${design}_ss/$design/$clock]
  if {![get_property $lib_pin is_clock]} {
    fail "$clock is no clock pin in the Liberty view"
  }
  set figures [list [list insertion [lmap corner $corners {dict get $tree $clock $corner}]]]
  foreach entry [dict get $arcs $clock] {
    lassign $entry role from from_edge to_edge late
    lappend figures [list "$role $from_edge" $late]
  }
  foreach figure $figures {
    lassign $figure arc values
    lassign $values slow typical fast
    set order [expr {$slow > $typical && $typical > $fast ? "ok" : "wrong"}]
    if {$order ne "ok"} {
      incr out_of_order
      fail [format "%s %s: SS %.1f, TT %.1f, FF %.1f ps" $clock $arc $slow $typical $fast]
    }
    puts $table [format "%s\tclock\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t" $clock $clock $arc $slow $typical $fast $order]
  }
  puts [format "handoff_check: clock pin %-8s insertion SS %.1f, TT %.1f, FF %.1f ps" $clock {*}[lmap corner $corners {dict get $tree $clock $corner}]]
}
if {[dict exists $arcs scan_clk]} {
  fail "scan_clk has arcs in the functional Liberty views"
}
close $table
puts "handoff_check: $out_of_order figures out of corner order, $estimates ports marked as estimates, $check_dir/liberty_arcs.tsv"

if {[llength $failures]} {
  puts "handoff_check: FAIL ([llength $failures])"
  exit 1
}
puts "handoff_check: PASS"
