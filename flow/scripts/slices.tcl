# Slice placement

# Name the slice table
# Take it before common.tcl, because the synthesis variables that it sources keep a copy of
# SLICE_PATTERNS from the synthesis run, which would override the one given to this stage.
if {![info exists ::env(SLICE_PATTERNS)] || $::env(SLICE_PATTERNS) eq ""} {
  error "SLICE_PATTERNS names no slice table"
}
set table $::env(SLICE_PATTERNS)

source flow/scripts/common.tcl
read_db $::env(DB_IN)
source $table
puts "slices: table $table"

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [$core xMin]
set length [expr {[$core xMax] - $core_west}]

# Collect row segments by height
# The rows are cut around the register files, so one height can hold several segments.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend segments $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set heights [lsort -integer [dict keys $segments]]
puts [format "slices: %d rows of %.3f um, sites of %.3f um" [llength $heights] \
  [ord::dbu_to_microns $row_height] [ord::dbu_to_microns $site_width]]

# Mark a box as taken on every row it touches
proc take {box_west box_south box_east box_north} {
  set first [lindex $::heights 0]
  set y [expr {$first + max(0, ($box_south - $first) / $::row_height) * $::row_height}]
  for {} {$y < $box_north} {incr y $::row_height} {
    if {$y + $::row_height > $box_south} {
      dict lappend ::taken $y [list $box_west $box_east]
    }
  }
}

# Take placed cells, their halos and the blockages
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find a free site near a target on one row
# The search stays between west and east and returns the site's x and the row orientation, or
# nothing when the span holds no free site.
proc free_site {y target west east width} {
  foreach segment [dict get $::segments $y] {
    lassign $segment segment_west segment_east orient
    set low [expr {max($west, $segment_west)}]
    set high [expr {min($east, $segment_east) - $width}]
    if {$low > $high} continue
    set first [expr {$segment_west + ($low - $segment_west + $::site_width - 1) / $::site_width * $::site_width}]
    set last [expr {$segment_west + ($high - $segment_west) / $::site_width * $::site_width}]
    set start [expr {$segment_west + round(double($target - $segment_west) / $::site_width) * $::site_width}]
    set start [expr {min(max($start, $first), $last)}]
    set spans {}
    if {[dict exists $::taken $y]} {
      set spans [dict get $::taken $y]
    }
    for {set step 0} {$start - $step >= $first || $start + $step <= $last} {incr step $::site_width} {
      foreach x [list [expr {$start - $step}] [expr {$start + $step}]] {
        if {$x < $first || $x > $last} continue
        set clear 1
        foreach span $spans {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $x $orient]
        }
      }
    }
  }
  return {}
}

# List the flops by register name and bit
# A flop is named after its register bit, with escaped brackets and the suffix of its mapping
# ($_DFF_P_ and alike), so u_farrow/product1_q\[37\]$_DFF_P_ becomes u_farrow/product1_q and 37.
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_.*$} $name {} name
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> name bit]} {
    set bit 0
  }
  lappend registers [list $name $bit $inst]
}

# Place each unit's stages west to east
set claimed {}
foreach {unit band_west band_east stages} $slice_table {
  set placed 0
  set index 0
  foreach patterns $stages {

    # Select the stage registers in bit order
    set stage {}
    foreach pattern $patterns {
      set matched [lsearch -all -inline -glob -index 0 $registers $pattern]
      if {![llength $matched]} {
        error "$unit stage pattern $pattern matches no register"
      }
      foreach entry $matched {
        set inst [lindex $entry 2]
        if {[dict exists $claimed $inst]} {
          error "[$inst getName] is matched by both $pattern and [dict get $claimed $inst]"
        }
        dict set claimed $inst $pattern
      }
      lappend stage {*}$matched
    }
    set stage [lsort -dictionary -index 0 [lsort -integer -index 1 $stage]]
    set width 0
    foreach entry $stage {
      set width [expr {max($width, [[[lindex $entry 2] getMaster] getWidth])}]
    }

    # Take the stage's slot of the band
    set share [expr {$band_west + ($band_east - $band_west) * $index / [llength $stages]}]
    set slot_west [expr {$core_west + round($share * $length)}]
    set share [expr {$band_west + ($band_east - $band_west) * ($index + 1) / [llength $stages]}]
    set slot_east [expr {$core_west + round($share * $length)}]

    # Find rows where every column has a free site
    # Each column keeps to its own share of the slot, so two columns never meet, and a slot holds
    # as many columns as it has room for two register widths each.
    set total [llength $stage]
    set most [expr {max(1, ($slot_east - $slot_west) / (2 * $width))}]
    for {set columns 1} {$columns <= $most} {incr columns} {
      set pitch [expr {($slot_east - $slot_west) / $columns}]
      set rows {}
      foreach y $heights {
        set row [list $y]
        for {set j 0} {$j < $columns} {incr j} {
          set west [expr {$slot_west + $j * $pitch}]
          set site [free_site $y [expr {$west + ($pitch - $width) / 2}] $west [expr {$west + $pitch}] $width]
          if {![llength $site]} break
          lappend row $site
        }
        if {[llength $row] == $columns + 1} {
          lappend rows $row
        }
      }
      if {$total <= $row_share * $columns * [llength $rows]} break
    }
    set columns [expr {min($columns, $most)}]
    set used [expr {($total + $columns - 1) / $columns}]
    if {$used > [llength $rows]} {
      error [format "%s stage %s: %d of %d registers left unplaced, %d rows free in %d columns" $unit [lindex $patterns 0] \
        [expr {$total - $columns * [llength $rows]}] $total [llength $rows] $columns]
    }

    # Spread the used rows over the height and fill each row west to east
    for {set k 0} {$k < $used} {incr k} {
      set row [lindex $rows [expr {int(($k + 0.5) * [llength $rows] / $used)}]]
      set y [lindex $row 0]
      for {set j 0} {$j < $columns && $k * $columns + $j < $total} {incr j} {
        set inst [lindex $stage [expr {$k * $columns + $j}] 2]
        lassign [lindex $row [expr {$j + 1}]] x orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        take $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $row_height}]

        # Record the site for the check after later stages
        set site [odb::dbStringProperty_find $inst slice_site]
        if {$site eq "NULL"} {
          odb::dbStringProperty_create $inst slice_site "$x $y $orient"
        } else {
          $site setValue "$x $y $orient"
        }
      }
    }

    puts [format "slices: %-10s %-28s %4d registers, %d column(s) in %3d of %3d rows, %.1f%% to %.1f%%" \
      $unit [lindex $patterns 0] $total $columns $used [llength $rows] \
      [expr {100.0 * ($slot_west - $core_west) / $length}] [expr {100.0 * ($slot_east - $core_west) / $length}]]
    incr placed $total
    incr index
  }
  puts "slices: $unit has $placed registers fixed in [llength $stages] stages"
}
puts "slices: [dict size $claimed] registers fixed"

write_db $::env(DB_OUT)
