# Floorplan: outline, macros, clock muxes, pins, M7 channels and taps

source [file join [file dirname [info script]] platform.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
set fifo_macros {}
set table_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch -- [$master getName] \
      [setting fifo_master] {lappend fifo_macros [$inst getName]} \
      [setting table_master] {lappend table_macros [$inst getName]} \
      default {error "macro [$inst getName] of [$master getName] has no place in the floorplan"}
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set fifo_macros [lsort -dictionary $fifo_macros]
set table_macros [lsort -dictionary $table_macros]

# outline
# The rectangle is fixed in the settings, so a new netlist or an ECO cannot
# move it; the utilization is checked against it once the taps are in.
lassign [setting die_area] die_lx die_ly die_ux die_uy
lassign [setting core_area] core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set site [setting site]
set tap_master [[ord::get_db] findMaster [setting tap_master]]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
initialize_floorplan -site $site \
  -die_area [list $die_lx $die_ly $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join [setting signal_layers] -] -clock [join [setting clock_layers] -]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $core_width $core_height $die_ux $die_uy $cell_area $macro_area]

# Macros go on a grid of 2.16 um from the die origin, which is both 8 rows and
# 45 M4 tracks, so they sit on rows and their M4 pins on tracks. Along x they
# keep to the placement sites.
set macro_grid 2.16
set site_width 0.054

# commit FIFO
# Columns from the middle eastwards, each a pin channel and then its macros,
# the first row flush with the south edge and the next stacked on it.
set middle_x [expr {$core_lx + $core_width / 2.0}]
set fifo_master [[ord::get_db] findMaster [setting fifo_master]]
set fifo_width [microns [$fifo_master getWidth]]
set fifo_height [microns [$fifo_master getHeight]]
set fifo_row_pitch [expr {ceil($fifo_height / $macro_grid) * $macro_grid}]
set row_sizes [setting fifo_row_sizes]
if {[llength $fifo_macros] != [tcl::mathop::+ {*}$row_sizes]} {
  error "[llength $fifo_macros] FIFO macros for rows of $row_sizes"
}
# A smaller outline narrows the channels, and the east band with them, down
# to the least channel that still holds the staging flops of two macros.
set columns [lindex $row_sizes 0]
set fifo_channel [expr {($core_ux - $middle_x - $columns * $fifo_width) / ($columns + 1)}]
set fifo_channel [expr {min([setting fifo_channel], $fifo_channel)}]
if {$fifo_channel < [setting fifo_channel_least]} {
  error [format "FIFO pin channels of %.2f um are too narrow" $fifo_channel]
}
set fifo_pitch [snap [expr {$fifo_channel + $fifo_width}] $site_width]
set fifo_east [expr {$middle_x + $columns * $fifo_pitch}]
set index 0
set row 0
foreach size $row_sizes {
  for {set column 0} {$column < $size} {incr column} {
    set x [snap [expr {$middle_x + $column * $fifo_pitch + $fifo_pitch - $fifo_width}] $site_width]
    set y [expr {$core_ly + $row * $fifo_row_pitch}]
    place_macro -macro_name [lindex $fifo_macros $index] -location [list $x $y] \
      -orientation [setting fifo_orientation] -exact
    incr index
  }
  incr row
}

