# Clock trees, post-tree constraints, timing repair and legalization
source flow/settings.tcl
source flow/scan_order.tcl
read_db $build_dir/5_place_detail.odb
read_timing_views
read_constraints func
set_wire_estimates
set_dont_use $dont_use_cells

# The tree is planned on the clock rule's own wire estimates, since only clock nets are routed until
# the tree is done.
set_clock_wire_estimates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_buffer $tree_buffer
set clock_gate sky130_fd_sc_hd__sdlclkp_4
set delay_buffer sky130_fd_sc_hd__clkbuf_2
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
unset_dont_use [concat $clock_buffers $tree_buffer]

proc pin_location {port} {
  lassign [[[ord::get_db_block] findBTerm $port] getFirstPinLocation] found x y
  return [list $x $y]
}

# A clock buffer at (x, y) on input_net, taking over the given load pins
proc add_buffer {name x y input_net loads {master ""}} {
  global clock_buffer
  if {$master eq ""} { set master $clock_buffer }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

# A point on a macro or its halo moves towards the target until it is clear.
proc clear_of_macros {x y target_x target_y} {
  global dbu macro_halo
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  set halo [expr {$macro_halo * $dbu}]
  for {set step 0} {$step <= 100} {incr step} {
    set point_x [expr {$x + ($target_x - $x) * $step / 100.0}]
    set point_y [expr {$y + ($target_y - $y) * $step / 100.0}]
    set inside 0
    foreach box $boxes {
      if {$point_x >= [$box xMin] - $halo && $point_x <= [$box xMax] + $halo &&
          $point_y >= [$box yMin] - $halo && $point_y <= [$box yMax] + $halo} {
        set inside 1
        break
      }
    }
    if {!$inside} { return [list $point_x $point_y] }
  }
  return [list $target_x $target_y]
}

# Gates at the die centre
# The stop gate and its always-enabled twin stand side by side in the central gap, so that the
# trunk from the south pin ends at one point and both branches start there.
set gate_offset [expr {8 * $dbu}]
foreach name {u_stop_gate.u_cell u_free_gate.u_cell} side {-1 1} {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "clock gate $name not found" }
  $gate setLocation [expr {$center_x + $side * $gate_offset}] $center_y
  $gate setPlacementStatus PLACED
}

# smp_clk trunk
# One buffer at the south pin drives the trunk up the centre line to both gates.
lassign [pin_location smp_clk] pin_x pin_y
set net [$block findNet smp_clk]
add_buffer smp_clk_trunk $pin_x [expr {$pin_y + 15 * $dbu}] $net [loads $net]

# pclk and vclk port buffers
# The tree builder puts its root buffer among the sinks, and on the run record Reset cut record on pclk
# the port net to it ran 0.7 mm and reached 0.57 ns of slew at ss_100C_1v60, which no later repair
# mends on a net that a port drives. A buffer 15 um inside each pin drives the tree instead.
set tree_roots {}
set port_buffer_points {}
foreach port {pclk vclk} {
  lassign [pin_location $port] pin_x pin_y
  set inward [expr {15 * $dbu}]
  set edges [list [expr {$pin_x - [$die xMin]}] [expr {[$die xMax] - $pin_x}] \
    [expr {$pin_y - [$die yMin]}] [expr {[$die yMax] - $pin_y}]]
  set nearest [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
  set x [expr {$pin_x + [lindex {1 -1 0 0} $nearest] * $inward}]
  set y [expr {$pin_y + [lindex {0 0 1 -1} $nearest] * $inward}]
  set net [$block findNet $port]
  lappend tree_roots [[add_buffer ${port}_port $x $y $net [loads $net]] getName]
  lappend port_buffer_points ${port}_port [list $x $y]
}

set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement

# Tree building
# Sinks are lists of an instance pin and its location. A group is split in two across its longer side at
# the median, so both halves hold the same number of sinks. A group with sinks on both sides of the
# centre band is first split along the band. The band's macros block met3 and met4, so a net across it
# goes through the channel between them, where it met so much signal wiring that routed clock nets came
# out three times their length.
proc sinks_of {iterms} {
  lmap iterm $iterms {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}
}

set band_y {}
set band_boxes [lmap name $center_macros {
  set inst [$block findInst $name.u_macro]
  expr {$inst ne "NULL" ? [$inst getBBox] : [continue]}
}]
if {[llength $band_boxes]} {
  set band_y [expr {([tcl::mathfunc::min {*}[lmap box $band_boxes {$box yMin}]] +
                     [tcl::mathfunc::max {*}[lmap box $band_boxes {$box yMax}]]) / 2}]
}

proc bisect {sinks} {
  global band_y
  if {$band_y ne ""} {
    set north [lmap sink $sinks {expr {[lindex $sink 2] >= $band_y ? $sink : [continue]}}]
    if {[llength $north] && [llength $north] < [llength $sinks]} {
      set south [lmap sink $sinks {expr {[lindex $sink 2] < $band_y ? $sink : [continue]}}]
      return [list $south $north]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc partition {sinks depth} {
  set groups [list $sinks]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach group $groups {
      if {[llength $group] > 1} {
        lappend next {*}[bisect $group]
      } else {
        lappend next $group
      }
    }
    set groups $next
  }
  return $groups
}

# Groups of at most size sinks, each within diameter (x plus y span)
proc clusters {sinks size diameter} {
  set done {}
  set open [list $sinks]
  while {[llength $open]} {
    set group [lindex $open end]
    set open [lrange $open 0 end-1]
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > $size || ($span > $diameter && [llength $group] > 1)} {
      lappend open {*}[bisect $group]
    } else {
      lappend done $group
    }
  }
  return $done
}

# A group's buffer goes to the sink nearest the centroid, which always stands in a row, so that
# legalization never has to move it off a macro.
proc anchor {sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double($count)}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double($count)}]
  set least 1e30
  foreach sink $sinks {
    set distance [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
    if {$distance < $least} {
      set least $distance
      set found [lrange $sink 1 2]
    }
  }
  return $found
}

