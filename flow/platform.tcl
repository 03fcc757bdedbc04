# ASAP7 kit, macros and corners, sourced by every layout stage

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
# layout settings
set settings_file [file join [file dirname [info script]] floorplan.cfg]
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  set settings_file $::env(LAYOUT_SETTINGS)
}
set ::layout_settings [dict create]
set settings_channel [open $settings_file]
foreach line [split [read $settings_channel] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line ne ""} {
    dict set ::layout_settings [lindex $line 0] [lrange $line 1 end]
  }
}
close $settings_channel

proc setting {name} {
  if {![dict exists $::layout_settings $name]} {
    error "layout setting $name is missing"
  }
  set value [dict get $::layout_settings $name]
  if {[llength $value] == 1} {
    return [lindex $value 0]
  }
  return $value
}

set macro_masters [list [setting fifo_master] [setting table_master]]
set threshold_flavors {R L SL}

# technology, cells and macros
# A stage that starts from a database already has them, so they are read only into an empty one.
if {[ord::get_db_block] eq "NULL"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
}

# corners
# The macros have a typical view only, so each corner reads the same file.
define_corners ss tt ff
foreach {corner process} {ss SS tt TT ff FF} {
  foreach flavor $threshold_flavors {
    set tag [string map {R RVT L LVT SL SLVT} $flavor]
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${tag}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${tag}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# wire parasitics
# Clock nets are estimated at M5, where the tree is routed, not at the kit's 51 ohm/um average.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# cells the repairs must not pick
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICGx*DC* SDFL*}

# Runs repeat exactly only at one thread count, whatever the command line asked.
set_thread_count [setting layout_threads]
