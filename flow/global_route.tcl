# Global route, timing repair on the routes, antenna check

read_db $::env(IN_DB)
source [file join [file dirname [info script]] platform.tcl]

# layers
# The top's M7 channels carry an obstruction from the floorplan, which the
# router keeps out of. A database without it would route over them.
set channels 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    incr channels
  }
}
if {$channels == 0} {
  error "the M7 channels of the floorplan are missing"
}
set_routing_layers -signal [join [setting signal_layers] -] -clock [join [setting clock_layers] -]

# keep-out along the die edges
# Block wires on the outermost M4 and M6 tracks over the north edge's M5 pins
# left OpenROAD's router no access point to those pins from a top. Each edge
# therefore gets a 0.1 um band on the two layers beside its pin layer, and
# the pins' own layer stays open.
set block [ord::get_db_block]
set die [$block getDieArea]
set band [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
foreach {layers lx ly ux uy} [list \
    {M4 M6} $die_lx [expr {$die_uy - $band}] $die_ux $die_uy \
    {M4 M6} $die_lx $die_ly $die_ux [expr {$die_ly + $band}] \
    {M3 M5} $die_lx $die_ly [expr {$die_lx + $band}] $die_uy \
    {M3 M5} [expr {$die_ux - $band}] $die_ly $die_ux $die_uy] {
  foreach layer $layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $lx $ly $ux $uy
  }
}

# M2 and M3 reach the cell pins and lose most tracks to the rails and pin
# access, so they give up more capacity than the upper layers. That spreads
# the shifter's wiring before detailed routing has to.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# constraints of the three modes, with the built trees
# Hold is repaired in the test modes here too, where scan_clk joins the trees.
source [file join [file dirname [info script]] modes.tcl]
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

# global route
set congestion_report $::env(CONGESTION_REPORT)
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
if {![file exists $congestion_report]} {
  set channel [open $congestion_report w]
  puts $channel "no overflow after global routing"
  close $channel
}

estimate_parasitics -global_routing
report_scenes "global routes, before repair"

# repair on the global routes
# Hold is repaired at the slow and the fast corner of every mode. The margin
# covers the 8 to 9 ps by which hold at the fast corner came out worse on the
# extracted wires than on the global routes, and the 4 to 6 ps by which flat
# timing at the top reads hold inside a block worse than the block alone.
# Setup keeps 15 ps in hand, since sign-off read up to 2 ps less than the
# global routes and the worst paths had only 13 ps at SS without it.
set hold_margin 20
set setup_margin 15
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report -guide_file $::env(GUIDE_FILE)

estimate_parasitics -global_routing
report_scenes "global routes, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# antennas
check_antennas -report_file [file rootname $::env(OUT_DB)].antenna.rpt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
