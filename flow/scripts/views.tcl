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

# Read the final constraints and parasitics
read_sdc $base.sdc
read_spef $base.spef

# Count from each clock at its own pin
# The chip's timing supplies the arrival at the pins, so the 0 to 50 ps window of cfg_clk is left
# out, and so is the clock uncertainty.
set_clock_latency -source 0 [all_clocks]
unset_clock_uncertainty -setup -hold [all_clocks]
puts "views: $corner corner, [file tail $base.sdc] and [file tail $base.spef] read"

# Measure every port with the derates and the specification's drivers and loads
# An input's setup counts from its arrival at the port to the capturing edge at the clock port, and
# its hold from the launching edge to the arrival. An output's delay counts from the launching edge
# at the clock port. These figures include the drivers, and views_liberty.tcl takes off what the
# chip's own timing adds at the view's pins.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [get_property $clock sources]]
}
set figures $::env(REPORTS)/6_views_${corner}.tsv
set sink [open $figures w]
set arcs 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1] {
        set start [get_property [lindex [get_property $path_end points] 0] arrival]
        set clock [get_property $path_end endpoint_clock]
        set setup [expr {[get_property $clock period] - $start - [get_property $path_end slack]}]
        puts $sink "arc\t$name\t$edge\tsetup\t[get_name $clock]\t$setup"
        incr arcs
      }
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1] {
        set start [get_property [lindex [get_property $path_end points] 0] arrival]
        set clock [get_property $path_end endpoint_clock]
        puts $sink "arc\t$name\t$edge\thold\t[get_name $clock]\t[expr {$start - [get_property $path_end slack]}]"
        incr arcs
      }
    } elseif {$direction eq "output"} {
      foreach delay {max min} {
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] {
          set arrival [get_property [lindex [get_property $path_end points] end] arrival]
          set clock [get_name [get_property $path_end startpoint_clock]]
          puts $sink "arc\t$name\t$edge\toutput_$delay\t$clock\t$arrival"
          incr arcs
        }
      }
    }
  }
}

# Measure the insertion delay of each tree from its port
foreach clock [all_clocks] {
  set pins [all_registers -clock $clock -clock_pins]
  foreach edge {rise fall} {
    set early {}
    set late {}
    foreach pin $pins {
      lappend early [get_property $pin arrival_min_$edge]
      lappend late [get_property $pin arrival_max_$edge]
    }
    puts $sink "tree\t[get_name $clock]\t$edge\tmin\t[tcl::mathfunc::min {*}$early]"
    puts $sink "tree\t[get_name $clock]\t$edge\tmax\t[tcl::mathfunc::max {*}$late]"
  }
}

# Take the supply pins and the die from the database
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    puts $sink "supply\t[$bterm getName]\t[string tolower $type]"
  }
}
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) / $micron * [$die dy] / $micron}]
puts $sink "area\t$area"
close $sink
puts [format "views: %d port figures, die area %.3f um2, written to %s" $arcs $area $figures]

# Write the timing model
# write_timing_model sets every set_timing_derate aside while it works, so its arcs miss the 5% on
# cells and wires and the 10% on the register files, and it counts the clock port's driver into
# every arc. Run as a session's first timing search, it also writes clock-to-output arcs 10 to
# 50 ps early at SS, so it runs after the measurement. The model keeps its ports, input capacitances and
# load tables, and views_liberty.tcl gives every arc the lane's figure measured above.
set model $::env(REPORTS)/6_views_${corner}_model.lib
write_timing_model -library_name demod_lane_$corner -cell_name demod_lane $model
puts "views: timing model $model written"
