# Insertion delay, skew and clock-pin slew at every sink of every clock, in every mode

# A session of its own reads the routed database and the three modes, and
# times the extracted wires with the kit's rules, as sign-off does. The stage
# that builds the tree sources this file with all of it loaded, on estimates.
set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CLOCK_DB)
  source $project_dir/flow/platform.tcl
  source $project_dir/flow/modes.tcl
  set routed_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
  if {$routed_nets == 0} {
    error "clock report: $::env(CLOCK_DB) has no routed wires to extract"
  }
  # An open or a short stops the extraction, so a broken layout fails here.
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}]} {
    error "clock report: the routed wires of $::env(CLOCK_DB) do not connect every pin, so nothing was timed"
  }
  set spef [file join [file dirname $::env(CLOCK_DB)] clock_report.spef]
  write_spef $spef
  read_spef $spef
  puts "clock report: parasitics extracted from $routed_nets routed nets"
}

set limited_clocks {clk_rx clk_core scan_clk}
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set slew_limit [expr {[info exists ::env(SINK_SLEW_LIMIT)] ? $::env(SINK_SLEW_LIMIT) : 60.0}]

# sinks: register clock pins, and the macros' clock pins, which the timer
# does not list among the registers
# A macro whose Liberty was not read still has its pins, but some of them
# drop out of the figures unseen, so such macros fail below.
set sinks [get_pins -quiet [all_registers -clock_pins]]
set untimed_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set cell [get_cells [$inst getName]]
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      lappend untimed_macros [$inst getName]
    }
    foreach name {wclk rclk} {
      lappend sinks {*}[get_pins -quiet "[get_full_name $cell]/$name"]
    }
  }
}
if {[llength $sinks] == 0} {
  error "clock report: the design has no clock sinks"
}

# {clock {early late}} of the rising edges that reach a pin in one scene
proc rising_arrivals {pin scene} {
  set found {}
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      dict set found $clock [list $early $late]
    }
  }
  return $found
}

proc greatest_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
  set slews [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] \n] end]]
  return [tcl::mathfunc::max 0.0 {*}$slews]
}

set failures {}
if {[llength $untimed_macros]} {
  lappend failures "[llength $untimed_macros] macros without a Liberty view, first [lindex $untimed_macros 0]"
}
set lines [list [format "%-8s %-9s %-6s %6s %9s %7s %7s %7s %9s" \
  mode clock corner sinks insertion mean skew slew worst_pin]]
set current_mode [get_name [lindex [get_modes] 0]]
foreach mode [lmap item [get_modes] {get_name $item}] {
  set_mode $mode
  set scenes [lmap item [get_scenes -modes $mode] {get_name $item}]
  set table {}
  set reached {}
  foreach scene $scenes {
    set corner [lindex [split $scene _] end]
    if {$corner ni {ss tt ff}} {
      error "clock report: scene $scene of mode $mode names no corner"
    }
    foreach pin $sinks {
      set name [get_full_name $pin]
      dict for {clock times} [rising_arrivals $pin $scene] {
        lassign $times early late
        dict lappend table [list $clock $corner] [list $name [expr {($early + $late) / 2.0}] $late]
        dict set reached $name 1
      }
    }
  }
  if {[dict size $table] == 0} {
    lappend failures "$mode: no clock reaches a sink"
  }

  # A sink that no clock reaches drops out of the figures below, so it fails here.
  set unclocked {}
  foreach pin $sinks {
    if {![dict exists $reached [get_full_name $pin]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    lappend failures "$mode: [llength $unclocked] of [llength $sinks] sinks reached by no clock, first [lindex $unclocked 0]"
  }

  set tt_scene [lsearch -inline -glob $scenes *tt]
  foreach key [lsort [dict keys $table]] {
    lassign $key clock corner
    set entries [dict get $table $key]
    if {![get_property [get_clocks $clock] is_propagated]} {
      lappend failures "$mode $clock: the clock is ideal, so there is no tree to measure"
      continue
    }
    set middles [lmap entry $entries {lindex $entry 1}]
    set lates [lmap entry $entries {lindex $entry 2}]
    set insertion [tcl::mathfunc::max {*}$lates]
    set worst_pin [lindex $entries [lsearch -exact -real $lates $insertion] 0]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    set slew ""
    if {$corner eq "tt"} {
      set slew 0.0
      foreach entry $entries {
        set value [greatest_slew [get_pins [lindex $entry 0]] $tt_scene]
        if {$value > $slew} {
          set slew $value
          set worst_pin [lindex $entry 0]
        }
      }
      if {$slew > $slew_limit} {
        lappend failures [format "%s %s: clock-pin slew %.1f ps at %s over %.0f ps" $mode $clock $slew $worst_pin $slew_limit]
      }
      set slew [format %.1f $slew]
    }
    if {$clock in $limited_clocks && $corner in {ss ff}} {
      if {$insertion > $insertion_limit} {
        lappend failures [format "%s %s %s: insertion %.1f ps over %.0f ps" $mode $clock $corner $insertion $insertion_limit]
      }
      if {$skew > $skew_limit} {
        lappend failures [format "%s %s %s: skew %.1f ps over %.0f ps" $mode $clock $corner $skew $skew_limit]
      }
    }
    lappend lines [format "%-8s %-9s %-6s %6d %9.1f %7.1f %7.1f %7s %s" \
      $mode $clock $corner [llength $entries] $insertion $mean $skew $slew $worst_pin]
  }
}
set_mode $current_mode

foreach clock $limited_clocks {
  if {![llength [lsearch -all -regexp $lines "^\\S+ +$clock "]]} {
    lappend failures "$clock: measured in no mode"
  }
}

set report [join $lines \n]
if {[llength $failures]} {
  append report "\nFAIL\n  [join $failures "\n  "]"
} else {
  append report "\nPASS"
}
puts $report
if {[info exists ::env(CLOCK_REPORT)]} {
  set channel [open $::env(CLOCK_REPORT) w]
  puts $channel $report
  close $channel
}
if {[llength $failures]} {
  error "clock report: [llength $failures] limits missed"
}
