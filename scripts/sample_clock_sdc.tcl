# ------------------------------------------------------------
# sample_clock_sdc.tcl   released constraints at another sample period
# ------------------------------------------------------------

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------
foreach name {released_sdc sample_period} {
  if {![info exists ::$name]} {
    error "sample_clock_sdc.tcl: $name is not set"
  }
}
if {![file readable $::released_sdc]} {
  error "sample_clock_sdc.tcl: missing $::released_sdc"
}

# Setup uncertainty is 3% of the period, rounded up to the picosecond,
# which gives the released 0.221 ns at 7.35 ns.
if {[info exists ::sample_setup_uncertainty]} {
  set sample_uncertainty $::sample_setup_uncertainty
} else {
  set sample_uncertainty [format %.3f [expr {ceil(30.0 * $::sample_period - 1e-6) / 1000.0}]]
}

# ------------------------------------------------------------
# Released constraints
# ------------------------------------------------------------
read_sdc $::released_sdc

# ------------------------------------------------------------
# Sample clocks
# ------------------------------------------------------------
# Each sample clock is created again on its own port. The timer keeps
# the port delays, exceptions and hold uncertainty that name a clock
# when it is redefined, so only the period and the setup uncertainty
# move. The study compares write_sdc of both to show it.
set sample_clocks [get_clocks -quiet -regexp {clk_smp[0-3]?}]
if {[llength $sample_clocks] == 0} {
  error "sample_clock_sdc.tcl: no sample clock in $::released_sdc"
}
foreach clock $sample_clocks {
  set name [get_name $clock]
  create_clock -name $name -period $::sample_period [get_property $clock sources]
  set_clock_uncertainty -setup $sample_uncertainty [get_clocks $name]
}
foreach clock $sample_clocks {
  if {abs([get_property $clock period] - $::sample_period) > 1e-6} {
    error "sample_clock_sdc.tcl: [get_name $clock] kept period [get_property $clock period]"
  }
}
