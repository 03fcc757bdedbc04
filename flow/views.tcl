# Hand-off views of the routed block, one corner a session

read_db $::env(IN_DB)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN)
file mkdir $views_dir

# libraries of this corner alone
# With several corners loaded, a timing model took the slow corner's
# clock-to-output into the fast view, which hides hold misses at the top.
# Each corner is therefore written in a session of its own.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set process [string toupper $corner]
foreach flavor {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
foreach master $::env(MACRO_MASTERS) {
  read_liberty $lib_dir/$master.lib
}

# functional constraints without the board's driver
# The driving cell would be counted into every arc of the model, and the top
# brings its own drivers, so set_driving_cell is skipped while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_board
proc set_driving_cell {args} {}
read_sdc -mode func $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_board set_driving_cell
set_propagated_clock [all_clocks]

# parasitics
# The kit has one set of extraction rules, so the SPEF of each corner holds
# the same wires. It is written by corner for the tools that ask so.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $views_dir/${design}_$corner.spef
write_spef $spef
read_spef $spef

# timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The typical session also writes the abstract, the netlist and the SDC of
# each mode.
if {$corner ne "tt"} {
  exit
}

# abstract and netlist
# The top's M7 channels and the bands along the die edges carry obstructions
# that keep the block's own router out. The abstract would turn them into
# blockages for the top, so they are taken out of this session's design
# first, and only the metal remains.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef $views_dir/$design.lef
write_verilog $views_dir/$design.v

# constraints of every mode, as the timer reads them on this layout
# Each is read into a mode of its own, so the functional one comes back with
# its driving cells.
foreach {mode sdc} [concat [list func $::env(SDC)] $::env(TEST_MODE_SDCS)] {
  set_mode handoff_$mode
  define_scene ${corner}_$mode -mode handoff_$mode -liberty [lsort -unique [lmap library [get_libs *] {get_name $library}]]
  read_sdc -mode handoff_$mode $sdc
  write_sdc -mode handoff_$mode $views_dir/${design}_$mode.sdc
}
