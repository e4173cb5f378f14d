# Broken inputs for the project checks
source flow/scripts/common.tcl
set case $::env(CASE)
puts "break: $case"

# Floorplan cases change the floorplan database
if {$case eq "utilization"} {
  read_db $::env(FLOORPLAN_DB)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + [$core dx] / 10}] [$core yMax]]
  write_db $::env(BROKEN_DB)
  exit
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move a macro by a distance in um
proc move_macro {name dx dy} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [ord::microns_to_dbu $dx]}] [expr {$y + [ord::microns_to_dbu $dy]}]
  $inst setPlacementStatus FIRM
}

# Find the scan flop whose SI a net drives, directly or through its scan gate
proc scan_load {net} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      return [$pin getInst]
    }
  }
  foreach pin [$net getITerms] {
    if {[string match scan_gate_* [[$pin getInst] getName]]} {
      return [scan_load [[[$pin getInst] findITerm Y] getNet]]
    }
  }
  error "[$net getName] drives no scan input"
}

# Find the scan gate ahead of a flop
proc scan_gate {flop} {
  foreach pin [[[$flop findITerm SI] getNet] getITerms] {
    if {[$pin isOutputSignal] && [string match scan_gate_* [[$pin getInst] getName]]} {
      return [$pin getInst]
    }
  }
  error "[$flop getName] has no scan gate ahead of it"
}

# Find the second flop of a chain
proc second_flop {chain} {
  set first [scan_load [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
  return [scan_load [[$first findITerm QN] getNet]]
}

switch $case {
  pin_north {
    place_pin -pin_name scan_en -layer M5 -location [list 100 [ord::dbu_to_microns [$die yMax]]] \
      -pin_size {0.024 0.24} -force_to_die_boundary
  }
  signal_pin_on_m8 {
    place_pin -pin_name {m_axis_tvalid} -layer M8 -location [list [ord::dbu_to_microns [$die xMax]] 20] \
      -pin_size {0.24 0.08} -force_to_die_boundary
  }
  aspect {
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [ord::microns_to_dbu 2.0]}]]
  }
  macro_rotated {
    set inst [$block findInst u_phase/u_power_ram/u_macro]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
  macro_off_edge {
    move_macro u_symbol_delay/u_ram/u_macro 0 5
  }
  row_in_keepout {
    set inst [$block findInst u_symbol_delay/u_ram/u_macro]
    set box [$inst getBBox]
    set row [lindex [$block getRows] 0]
    odb::dbRow_create $block broken_row [$row getSite] [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}] \
      [[$block getCoreArea] yMin] R0 HORIZONTAL 20 [[$row getSite] getWidth]
  }
  chain_mixed {
    set core_flop [second_flop 0]
    set cfg_flop [second_flop 15]
    set core_net [[$core_flop findITerm SI] getNet]
    set cfg_net [[$cfg_flop findITerm SI] getNet]
    [$core_flop findITerm SI] disconnect
    [$cfg_flop findITerm SI] disconnect
    [$core_flop findITerm SI] connect $cfg_net
    [$cfg_flop findITerm SI] connect $core_net
  }
  chain_ungated {
    # Feed the second flop of chain 2 straight from the first, past its gate
    set flop [second_flop 2]
    set gate [scan_gate $flop]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect [[$gate findITerm A] getNet]
    puts "break: [$flop getName]/SI taken off [$gate getName]"
  }
  gate_off_enable {
    # Drive the enable of the second gate of chain 4 from the flop's own data
    set flop [second_flop 4]
    set gate [scan_gate $flop]
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect [[$flop findITerm D] getNet]
    puts "break: [$gate getName]/B moved from scan_en to the D net of [$flop getName]"
  }
  macro_overlap {
    set inst [$block findInst u_sample_delay/u_ram_odd/u_macro]
    set other [[$block findInst u_sample_delay/u_ram_even/u_macro] getBBox]
    lassign [$inst getLocation] x y
    move_macro u_sample_delay/u_ram_odd/u_macro [ord::dbu_to_microns [expr {[$other xMin] - $x}]] 0
    check_macros
  }
  supply_open {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    check_supplies 0
  }
  sdc_unmatched {
    read_corners
    set sdc $::env(BROKEN_DIR)/unmatched.sdc
    set file [open $sdc w]
    puts $file "source $::env(FUNC_SDC)\nset_load 4 \[get_ports m_axis_tready\]"
    close $file
    read_constraints $sdc
  }
  unconstrained {
    read_corners
    set sdc $::env(BROKEN_DIR)/unconstrained.sdc
    set file [open $::env(FUNC_SDC)]
    set text [read $file]
    close $file
    set file [open $sdc w]
    puts $file [regsub -all -line {^set_output_delay .*m_axis_.*$} $text {}]
    close $file
    read_constraints $sdc
    check_endpoints 1
  }
  default {
    error "no case $case"
  }
}
write_db $::env(BROKEN_DB)
