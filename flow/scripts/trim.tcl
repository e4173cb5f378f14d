# Crossing offset trim on the routed lane
source flow/scripts/common.tcl

# Offset target at every corner, in ps
# TRIM_TARGET overrides it only to see the stage fail.
set target [expr {[info exists ::env(TRIM_TARGET)] ? $::env(TRIM_TARGET) : 5.0}]

# Delay buffer flavours
# BUFx4 comes in LVT, RVT and SLVT on one footprint, so a swap needs no new placement or wire.
set flavours {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL}

set base [file rootname $::env(DB_OUT)]
set spef ${base}_trim.spef
set session [expr {[info exists ::env(TRIM_SESSION)] ? $::env(TRIM_SESSION) : "drive"}]

# Run one session of this script
proc session {args} {
  exec env {*}$args openroad -no_init -no_splash -exit -threads [thread_count] [info script] >@ stdout 2>@ stderr
}

# Read a table that a measuring session wrote
proc read_table {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  return $lines
}

switch $session {
  drive {
    # Extract the routed lane in a session of its own, since extraction rewrites wires
    session TRIM_SESSION=extract
    puts "trim: $spef written"

    # Measure the offset and each delay buffer's flavour steps at each corner
    set offsets {}
    set steps {}
    set masters {}
    foreach corner {ss tt ff} {
      set table ${base}_trim_$corner.txt
      session TRIM_SESSION=measure TRIM_DB=$::env(DB_IN) TRIM_CORNER=$corner TRIM_TABLE=$table TRIM_STEPS=1
      foreach line [read_table $table] {
        switch [lindex $line 0] {
          offset {dict set offsets $corner [lindex $line 1]}
          master {dict set masters [lindex $line 1] [lindex $line 2]}
          step {dict set steps $corner [lindex $line 1] [lindex $line 2] [lindex $line 3]}
          slack {}
          default {error "$table: line not read: $line"}
        }
      }
      if {![dict exists $offsets $corner]} {
        error "$table gives no offset"
      }
    }
    if {![dict size $masters]} {
      error "no cfg_clk delay buffers found"
    }

    # Choose flavours
    # Steps are taken as additive. One buffer at a time takes the flavour that lowers the worst
    # corner most, until no change helps. The measurement afterwards checks the result.
    proc worst {choice} {
      set worst 0.0
      foreach corner {ss tt ff} {
        set offset [dict get $::offsets $corner]
        dict for {name master} $choice {
          set offset [expr {$offset + [dict get $::steps $corner $name $master]}]
        }
        set worst [expr {max($worst, abs($offset))}]
      }
      return $worst
    }
    set choice $masters
    set best [worst $choice]
    puts [format "trim: offset %+.1f / %+.1f / %+.1f ps at SS / TT / FF before the trim" \
      [dict get $offsets ss] [dict get $offsets tt] [dict get $offsets ff]]
    while {1} {
      set improved 0
      dict for {name current} $choice {
        foreach master $flavours {
          set trial [dict replace $choice $name $master]
          set value [worst $trial]
          if {$value < $best - 0.05} {
            set best $value
            set choice $trial
            set improved 1
          }
        }
      }
      if {!$improved} break
    }
    set swaps {}
    dict for {name master} $choice {
      if {$master ne [dict get $masters $name]} {
        lappend swaps $name $master
        puts "trim: $name from [dict get $masters $name] to $master"
      }
    }
    puts [format "trim: %d of %d delay buffers change flavour, worst offset expected %.1f ps" \
      [expr {[llength $swaps] / 2}] [dict size $masters] $best]

    # Apply and measure again at each corner
    session TRIM_SESSION=apply TRIM_SWAPS=$swaps
    set failed {}
    foreach corner {ss tt ff} {
      set table ${base}_trimmed_$corner.txt
      session TRIM_SESSION=measure TRIM_DB=$::env(DB_OUT) TRIM_CORNER=$corner TRIM_TABLE=$table TRIM_STEPS=0
      set offset ""
      set slack ""
      foreach line [read_table $table] {
        switch [lindex $line 0] {
          offset {set offset [lindex $line 1]}
          slack {set slack [lrange $line 1 2]}
        }
      }
      if {$offset eq "" || $slack eq ""} {
        error "$table gives no offset or no slack"
      }
      puts [format "trim: %s offset %+.1f ps before, %+.1f ps after" $corner [dict get $offsets $corner] $offset]
      if {abs($offset) > $target} {
        lappend failed [format "%s offset %+.1f ps" $corner $offset]
      }

      # Keep the trim only if timing still holds
      # cfg_clk arrives earlier after the trim, which takes setup slack from paths into cfg_clk
      # registers and hold slack from paths out of them.
      # Hold must keep the routed ECO's margin of 6 ps, which the receiver's flat timing needs.
      lassign $slack setup hold
      if {$setup < 0 || $hold < 6.0} {
        lappend failed [format "%s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
      }
    }

    # Go on untrimmed where the offsets already meet the clock report's limit
    # No repair follows this stage, so a trim that breaks timing is dropped rather than mended.
    if {[llength $failed]} {
      set untrimmed [dict values $offsets]
      if {[::tcl::mathfunc::max {*}[lmap value $untrimmed {expr {abs($value)}}]] <= 15.0} {
        # Date the copy now, or make takes it as older than its stamp and runs the stage again.
        file copy -force $::env(DB_IN) $::env(DB_OUT)
        file mtime $::env(DB_OUT) [clock seconds]
        puts [format "trim: not kept (%s), and the untrimmed offsets %+.1f / %+.1f / %+.1f ps lie within 15 ps, so the lane goes on untrimmed" \
          [join $failed {, }] [dict get $offsets ss] [dict get $offsets tt] [dict get $offsets ff]]
        exit
      }
      error "trim not kept: [join $failed {, }]"
    }
    exit
  }

  extract {
    read_db $::env(DB_IN)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
  }

  apply {
    read_db $::env(DB_IN)
    set block [ord::get_db_block]
    foreach {name master_name} $::env(TRIM_SWAPS) {
      set inst [$block findInst $name]
      set master [[ord::get_db] findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "cannot swap $name to $master_name"
      }
      if {![$inst swapMaster $master]} {
        error "$name refused $master_name"
      }
    }
    write_db $::env(DB_OUT)
    exit
  }

  measure {}
  default {
    error "unknown trim session $session"
  }
}

# Measure at one corner
read_db $::env(TRIM_DB)
set corner $::env(TRIM_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_spef $spef
set block [ord::get_db_block]

# Find a register's clock pin
proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[string match */CLK [get_full_name $pin]]} {
      return $pin
    }
  }
  error "[get_full_name $inst] has no CLK pin"
}

