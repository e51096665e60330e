# Cluster top constraints of the 1.2 GHz grade: release 1.0's with the grade's core period

source [file join [file dirname [info script]] cluster_1200_clock.sdc]
source [file join [file dirname [info script]] cluster.sdc]