# Each entry of stages is the number of halvings below that stage's buffers; the leaves follow.
proc build_tree {name sinks input_net stages leaf_size leaf_diameter} {
  set index 0
  if {![llength $stages]} {
    foreach group [clusters $sinks $leaf_size $leaf_diameter] {
      add_buffer ${name}_$index {*}[anchor $group] $input_net [lmap sink $group {lindex $sink 0}]
      incr index
    }
    return
  }
  foreach group [partition $sinks [lindex $stages 0]] {
    set net [add_buffer ${name}_$index {*}[anchor $group] $input_net {}]
    build_tree ${name}_$index $group $net [lrange $stages 1 end] $leaf_size $leaf_diameter
    incr index
  }
}

# A copy of a clock gate on the same clock, enable and test enable, driving a net of its own
proc clone_gate {gate name x y} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  set output [odb::dbNet_create $block ${name}_gclk]
  $output setSigType CLOCK
  foreach pin {CLK GATE SCE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net eq "NULL"} { error "clock gate [$gate getName] has no net on $pin" }
    [$clone findITerm $pin] connect $net
  }
  [$clone findITerm GCLK] connect $output
  $clone setLocation [expr {round($x)}] [expr {round($y)}]
  $clone setPlacementStatus PLACED
  return $output
}

# Each root buffer gets a copy of the stop gate beside it, on the gate's clock, enable and test enable
# nets. On the sdlclkp_4 Liberty at ss_100C_1v60 the gate takes about 0.55 ns into four root buffers
# and 0.40 ns into one. The copies keep the gate's name with a suffix.
proc build_roots {name sinks gate depth stages leaf_size leaf_diameter} {
  global dbu
  lassign [$gate getLocation] gate_x gate_y
  set gate_nets {}
  set index 0
  foreach group [partition $sinks $depth] {
    set x [expr {$gate_x + (($index % 4) - 1.5) * 12 * $dbu}]
    set y [expr {$gate_y + (1 + $index / 4) * 6 * $dbu}]
    if {$index == 0} {
      set gate_net [[$gate findITerm GCLK] getNet]
    } else {
      set gate_net [clone_gate $gate [$gate getName]_$index $x [expr {$gate_y - (1 + $index / 4) * 6 * $dbu}]]
    }
    lappend gate_nets $gate_net
    set net [add_buffer ${name}_$index $x $y $gate_net {}]
    build_tree ${name}_$index $group $net $stages $leaf_size $leaf_diameter
    incr index
  }
  return $gate_nets
}

