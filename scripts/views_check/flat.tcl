# Flat timing at the ports for one corner
source $::env(SYNTH_VARS)
source scripts/views_check/ports.tcl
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

# Find where each clock leaves its pin driver
# The constraints put the specification's driver at every input, clock pins included. Insertion
# delays count from the first load on the clock net, as the view's clock tree arcs do.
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
set measured [measure_ports $out/flat_$corner.tsv]
puts "views: flat $corner: $measured ports measured"

# Measure the insertion delay of each tree
# Insertion counts from the clock pin, after the driver, to every register and register-file
# clock pin, early and late.
set sink [open $out/clock_tree_$corner.tsv w]
puts $sink "clock\tearly\tlate"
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
  puts $sink "$clock\t[tcl::mathfunc::min {*}$values]\t[tcl::mathfunc::max {*}$values]"
}
close $sink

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
  puts "views: FAIL, flat $corner: 6_final.odb has no supply pins"
}
puts "views: flat $corner: supply pins [join $supplies {, }]"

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
    puts "views: FAIL, flat $corner: no M1 rail along the $edge core edge"
    continue
  }
  puts "views: flat $corner: $edge core edge rail [join [dict keys [dict get $rails $edge]] {, }]"
}
puts "views: flat $corner done"
