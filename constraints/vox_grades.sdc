# Clock periods and at-speed port budgets of the block's speed grades, in ps.
# The functional and BIST modes take one grade's figures: the 1.0 GHz
# block's, unless the variable VOX_GRADE (Tcl or environment) names another.
#
# Where the outside of a port is a neighbour's logic on the same clock, the
# budget keeps its share of that clock's period: 45% for the point input,
# 40% of axi_clk for AXI4-Lite, half for the resets, BIST and scan pins. The
# stream to the NPU crosses the die, and its wire does not shrink with the
# clock, so bev_ keeps 650 ps outside at every grade.
set vox_grade_periods {
    1000 {core 1000 axi 2000}
    1100 {core 909 axi 1818}
}
if {[info exists ::VOX_GRADE]} {
    set vox_grade $::VOX_GRADE
} elseif {[info exists ::env(VOX_GRADE)] && $::env(VOX_GRADE) ne ""} {
    set vox_grade $::env(VOX_GRADE)
} else {
    set vox_grade 1000
}
if {![dict exists $vox_grade_periods $vox_grade]} {
    error "vox_grades.sdc: no speed grade $vox_grade"
}
set core_period [dict get $vox_grade_periods $vox_grade core]
set axi_period [dict get $vox_grade_periods $vox_grade axi]
set pt_budget [expr {round(0.45 * $core_period)}]
set bev_budget 650
set axi_budget [expr {round(0.40 * $axi_period)}]
set misc_budget [expr {round(0.50 * $core_period)}]
