# laypnr's own options for the ECO stage, sourced by flow/eco.tcl

# Repairs keep every placed cell where it stands and leave the clock trees
# alone. Hold repair pads only the ends that miss the margin.
set ::eco_setup_repair_options {-skip_cell_moves -skip_placing_again -skip_last_gasp}
set ::eco_hold_repair_options {-hold_missed_only -skip_cell_moves -skip_placing_again}

# markers of the routed database as the router's own check sees them
proc eco_check_markers {report} {
  detailed_route -check_only -output_drc $report
}
