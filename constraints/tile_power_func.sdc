# attn_tile functional mode, release 1.2

# Scan and test controls are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tile_power.sdc]
