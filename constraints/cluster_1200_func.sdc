# Functional mode of the cluster top, 1.2 GHz grade

# Scan and the clock gates' test enable are idle in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] cluster_1200.sdc]

# Scan data
# With scan_en held low no scan flop captures its scan input, and the scan outputs carry no data that anyone
# reads. Those paths cross the whole cluster, so they are bounded by the 10 ns shift period, as in the shift
# mode, and not by the core clock, also where the pin's other clock makes them a crossing.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
