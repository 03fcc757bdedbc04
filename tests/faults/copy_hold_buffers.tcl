# Deliberate test bug: every hold buffer is repeated, as a hold repair with
# far too much margin would leave them

read_db $::env(IN_DB)
set block [ord::get_db_block]
set copies [expr {[info exists ::env(COPIES)] ? $::env(COPIES) : 3}]

set hold_buffers {}
set last 0
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
    lappend hold_buffers $inst
    set last [expr {max($last, $number)}]
  }
}
if {[llength $hold_buffers] == 0} {
  error "no hold buffers in $::env(IN_DB)"
}

# The copies sit on their originals, unconnected, because only their area counts.
foreach inst $hold_buffers {
  lassign [$inst getLocation] x y
  for {set copy 0} {$copy < $copies} {incr copy} {
    set twin [odb::dbInst_create $block [$inst getMaster] hold[incr last]]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
  }
}
puts "added [expr {$copies * [llength $hold_buffers]}] hold buffers to [llength $hold_buffers]"

write_db $::env(OUT_DB)
