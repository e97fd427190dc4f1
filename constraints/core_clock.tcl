# core clock period in ps
# One variable sets it: CORE_PERIOD_PS, which the flow passes from the Makefile's variable of that name and the
# sign-off from each mode's vars. The constraints stop without it rather than take a period of their own.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  error "CORE_PERIOD_PS is not set"
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "CORE_PERIOD_PS is $core_period, not a period in ps"
}
