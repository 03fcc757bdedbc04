# Deliberate test bug: every cell of the clock tree between the clock mux and
# one sink is swapped to its regular-threshold twin, which has the same
# outline and pins, so the routed wires still connect and the sink's branch
# arrives late

read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set sink_name $::env(SINK)
set sink [$block findInst $sink_name]
if {$sink eq "NULL"} {
  error "no instance $sink_name"
}

set swapped 0
set net [[$sink findITerm CLK] getNet]
while {$net ne "NULL"} {
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "NULL"} {
    break
  }
  set master_name [[$driver getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master_name]} {
    break
  }
  set twin [$db findMaster [regsub {_SL$} $master_name _R]]
  if {$twin eq "NULL"} {
    error "no regular-threshold twin of $master_name"
  }
  $driver swapMaster $twin
  incr swapped
  # buffers pass the clock from A, clock gates from CLK
  set clock_pin [$driver findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$driver findITerm A]
  }
  set net [$clock_pin getNet]
}
if {$swapped == 0} {
  error "no clock cell of the low threshold drives $sink_name"
}
puts "swapped $swapped clock cells above $sink_name"

write_db $::env(OUT_DB)
