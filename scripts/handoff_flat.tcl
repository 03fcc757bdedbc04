# Hand-off netlist, SPEF and the three mode SDCs, timed flat as the top would

set design $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $check_dir
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "handoff_flat: FAIL: $message"
}

foreach view [list $design.v ${design}_$corner.spef ${design}_func.sdc ${design}_shift.sdc ${design}_capture.sdc] {
  if {![file readable $views_dir/$view]} {
    puts "handoff_flat: FAIL: cannot read $views_dir/$view"
    exit 1
  }
}

# libraries of the corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set process [string toupper $corner]
foreach flavor {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
foreach master $::env(MACRO_MASTERS) {
  read_liberty $lib_dir/$master.lib
}
set libraries [lsort -unique [lmap library [get_libs *] {get_name $library}]]

# netlist and parasitics
# Fillers and taps have no Liberty view and link as empty boxes.
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_$corner.spef
puts "handoff_flat: $views_dir/$design.v linked, [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# constraints of each mode
# Every object lookup in the SDC is counted while it is read, so that a
# name that the netlist lacks shows up as a miss rather than a warning.
proc watch_lookups {on} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {$on} {
      rename ::$command ::unwatched_$command
      proc ::$command {args} [string map [list @ $command] {
        set found [uplevel 1 [list ::unwatched_@ {*}$args]]
        if {![llength $found]} {
          lappend ::missed "@ [lindex $args end]"
        }
        return $found
      }]
    } else {
      rename ::$command {}
      rename ::unwatched_$command ::$command
    }
  }
}

set ::clock_tree_built 1
foreach mode {func shift capture} {
  set_mode handoff_$mode
  define_scene ${corner}_$mode -mode handoff_$mode -liberty $libraries
  set ::missed {}
  watch_lookups 1
  set status [catch {read_sdc -mode handoff_$mode $views_dir/${design}_$mode.sdc} message]
  watch_lookups 0
  if {$status} {
    fail "${design}_$mode.sdc stops on the netlist: $message"
  }
  if {[llength $::missed]} {
    fail "${design}_$mode.sdc names [llength $::missed] objects that the netlist lacks, first [lindex $::missed 0]"
  }
  puts "handoff_flat: mode $mode, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]], [llength $::missed] names missed"
}

# ports in the functional mode
# For each port, whether the timer finds a late and an early path at it, the
# clock at the block's end of the path, and whether the path starts or ends
# at a register file, whose typical-only view then sets the Liberty arc.
set mode func
set_mode handoff_$mode
set table [open $check_dir/ports_$corner.tsv w]
puts $table "port\tdirection\tlate\tearly\tclock\tregister_file"
set timed 0
set register_file_ports 0
foreach port [lsort [get_ports *]] {
  set name [get_name $port]
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set clock ""
  set through_macro 0
  set found {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths $option $port -path_delay $delay -scenes ${corner}_$mode] 0]
    lappend found [expr {$path ne ""}]
    if {$path eq ""} continue
    set end_clock [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
    if {$end_clock ne "" && $end_clock ne "NULL"} {
      set clock [get_name $end_clock]
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      if {[string match fakeregfile_* [get_property [get_property $pin instance] ref_name]]} {
        set through_macro 1
      }
    }
  }
  if {[lindex $found 0] || [lindex $found 1]} {
    incr timed
  }
  incr register_file_ports $through_macro
  puts $table "$name\t$direction\t[lindex $found 0]\t[lindex $found 1]\t$clock\t$through_macro"
}
close $table
puts "handoff_flat: func, $timed of [llength [get_ports *]] ports timed, $register_file_ports with a register file on the path, $check_dir/ports_$corner.tsv"

# ports in the test modes
# Both test modes time every data port on scan_clk, and the chains' heads
# and tails must carry a late and an early check there.
foreach mode {shift capture} {
  set_mode handoff_$mode
  set on_scan_clock 0
  set scan_ports 0
  foreach port [get_ports *] {
    set name [get_name $port]
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set clock_property [expr {$option eq "-from" ? "endpoint_clock" : "startpoint_clock"}]
    set both 1
    foreach delay {max min} {
      set path [lindex [find_timing_paths $option $port -path_delay $delay -scenes ${corner}_$mode] 0]
      if {$path eq "" || [get_name [get_property $path $clock_property]] ne "scan_clk"} {
        set both 0
      }
    }
    incr on_scan_clock $both
    if {[string match scan_in* $name] || [string match scan_out* $name]} {
      if {$both} {
        incr scan_ports
      } else {
        fail "mode $mode: $name has no late and early path on scan_clk"
      }
    }
  }
  puts "handoff_flat: mode $mode, $on_scan_clock ports with a late and an early path on scan_clk,\
    $scan_ports of [llength [get_ports {scan_in* scan_out*}]] scan ports"
}

if {[llength $failures]} {
  puts "handoff_flat: FAIL ([llength $failures])"
  exit 1
}
puts "handoff_flat: PASS"
