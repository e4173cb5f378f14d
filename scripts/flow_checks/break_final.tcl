# Broken final databases
source flow/scripts/common.tcl
set case $::env(CASE)
puts "break: $case on $::env(FINAL_DB)"
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

switch $case {
  slvt {
    # Swap logic cells to their SLVT twins until the share is 5 points over the limit
    # The scan enable tree is dont_touch, and the database refuses a new master for it.
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      lappend cells $inst
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    set goal [expr {int(($slvt_share_max + 0.05) * [llength $cells])}]
    set swapped 0
    foreach inst $cells {
      if {$slvt >= $goal} break
      if {[$inst isDoNotTouch]} continue
      if {![regexp {^(.*_ASAP7_75t)_(L|R)$} [[$inst getMaster] getName] -> stem]} continue
      set twin [[ord::get_db] findMaster ${stem}_SL]
      if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
      incr swapped
      incr slvt
    }
    if {$slvt < $goal} {
      error "only $slvt of the $goal SLVT cells wanted"
    }
    puts [format "break: %d cells swapped to SLVT, %d of %d logic cells (%.1f%%)" \
      $swapped $slvt [llength $cells] [expr {100.0 * $slvt / [llength $cells]}]]
  }
  crossing {
    # Delay cfg_clk at its root
    # Each buffer goes between the port and the tree, beside the pin, as the clock tree stage
    # places its own root buffers.
    read_corners
    set port [$block findBTerm cfg_clk]
    set root_net [$port getNet]
    set pin_y [ord::dbu_to_microns [[$port getBBox] yMin]]
    set x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + 1.0}]
    for {set index 0} {$index < 5} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root_net getName] -location [list $x $pin_y] \
        -buffer_name broken_cfg_clk_delay_$index
    }
    puts "break: 5 BUFx4_ASAP7_75t_L added at the root of cfg_clk"
  }
  port_skew {
    # Delay the clock of the m_axis_tvalid register
    read_corners
    set startpoints [get_fanin -to [get_ports m_axis_tvalid] -startpoints_only -flat]
    if {[llength $startpoints] != 1} {
      error "m_axis_tvalid has [llength $startpoints] startpoints, not one register"
    }
    set register [$block findInst [get_full_name [get_cells -of_objects [lindex $startpoints 0]]]]
    lassign [$register getLocation] x y
    for {set index 0} {$index < 5} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$register getName]/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name broken_skew_delay_$index
    }
    puts "break: 5 BUFx4_ASAP7_75t_L added ahead of [$register getName]/CLK"
  }
  clock_slew {
    # Find the core_clk tree buffer with the widest output net
    # A leaf of 10 register pins still met the 90 ps limit with BUFx2 on run R10's layout, and a
    # cfg_clk leaf of 18 pins did too, so the break takes the net that spans the most die.
    set leaf ""
    set most -1
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || ![string match *core_clk* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set xs {}
      set ys {}
      foreach iterm [[$output getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > $most} {
        set leaf $inst
        set most $span
      }
    }
    if {$leaf eq ""} {
      error "no core_clk tree buffer found"
    }
    set most [format "%.1f um of span," [ord::dbu_to_microns $most]]

    # Swap it to BUFx2 of the same threshold voltage
    set strong [[$leaf getMaster] getName]
    regexp {_ASAP7_75t_[A-Z]+$} $strong flavor
    set weak [[ord::get_db] findMaster BUFx2$flavor]
    if {$weak eq "NULL" || ![$leaf swapMaster $weak]} {
      error "[$leaf getName] could not be swapped to BUFx2$flavor"
    }
    puts "break: [$leaf getName] downsized from $strong to [$weak getName], $most [llength [[[$leaf findITerm Y] getNet] getITerms]] pins on its net"
    puts "break: target [$leaf getName]"
  }
  slices {
    # Move one sliced register by a site width, keeping it fixed
    set moved ""
    foreach inst [$block getInsts] {
      if {[odb::dbStringProperty_find $inst slice_site] ne "NULL"} {
        set moved $inst
        break
      }
    }
    if {$moved eq ""} {
      error "no register has a slice site"
    }
    set width [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$x + $width}] $y
    $moved setPlacementStatus FIRM
    puts "break: [$moved getName] moved from ($x, $y) to ([expr {$x + $width}], $y)"
  }
  tree_buffer {
    # Put a buffer with a resizer's name on the core_clk trunk
    read_corners
    set root [$block findInst core_clk_root]
    if {$root eq "NULL"} {
      error "no core_clk_root"
    }
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[[$root findITerm Y] getNet] getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name wire_broken
    puts "break: a resizer-named BUFx12_ASAP7_75t_L added after core_clk_root"
  }
  scan_enable {
    # Hang one scan flop's SE pin straight on the scan_en port
    set port_net [[$block findBTerm scan_en] getNet]
    set moved ""
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set se [$inst findITerm SE]
      if {[$se getNet] eq "NULL" || [$se getNet] eq $port_net} continue
      set moved $inst
      break
    }
    if {$moved eq ""} {
      error "no scan flop behind the scan enable tree"
    }
    set net [$se getNet]
    $net setDoNotTouch 0
    $port_net setDoNotTouch 0
    $se disconnect
    $se connect $port_net
    puts "break: [$moved getName]/SE moved from [$net getName] to the scan_en port net"
  }
  default {
    error "no case $case"
  }
}
write_db $::env(BROKEN_DB)