# Mean arrival at a pin, midway between early and late
proc mean_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2}]
}
proc root_arrival {clock} {
  set iterm [lindex [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] 0]
  return [mean_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# Find the crossing registers
# These are the cfg_clk registers and the core_clk registers that launch into them or capture
# from them, as the clock report takes them.
set core_registers {}
foreach inst [all_registers -clock core_clk -cells] {
  dict set core_registers [get_full_name $inst] 1
}
set cfg_pins {}
set cfg_inputs {}
set cfg_outputs {}
foreach inst [all_registers -clock cfg_clk -cells] {
  lappend cfg_pins [clock_pin $inst]
  foreach pin [get_pins -of_objects $inst] {
    if {[string match */D [get_full_name $pin]]} {
      lappend cfg_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend cfg_outputs $pin
    }
  }
}
set core_pins {}
foreach pin [concat [get_fanin -to $cfg_inputs -startpoints_only -flat] [get_fanout -from $cfg_outputs -endpoints_only -flat]] {
  if {[get_property $pin is_port]} continue
  set inst [get_cells -of_objects $pin]
  if {[dict exists $core_registers [get_full_name $inst]]} {
    dict set core_pins [get_full_name $inst] [clock_pin $inst]
  }
}
if {![llength $cfg_pins] || ![dict size $core_pins]} {
  error "no crossing registers found"
}

# Offset of the cfg_clk tree against the core_clk tree
proc offset {} {
  set sum 0.0
  foreach pin [dict values $::core_pins] {
    set sum [expr {$sum + [mean_arrival $pin]}]
  }
  set core [expr {$sum / [dict size $::core_pins] - [root_arrival core_clk]}]
  set sum 0.0
  foreach pin $::cfg_pins {
    set sum [expr {$sum + [mean_arrival $pin]}]
  }
  set cfg [expr {$sum / [llength $::cfg_pins] - [root_arrival cfg_clk]}]
  return [expr {$cfg - $core}]
}
set table [open $::env(TRIM_TABLE) w]
set start [offset]
puts $table [format "offset %.2f" $start]
puts $table [format "slack %.2f %.2f" [sta::worst_slack -max] [sta::worst_slack -min]]
puts [format "trim: %s offset %+.1f ps, %d cfg_clk and %d core_clk crossing registers, setup worst %.1f ps, hold worst %.1f ps" \
  $corner $start [llength $cfg_pins] [dict size $core_pins] [sta::worst_slack -max] [sta::worst_slack -min]]

# Step each delay buffer through the flavours
if {$::env(TRIM_STEPS)} {
  foreach inst [$block getInsts] {
    if {![string match cfg_clk_delay_* [$inst getName]]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $flavours $master] < 0} {
      error "$name is a $master, not one of the trim flavours"
    }
    puts $table "master $name $master"
    set cell [get_cells $name]
    foreach flavour $flavours {
      replace_cell $cell [lindex [get_lib_cells */$flavour] 0]
      puts $table [format "step %s %s %.2f" $name $flavour [expr {[offset] - $start}]]
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
}
close $table
