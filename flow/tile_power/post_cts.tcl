# Repair after the clock tree

# Port budgets
# Input and output delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TILE_CONSTRAINTS)
estimate_parasitics -placement

# Lane output registers
# A lane output has 133 ps at SS from the mean clock arrival for its register, the inverter behind QN and
# the port buffer, so these registers are SLVT as in release 1.0. LVT saved 0.08 mW at the clock tree stage
# and lost 13 ps of setup there.
set flavour $::env(TILE_PORT_FLOP_VT)
foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to [get_ports {east_* south_*}] \
  -group_path_count 100000 -endpoint_path_count 10 -unique_paths_to_endpoint] {
  set register [[get_property $path_end startpoint] instance]
  if {[regexp {^(SDFHx[0-9]+_ASAP7_75t_)(R|L|SL)$} [get_property $register ref_name] -> stem]} {
    replace_cell $register ${stem}$flavour
  }
}

# Leaf clock buffers
# In an earlier layout of this release two leaf buffers side by side set the worst drop of both rails
# (0.47% of VSS at a 0.5% share). Each leaf buffer keeps 20 sites clear on either side, so that no two share
# a stretch of rail between straps and their neighbours' current goes elsewhere.
set_placement_padding -instances [get_cells clkbuf_leaf*] -left 20 -right 20
detailed_placement

# Control outputs
# The buffers of the scan and status outputs drive the cluster's long wires to the next chain stage and to the
# control strip, so repair keeps their cells. Hold repair otherwise swaps such a buffer for a delay cell, which
# gave up to 0.53 ns of slew at the top in earlier layouts of this release.
foreach port [get_ports {scan_out[*] status_*}] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
    set_dont_touch [get_cells -of_objects $pin]
  }
}

# Setup and hold
unset_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]
repair_timing_helper
detailed_placement
check_placement -verbose