# dac_clk trunk and branches
# The input register stands beside the west pin and the output register at the east edge. A buffer at
# the pin drives a branch to each. The east branch is a line of repeaters no more than dac_stage_length
# apart, and the west branch is balanced to it by delay cells later. Sending both through a buffer at
# the die centre, as before, took the west branch 2,000 um east and 2,300 um back, with 0.72 ns of slew
# at its leaves after routing.
# Sinks more than dac_end_reach from the median sink of their half (the reset synchronizer, which
# placement puts between the two registers) hang on the line repeater nearest them and are balanced on
# that repeater's net. Left in the east group, as before, they made the east buffer drive 1,400 um back
# west; the stage limits then cloned the east buffer and each repeater above it, which laid three
# parallel lines across the die, and on the record run of commit 48a9292 the synchronizer came 0.4 ns
# after the output register (dac_clk skew 0.587 ns at ss_100C_1v60) and the longest line net routed
# 1,669 um around the central logic with 0.5045 ns of slew at its end.
proc median_point {sinks} {
  set half [expr {[llength $sinks] / 2}]
  return [list [lindex [lsort -integer [lmap sink $sinks {lindex $sink 1}]] $half] \
    [lindex [lsort -integer [lmap sink $sinks {lindex $sink 2}]] $half]]
}
lassign [pin_location dac_clk] pin_x pin_y
set net [$block findNet dac_clk]
set trunk_net [add_buffer dac_clk_trunk [expr {$pin_x + 15 * $dbu}] $pin_y $net [loads $net]]
set west_sinks {}
set east_sinks {}
foreach sink [sinks_of [loads $trunk_net]] {
  lappend [expr {[lindex $sink 1] < $center_x ? "west_sinks" : "east_sinks"}] $sink
}
set mid_sinks {}
foreach side {west_sinks east_sinks} {
  if {![llength [set $side]]} continue
  lassign [median_point [set $side]] median_x median_y
  set kept {}
  foreach sink [set $side] {
    if {abs([lindex $sink 1] - $median_x) + abs([lindex $sink 2] - $median_y) > $dac_end_reach * $dbu} {
      lappend mid_sinks $sink
    } else {
      lappend kept $sink
    }
  }
  set $side $kept
}
puts "cts: dac_clk has [llength $west_sinks] west, [llength $east_sinks] east and [llength $mid_sinks] mid sinks"
set dac_branches {}
if {[llength $west_sinks]} {
  lassign [anchor $west_sinks] x y
  lappend dac_branches [[add_buffer dac_clk_west $x $y $trunk_net [lmap sink $west_sinks {lindex $sink 0}]] getName]
}
set line_drivers [list [list [expr {$pin_x + 15 * $dbu}] $pin_y $trunk_net]]
if {[llength $east_sinks]} {
  lassign [anchor $east_sinks] east_x east_y
  set start_x [expr {$pin_x + 15 * $dbu}]
  set distance [expr {abs($east_x - $start_x) + abs($east_y - $pin_y)}]
  set count [expr {int(ceil($distance / ($dac_stage_length * $dbu)))}]
  set line_net $trunk_net
  for {set index 1} {$index < $count} {incr index} {
    lassign [clear_of_macros [expr {$start_x + ($east_x - $start_x) * $index / double($count)}] \
      [expr {$pin_y + ($east_y - $pin_y) * $index / double($count)}] $east_x $east_y] x y
    set line_net [add_buffer dac_clk_line_$index $x $y $line_net {}]
    lappend line_drivers [list $x $y $line_net]
  }
  lappend dac_branches [[add_buffer dac_clk_east $east_x $east_y $line_net \
    [lmap sink $east_sinks {lindex $sink 0}]] getName]
}
set index 0
foreach group [clusters $mid_sinks $tree_leaf_size [expr {$tree_leaf_diameter * $dbu}]] {
  lassign [anchor $group] x y
  set least 1e30
  foreach driver $line_drivers {
    set distance [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
    if {$distance < $least} {
      set least $distance
      set feeder [lindex $driver 2]
    }
  }
  add_buffer dac_clk_mid_$index $x $y $feeder [lmap sink $group {lindex $sink 0}]
  puts [format "cts: dac_clk_mid_%d takes %d sinks, fed by %s %.0f um away" $index [llength $group] \
    [$feeder getName] [expr {$least / double($dbu)}]]
  incr index
}

# smp_clk tree behind the stop gate
# The tree builder's H-tree put eight or nine clkbuf_16 stages below the stop gate, at about 0.45 ns
# each at ss_100C_1v60, so this tree is built here with five. The gate drives 9,000 flip-flops, the
# twenty SRAM clock pins and the 32 FIFO entry gates.
set stop_net [[[$block findInst u_stop_gate.u_cell] findITerm GCLK] getNet]
set flop_sinks {}
set sram_sinks {}
set entry_gates {}
foreach sink [sinks_of [loads $stop_net]] {
  set master [[[lindex $sink 0] getInst] getMaster]
  if {[$master isBlock]} {
    lappend sram_sinks $sink
  } elseif {[$master getName] eq $clock_gate} {
    lappend entry_gates $sink
  } else {
    lappend flop_sinks $sink
  }
}
puts "cts: stop gate drives [llength $flop_sinks] flip-flops, [llength $sram_sinks] SRAM clock pins and [llength $entry_gates] entry gates"
set tree_leaf_diameter [expr {$tree_leaf_diameter * $dbu}]
set stop_nets [build_roots clk_smp $flop_sinks [$block findInst u_stop_gate.u_cell] $tree_root_depth $tree_stages \
  $tree_leaf_size $tree_leaf_diameter]
puts "cts: [llength $stop_nets] stop gates, one for each root"

# SRAM clock pins
# The pins lie along the die edges, away from most flip-flops. Each gets a buffer of its own beside the
# pin, fed from the nearest tree buffer two stages above the leaves, so it sees as many stages as a flop.
set pattern "^clk_smp[string repeat {_[0-9]+} [expr {$tree_sram_level + 1}]]\$"
set feeders {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} { lappend feeders $inst }
}
set index 0
foreach sink $sram_sinks {
  lassign $sink iterm pin_x pin_y
  set least 1e30
  foreach feeder $feeders {
    lassign [$feeder getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $least} {
      set least $distance
      set nearest $feeder
    }
  }
  add_buffer clk_sram_$index $pin_x $pin_y [[$nearest findITerm X] getNet] [list $iterm]
  incr index
}

