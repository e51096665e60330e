# attn_tile functional mode, 1.2 GHz grade

# Scan and test controls are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tile_1200.sdc]
