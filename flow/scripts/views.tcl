# Liberty timing view
source flow/scripts/common.tcl
read_db $::env(DB_IN)
set base [file rootname $::env(DB_IN)]

# Read one corner
# With several corners loaded, the fast view takes the slow corner's clock-to-output, which hides
# hold misses at the receiver level. So each view has a session of its own.
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# Read the final constraints without input drivers
# write_timing_model adds the driving cell of the clock port to every arc, about 25 ps, which
# the receiver's own drivers would then count twice.
set source [open $base.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    lappend kept $line
  }
}
set views_sdc $base.views.sdc
set sink [open $views_sdc w]
puts $sink [join $kept \n]
close $sink
read_sdc $views_sdc
read_spef $base.spef
puts "views: $corner corner, [llength [split $text \n]] constraint lines, driving cells left out"

write_timing_model -library_name demod_lane_$corner -cell_name demod_lane $::env(VIEW_OUT)
puts "views: $::env(VIEW_OUT) written"
