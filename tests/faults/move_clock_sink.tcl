# Deliberate test bug: one clock sink is moved to the far corner of the die

read_db $::env(IN_DB)
set block [ord::get_db_block]
set sink_name $::env(SINK)
set sink [$block findInst $sink_name]
if {$sink eq "NULL"} {
  error "no instance $sink_name"
}

# corner of the die farthest from the sink
set die [$block getDieArea]
lassign [$sink getLocation] x y
set far_x [expr {$x > ([$die xMin] + [$die xMax]) / 2 ? [$die xMin] : [$die xMax] - [[$sink getMaster] getWidth]}]
set far_y [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? [$die yMin] : [$die yMax] - [[$sink getMaster] getHeight]}]
$sink setLocation $far_x $far_y
puts "moved $sink_name from ($x, $y) to ($far_x, $far_y)"

write_db $::env(OUT_DB)
