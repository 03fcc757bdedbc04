# Scan shift mode

# The chains shift on every scan_clk edge of this mode, so scan_en is held at 1.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] test.sdc]
