# Cell boxes for the ECO picture
read_db $::env(DB_IN)
set block [ord::get_db_block]

# Read the names of the ECO's cells from its change lists
set added {}
foreach path $::env(CHANGES) {
  set source [open $path]
  foreach line [split [read $source] \n] {
    if {[regexp {^added (\S+) } $line -> name]} {
      dict set added $name 1
    }
  }
  close $source
}
if {![dict size $added]} {
  error "$::env(CHANGES) list no added cells"
}

# Write die, macros, cells and ECO cells, in database units
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[dict exists $added [$inst getName]]} {
    set kind eco
    incr found
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
if {$found != [dict size $added]} {
  error "[dict size $added] cells listed as added, $found found in the database"
}
puts "image: $found ECO cells among the boxes in $::env(BOXES)"
