# SPEED GRADE
# Sets grade and clock_period (ps) from GRADE: 1550 for the 1.55 GHz grade,
# 1650 for the 1.65 GHz grade, and the specification's 1.45 GHz when GRADE
# is unset. Any other value is
# an error, so that a mistyped grade can't fall back to 1.45 GHz.
if {[info exists ::GRADE]} {
    set grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
} else {
    set grade 1450
}
if {$grade == 1650} {
    set clock_period 606.0
} elseif {$grade == 1550} {
    set clock_period 645.1
} elseif {$grade == 1450} {
    set clock_period 689.6
} else {
    error "GRADE must be 1450, 1550 or 1650, not '$grade'"
}
# The share of the 1.45 GHz period that a budget keeps at this grade.
set grade_scale [expr {$clock_period / 689.6}]
