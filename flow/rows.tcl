# The kit has no tap or end cells, so the rows are only cut around the SRAMs
# and their halos.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
