# Die, ports and pins of a released lane
# Usage: RELEASE_DB=<final odb> OUT=<def> openroad -exit write_pins_def.tcl
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]

# Remove cells, wires and inner nets
# The DEF then holds the die and its rows, every port with its pin shapes and the four register
# files, which is what a drop-in replacement must keep. The rows give the core outline, and the
# register files stay because the frozen check needs a cell in its start.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach blockage [$block getObstructions] {
  odb::dbObstruction_destroy $blockage
}

# Report what is kept
set pins 0
foreach bterm [$block getBTerms] {
  incr pins [llength [$bterm getBPins]]
}
set die [$block getDieArea]
puts [format "pins: %d ports, %d pin shapes, %d register files, die %.3f x %.3f um" [llength [$block getBTerms]] $pins \
  [llength [$block getInsts]] \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
if {[llength [$block getBTerms]] == 0} {
  error "the database has no ports"
}
write_def $::env(OUT)
