# Floorplan and scan check of the placed atsugi_pc, against the flow's settings
source flow/settings.tcl
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/4_place_global.odb"}]
read_db $database
if {[info exists ::env(FLOORPLAN_CASE)]} {
  puts "case: $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set failures 0

# Misses listed in signoff/pending as check_floorplan.ITEM are reported as open and do not
# fail the run. A listed item that passes fails, so that a stale row is seen.
set pending [dict create]
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^check_floorplan\.(\S+)\s+(.*)$} $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $file
}

set open_items 0

proc judge {item ok detail} {
  global failures pending
  if {[dict exists $pending $item]} {
    if {$ok} {
      puts [format "%-4s %-22s %s" FAIL $item "$detail, but signoff/pending still lists it"]
      incr failures
    } else {
      puts [format "%-4s %-22s %s" OPEN $item "$detail (pending: [dict get $pending $item])"]
      incr ::open_items
    }
    return
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Tolerances
set utilization_tolerance 3.0
set aspect_tolerance 0.01
set pin_register_reach 100.0
set dac_register_reach 60.0

# Outline
set aspect [expr {$die_width / $die_height}]
judge outline [expr {abs($aspect - $die_aspect) <= $aspect_tolerance * $die_aspect && $die_width > $die_height}] \
  [format "die %.1f x %.1f um, aspect %.3f, long side west to east" $die_width $die_height $aspect]

# Utilization
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
judge utilization [expr {abs($utilization - 100.0 * $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2), target %.0f%% +- %.0f" \
    $utilization $cell_area $tap_area $macro_area $core_area [expr {100.0 * $target_utilization}] $utilization_tolerance]
puts [format "     placed cells %d (taps apart)" [llength $cells]]

# Macros by row
proc macro_named {name} {
  global macros
  set found [lsearch -all -inline -regexp [lmap inst $macros {list [$inst getName] $inst}] "(^|\\.)[string map {. \\.} $name]\\."]
  return [expr {[llength $found] == 1 ? [lindex $found 0 1] : "NULL"}]
}

set expected [llength [concat $north_row $south_row $center_macros]]
judge macro_count [expr {[llength $macros] == $expected}] "[llength $macros] macros, $expected planned"
foreach row {north south center} names [list $north_row $south_row $center_macros] orientation {MX R0 R0} {
  set tops {}
  set previous ""
  foreach name $names {
    set inst [macro_named $name]
    if {$inst eq "NULL"} {
      judge macro:$name 0 "no single instance matches"
      continue
    }
    set box [$inst getBBox]
    set top [um [$box yMax]]
    set steps [expr {($top - $sram_top_offset) / $sram_top_pitch}]
    set problems {}
    if {[$inst getOrient] ne $orientation} { lappend problems "orientation [$inst getOrient], not $orientation" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend problems "status [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend problems "off the manufacturing grid" }
    if {abs($steps - round($steps)) > 0.001} { lappend problems [format "top edge %.3f um off the 6.9 um steps" $top] }
    if {$row eq "north" && ($die_height - $top < $macro_edge_clearance || $die_height - $top > $macro_edge_clearance + $sram_top_pitch)} {
      lappend problems [format "%.1f um from the north edge" [expr {$die_height - $top}]]
    }
    if {$row eq "south" && ([um [$box yMin]] < $macro_edge_clearance || [um [$box yMin]] > $macro_edge_clearance + $sram_top_pitch)} {
      lappend problems [format "%.1f um from the south edge" [um [$box yMin]]]
    }
    if {$previous ne ""} {
      set gap [expr {[um [$box xMin]] - [um [[$previous getBBox] xMax]]}]
      set wanted [expr {$row eq "center" ? $delay_line_gap : [lsearch $names $name] == 2 ? $macro_center_gap : $macro_spacing}]
      if {abs($gap - $wanted) > 1.0} { lappend problems [format "%.1f um from its west neighbour, not %.0f" $gap $wanted] }
    }
    lappend tops $top
    set previous $inst
    judge macro:$name [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? [join $problems ", "] : [format "%s row, %s at (%.2f, %.2f)" $row $orientation [um [$box xMin]] [um [$box yMin]]]}]
  }
  judge row:$row [expr {[llength [lsort -unique -real $tops]] <= 1}] "top edges [lsort -unique -real $tops]"
}

# Overlaps and keep-outs
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
judge macro_overlap [expr {[llength $overlaps] == 0}] [expr {[llength $overlaps] ? [join $overlaps "; "] : "none"}]

# Rows stop a halo short of each macro, which keeps cells out of it at legalization.
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$r xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$r xMax] && [$r yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$r yMax]} {
      incr intruders
    }
  }
}
judge macro_halo [expr {$intruders == 0}] "$intruders rows within $macro_halo um of a macro"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
judge channel_blockages [expr {$soft == 5}] "$soft soft blockages over the channels, 5 planned (four in the rows, one between the delay lines)"

