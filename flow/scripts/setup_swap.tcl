# Setup swaps on the routed lane
source flow/scripts/common.tcl

# Extract the routed layout in a session of its own
# extract_parasitics rewrites the wires that it reads (see the routed ECO stage), so this session
# reads only the SPEF, which the script writes when it runs itself with SWAP_EXTRACT set.
set spef [file rootname $::env(DB_OUT)]_before.spef
if {![info exists ::env(SWAP_EXTRACT)]} {
  exec env SWAP_EXTRACT=$spef openroad -no_init -no_splash -exit -threads [thread_count] [info script] \
    >@ stdout 2>@ stderr
  puts "extraction: $spef written"
}
read_db $::env(DB_IN)
define_process_corner -ext_model_index 0 X
if {[info exists ::env(SWAP_EXTRACT)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SWAP_EXTRACT)
  exit
}
read_corners
set_parasitics
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]

# Margins
# The routed ECO repairs setup against estimates of the nets it changes, and in run V4 its last
# round read +0.7 ps there and -2.1 ps on the extraction, on the AXI4-Lite read decode, whose
# paths carry hold buffers that no repair may take out. A cell of the same size in SLVT has the
# same layout and pins, so a swap needs no routing. Hold must keep the 6 ps of the routed ECO
# stage.
set setup_margin 5
set hold_margin 6

proc report_timing_state {label} {
  foreach corner {ss ff} {
    puts [format "swap: %s, func %s setup worst %.1f ps, hold worst %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
}
report_timing_state before

# List the logic cells on a path that have an SLVT twin
# Buffers are left alone, since most on these paths hold hold, and so are registers.
proc swap_candidates {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    set master [get_property [get_property $cell liberty_cell] name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
    if {[regexp {^(BUF|HB|DFF|SDF|ICG|DHL|DLL)} $base]} continue
    set twin ${base}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
    lappend found [list [get_full_name $cell] $master $twin]
  }
  return $found
}

# Swap round by round
# Each round swaps the logic of the paths still under the margin at SS, and a round whose swaps
# take hold under its margin is undone and ends the stage.
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set round_swaps {}
  foreach path $paths {
    foreach candidate [swap_candidates $path] {
      lassign $candidate name master twin
      if {[dict exists $round_swaps $name]} continue
      dict set round_swaps $name [list $master $twin]
    }
  }
  if {![dict size $round_swaps]} break
  dict for {name masters} $round_swaps {
    replace_cell [get_cells $name] [lindex $masters 1]
  }
  set hold [expr {min([sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]
  if {$hold < $hold_margin} {
    dict for {name masters} $round_swaps {
      replace_cell [get_cells $name] [lindex $masters 0]
    }
    puts [format "swap: round %d undone, hold %.1f ps under %d ps" $round $hold $hold_margin]
    break
  }
  dict for {name masters} $round_swaps {
    puts "swap: $name [lindex $masters 0] to [lindex $masters 1]"
    lappend swapped $name
  }
  puts [format "swap: round %d, %d cells to SLVT, %d paths were under %d ps" $round [dict size $round_swaps] \
    [llength $paths] $setup_margin]
}
puts "swap: [llength $swapped] cells swapped in all"
report_timing_state after

write_db $::env(DB_OUT)
