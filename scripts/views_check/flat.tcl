# Flat timing at the ports for one corner
source $::env(SYNTH_VARS)
source scripts/views_check/ports.tcl
set folder $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set points_file $::env(VIEWS_POINTS)
set out $::env(VIEWS_OUT)
set drivers [expr {$points_file eq ""}]
set label "flat $mode $corner [expr {$drivers ? "drivers" : "table"}]"

# Read the routed lane at one corner
read_db $folder/6_final.odb
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_mode $mode $drivers
read_spef $folder/6_final.spef

# Count from each clock at its own pin
# The chip's own timing supplies the arrival of cfg_clk at the pin, so the 0 to 50 ps window
# that the lane's constraints apply is left out here.
set_clock_latency -source 0 [get_clocks cfg_clk]
puts "views: $label: 6_final.odb, 6_final.spef and $mode.sdc read"
sort_inputs
sort_outputs
puts "views: $label: [dict size $::pin_inputs] inputs read at the pin, [llength $::path_inputs] searched by path,\
  [dict size $::launched] outputs"

# Measure every point of the view
# The insertion delay of each tree counts from the clock pin to every register and register-file
# clock pin, early and late, at each clock point.
if {!$drivers} {
  set points [read_points $points_file]
  set start [clock seconds]
  set output_spef $out/flat_${mode}_${corner}_outputs.spef
  write_output_parasitics $folder/6_final.spef $output_spef
  set sink [open $out/flat_${mode}_${corner}_table.tsv w]
  lassign [measure_points $sink $points $output_spef] measured clock_points data_points
  close $sink
  puts "views: $label: $measured figures at $clock_points x $data_points points in [expr {[clock seconds] - $start}] s"
  set sink [open $out/flat_${mode}_${corner}_trees.tsv w]
  for {set clock_point 0} {$clock_point < $clock_points} {incr clock_point} {
    set_clock_point $points $clock_point
    foreach clock [all_clocks] {
      set source [get_property $clock sources]
      set pins [all_registers -clock $clock -clock_pins]
      foreach edge {rise fall} {
        set origin [get_property [lindex $source 0] arrival_max_$edge]
        set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_$edge}]]
        set late [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_$edge}]]
        puts $sink [join [list [get_name $clock] $edge min $clock_point [expr {$early - $origin}]] \t]
        puts $sink [join [list [get_name $clock] $edge max $clock_point [expr {$late - $origin}]] \t]
      }
    }
  }
  close $sink
  puts "views: $label done"
  exit
}

# Measure the specification's drivers and loads
set sink [open $out/flat_${mode}_${corner}_drivers.tsv w]
set measured [expr {[measure_inputs $sink drivers] + [measure_outputs $sink drivers]}]
close $sink
puts "views: $label: $measured figures"
if {$mode ne "func"} {
  puts "views: $label done"
  exit
}

# Time scan_en as a plain input
# The functional constraints hold scan_en by case analysis, so it is released here and given the core
# clock.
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
  puts "views: FAIL, $label: scan_en reaches no timed endpoint"
} else {
  puts [format "views: %s: scan_en setup %.1f ps, hold %.1f ps at the core_clk pin, latest arrival %.1f ps after the pin at %s" \
    $label $setup $hold $late $latest]
}

# List the supply pins
set block [ord::get_db_block]
set supplies {}
set sink [open $out/supplies.tsv w]
foreach bterm [$block getBTerms] {
  set type [string tolower [$bterm getSigType]]
  if {$type in {power ground}} {
    puts $sink "[$bterm getName]\t$type"
    lappend supplies "[$bterm getName] $type"
  }
}
close $sink
if {![llength $supplies]} {
  puts "views: FAIL, $label: 6_final.odb has no supply pins"
}
puts "views: $label: supply pins [join $supplies {, }]"

# Name the rails along the long edges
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
    puts "views: FAIL, $label: no M1 rail along the $edge core edge"
    continue
  }
  puts "views: $label: $edge core edge rail [join [dict keys [dict get $rails $edge]] {, }]"
}
puts "views: $label done"