# Pins by side and layer
proc side_of {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}
set planned_sides {
  {^(rx_|dac_in|dac_clk$)} west
  {^(dac_out|vid_|vclk$)} east
  {^(paddr|psel$|penable$|pwrite$|pwdata|pclk$|prdata|pready$|pslverr$)} north
  {^(smp_clk$|smp_rst_n$|presetn$|vclk_rst_n$|dac_rst_n$|stop_|scan_|test_mode$)} south
}
set misplaced {}
set wrong_layer {}
set signal_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} { lappend wrong_layer "$name on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  incr signal_count
  set wanted none
  foreach {pattern side} $planned_sides {
    if {[regexp $pattern $name]} { set wanted $side; break }
  }
  set side [side_of $bterm]
  if {$side ne $wanted} { lappend misplaced "$name on $side, planned $wanted" }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni {met2 met3}} { lappend wrong_layer "$name on [[$box getTechLayer] getName]" }
    }
  }
}
judge pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their side, first: [lindex $misplaced 0]" : "$signal_count signal pins on their planned sides"}]
judge pin_layers [expr {[llength $wrong_layer] == 0}] \
  [expr {[llength $wrong_layer] ? "first: [lindex $wrong_layer 0]" : "signal pins on met2 and met3, supply pins on met5"}]

# Routing layers
set signal_top [lindex $signal_layers end]
set clock_top [lindex $clock_layers end]
# Short patches under via stacks are left out, so that only straps and rails count.
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > 10 * $dbu} { lappend grid_layers [[$box getTechLayer] getName] }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
judge routing_layers [expr {$signal_top eq "met4" && $clock_top eq "met4" && [lindex $signal_layers 0] eq "met1" && $grid_layers eq {met1 met4 met5}}] \
  "signals [join $signal_layers -], clocks [join $clock_layers -], grid on $grid_layers"