# FIFO entry gates
# Each gate hangs on the nearest tree buffer one stage below the roots and drives a single buffer
# beside it, which drives the entry's leaf buffers, so the gate, that buffer and the leaves stand for
# the last three stages of the register tree. The gates stay where placement put them, beside the
# write decode that drives their enables: moved among their entry's flip-flops, their enable nets
# reached 1.58 ns of slew and failed setup by 0.41 ns. Driving its leaves itself, as before, each
# gate took 1.42 ns with 1.38 ns of slew once routed.
set pattern "^clk_smp_\[0-9\]+_\[0-9\]+\$"
set entry_feeders {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} { lappend entry_feeders $inst }
}
foreach sink $entry_gates {
  lassign $sink iterm x y
  set gate [$iterm getInst]
  set net [[$gate findITerm GCLK] getNet]
  set least 1e30
  foreach feeder $entry_feeders {
    lassign [$feeder getLocation] feeder_x feeder_y
    set distance [expr {abs($feeder_x - $x) + abs($feeder_y - $y)}]
    if {$distance < $least} {
      set least $distance
      set nearest $feeder
    }
  }
  $iterm disconnect
  $iterm connect [[$nearest findITerm X] getNet]
  set drive [add_buffer [$net getName]_drive [expr {$x + 6 * $dbu}] $y $net [loads $net]]
  build_tree [$net getName]_buffer [sinks_of [loads $drive]] $drive {} $entry_leaf_size [expr {$entry_leaf_diameter * $dbu}]
}

# Free-running branch and dac_clk leaves
set free_net [[[$block findInst u_free_gate.u_cell] findITerm GCLK] getNet]
build_tree clk_free [sinks_of [loads $free_net]] $free_net {} $tree_leaf_size $tree_leaf_diameter
foreach branch $dac_branches {
  set net [$block findNet $branch]
  build_tree ${branch}_leaf [sinks_of [loads $net]] $net {} $tree_leaf_size $tree_leaf_diameter
}

# pclk and vclk
# These are small local trees, left to the tree builder. Dummy loads are off because it picks inv_6 for
# them and then finds no master for it (CTS-0118), and the clock nets get no non-default rule, which
# repair after the tree has been seen to stop on.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers -clk_nets $tree_roots \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 100 -distance_between_buffers 500 \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# The tree builder moves a root's driver beside its first buffer, which leaves the port net as long
# as before, so the port buffers go back to their pins.
foreach {name point} $port_buffer_points {
  set buffer [$block findInst $name]
  $buffer setLocation {*}[lmap value $point {expr {round($value)}}]
  $buffer setPlacementStatus PLACED
}

