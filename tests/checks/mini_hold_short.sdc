# Small test design with hold uncertainty that leaves hold positive but under its bar

source [file join [file dirname [info script]] mini.sdc]
set_clock_uncertainty -hold 25 [get_clocks clk]
