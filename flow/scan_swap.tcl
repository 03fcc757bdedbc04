# Scan flops: every DFFHQN becomes the SDFH of its drive, with SE on scan_en

read_db $::env(IN_DB)
source [file join [file dirname [info script]] platform.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing in the netlist"
}

# swap by master
# The masters differ in their pins, so each flop is made anew under its own
# name, with its D, CLK and QN nets. The reset synchronizers use flops with an
# asynchronous reset, which have no scan twin and stay as they are.
set twins [dict create {*}[setting scan_flop_masters]]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell flavor]} {
    continue
  }
  if {![dict exists $twins $cell]} {
    lappend kept "[$inst getName] ($cell)"
    continue
  }
  set twin [$db findMaster [dict get $twins $cell]$flavor]
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan flops: $swapped swapped, [llength $kept] left out"
foreach line $kept {
  if {![string match "*DFFASRHQN*" $line]} {
    error "flop $line has no scan twin"
  }
  puts "  left out: $line"
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
