# the kit has no tap or end cap cells, so the rows are only cut around the macros. the cut
# leaves each macro a keep-out on all four sides.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)
