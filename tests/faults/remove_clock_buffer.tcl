# Deliberate test bug: the clock buffer that drives one sink is deleted, so
# the sinks behind it hang on an undriven net

read_db $::env(IN_DB)
set block [ord::get_db_block]
set sink_name $::env(SINK)
set sink [$block findInst $sink_name]
if {$sink eq "NULL"} {
  error "no instance $sink_name"
}

# the leaf buffer on the sink's clock pin
set clock_net [[$sink findITerm CLK] getNet]
set buffer NULL
foreach pin [$clock_net getITerms] {
  if {[$pin isOutputSignal]} {
    set buffer [$pin getInst]
  }
}
if {$buffer eq "NULL"} {
  error "nothing drives [$clock_net getName]"
}

set buffer_name [$buffer getName]
odb::dbInst_destroy $buffer
puts "removed $buffer_name, [llength [$clock_net getITerms]] sinks left on [$clock_net getName]"

write_db $::env(OUT_DB)
