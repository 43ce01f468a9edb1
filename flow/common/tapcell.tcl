# Rows around the macros

# The kit has no tap or end cap cells, so the rows are only cut.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
