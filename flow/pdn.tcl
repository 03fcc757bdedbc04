# Power grid: rails, M5 and M6 mesh, M7 straps outside the top's channels

read_db $::env(IN_DB)
source [file join [file dirname [info script]] platform.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Rails on M1 with M2 followers, as the cells expect. The M5 and M6 pitch of
# 5.4 um puts one pair of straps or more over every macro. The M7 pins stop
# short of the top's channels, so the macros and cells under them are fed
# sideways on M6, which is why M6 is wider than the kit's usual grid.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign [setting m5_straps] width spacing pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset 0.3
lassign [setting m6_straps] width spacing pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset 0.513

# M7 straps on either side of the top's channels
# The channels carry an M7 obstruction from the floorplan. Straps are drawn
# as two sets, one to the west of it and one to the east, and keep a pitch
# clear of it on both sides.
set m7 [$tech findLayer M7]
set reserved_lx {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set reserved_lx [expr {double([$box xMin]) / $dbu}]
    set reserved_ux [expr {double([$box xMax]) / $dbu}]
  }
}
if {$reserved_lx eq ""} {
  error "the M7 channels of the floorplan are missing"
}
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set strap_width [setting m7_strap_width]
set strap_pitch [setting m7_strap_pitch]
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set gap 1.0

set west_offset 1.0
set west_pairs [expr {int(($reserved_lx - $gap - $core_lx - $west_offset - $pair_width) / $strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $west_offset -number_of_straps [expr {2 * $west_pairs}]

set east_offset [expr {$reserved_ux + $gap - $core_lx}]
set east_pairs [expr {int(($core_ux - $core_lx - $east_offset - $pair_width) / $strap_pitch) + 1}]
if {$east_pairs > 0} {
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $east_offset -number_of_straps [expr {2 * $east_pairs}]
}

# vias
# M6 to M7 cuts at 78 nm keep the 45 nm cut spacing of the kit's deck, which
# the generator's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# macros
# The macro pins are M4 bars across the full width, picked up by the M5
# straps that run over them.
set halo [setting macro_halo]
define_pdn_grid -name macros -macro -default -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
puts [format "M7 straps: %d pairs west and %d pairs east of the channels" $west_pairs $east_pairs]

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set sig [[$iterm getMTerm] getSigType]
    if {$sig in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] pin [[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
