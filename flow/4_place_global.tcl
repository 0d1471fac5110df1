# Global placement, scan stitching, register placement by script and design repair
source flow/settings.tcl
read_db $build_dir/3_pdn.odb
read_timing_views
read_constraints func
set_wire_estimates
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_flop {inst} {
  return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]
}

proc move_to {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Global placement
# Synthesis buffers are dropped first, so that timing-driven placement and repair buffer from positions.
remove_buffers
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_reweight_overflow \
  -density $place_density -pad_left 1 -pad_right 1

# Scan chains
# Flops of each domain are ordered in a serpentine over rows of the die and cut into that domain's
# chains, so that each chain covers one area. Falling-edge flops lead their chain.
proc serpentine {flops bands} {
  global die_height dbu
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {min($bands - 1, int($y * $bands / ($die_height * $dbu)))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set scan_enable [[$block findBTerm scan_en] getNet]
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  [$inst findITerm SCE] connect $scan_enable
  dict lappend domain_flops [clock_port $inst] $inst
}
set file [open $report_dir/4_place_global_chains.txt w]
puts $file [format "%-6s %-8s %6s %-40s %-40s" chain clock flops first last]
dict for {clock chains} $scan_domain_chains {
  if {![dict exists $domain_flops $clock]} { error "no scan flops on $clock" }
  set falling {}
  set rising {}
  foreach flop [dict get $domain_flops $clock] {
    if {[regexp {^sky130_fd_sc_hd__sdf[a-z]*n_} [[$flop getMaster] getName]]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set ordered [concat $falling [serpentine $rising [expr {4 * [llength $chains]}]]]
  set count [llength $chains]
  set total [llength $ordered]
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set members [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      connect_pin $flop SCD $previous
      set previous [output_net $flop]
    }

    # The chain leaves through a buffer at its port. Synthesis tied the port low through one, which
    # the buffer removal before placement takes out again.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$port getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
      set net [$port getNet]
      if {$driver ne "NULL"} {
        $port disconnect
        set net [odb::dbNet_create $block "scan_out_$chain"]
        $port connect $net
      }
      [$buffer findITerm X] connect $net
      set driver [$buffer findITerm X]
      lassign [$port getFirstPinLocation] found pin_x pin_y
      set core [$block getCoreArea]
      move_to $buffer [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 10 * $dbu)}] \
        [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 10 * $dbu)}]
    }
    connect_pin [$driver getInst] A $previous
    puts $file [format "%-6s %-8s %6d %-40s %-40s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $file

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $tie_cell 0]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set loaded 1 }
  }
  if {!$loaded} { odb::dbInst_destroy $inst }
}

# Registers placed from the data flow
# The placer's own repair may already have put buffers between a register and its pin. They are
# gathered with the register, and the final repair buffers the rest of the path again.
proc drivers_up {net} {
  set found {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend found $inst
    if {![is_buffer $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

proc flops_down {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {$depth < 32 && [is_buffer $inst]} {
      lappend found $inst {*}[flops_down [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# DAC bus registers
# The input register sits at its dac_in pin and the output register at its dac_out pin, so that
# the one dac_clk cycle between them is spent crossing the centre band.
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  if {![regexp {^dac_(in|out)\[} [$port getName] -> side]} continue
  lassign [$port getFirstPinLocation] found pin_x pin_y
  if {$side eq "in"} {
    set cells [flops_down [$port getNet]]
    set x [expr {[$core xMin] + 20 * $dbu}]
  } else {
    set cells [drivers_up [$port getNet]]
    set x [expr {[$core xMax] - 40 * $dbu}]
  }
  foreach inst $cells {
    move_to $inst $x $pin_y
  }
}

# SRAM pin registers
# Every signal pin of a macro but its clocks has a register of its own with no logic between. Each
# register, with any buffer that the placer's repair put on its path, is moved just outside the macro
# edge that holds its pin and level with it, so that the wire between them stays short.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ne "SIGNAL" || [string match clk* $pin] || [$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set cells [flops_down [$iterm getNet]]
    } else {
      set cells [drivers_up [$iterm getNet]]
      if {![llength $cells] || ![is_flop [lindex $cells end]]} continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set gaps [list [expr {$pin_x - [$box xMin]}] west [expr {[$box xMax] - $pin_x}] east \
      [expr {$pin_y - [$box yMin]}] south [expr {[$box yMax] - $pin_y}] north]
    set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    set clear [expr {($macro_halo + 2) * $dbu}]
    switch $edge {
      west  { set x [expr {[$box xMin] - $clear - 20 * $dbu}]; set y $pin_y }
      east  { set x [expr {[$box xMax] + $clear}]; set y $pin_y }
      south { set x $pin_x; set y [expr {[$box yMin] - $clear - 3 * $dbu}] }
      north { set x $pin_x; set y [expr {[$box yMax] + $clear}] }
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 20 * $dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 3 * $dbu)}]
    foreach inst $cells {
      move_to $inst $x $y
    }
  }
}

# Tie cells
# Synthesis leaves one tie cell for each value, whose nets cross the die. Each load gets its own.
foreach port {HI LO} {
  repair_tie_fanout -separation 2 [lindex $tie_cell 0]/$port
}

# High-fanout and test nets
# repair_design estimates a net again each time one of its loads is resized, which on scan_en and the
# other nets of hundreds of pins took hours. Each such net is buffered alone first. test_mode is
# constant in the functional constraints, and repair_design leaves it as it is.
estimate_parasitics -placement
foreach net [$block getNets] {
  set test_net [expr {[$net getName] in {scan_en test_mode}}]
  if {[$net getSigType] ne "SIGNAL" || ([llength [$net getITerms]] < $high_fanout && !$test_net)} continue
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} { set clocked 1 }
  }
  if {$clocked} continue
  puts "place_global: buffering [$net getName], [llength [$net getITerms]] pins"
  rsz::repair_net_cmd [get_nets [$net getName]] 0 20 20
}

# Design repair
repair_design -slew_margin 20 -cap_margin 20
global_connect

# Reports
estimate_parasitics -placement
report_design_area
report_timing_summary 4_place_global

write_db $build_dir/4_place_global.odb
