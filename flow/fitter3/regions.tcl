# ---------------------------------------------------------------
# regions.tcl : three-lane regions, solver cores at mid-height
# ---------------------------------------------------------------
source [file join [file dirname [file dirname [file normalize [info script]]]] fitter regions.tcl]

# ===============================================================
# Solver cores
# ===============================================================
# The solver, both cores and their dispatch, sits against the lanes at
# mid-height, facing the middle lane,
# so that the sequencer and the sums store can place around them and
# the result output keeps the east edge. The region is sized at the
# given density over the cores' own cells.
set solver_cells [unit_cells $block u_solver/*]
set solver_area 0
foreach inst $solver_cells {
    set master [$inst getMaster]
    set solver_area [expr {$solver_area + double([$master getWidth]) * [$master getHeight]}]
}
set solver_width  [expr {round($::env(SOLVER_REGION_WIDTH) * $east)}]
set solver_height [expr {round($solver_area / $::env(SOLVER_REGION_DENSITY) / $solver_width)}]
set solver_west   [expr {[$core xMax] - $east}]
set middle        [expr {([$core yMin] + [$core yMax]) / 2}]
set solver_box    [list $solver_west [expr {$middle - $solver_height / 2}] \
                       [expr {$solver_west + $solver_width}] [expr {$middle + $solver_height / 2}]]
make_region $block solver INCLUSIVE $solver_box $solver_cells