# channel context and statistics
# Pairs stand back to back from the middle to the east edge, each pair's pins
# facing its own channel, the context pair westmost, nearest the decoder.
set context_macros {}
set stats_macros {}
foreach name $table_macros {
  if {[string match [setting context_pattern] $name]} {
    lappend context_macros $name
  } else {
    lappend stats_macros $name
  }
}
set table_order [concat $context_macros $stats_macros]
set table_master [[ord::get_db] findMaster [setting table_master]]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]
set pair_count [expr {[llength $table_order] / 2}]
set table_channel [expr {($core_ux - $middle_x - [llength $table_order] * $table_width) / $pair_count}]
set table_channel [expr {floor($table_channel / $site_width) * $site_width}]
if {$table_channel < 3.0} {
  error [format "table pin channels of %.2f um are too narrow" $table_channel]
}
set table_y [expr {floor(($core_uy - $table_height) / $macro_grid + 1e-6) * $macro_grid}]
set x [expr {$core_ux - $pair_count * (2 * $table_width + $table_channel)}]
lassign [setting table_orientations] west_orientation east_orientation
foreach {west_macro east_macro} $table_order {
  set west_x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  set east_x [expr {floor(($x + $table_width + $table_channel) / $site_width + 1e-6) * $site_width}]
  place_macro -macro_name $west_macro -location [list $west_x $table_y] -orientation $west_orientation -exact
  place_macro -macro_name $east_macro -location [list $east_x $table_y] -orientation $east_orientation -exact
  set x [expr {$x + 2 * $table_width + $table_channel}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
puts [format "macros: FIFO channels %.2f um, table channels %.2f um, east band %.2f um, tables %.2f um below the north edge" \
  [expr {$fifo_pitch - $fifo_width}] $table_channel [expr {$core_ux - $fifo_east}] \
  [expr {$core_uy - $table_y - $table_height}]]

# rows and taps
# The halo cuts the rows back from every macro edge, which keeps the pins
# clear and leaves no cell against a macro.
tapcell -distance [setting tap_distance] \
  -tapcell_master [setting tap_master] -endcap_master [setting tap_master] \
  -halo_width_x [setting macro_halo] -halo_width_y [setting macro_halo]

# top-level bus channels on M7
set m7 [$tech findLayer M7]
set m7_pitch [microns [$m7 getPitch]]
set reserved_tracks [expr {int(ceil($die_ux / $m7_pitch * [setting m7_reserved_share]))}]
set reserved_lx [snap [expr {$core_lx + $core_width * [setting m7_reserved_start]}] $m7_pitch]
set reserved_ux [expr {$reserved_lx + $reserved_tracks * $m7_pitch}]
odb::dbObstruction_create $block $m7 [to_dbu $reserved_lx] 0 [to_dbu $reserved_ux] [to_dbu $die_uy]
puts [format "M7 reserved from x %.3f to %.3f um, %d tracks" $reserved_lx $reserved_ux $reserved_tracks]

# clock muxes beside the clock pins
# They sit in the lowest rows just west of the first FIFO channel, so every tree
# starts at the pins and the muxes are fixed before placement.
proc free_spot {block width x y} {
  set row_height 0.27
  set site_width 0.054
  set lx [to_dbu $x]
  set ly [to_dbu $y]
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8 -9 9 -10 10} {
    set try_lx [expr {$lx + [to_dbu [expr {$step * $site_width}]]}]
    set try_ux [expr {$try_lx + [to_dbu $width]}]
    set row_ok 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $ly && [$box xMin] <= $try_lx && [$box xMax] >= $try_ux} {
        set row_ok 1
      }
    }
    if {!$row_ok} {
      continue
    }
    set clear 1
    foreach other [$block getInsts] {
      if {![$other isPlaced]} {
        continue
      }
      set box [$other getBBox]
      if {[$box yMin] < $ly + [to_dbu $row_height] && [$box yMax] > $ly \
          && [$box xMin] < $try_ux && [$box xMax] > $try_lx} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $try_lx
    }
  }
  error "no free site near $x $y"
}

set row_height 0.27
set clock_x [expr {$middle_x - [llength [setting clock_ports]] * [setting clock_pin_pitch]}]
set clock_x [expr {$core_lx + [snap [expr {$clock_x - $core_lx}] 0.054]}]
set row_index 1
foreach prefix [setting clock_muxes] {
  set cells [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match "${prefix}\[./\]*" [$inst getName]]} continue
    set inst
  }]]
  if {[llength $cells] == 0} {
    error "clock mux $prefix is not in the netlist"
  }
  set x $clock_x
  foreach inst $cells {
    set y [expr {$core_ly + $row_index * $row_height}]
    set width [microns [[$inst getMaster] getWidth]]
    set lx [free_spot $block $width $x $y]
    set orient [expr {$row_index % 2 ? "MX" : "R0"}]
    $inst setOrient $orient
    $inst setLocation $lx [to_dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {[microns $lx] + $width}]
  }
  incr row_index 2
}

