# Flat timing at the ports for one corner
source $::env(SYNTH_VARS)
set folder $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# Read the routed lane at one corner
read_db $folder/6_final.odb
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
read_spef $folder/6_final.spef

# Count from each clock at its own pin
# The chip's own timing supplies the arrival of cfg_clk at the pin, so the 0 to 50 ps window
# that the lane's constraints apply is left out here.
set_clock_latency -source 0 [get_clocks cfg_clk]
puts "views: flat $corner: 6_final.odb, 6_final.spef and func.sdc read"

# Find the arrival at the start and end of one path
proc path_times {path_end} {
  set points [get_property $path_end points]
  return [list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
    [get_property $path_end slack] [get_property [get_property $path_end endpoint_clock] period]]
}

# Find where each clock leaves its pin driver
# The constraints put the specification's driver at every input, clock pins included. The model
# leaves it out, so its delay to the first load on the clock net is measured here and written
# beside the port figures.
set offsets {}
foreach clock {core_clk cfg_clk} {
  set early ""
  set late ""
  foreach load [get_pins -of_objects [get_nets $clock]] {
    set value [get_property $load arrival_min_rise]
    set early [expr {$early eq "" ? $value : min($early, $value)}]
    set value [get_property $load arrival_max_rise]
    set late [expr {$late eq "" ? $value : max($late, $value)}]
  }
  dict set offsets $clock [list $early $late]
  puts [format "views: flat %s: %s driver at the pin %.1f ps early, %.1f ps late" $corner $clock $early $late]
}

# Measure each port
# An input's setup is how long before the capturing edge at the clock pin it must arrive, and its
# hold how long after the launching edge it must stay. An output's delay is its arrival after
# the launching edge at the clock pin.
set sink [open $out/flat_$corner.tsv w]
puts $sink "port\tdirection\tedge\tsetup\thold\tclock_to_output_max\tclock_to_output_min"
dict for {clock times} $offsets {
  puts $sink "clock_pin\t$clock\tearly\t[lindex $times 0]"
  puts $sink "clock_pin\t$clock\tlate\t[lindex $times 1]"
}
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
puts "views: flat $corner: $measured ports measured"

# Measure the insertion delay of each tree
# Insertion counts from the clock pin, after the driver, to every register and register-file
# clock pin, early and late.
foreach clock {core_clk cfg_clk} {
  lassign [dict get $offsets $clock] early late
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend values [expr {[get_property $pin arrival_min_rise] - $early}] [expr {[get_property $pin arrival_max_rise] - $late}]
  }
  set count [expr {[llength $values] / 2}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "views: flat %s: %s insertion %.1f / %.1f / %.1f ps (min / mean / max) over %d clock pins" \
    $corner $clock [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $count]
}

# Time scan_en as a plain input
# Both modes hold scan_en by case analysis, so it is released here and given the core clock.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set setup ""
set hold ""
set late 0
set latest ""
foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 200 -endpoint_path_count 1] {
  lassign [path_times $path_end] start end slack period
  set setup [expr {$setup eq "" ? $period - $start - $slack : max($setup, $period - $start - $slack)}]
  if {$end - $start > $late} {
    set late [expr {$end - $start}]
    set latest [get_full_name [get_property $path_end endpoint]]
  }
}
foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] {
  lassign [path_times $path_end] start end slack period
  set hold [expr {$start - $slack}]
}
if {$setup eq "" || $hold eq ""} {
  puts "views: FAIL, flat $corner: scan_en reaches no timed endpoint"
} else {
  puts [format "views: flat %s: scan_en setup %.1f ps, hold %.1f ps at the core_clk pin, latest arrival %.1f ps after the pin at %s" \
    $corner $setup $hold $late $latest]
}

# Name the rails along the long edges
set block [ord::get_db_block]
set core [$block getCoreArea]
set rails {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M1"} continue
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$middle == [$core yMin]} {
        dict set rails south $net 1
      } elseif {$middle == [$core yMax]} {
        dict set rails north $net 1
      }
    }
  }
}
foreach edge {south north} {
  if {![dict exists $rails $edge]} {
    puts "views: FAIL, flat $corner: no M1 rail along the $edge core edge"
    continue
  }
  puts "views: flat $corner: $edge core edge rail [join [dict keys [dict get $rails $edge]] {, }]"
}
puts "views: flat $corner done"
