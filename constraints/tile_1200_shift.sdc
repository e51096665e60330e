# attn_tile scan shift mode at 100 MHz, 1.2 GHz grade

set clock_period 10000

# Shift holds the scan enable and opens every clock gate through test_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tile_1200.sdc]
