# Port register skew on the routed lane
source flow/scripts/common.tcl

# Extract the routed layout in a session of its own
# extract_parasitics rewrites the wires that it reads (see the routed ECO stage), so this session
# reads only the SPEF, which the script writes when it runs itself with SKEW_EXTRACT set.
set spef [file rootname $::env(DB_OUT)]_before.spef
if {![info exists ::env(SKEW_EXTRACT)]} {
  exec env SKEW_EXTRACT=$spef openroad -no_init -no_splash -exit -threads [thread_count] [info script] \
    >@ stdout 2>@ stderr
  puts "extraction: $spef written"
}
read_db $::env(DB_IN)
define_process_corner -ext_model_index 0 X
if {[info exists ::env(SKEW_EXTRACT)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SKEW_EXTRACT)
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

# Limits
# Sign-off holds each port register's clock within 5% of the period (45.45 ps) of the mean
# arrival at SS. In run V4 five chain ends, counters behind u_control's counter gate and a unit
# gate, came 50.3 ps late. The late arrival read here carries the 5% derate, so 40 ps of it leaves
# a few picoseconds to the limit. A clock buffer of the same size in SLVT has the same layout and
# pins, so a swap needs no routing.
set skew_target 40.0
set hold_margin 6

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Find the port registers of core_clk
# Each port is followed through buffers to the register that it feeds or that drives it.
proc port_registers {} {
  set found {}
  foreach port [get_ports {s_axis_* m_axis_* scan_in* scan_out* core_rst_n}] {
    set name [get_full_name $port]
    if {$name in {scan_in[15] scan_out[15]}} continue
    set nets [list [[$::block findBTerm $name] getNet]]
    set seen 0
    while {[llength $nets] && $seen < 20} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      incr seen
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
          dict set found [$inst getName] 1
        } elseif {[string match BUF* [$master getName]]} {
          set other [expr {[$iterm isInputSignal] ? [$inst findITerm Y] : [$inst findITerm A]}]
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Read the mean arrival and the port registers over the target
proc skew_state {label} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
  }
  set ::mean [expr {$total / $count}]
  set ::late {}
  set worst {0 none}
  foreach name $::port_registers {
    set skew [expr {[clock_arrival [get_pins $name/CLK]] - $::mean}]
    if {abs($skew) > abs([lindex $worst 0])} {
      set worst [list $skew $name]
    }
    if {$skew > $::skew_target} {
      lappend ::late $name
    }
  }
  puts [format "skew: %s, mean core_clk arrival %.1f ps over %d registers, worst port register %+.1f ps at %s, %d over %.0f ps" \
    $label $::mean $count {*}$worst [llength $::late] $::skew_target]
  foreach corner {ss ff} {
    puts [format "skew: %s, func %s setup worst %.1f ps, hold worst %.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
  }
}
set port_registers [port_registers]
puts "skew: [llength $port_registers] core_clk port registers"
skew_state before

# Swap clock buffers to SLVT from each late register up
# Each round swaps, for every late register, the nearest buffer on its clock path that is not
# SLVT yet. A round that takes hold under its margin or setup under zero is undone and ends the
# stage.
set swapped {}
for {set round 1} {$round <= 4 && [llength $late]} {incr round} {
  set round_swaps {}
  foreach name $late {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF\S*)_ASAP7_75t_(L|R)$} $master -> base]} {
        if {![dict exists $round_swaps [$driver getName]]} {
          dict set round_swaps [$driver getName] [list $master ${base}_ASAP7_75t_SL]
        }
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  if {![dict size $round_swaps]} break
  dict for {name masters} $round_swaps {
    replace_cell [get_cells $name] [lindex $masters 1]
  }
  set hold [expr {min([sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]
  set setup [sta::worst_slack -scene ss -max]
  if {$hold < $hold_margin || $setup < 0} {
    dict for {name masters} $round_swaps {
      replace_cell [get_cells $name] [lindex $masters 0]
    }
    puts [format "skew: round %d undone, hold %.1f ps, setup %.1f ps" $round $hold $setup]
    break
  }
  dict for {name masters} $round_swaps {
    puts "skew: $name [lindex $masters 0] to [lindex $masters 1]"
    lappend swapped $name
  }
  skew_state "round $round"
}
puts "skew: [llength $swapped] clock buffers swapped in all"
skew_state after

write_db $::env(DB_OUT)
