# Stage setup

# Kit and design settings from synthesis
source $::env(SYNTH_VARS)
source $::env(PLATFORM_TCL)
source flow/settings.tcl

# Read the slow and fast corners
proc read_corners {} {
  define_corners ss ff
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner ff $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Set wire parasitics
proc set_parasitics {} {
  source $::env(SET_RC_TCL)

  # The platform gives M8 and M9 no resistance, which stops any drop analysis on the mesh
  # (PSM-0021). Take the values of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Read constraints
# Any STA warning while reading means a constraint that matched nothing, so it stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*STA-[0-9]+.*$} $messages]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] constraint warnings\n[join $warnings \n]"
  }
  puts "constraints: $sdc read clean"
}

# Check endpoints
# Until the chains are stitched, every SI pin is open and shows as an unconstrained endpoint; those
# alone are let through before the stitch.
proc check_endpoints {stitched} {
  utl::redirectStringBegin
  check_setup -verbose
  set messages [utl::redirectStringEnd]
  set faults {}
  set open_inputs 0
  foreach line [split $messages \n] {
    if {[string trim $line] eq ""} continue
    if {!$stitched && [string match "*unconstrained endpoints*" $line]} continue
    if {!$stitched && [string match {*/SI} $line]} {
      incr open_inputs
      continue
    }
    lappend faults $line
  }
  if {[llength $faults]} {
    error "check_setup is not clean:\n[join [lrange $faults 0 40] \n]"
  }
  if {$open_inputs} {
    puts "endpoints: every endpoint constrained but $open_inputs scan inputs left for the stitch"
  } else {
    puts "endpoints: every endpoint constrained"
  }
}

# Check supplies
# Before legalization the cells sit off their rails, so the grid check leaves out cells that are not fixed.
proc check_supplies {legal} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a [string tolower $type] net"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    utl::teeStringBegin
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING|ERROR} $messages]} {
      error "power grid of $net is not connected:\n$messages"
    }
  }
  puts "supplies: every supply pin on the grid"
}

# Check register file placement
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set faults {}
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is in [$inst getOrient], not R0 or MY"
    }
    if {[$core yMax] - [$box yMax] >= $row_height && [$box yMin] - [$core yMin] >= $row_height} {
      lappend faults "$name is against neither the north nor the south core edge"
    }
    foreach {other low high} $spans {
      if {[$box xMin] < $high && [$box xMax] > $low} {
        lappend faults "$name shares an x range with $other"
      }
    }
    lappend spans $name [$box xMin] [$box xMax]
  }
  if {[llength $faults]} {
    error "illegal register file placement:\n[join $faults \n]"
  }
  puts "macros: [expr {[llength $spans] / 3}] register files legal"
}
