# Register file placement
source flow/scripts/common.tcl
read_db $::env(DB_IN)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set length [expr {[ord::dbu_to_microns [$core xMax]] - $core_west}]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Find the register files
set found {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    dict set found [$inst getName] $inst
  }
}

# Plan the register files from west to east
# Each wrapper holds one macro, u_macro. The pin edge faces east (MY) into the logic that writes
# and reads the macro, and the bands are shares of the core length along the data flow.
set plan {
  u_sample_delay/u_ram_even  north  MY  0.08 0.22
  u_sample_delay/u_ram_odd   south  MY  0.08 0.22
  u_phase/u_power_ram        north  MY  0.45 0.72
  u_symbol_delay/u_ram       south  MY  0.60 0.85
}

# Place each one past the keep-out of the last
# No two macros share an x range, because any two stacked in this core height would leave no
# channel between them.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set keepout_east $core_west
set channels {}
foreach {wrapper edge orient band_west band_east} $plan {
  set name $wrapper/u_macro
  if {![dict exists $found $name]} {
    error "no register file $name"
  }
  set inst [dict get $found $name]
  dict unset found $name
  set master [$inst getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]

  # Put the pin channel on the pin edge and the halo on the other
  if {$orient eq "MY"} {
    set west_gap $macro_halo
    set east_gap $pin_channel
  } else {
    set west_gap $pin_channel
    set east_gap $macro_halo
  }
  set start [expr {max($core_west + $band_west * $length, $keepout_east) + $west_gap}]
  set x [expr {$core_west + ceil(($start - $core_west) / $site_width) * $site_width}]
  if {$edge eq "north"} {
    set y [expr {$core_south + floor(($core_north - $core_south - $height) / $row_height) * $row_height}]
  } else {
    set y $core_south
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM

  # Keep the band
  set box [$inst getBBox]
  set west [ord::dbu_to_microns [$box xMin]]
  set east [ord::dbu_to_microns [$box xMax]]
  set keepout_east [expr {$east + $east_gap}]
  if {$keepout_east > $core_west + $band_east * $length} {
    error [format "%s ends at %.1f%% of the length, past its band (%.0f%% to %.0f%%)" $name \
      [expr {100 * ($keepout_east - $core_west) / $length}] [expr {100 * $band_west}] [expr {100 * $band_east}]]
  }
  puts [format "macros: %s at (%.3f, %.3f) %s, %s edge, %.1f%% to %.1f%% of the length" $name \
    $west [ord::dbu_to_microns [$box yMin]] $orient $edge \
    [expr {100 * ($west - $west_gap - $core_west) / $length}] [expr {100 * ($keepout_east - $core_west) / $length}]]

  # Keep cells out of the halo
  set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  odb::dbBox_create $inst $halo $halo $halo $halo

  # Block the pin channel, over the halo's height too
  set bottom [expr {max($core_south, [ord::dbu_to_microns [$box yMin]] - $macro_halo)}]
  set top [expr {min($core_north, [ord::dbu_to_microns [$box yMax]] + $macro_halo)}]
  if {$orient eq "MY"} {
    lappend channels $east $bottom $keepout_east $top
  } else {
    lappend channels [expr {$west - $west_gap}] $bottom $west $top
  }
}
if {[dict size $found]} {
  error "register files outside the plan: [dict keys $found]"
}

# Cut rows under the halos
cut_rows

# Cut rows under the pin channels
# An instance halo is one width each way, so the wider channel on the pin edge gets a blockage
# and its own row cut; a row left under the blockage would still take taps and end caps.
set min_sites 20
foreach {west south east north} $channels {
  create_blockage -region [list $west $south $east $north]
  set west [ord::microns_to_dbu $west]
  set east [ord::microns_to_dbu $east]
  set south [ord::microns_to_dbu $south]
  set north [ord::microns_to_dbu $north]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $west || [$box xMin] >= $east || [$box yMax] <= $south || [$box yMin] >= $north} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_west [$box xMin]
    set row_east [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($west - $row_west) / $width}]
    if {$sites >= $min_sites} {
      odb::dbRow_create $block ${name}_west $site $row_west $y $orient HORIZONTAL $sites $width
    }
    set start [expr {$row_west + (($east - $row_west + $width - 1) / $width) * $width}]
    set sites [expr {($row_east - $start) / $width}]
    if {$sites >= $min_sites} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $width
    }
  }
}
check_macros

write_db $::env(DB_OUT)
