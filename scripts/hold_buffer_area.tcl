# Hold buffers' area against the standard-cell area of the routed block

set limit_pct 10.0

set database [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : ""}]
if {![file readable $database]} {
  puts "hold_buffer_area: FAIL: cannot read the routed database '$database'"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "hold_buffer_area: FAIL: $database holds no design"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Timing repair names every buffer that it adds for hold hold<N>, and the
# name stays when a later repair resizes it. Taps, fillers and macros are
# not standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  puts "hold_buffer_area: FAIL: $database has no standard cells"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffer_area: %d hold buffers, %.1f um2 of %.1f um2 standard-cell area, %.2f %% (at most %.1f %%)" \
  $hold_count $hold_area $cell_area $share $limit_pct]
if {$share > $limit_pct} {
  puts "hold_buffer_area: FAIL"
  exit 1
}
puts "hold_buffer_area: PASS"
