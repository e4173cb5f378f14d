# Port timing of a timed session

# Find the arrival at the start and end of one path
proc path_times {path_end} {
  set points [get_property $path_end points]
  return [list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
    [get_property $path_end slack] [get_property [get_property $path_end endpoint_clock] period]]
}

# Measure every port but the clocks into one table
# An input's setup is how long before the capturing edge at the clock port it must arrive, and its
# hold how long after the launching edge it must stay. An output's delay is its arrival after the
# launching edge at the clock port. Each figure includes the drivers that the constraints put at
# the ports and the clock uncertainty, so a flat lane and a wrapped view give like figures.
proc measure_ports {file} {
  set sink [open $file w]
  puts $sink "port\tdirection\tedge\tsetup\thold\tclock_to_output_max\tclock_to_output_min"
  set measured 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {core_clk cfg_clk}} continue
    set direction [get_property $port direction]
    foreach edge {rise fall} {
      set setup ""
      set hold ""
      set late ""
      set early ""
      if {$direction eq "input"} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1] {
          lassign [path_times $path_end] start end slack period
          set value [expr {$period - $start - $slack}]
          if {$setup eq "" || $value > $setup} {
            set setup $value
          }
        }
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1] {
          lassign [path_times $path_end] start end slack period
          set value [expr {$start - $slack}]
          if {$hold eq "" || $value > $hold} {
            set hold $value
          }
        }
      } else {
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
          set value [lindex [path_times $path_end] 1]
          if {$late eq "" || $value > $late} {
            set late $value
          }
        }
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1] {
          set value [lindex [path_times $path_end] 1]
          if {$early eq "" || $value < $early} {
            set early $value
          }
        }
      }
      puts $sink [join [list $name $direction $edge $setup $hold $late $early] \t]
    }
    incr measured
  }
  close $sink
  return $measured
}
