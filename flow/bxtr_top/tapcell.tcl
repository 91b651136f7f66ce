# the kit has no tap or end cap, so only the rows under the macros and their halos go
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