# Supply pins
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {[$iterm getSigType] eq "POWER" ? "VPWR" : "VGND"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} { lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
judge supply_pins [expr {[llength $open_supplies] == 0}] \
  [expr {[llength $open_supplies] ? "[llength $open_supplies] open, first: [lindex $open_supplies 0]" : "every supply pin on VPWR or VGND"}]

# Scan chains
proc is_flop {inst} {
  return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]
}
proc next_scan_flop {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {$depth < 32 && [is_buffer $inst]} {
      lappend found {*}[next_scan_flop [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}
proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$depth < 32 && [$iterm isInputSignal] && [is_buffer $inst] && [reaches_port [[$inst findITerm X] getNet] $port [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

set chained {}
set chain_count [dict create]
set chain_problems {}
dict for {clock chains} $scan_domain_chains {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set domains {}
    while {1} {
      set next [next_scan_flop $net]
      if {[llength $next] == 0} break
      if {[llength $next] > 1} { lappend chain_problems "chain $chain forks"; break }
      set flop [lindex $next 0]
      if {[dict exists $chained [$flop getName]]} { lappend chain_problems "chain $chain loops"; break }
      dict set chained [$flop getName] $chain
      lappend members $flop
      lappend domains [clock_port $flop]
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} { lappend chain_problems "chain $chain stops at an open Q"; break }
    }
    set domains [lsort -unique $domains]
    if {[llength $members] == 0} { lappend chain_problems "chain $chain is not stitched" }
    if {[llength $domains] > 1} { lappend chain_problems "chain $chain crosses $domains" }
    if {[llength $domains] == 1 && $domains ne $clock} { lappend chain_problems "chain $chain is on $domains, planned $clock" }
    if {[llength $members] && ![reaches_port $net "scan_out\[$chain\]"]} { lappend chain_problems "chain $chain does not reach scan_out\[$chain\]" }
    if {[llength $members] && ![is_flop [lindex $members end]]} { lappend chain_problems "chain $chain ends on a flop without scan" }
    if {[llength $domains] == 1} { dict incr chain_count $domains }
    puts [format "     chain %2d  %-8s %5d flops" $chain $clock [llength $members]]
  }
}
set unchained 0
foreach inst $cells {
  if {[is_flop $inst] && ![dict exists $chained [$inst getName]]} { incr unchained }
}
if {$unchained} { lappend chain_problems "$unchained scan flops in no chain" }
dict for {clock chains} $scan_domain_chains {
  set count [expr {[dict exists $chain_count $clock] ? [dict get $chain_count $clock] : 0}]
  if {$count != [llength $chains]} { lappend chain_problems "$clock has $count chains, planned [llength $chains]" }
}
judge scan_chains [expr {[llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 3] "; "] : "[dict size $chained] flops in chains, 8 on smp_clk and one on each other clock"}]

# Registers placed from the data flow
proc distance {inst x y} {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  return [um [expr {abs($cx - $x) + abs($cy - $y)}]]
}
proc flops_through_buffers {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst] || [string match sky130_fd_sc_hd__df* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth < 32 && [is_buffer $inst]} {
      lappend found {*}[flops_through_buffers [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}
proc is_register {inst} {
  return [regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]]
}
proc loads_beside_buffers {net {depth 0}} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$depth < 32 && [is_buffer $inst]} {
      incr count [loads_beside_buffers [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } elseif {![is_register $inst] || [[$iterm getMTerm] getName] ne "D"} {
      incr count
    }
  }
  return $count
}

# SRAM pin registers
# Every signal pin but the clocks must be driven by a register, or feed only registers, with nothing
# but buffers between, and the register must sit within reach of the pin. Pins tied to a constant
# (web0, wmask0 and address bits that the length leaves unused) have no path and are only counted.
set tied_pins 0
set far_pins {}
set logic_pins {}
set pin_count 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || [string match clk* $pin] || $net eq "NULL"} continue
    incr pin_count
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set registers [flops_through_buffers $net]
      if {[llength $registers] == 0 || [loads_beside_buffers $net]} { lappend logic_pins "[$macro getName]/$pin" }
    } else {
      set registers [list [driver_through_buffers $net]]
      if {[lindex $registers 0] ne "NULL" && [[[lindex $registers 0] getMaster] getName] eq [lindex $tie_cell 0]} {
        incr tied_pins
        continue
      }
      if {[lindex $registers 0] eq "NULL" || ![is_register [lindex $registers 0]]} {
        lappend logic_pins "[$macro getName]/$pin"
        continue
      }
    }
    foreach register $registers {
      if {[distance $register $x $y] > $pin_register_reach} { lappend far_pins "[$macro getName]/$pin" }
    }
  }
}
judge pin_registers [expr {[llength $far_pins] == 0 && [llength $logic_pins] == 0 && $pin_count > 0}] \
  [expr {[llength $far_pins] || [llength $logic_pins] ? "[llength $logic_pins] of $pin_count macro pins without their own register, [llength $far_pins] with it beyond $pin_register_reach um, first: [lindex [concat $logic_pins $far_pins] 0]" : "[expr {$pin_count - $tied_pins}] macro pins each on a register within $pin_register_reach um, $tied_pins tied"}]

set far_dac {}
foreach bterm [$block getBTerms] {
  if {![regexp {^dac_(in|out)\[} [$bterm getName] -> side]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set registers [expr {$side eq "in" ? [flops_through_buffers [$bterm getNet]] : [driver_through_buffers [$bterm getNet]]}]
  if {[llength $registers] == 0 || [lindex $registers 0] eq "NULL"} { lappend far_dac "[$bterm getName] has no register"; continue }
  foreach register $registers {
    if {[distance $register $x $y] > $dac_register_reach} { lappend far_dac "[$bterm getName]" }
  }
}
judge dac_registers [expr {[llength $far_dac] == 0}] \
  [expr {[llength $far_dac] ? "[llength $far_dac] beyond $dac_register_reach um of their pins, first: [lindex $far_dac 0]" : "every DAC register within $dac_register_reach um of its pin"}]

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: no item failed, $open_items open in signoff/pending"
