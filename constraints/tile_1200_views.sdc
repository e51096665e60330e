# attn_tile constraints for the timing views of the 1.2 GHz grade

# As for the other releases, set_driving_cell is set aside, because the view would count a port's driving
# cell into every arc and the cluster counts its own driver on top.
rename set_driving_cell tile_views_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] tile_1200.sdc]
rename set_driving_cell {}
rename tile_views_driving_cell set_driving_cell
