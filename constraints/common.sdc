# Derates, drivers and loads, shared by every mode

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files come with a typical view only, so their own arcs carry
# a 10% derate each way in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# board side of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
