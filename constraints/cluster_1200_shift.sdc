# Scan shift mode of the cluster top, 1.2 GHz grade

# Both clocks shift at 100 MHz in either grade, so the mode is release 1.0's.
source [file join [file dirname [info script]] cluster_shift.sdc]
