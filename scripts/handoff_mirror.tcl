# Abstract placed in R0 and mirrored (MX) in a trivial top, pins on tracks, and routed to the top's edge

set design $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set platform $::env(PLATFORM_DIR)
set orientation $::env(ORIENTATION)
set origin $::env(ORIGIN)
file mkdir $check_dir
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "handoff_mirror: FAIL: $message"
}

if {![file readable $views_dir/$design.lef]} {
  puts "handoff_mirror: FAIL: cannot read $views_dir/$design.lef"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "handoff_mirror: FAIL: $design.lef has no macro $design"
  exit 1
}

# trivial top, one port a block pin
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set singles {}
set buses {}
dict for {name direction} $pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    dict set singles $name $direction
  }
}
set names [concat [dict keys $singles] [dict keys $buses]]
set top ${design}_${orientation}_top
set top_file $check_dir/$top.v
set handle [open $top_file w]
puts $handle "module $top ([join $names {, }]);"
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
link_design $top

# top outline
# About 13 um of top area on every side leaves room for the top's own pins
# and the wires to them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
lassign $origin origin_x origin_y
set die_width [expr {$block_width + 2 * 12.96}]
set die_height [expr {$block_height + 2 * 12.96 + 2.16}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# block at the origin asked for
place_macro -macro_name u_block -location [list $origin_x $origin_y] -orientation $orientation -exact
set instance [[ord::get_db_block] findInst u_block]
set outline [$instance getBBox]
puts [format "handoff_mirror: u_block %s, lower left corner at (%.3f, %.3f) um, in a top of %.3f x %.3f um" \
  [$instance getOrient] [expr {[$outline xMin] / double($dbu)}] [expr {[$outline yMin] / double($dbu)}] $die_width $die_height]
$instance setPlacementStatus FIRM

# pins on the top's tracks
# A horizontal pin must have its centre line on a track of its layer, and a
# vertical one likewise in x.
set block [ord::get_db_block]
set counts {}
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} continue

  # every block pin is one shape, so the placed pin box is that shape
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $boxes] != 1} {
    fail "[$mterm getName] has [llength $boxes] shapes"
    continue
  }
  set layer [[lindex $boxes 0] getTechLayer]
  set name [$layer getName]
  set rect [$iterm getBBox]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
    set tracks [$grid getGridY]
  } else {
    set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set tracks [$grid getGridX]
  }
  if {![dict exists $counts $name]} {
    dict set counts $name [dict create pins 0 on 0 tracks [lsort -integer -unique $tracks]]
  }
  dict with counts $name {
    incr pins
    if {[lsearch -sorted -integer $tracks $centre] >= 0} {
      incr on
    }
  }
}
if {![dict size $counts]} {
  fail "no pin shape found on u_block"
}
dict for {name entry} $counts {
  set off [expr {[dict get $entry pins] - [dict get $entry on]}]
  puts "handoff_mirror: $orientation pins on $name: [dict get $entry pins], on a track [dict get $entry on], off $off"
  if {$off} {
    fail "$orientation: $off pins on $name lie off the top's tracks"
  }
}

# routing to the top's edge
# The top's pins go on the die edge nearest each block pin, and the router
# must reach every block pin without a violation.
place_pins -hor_layers {M4} -ver_layers {M5}
set_routing_layers -signal M2-M7
global_route
set drc_report $check_dir/mirror_${orientation}_drc.rpt
detailed_route -output_drc $drc_report -verbose 0
# The report is empty on a clean route. Each violation starts a line and
# its details follow indented, so every other line that starts flush
# counts against the route too.
if {![file exists $drc_report]} {
  fail "$orientation: the router wrote no violation report"
}
set violations 0
set handle [open $drc_report]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne "" && ![regexp {^\s} $line]} {
    incr violations
  }
}
close $handle
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "handoff_mirror: $orientation routed, [llength [$block getNets]] nets, $unrouted without wires, $violations violations"
if {$unrouted || $violations} {
  fail "$orientation: $unrouted nets without wires and $violations routing violations"
}
write_def $check_dir/mirror_$orientation.def

if {[llength $failures]} {
  puts "handoff_mirror: FAIL: [llength $failures] problems"
  exit 1
}
puts "handoff_mirror: PASS $orientation"
