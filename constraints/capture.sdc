# Stuck-at capture mode

source [file join [file dirname [info script]] test.sdc]

# scan_en
set_input_delay {*}$test_side -max 2500 [get_ports scan_en]
set_input_delay {*}$test_side -min 0    [get_ports scan_en]
