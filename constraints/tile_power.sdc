# attn_tile constraints of release 1.2: those of release 1.0 with hold budgets of the lane and scan inputs from flat timing

if {![info exists lane_inputs]} {
  source [file join [file dirname [info script]] tile.sdc]
}

# Lane hold budget
# Flat timing of the routed cluster of release 1.1 at FF, counted the way this check counts a budget (from the
# reference register's early clock arrival, with derates), needs no lane input to allow a change earlier than
# 17.7 ps after that point. The neighbour's clock-to-output is 35 ps there, not the 25 that release 1.0
# assumed, and this check already derates our own clock paths. With 5 ps of margin the lanes take +12 in
# place of -40.
set_input_delay {*}$outside -min 12 $lane_inputs

# Scan input hold budget
# The cluster's scan inputs reach the west column's tiles with no register between, and flat timing counts
# the capturing tile's whole clock path in the top as late, with nothing shared to give back. There a scan
# input meets hold up to 14 ps worse than the tile alone sees it at FF, so the scan inputs take -25 in
# place of 0.
set_input_delay {*}$outside -min -25 [get_ports {scan_in[*]}]

# Lane output hold budget
# The lane input budget above holds only while no lane output changes earlier than when it was measured. The
# outputs of this release's first layout passed their own hold check by 15 to 35 ps that nothing asked for, so
# a later layout could use that up and still pass alone. Lane outputs therefore keep their data 19 ps past the
# reference register's early clock arrival.
set_output_delay {*}$outside -min -19 $lane_outputs
