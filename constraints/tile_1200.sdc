# attn_tile constraints of the 1.2 GHz grade: release 1.2's with the grade's period

source [file join [file dirname [info script]] tile_1200_clock.sdc]
source [file join [file dirname [info script]] tile_power.sdc]
