# Repair after the clock tree

# Port budgets
# Input and output delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TILE_CONSTRAINTS)
estimate_parasitics -placement

# Lane output registers
# A lane output has 133 ps at SS from the mean clock arrival for its register, the inverter behind QN and
# the port buffer. Release 1.0 made these registers SLVT, which draw half as much again as RVT.
set flavour $::env(TILE_PORT_FLOP_VT)
foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to [get_ports {east_* south_*}] \
  -group_path_count 100000 -endpoint_path_count 10 -unique_paths_to_endpoint] {
  set register [[get_property $path_end startpoint] instance]
  if {[regexp {^(SDFHx[0-9]+_ASAP7_75t_)(R|L|SL)$} [get_property $register ref_name] -> stem]} {
    replace_cell $register ${stem}$flavour
  }
}

# Leaf clock buffers
# In the first layout of this release two leaf buffers side by side set the worst drop of both rails
# (0.47% of VSS at a 0.5% share). Each leaf buffer keeps 20 sites clear on either side, so that no two share
# a stretch of rail between straps and their neighbours' current goes elsewhere.
set_placement_padding -instances [get_cells clkbuf_leaf*] -left 20 -right 20
detailed_placement

# Setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
