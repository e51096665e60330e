# attn_tile constraints for the timing views of release 1.2

# As for release 1.0, the shared constraints are read with set_driving_cell set aside, because the view
# would count a port's driving cell into every arc and the cluster counts its own driver on top.
rename set_driving_cell tile_views_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] tile_power.sdc]
rename set_driving_cell {}
rename tile_views_driving_cell set_driving_cell
