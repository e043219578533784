# Speed grade: the core clock's period and the core-clock port budgets (ps),
# shared by every mode
#
# One layout serves two grades: 741 ps (1.35 GHz, the specification's) and
# 667 ps (1.5 GHz). Each budget keeps its share of the period. The values come
# from the environment: sign-off sets them as each configuration's mode
# variables, and the Makefile exports the 1.5 GHz grade's for the flow, which
# closes the layout at the shorter period. A missing value stops the reader.
foreach name {CORE_PERIOD CAP_BUDGET FFT_BUDGET RES_BUDGET PT_IN_BUDGET PT_OUT_BUDGET} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "constraints: $name is not set to a number of ps; set the grade's period and budgets"
  }
}
set core_period $::env(CORE_PERIOD)
set capture_budget $::env(CAP_BUDGET)
set fft_budget $::env(FFT_BUDGET)
set result_budget $::env(RES_BUDGET)
set pass_in_budget $::env(PT_IN_BUDGET)
set pass_out_budget $::env(PT_OUT_BUDGET)