# Balancing
# Arrivals are those of the slow corner on a global route of the clock nets alone, which gives each net
# its routed length at the clock wire estimate per micron. The first tree, balanced on placement
# estimates, spread its registers over 2.5 ns at ss_100C_1v60 once routed and extracted.
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The router keeps its list of nets between calls, so each net is added once. A few congestion rounds
# are enough for an estimate, and the default fifty took two minutes a call.
set listed_clock_nets [dict create]
proc route_clocks {} {
  apply_clock_rule
  foreach net [clock_nets] {
    if {![dict exists $::listed_clock_nets $net]} {
      grt::add_net_to_route $net
      dict set ::listed_clock_nets $net 1
    }
  }
  global_route -allow_congestion -congestion_iterations 2
  estimate_parasitics -global_routing
}

# Stage limits
# A tree net whose driver sees more than stage_load at ss_100C_1v60 on a global route of the clock nets
# is split. A buffer's loads are halved between it and a clone beside it on the same input, which adds
# no stage. A clock gate gets a buffer beside it that takes all its loads, and a buffer with a single
# far load gets a repeater halfway once it drives 30% more than the limit. Such a repeater adds a stage
# to the latest path, and with one at 0.26 pF the tree came out 0.4 ns later.
# A root buffer over the limit is split in the first round only, with its clone behind a new copy of the
# stop gate, so that every gate still drives a single root.
proc limit_stages {limit} {
  global dbu clock_gate
  for {set round 0} {$round < 4} {incr round} {
    route_clocks
    set tree_nets [dict create]
    foreach net [clock_nets] {
      dict set tree_nets [$net getName] $net
    }
    set added 0
    foreach sta_net [get_nets *] {
      set net [sta::sta_to_db_net $sta_net]
      if {![dict exists $tree_nets [$net getName]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set load [expr {([sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max] +
                       [sta::Net_pin_capacitance $sta_net [sta::cmd_scene] max]) * 1e12}]
      # A sdlclkp_4 reaches 0.47 ns of slew at 0.1 pF, a buf_16 only at 0.28 pF.
      if {$load <= ($master eq $clock_gate ? 0.1 : $limit)} continue
      set input [$inst findITerm A]
      set count [llength [loads $net]]
      lassign [$inst getLocation] x y

      # Root split
      # Left whole, an overloaded root got a far-load buffer in the ECO, 0.46 ns on the latest path of
      # the layout of commit 6d9bbeb. A clone on the root's own gate would load that gate instead (its
      # delay grows by 1.6 ns per pF), so the clone gets a gate copy of its own.
      # The split runs once. Repeated in every round, it split the roots again after their children's
      # clones had come onto the root nets, and the clock route then stopped with GRT-0228.
      if {$round == 0 && $input ne "NULL" && [$input getNet] in $::stop_nets && $count > 1} {
        set index [llength $::stop_nets]
        set moved [lindex [bisect [sinks_of [loads $net]]] 1]
        set gate [[ord::get_db_block] findInst u_stop_gate.u_cell]
        set gate_net [clone_gate $gate u_stop_gate.u_cell_$index [expr {$x + 8 * $dbu}] [expr {$y - 12 * $dbu}]]
        lappend ::stop_nets $gate_net
        add_buffer clk_smp_$index [expr {$x + 8 * $dbu}] $y $gate_net [lmap sink $moved {lindex $sink 0}] $master
        puts [format "cts: %s drives %.3f pF, root clk_smp_%d behind stop gate copy u_stop_gate.u_cell_%d takes %d of its %d loads" \
          [$net getName] $load $index $index [llength $moved] $count]
        incr added
        continue
      }

      # After the first round the roots stay as they are. A root drives its far group from the die
      # centre and its clones beside it drive the same wire, so splitting the roots again after their
      # children gave each gate up to four roots and the latest register 0.04 ns more on the tree
      # stage's estimate. The buffers at the clock pins are not cloned either, since their branches are
      # balanced on their own net. A clone of the dac_clk trunk took the east line onto the port's net
      # and left the west branch 1.9 ns early.
      if {$input ne "NULL" && ([$input getNet] in $::stop_nets || [llength [[$input getNet] getBTerms]])} continue
      set name clk_split_${round}_$added
      if {$master eq $clock_gate} {
        add_buffer $name [expr {$x + 8 * $dbu}] $y $net [loads $net]
        set action "a buffer beside it takes its $count loads"
      } elseif {![string match sky130_fd_sc_hd__*buf_* $master]} {
        continue
      } elseif {$count == 1 && $load > 1.3 * $limit} {
        lassign [[lindex [loads $net] 0] getAvgXY] ok load_x load_y
        lassign [clear_of_macros [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}] $load_x $load_y] mid_x mid_y
        add_buffer $name $mid_x $mid_y $net [loads $net] $master
        set action "a repeater takes its single load"
      } elseif {$count > 1} {
        lassign [bisect [sinks_of [loads $net]]] kept moved
        set input [[$inst findITerm A] getNet]
        add_buffer $name [expr {$x + 8 * $dbu}] $y $input [lmap sink $moved {lindex $sink 0}] $master
        set action "a clone takes [llength $moved] of its $count loads"
      } else {
        continue
      }
      puts [format "cts: %s drives %.3f pF, %s" [$net getName] $load $action]
      incr added
    }
    puts "cts: stage limit round $round, $added nets split"
    if {!$added} break
  }
}
limit_stages $stage_load


# Timer pins of the registers by name, since a lookup by get_pins for each sink took most of a round
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [string map {\\ {}} [get_full_name $pin]] $pin
}

