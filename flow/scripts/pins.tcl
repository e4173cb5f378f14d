# Pin placement
source flow/scripts/common.tcl
read_db $::env(DB_IN)

set block [ord::get_db_block]
set die [$block getDieArea]

# List ports in bit order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Spread pins along one edge, south to north, on the pin layer's tracks
proc place_edge {x names} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set layer [[ord::get_db_tech] findLayer $::pin_layer]
  set grid [$block findTrackGrid $layer]
  set tracks [$grid getGridY]
  set low [ord::dbu_to_microns [$core yMin]]
  set span [expr {[ord::dbu_to_microns [$core yMax]] - $low}]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set count [llength $names]
  set index 0
  foreach name $names {
    set wanted [ord::microns_to_dbu [expr {$low + ($index + 0.5) * $span / $count}]]
    set y [lindex $tracks [lsearch -bisect -integer $tracks $wanted]]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x [ord::dbu_to_microns $y]] \
      -pin_size [list [expr {10 * $width}] $width] -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the edge at x = $x um"
}

# Place the west edge
# Samples come in on both sides of the clock pins, so the trees start midway up the edge.
set samples [ports s_axis_tdata*]
set half [expr {[llength $samples] / 2}]
set west [concat [lrange $samples 0 [expr {$half - 1}]] s_axis_tvalid core_rst_n core_clk cfg_clk scan_en \
  [lrange $samples $half end] [ports scan_in*]]
place_edge [ord::dbu_to_microns [$die xMin]] $west

# Place the east edge
set east [concat [ports m_axis_*] [ports scan_out*] cfg_rst_n [ports s_axil_*]]
place_edge [ord::dbu_to_microns [$die xMax]] $east

# Check every pin sits on the west or east edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} {
    error "pin $name is not on the west or east edge"
  }
}

write_db $::env(DB_OUT)
