# ==========================================================================
# eco_session.tcl : routed chip timed at one mode and corner
# ==========================================================================

set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)

# --------------------------------------------------------------------------
# Libraries, with the kit's pad library of the same conditions
# --------------------------------------------------------------------------

set pad_library [dict get {
  slow sg13g2_io_slow_1p08V_3p0V_125C.lib
  typ  sg13g2_io_typ_1p2V_3p3V_25C.lib
  fast sg13g2_io_fast_1p32V_3p6V_m40C.lib
} $corner]

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pad_library

read_db $::env(ECO_INPUT_DB)
read_sdc [file join [file dirname [info script]] constraints $mode.sdc]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The kit's extraction rules are nominal only. The slow corner takes their
# capacitance times 1.12 and the fast corner times 0.88, as sign-off does,
# through the SPEF's capacitance unit. One extraction serves every corner.
set nominal_spef $::env(ECO_WORK)/nominal.spef
if {![file exists $nominal_spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal_spef
}

set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set corner_spef $::env(ECO_WORK)/${mode}_${corner}.spef

set input  [open $nominal_spef r]
set output [open $corner_spef w]
while {[gets $input line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    set line "*C_UNIT $capacitance_scale PF"
  }
  puts $output $line
}
close $input
close $output

read_spef $corner_spef
file delete $corner_spef
