# The three modes with built clock trees: func, and shift and capture on scan_clk

set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set ::clock_tree_built 1
read_sdc -mode func [file join $constraints_dir func.sdc]

# A new mode has no scene until one is defined, and its SDC needs the scenes
# already there, because the port budgets read the mode's clock arrivals.
# Each scene takes the libraries that platform.tcl read for its corner.
foreach mode {shift capture} {
  set_mode $mode
  foreach {corner process} {ss SS tt TT ff FF} {
    set libraries {}
    foreach library [get_libs *] {
      set name [get_name $library]
      if {[string match "*_${process}_*" $name] || [string match fakeregfile_* $name]} {
        lappend libraries $name
      }
    }
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
  }
  read_sdc -mode $mode [file join $constraints_dir $mode.sdc]
}
set_mode func