proc sinks_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__*buf_* $master] || $master eq $::clock_gate} {
    set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm GCLK]}]
    set found {}
    foreach load [loads [$output getNet]] {
      lappend found {*}[sinks_below $load]
    }
    return $found
  }
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set key [string map {\\ {}} $name]
  if {[dict exists $::sink_pins $key]} {
    return [list [dict get $::sink_pins $key]]
  }
  return [list [get_pins $name]]
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc chain_delay {name load count} {
  global delay_buffer dbu
  lassign [[$load getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    add_buffer ${name}_$index [expr {$x - 10 * $dbu}] $y [$load getNet] [list $load] $delay_buffer
    set load [[[ord::get_db_block] findInst ${name}_$index] findITerm A]
  }
}

# Delay cells that fit in a gap
# At ss_100C_1v60 the first cell of a chain took up to 0.434 ns behind a tree net's 0.42 ns slew, and
# each cell behind it 0.16 to 0.19 ns, so a chain is counted at the upper figures and never delays a
# branch past the latest. Counted at 0.35 ns a cell, a lone cell behind a slow net put the tree's
# latest sink 0.08 ns later.
set balance_first_cell 0.45
set balance_next_cell 0.19
proc chain_length {gap} {
  global balance_first_cell balance_next_cell
  if {$gap < $balance_first_cell} { return 0 }
  return [expr {1 + int(($gap - $balance_first_cell) / $balance_next_cell)}]
}

# Balancing of the stop gate's tree, both ways
# The tree is balanced on the global route of the clock nets by flow/clock_balance.tcl: from the root
# buffers down, each node whose latest register is early against the target gets a chain of small
# clock buffers ahead of it, as many as fit without passing the target by more than balance_overshoot,
# and in later rounds a node that its route has made late loses cells of its chain. The first round's
# cells are counted at the upper figures above; later rounds measure the chains. Balanced level by
# level with chains that could only be added, the latest register moved from 3.278 to 3.456 ns over
# the rounds as each round's new chains moved the routes of the nets above them, and every branch was
# then delayed to it.
source flow/clock_balance.tcl
for {set round 0} {$round < 5} {incr round} {
  route_clocks
  if {$round == 0} {
    set plan [balance_smp_clk cts_balance_$round $delay_buffer $balance_first_cell $balance_next_cell $balance_overshoot]
  } else {
    set plan [balance_smp_clk cts_balance_$round $delay_buffer "" "" $balance_overshoot]
  }
  if {![lindex $plan 0] && ![lindex $plan 1]} break
}

# Branch balancing at the trunks
# The free branch has ten sinks against nine thousand, and the dac_clk branches differ in length. Small
# clock buffers are chained ahead of each load whose latest sink is at least one step early, as many as
# fit.
proc balance {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  for {set round 0} {$round < 4} {incr round} {
    route_clocks
    set arrivals [dict create]
    foreach load [loads $net] {
      dict set arrivals $load [latest_arrival [sinks_below $load]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added 0
    dict for {load arrival} $arrivals {
      # A load that is already a chain's first cell gains a cell ahead of it, which takes the slow
      # net's slew and leaves the old first cell a sharp one, so the chain grows by about one later
      # cell's delay. Counted as a first cell, the dac_clk west branch stayed 0.27 ns early.
      if {[[[$load getInst] getMaster] getName] eq $::delay_buffer} {
        set gap [expr {$latest - $arrival}]
        set count [expr {$gap < $::balance_next_cell ? 0 : int($gap / $::balance_next_cell)}]
      } else {
        set count [chain_length [expr {$latest - $arrival}]]
      }
      puts [format "cts: %s branch %s/%s latest sink %.3f ns, of all %.3f ns, %d more buffers" $net_name \
        [[$load getInst] getName] [[$load getMTerm] getName] $arrival $latest $count]
      if {$count > 0} {
        chain_delay ${net_name}_round${round}_delay_$added $load $count
        incr added
      }
    }
    if {!$added} break
  }
}

# The dac_clk mid branches are balanced first, each on the first net above it with another load, which
# the stage limits may have moved to a clone of the repeater that fed it, so that the trunk then sees
# them at the east branch's arrival.
set dac_mid_nets {}
foreach inst [$block getInsts] {
  if {![string match dac_clk_mid_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  while {[llength [loads $net]] == 1 && [$net getName] ne "dac_clk_trunk"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[$net getName] ne "dac_clk_trunk" && [$net getName] ni $dac_mid_nets} { lappend dac_mid_nets [$net getName] }
}
foreach net_name [concat $dac_mid_nets {smp_clk_trunk dac_clk_trunk}] {
  balance $net_name
}
route_clocks
report_clock_latency -digits 3
set_dont_use [concat $clock_buffers $tree_buffer]
set_wire_estimates

# Scan chains by clock leaf
# The chains were stitched by location before the tree existed, so a shift path often crossed from one
# leaf to another, and hold in shift mode took the skew between them. Each domain's scan flops are now
# taken in the order of a walk down its tree, so that most shift paths start and end on one leaf net.
# Chains keep their ports and lengths, and falling-edge flops still lead their domain's first chain.
# The walk alone left some hops long or across an SRAM, where the hop net took the slew of the whole
# detour, so each chain's order is then improved on hop length, with penalties for a hop over the
# limit, across a macro or between leaves.
proc is_scan_flop {inst} {
  return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

proc branch_output {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ni {A CLK} ||
      ![regexp {__(clk)?(buf|inv|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]} {
    return NULL
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} { return [$output getNet] }
  }
  return NULL
}

# Scan flops clocked by a net and the nets it feeds
proc tree_step {net} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[set output [branch_output $iterm]] ne "NULL"} {
      lappend branches $output
    }
  }
  return [list $flops $branches]
}

# Sum of x, sum of y and count of the scan flops below a net
proc flop_centroid {net} {
  global centroids
  if {[dict exists $centroids $net]} { return [dict get $centroids $net] }
  lassign [tree_step $net] flops branches
  set total [list 0.0 0.0 [llength $flops]]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lset total 0 [expr {[lindex $total 0] + $x}]
    lset total 1 [expr {[lindex $total 1] + $y}]
  }
  foreach branch $branches {
    lassign [flop_centroid $branch] x y count
    set total [list [expr {[lindex $total 0] + $x}] [expr {[lindex $total 1] + $y}] [expr {[lindex $total 2] + $count}]]
  }
  dict set centroids $net $total
  return $total
}

# The flops of a net come first, each the nearest to the last one, and then its branches, the nearest
# centroid first.
proc walk_tree {net} {
  global walk_x walk_y
  lassign [tree_step $net] flops branches
  set ordered {}
  while {[llength $flops]} {
    set least 1e30
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $walk_x) + abs($y - $walk_y)}]
      if {$distance < $least} {
        set least $distance
        set nearest $index
      }
      incr index
    }
    set flop [lindex $flops $nearest]
    set flops [lreplace $flops $nearest $nearest]
    lappend ordered $flop
    lassign [$flop getLocation] walk_x walk_y
  }
  set branches [lmap branch $branches {expr {[lindex [flop_centroid $branch] 2] ? $branch : [continue]}}]
  while {[llength $branches]} {
    set least 1e30
    set index 0
    foreach branch $branches {
      lassign [flop_centroid $branch] x y count
      set distance [expr {abs($x / $count - $walk_x) + abs($y / $count - $walk_y)}]
      if {$distance < $least} {
        set least $distance
        set nearest $index
      }
      incr index
    }
    set branch [lindex $branches $nearest]
    set branches [lreplace $branches $nearest $nearest]
    lappend ordered {*}[walk_tree $branch]
  }
  return $ordered
}

