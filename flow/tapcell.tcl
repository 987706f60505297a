# ROWS
# The kit has no tap or end cells; rows are only cut under the macros. One row is left free
# along each macro's edges, so its pins stay reachable, and 10 um along the field's east edge.
cut_rows -halo_width_x 10 -halo_width_y 3.78
