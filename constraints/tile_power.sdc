# attn_tile constraints of release 1.2: those of release 1.0 with the lanes' input hold budget derived again

if {![info exists lane_inputs]} {
  source [file join [file dirname [info script]] tile.sdc]
}

# Lane hold budget
# Measured flat on the routed cluster of release 1.1 at FF, with derates as the hold check applies them, no
# lane input changes earlier than 17.7 ps after its tile's mean arrival. The neighbour's clock-to-output is
# 35 ps there, not the 25 that release 1.0 assumed, and the tile's own check already derates its clock paths.
# With 5 ps of margin, inputs may change 12 ps after our mean arrival, in place of 40 ps before it.
set_input_delay {*}$outside -min 12 $lane_inputs