# Scan flop that drives a scan input, through any buffers between them
proc scan_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} { return $inst }
    if {![string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]} { return NULL }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc same_leaf_count {} {
  set same 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set source [scan_source [[$inst findITerm SCD] getNet]]
    if {$source eq "NULL"} continue
    incr total
    if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr same }
  }
  return [list $same $total]
}

# A buffer left without loads after the new stitching goes, with the buffers ahead of it.
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set loaded 1 }
    }
    if {$loaded} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__*buf_* [[[$driver getInst] getMaster] getName]]} return
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

lassign [same_leaf_count] same total
puts "cts: $same of $total shift paths stay on one leaf net before reordering"
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend domain_flops [clock_port $inst] $inst
  }
}
set report [open $report_dir/5_cts_chains.txt w]
puts $report [format "%-6s %-8s %6s %-40s %-40s %8s %-40s %-40s %5s %6s" chain clock flops first last \
  longest from to over across]
scan_order::reset [scan_order::macro_boxes $block] $scan_hop_limit
set order_time 0
set design_figures {}
set fewest_bad 0
dict for {clock chains} $scan_domain_chains {
  set flops [dict get $domain_flops $clock]
  set falling [lmap flop $flops {
    expr {[regexp {^sky130_fd_sc_hd__sdf[a-z]*n_} [[$flop getMaster] getName]] ? $flop : [continue]}
  }]
  set centroids [dict create]
  lassign [[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getFirstPinLocation] found walk_x walk_y
  set ordered $falling
  foreach flop [walk_tree [[$block findBTerm $clock] getNet]] {
    if {$flop ni $falling} { lappend ordered $flop }
  }
  if {[llength $ordered] != [llength $flops]} {
    error "scan order on $clock holds [llength $ordered] of [llength $flops] flops"
  }

  set count [llength $chains]
  set total [llength $ordered]
  set old_nets {}
  set tree_figures {}
  set chain_figures {}
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set members [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    lappend tree_figures [scan_order::flop_hops $members]
    set lead [expr {max(0, min([llength $members], [llength $falling] - $index * $total / $count))}]
    set start [clock milliseconds]
    set members [scan_order::order_chain $members $chain $lead]
    incr order_time [expr {[clock milliseconds] - $start}]
    set figures [dict merge [scan_order::flop_hops $members] [list chain $chain]]
    incr fewest_bad [scan_order::fewest_bad $members]
    lappend chain_figures $figures
    lappend design_figures $figures

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      set input [$flop findITerm SCD]
      lappend old_nets [[$input getNet] getName]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm Q] getNet]
    }
    set port_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    set input [$port_buffer findITerm A]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect $previous
    set ends [lmap flop [dict get $figures ends] {$flop getName}]
    if {![llength $ends]} { set ends {- -} }
    puts $report [format "%-6s %-8s %6d %-40s %-40s %8.1f %-40s %-40s %5d %6d" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName] [dict get $figures longest] {*}$ends \
      [dict get $figures over] [dict get $figures across]]
  }
  puts "cts: $clock scan hops in tree order: [scan_order::summary [scan_order::merge $tree_figures]]"
  puts "cts: $clock scan hops by distance: [scan_order::summary [scan_order::merge $chain_figures]]"
  foreach name [lsort -unique $old_nets] {
    remove_unloaded [$block findNet $name]
  }
}
close $report
lassign [same_leaf_count] same total
puts "cts: $same of $total shift paths stay on one leaf net after reordering"
puts [format "cts: scan order by distance took %.1f s" [expr {$order_time / 1000.0}]]

# Worst hop
# The stage goes on past a hop over the limit or across a macro, which the run record then counts.
set figures [scan_order::merge $design_figures]
puts [format "cts: longest scan hop %.1f um, %s to %s on chain %s" [dict get $figures longest] \
  {*}[lmap flop [dict get $figures ends] {$flop getName}] [dict get $figures chain]]
if {[dict get $figures bad]} {
  puts [format "cts: scan hops over limit or across a macro: %d (%d over %.0f um, %d across a macro;\
    no order of the chains' flops has fewer than %d)" [dict get $figures bad] [dict get $figures over] \
    $scan_hop_limit [dict get $figures across] $fewest_bad]
}
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 3

# Constraints with the tree
# Port budgets now count from the registers' mean clock arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_timing_summary 5_cts_tree

# Timing repair at both corners
repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100 -max_utilization 70
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_timing_summary 5_cts

foreach {name point} $port_buffer_points {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "cts: %s at (%.1f, %.1f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "cts: clock rule $clock_rule on [llength [clock_nets 0]] of [llength [clock_nets]] clock nets, [apply_clock_rule] of them\
  assigned at the end"
write_db $build_dir/5_cts.odb