# pins
# Each interface takes its edge in bus order, one pin to a track at an even
# spread, alternating the layers given for that edge.
proc port_bits {pattern} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name eq $pattern || [string match "${pattern}\\\[*\\\]" $name]} {
      lappend bits $name
    }
  }
  return [lsort -dictionary $bits]
}

proc place_pin_line {pins edge layers from to} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  {set location [list 0 $along]}
      east  {set location [list $::die_ux $along]}
      south {set location [list $along 0]}
      north {set location [list $along $::die_uy]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set horizontal_layers [setting pin_layers_horizontal]
set vertical_layers [setting pin_layers_vertical]

set west_pins [port_bits rx_valid]
for {set word 0} {$word < 8} {incr word} {
  lappend west_pins "rx_ctrl\[$word\]"
  for {set bit [expr {64 * $word}]} {$bit < 64 * $word + 64} {incr bit} {
    lappend west_pins "rx_data\[$bit\]"
  }
  if {$word == 3} {
    lappend west_pins rst_rx_n
  }
}
place_pin_line $west_pins west $horizontal_layers [expr {$core_ly + 0.5}] [expr {$core_uy - 0.5}]

set east_pins {}
for {set segment 0} {$segment < 4} {incr segment} {
  for {set bit [expr {128 * $segment}]} {$bit < 128 * $segment + 128} {incr bit} {
    lappend east_pins "eg_data\[$bit\]"
  }
  foreach field {eg_seg_valid eg_seg_sop eg_seg_eop eg_seg_err} {
    lappend east_pins "$field\[$segment\]"
  }
  for {set bit [expr {4 * $segment}]} {$bit < 4 * $segment + 4} {incr bit} {
    lappend east_pins "eg_seg_empty\[$bit\]"
  }
  for {set bit [expr {8 * $segment}]} {$bit < 8 * $segment + 8} {incr bit} {
    lappend east_pins "eg_seg_chan\[$bit\]"
  }
  if {$segment == 1} {
    lappend east_pins eg_valid eg_credit rst_core_n
  }
}
place_pin_line $east_pins east $horizontal_layers [expr {$core_ly + 0.5}] [expr {$table_y - 1.0}]

# APB and flow control just west of the table row, scan pins along the rest
set apb_pins [concat [port_bits apb_psel] [port_bits apb_penable] [port_bits apb_pwrite] \
  [port_bits apb_paddr] [port_bits apb_pwdata] [port_bits apb_prdata] [port_bits apb_pready] \
  [port_bits apb_pslverr] rst_apb_n fc_high_water]
set apb_from [expr {$middle_x - 0.25 * [llength $apb_pins]}]
place_pin_line $apb_pins north $vertical_layers $apb_from [expr {$middle_x - 1.0}]
set test_pins [list test_mode scan_en]
for {set chain 0} {$chain < [setting scan_chains]} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_line $test_pins north $vertical_layers [expr {$core_lx + 2.0}] [expr {$apb_from - 2.0}]

set clock_pins [setting clock_ports]
place_pin_line $clock_pins south $vertical_layers $clock_x \
  [expr {$clock_x + [llength $clock_pins] * [setting clock_pin_pitch]}]

foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      error "port [$bterm getName] has no place on the edges"
    }
  }
}

# report and save
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
set tap_total [expr {$taps * $tap_area}]
set utilization [expr {($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]
puts [format "utilization: %.2f %% (cells %.1f, taps %d at %.1f, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * $utilization}] $cell_area $taps $tap_total $macro_area [expr {$core_width * $core_height}]]
lassign [setting utilization_band] lowest highest
if {$utilization < $lowest || $utilization > $highest} {
  error [format "the netlist fills %.2f %% of the fixed core, outside %.1f to %.1f %%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $lowest}] [expr {100.0 * $highest}]]
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
