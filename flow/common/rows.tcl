# ---------------------------------------------------------------
# rows.tcl : placement rows cut round the macros
# ---------------------------------------------------------------
# The keep-out leaves room for the router to reach the macro pins and for
# the supply straps at the macro edge. The kit needs no tap cells.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT_X) -halo_width_y $::env(MACRO_KEEPOUT_Y) -row_min_width 10.0
