# ---------------------------------------------------------------
# rows.tcl : placement rows cut round the macros
# ---------------------------------------------------------------
# The keep-out leaves room for the router to reach the macro pins and for
# the supply straps at the macro edge. The kit needs no tap cells.
set macro_keepout 6.0
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout -row_min_width 10.0
