# ==========================================================================
# set_rc.tcl : wire parasitics of the slow corner for repair
# ==========================================================================

# The platform's layer values are a typical correlation. On the r10
# database, nets that global routing estimated above 100 fF extracted at
# 1.23 times that estimate with the kit's rules (766 nets), and sign-off
# takes the slow corner's capacitance 1.12 times the extraction. Repair
# from global routing on therefore sees the platform's wire capacitance
# times 1.38. Short nets came out at about half their estimate, so they
# are judged pessimistically. Resistance keeps the platform's values.
set capacitance_scale 1.38

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl r]
set scaled 0
while {[gets $platform_rc line] >= 0} {
  if {[regexp {^(\s*set_(layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head kind value tail]} {
    set line "$head[expr {$value * $capacitance_scale}]$tail"
    incr scaled
  }
  eval $line
}
close $platform_rc
if {$scaled < 6} {
  error "set_rc: only $scaled capacitance values found in the platform's setRC.tcl"
}
