# SPEED GRADES
# The core clock's period and the front-end budgets of each speed grade, in
# ps. The grade is named by SRE_GRADE, which the flow (flow/sre/setup.tcl,
# from make's GRADE) and each grade's sign-off configuration set; without it
# the constraints are the 1.125 GHz grade's. The front-end budgets are the
# share of the period that the DSP top apportions: 400 ps and 355 ps of
# 888.8 ps, and 45% and 40% of 800 ps.
set sre_grades {
  sre      {period 888.8 sample_in 400 result_out 355}
  sre_1g25 {period 800 sample_in 360 result_out 320}
}
set sre_grade sre
if {[info exists ::env(SRE_GRADE)] && $::env(SRE_GRADE) ne ""} {
  set sre_grade $::env(SRE_GRADE)
}
if {![dict exists $sre_grades $sre_grade]} {
  error "SRE_GRADE names no speed grade: $sre_grade (known: [dict keys $sre_grades])"
}
set core_period [dict get $sre_grades $sre_grade period]
set sample_in_budget [dict get $sre_grades $sre_grade sample_in]
set result_out_budget [dict get $sre_grades $sre_grade result_out]
