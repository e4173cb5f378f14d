# Broken inputs for the ECO's functional stage
read_db $::env(DB_IN)
set block [ord::get_db_block]
set case $::env(CASE)
set work $::env(BROKEN_DIR)

# Copy a text input, changed by a list of regsub patterns
proc copy_text {source target patterns} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  foreach {pattern replacement} $patterns {
    if {![regsub -line -- $pattern $text $replacement text]} {
      error "pattern $pattern matches nothing in $source"
    }
  }
  set handle [open $target w]
  puts -nonewline $handle $text
  close $handle
}

# Walk a chain from its scan_in port
# A scan output can also feed data path buffers, so every buffer on the way is followed until an
# SI pin is found.
proc next_flop {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}
proc walk_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[set inst [next_flop $net]] ne ""} {
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# Start from the release's inputs
set db_out $::env(DB_IN)
set patch $::env(ECO_PATCH)
set chains $::env(CHAINS_IN)

switch $case {
  kept_moved {
    # Put one tap cell off the site grid and leave it movable, so legalization moves it
    # A tap cell has no signal pin, so the router does not stop on it first.
    set target ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set target $inst
        break
      }
    }
    lassign [$target getLocation] x y
    $target setPlacementStatus SUGGESTED
    $target setLocation [expr {$x + 7}] $y
    puts "break: target [$target getName]"
    set db_out $work/$case.odb
    write_db $db_out
  }
  gate_unplaced {
    # Add two new gates that drive only each other
    set patch $work/$case.tcl
    copy_text $::env(ECO_PATCH) $patch [list {^set patch_cells \{$} "set patch_cells \{
  {{u_control/broken_0} INVx1_ASAP7_75t_R {Y {net broken_net_0} A {net broken_net_1}}}
  {{u_control/broken_1} INVx1_ASAP7_75t_R {Y {net broken_net_1} A {net broken_net_0}}}"]
    puts "break: target u_control/broken_0"
  }
  flop_unchained {
    # Leave the cfg_clk chain out of the chain report
    set chains $work/$case.rpt
    copy_text $::env(CHAINS_IN) $chains {{^15 +cfg_clk .*\n} {}}
    puts "break: target chain 15"
  }
  pattern_unmatched {
    # Name a kept cell that the database does not hold
    set patch $work/$case.tcl
    copy_text $::env(ECO_PATCH) $patch {{\{pin \{u_control/cfg_reset_q\$_DFF_P_\} QN\}} {{pin {u_control/no_such_register} QN}}}
    puts "break: target u_control/no_such_register"
  }
  chain_unbalanced {
    # Take 20 flops out of chain 0, so that ten new flops cannot even it out
    set flops [walk_chain 0]
    set first [lindex $flops 100]
    set after [lindex $flops 120]
    set net [[$first findITerm SI] getNet]
    [$first findITerm SI] disconnect
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $net
    set length [llength [walk_chain 0]]
    puts "break: chain 0 holds $length of [llength $flops] flops"
    puts "break: target chain 0"
    set chains $work/$case.rpt
    copy_text $::env(CHAINS_IN) $chains [list {^(0 +core_clk +)[0-9]+} "\\1$length"]
    set db_out $work/$case.odb
    write_db $db_out
  }
  default {
    error "unknown case $case"
  }
}

# Hand the inputs to the shell
set handle [open $work/$case.inputs w]
puts $handle "$db_out $patch $chains"
close $handle
