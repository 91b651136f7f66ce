# the kit has no tap or end cap, so only the rows under the SRAMs and their halos go
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
