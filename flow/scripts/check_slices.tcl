# Slice check
read_db $::env(DB_IN)
puts "slices: checking $::env(DB_IN)"

# Read the slice table
if {![info exists ::env(SLICE_PATTERNS)] || $::env(SLICE_PATTERNS) eq ""} {
  error "SLICE_PATTERNS names no slice table"
}
source $::env(SLICE_PATTERNS)
puts "slices: table $::env(SLICE_PATTERNS)"

set block [ord::get_db_block]

# List the flops by register name and bit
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

# Compare every sliced register with the site recorded at slice placement
set faults {}
set selected {}
foreach {unit band_west band_east stages} $slice_table {
  set count 0
  set off 0
  foreach patterns $stages {
    foreach pattern $patterns {
      set matched [lsearch -all -inline -glob -index 0 $registers $pattern]
      if {![llength $matched]} {
        error "$unit stage pattern $pattern matches no register"
      }
      foreach entry $matched {
        set inst [lindex $entry 2]
        dict set selected $inst 1
        incr count
        set site [odb::dbStringProperty_find $inst slice_site]
        lassign [$inst getLocation] x y
        set here "($x, $y) [$inst getOrient] [$inst getPlacementStatus]"
        if {$site eq "NULL"} {
          lappend faults "[$inst getName] at $here has no slice site"
        } elseif {"$x $y [$inst getOrient]" ne [$site getValue] || ![$inst isFixed]} {
          lassign [$site getValue] site_x site_y site_orient
          lappend faults "[$inst getName] at $here, its site is ($site_x, $site_y) $site_orient FIRM"
        } else {
          continue
        }
        incr off
      }
    }
  }
  puts "slices: $unit has $count sliced registers, $off off their sites"
}

# Find sites that the table no longer selects
# Such a register was fixed from another table, so the database and the table disagree.
set stale 0
foreach inst [$block getInsts] {
  if {[dict exists $selected $inst]} continue
  if {[odb::dbStringProperty_find $inst slice_site] ne "NULL"} {
    lappend faults "[$inst getName] has a slice site but no stage of the table selects it"
    incr stale
  }
}

# Report
puts "slices: [dict size $selected] sliced registers, [expr {[llength $faults] - $stale}] off their sites, $stale not in the table"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "slices: $fault"
  }
  error "[llength $faults] sliced registers are not on their sites"
}
