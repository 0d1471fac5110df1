# Two-sided balance of the smp_clk tree, read by the global route stage and the ECO
#
# The tree stage balances each level with chains of delay cells ahead of the early branches, on a
# global route of the clock nets alone. Routed among the signal nets, some branches then come out
# later than planned (on the run record Clock rule and kept tree the level net of the latest path
# routed 1,086 um against 662 um planned), and a balance that can only add delay then delays every
# other branch to the new latest one. Here the tree is balanced on the session's parasitics both
# ways: a branch later than the target loses cells of the chain ahead of it, and a branch earlier
# than the target gains cells. The target is the latest arrival that no removal can lower, the
# latest register's arrival less the chain delay on its own path, over every register of the tree.
# No branch is planned more than overshoot past it.
#
# Every decision is taken on the arrivals before the first edit, since a net that an edit touches
# loses its parasitics in the session. The caller routes the changed nets again.

proc balance_output {inst} {
  foreach pin {X GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc balance_is_tree_cell {inst} {
  return [regexp {__(clk)?buf_|__sdlclkp_} [[$inst getMaster] getName]]
}

proc balance_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Tree nodes on a net: tree buffers and clock gates, seen through chains of delay cells
proc balance_nodes {net delay_cell} {
  set found {}
  foreach iterm [balance_loads $net] {
    set inst [$iterm getInst]
    if {![balance_is_tree_cell $inst]} continue
    if {[[$inst getMaster] getName] eq $delay_cell} {
      lappend found {*}[balance_nodes [balance_output $inst] $delay_cell]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The delay cells directly ahead of a node, nearest the node first: each drives only the next one
proc balance_chain {node delay_cell} {
  set cells {}
  set net [$node getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne $delay_cell || [llength [balance_loads $net]] != 1} break
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

# Register clock pins below a node, as timer pins from a dict of names
proc balance_registers {iterm pins} {
  set inst [$iterm getInst]
  if {[balance_is_tree_cell $inst]} {
    set found {}
    foreach load [balance_loads [balance_output $inst]] {
      lappend found {*}[balance_registers $load $pins]
    }
    return $found
  }
  set key [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[dict exists $pins $key]} { return [list [dict get $pins $key]] }
  return {}
}

proc balance_cell_delay {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

proc balance_latest {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# Balances the tree below the smp_clk trunk buffer. first is the delay of a new cell that drives a
# node and step that of each further one, and no node is planned more than overshoot past the target;
# prefix names the new cells. With apply 0 the plan is only
# reported. Returns the cells added and removed (or planned), the latest register, the target and the
# planned range of the late arrivals. With add 0 the early branches are left as they are, so the
# balance can only make the tree earlier.
proc balance_smp_clk {prefix delay_cell first step overshoot {apply 1} {add 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set pins [string map {\\ {}} [get_full_name $pin]] $pin
  }

  # Step delays, where not given: the medians of the tree's own chain cells at this corner, a cell
  # that drives a node (first) and one that drives another delay cell (step)
  if {$first eq "" || $step eq ""} {
    set firsts {}
    set steps {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $delay_cell} continue
      set output [balance_output $inst]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      set loads [balance_loads $output]
      if {[llength $loads] != 1} continue
      if {[[[[lindex $loads 0] getInst] getMaster] getName] eq $delay_cell} {
        lappend steps [balance_cell_delay $inst]
      } else {
        lappend firsts [balance_cell_delay $inst]
      }
    }
    if {![llength $firsts] || ![llength $steps]} { error "clock balance $prefix: no delay cells to measure" }
    if {$first eq ""} { set first [lindex [lsort -real $firsts] [expr {[llength $firsts] / 2}]] }
    if {$step eq ""} { set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]] }
    puts [format "clock balance %s: delay cell %.3f ns driving a node (%d seen), %.3f ns driving a delay cell (%d seen)" \
      $prefix $first [llength $firsts] $step [llength $steps]]
  }

  # Each node's chain, its chain delay, the chain delay above it and the latest register below it
  set roots [balance_nodes [balance_output [$block findInst smp_clk_trunk]] $delay_cell]
  set info [dict create]
  set open [lmap root $roots {list $root 0.0}]
  set target 0.0
  set latest_all 0.0
  set order {}
  while {[llength $open]} {
    set next {}
    foreach entry $open {
      lassign $entry node above
      set registers [balance_registers $node $pins]
      if {![llength $registers]} continue
      set chain [balance_chain $node $delay_cell]
      set delays [lmap cell $chain {balance_cell_delay $cell}]
      set own [tcl::mathop::+ 0.0 {*}$delays]
      set latest [balance_latest $registers]
      set children [balance_nodes [balance_output [$node getInst]] $delay_cell]
      dict set info $node [dict create chain $chain delays $delays latest $latest children $children]
      lappend order $node
      set latest_all [expr {max($latest_all, $latest)}]
      # Registers hang on this node directly where it has no tree node below
      set direct [expr {![llength $children]}]
      if {!$direct} {
        foreach child $children { lappend next [list $child [expr {$above + $own}]] }
        # registers on this node's own net beside its child nodes
        foreach load [balance_loads [balance_output [$node getInst]]] {
          if {[balance_is_tree_cell [$load getInst]]} continue
          set key [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
          if {[dict exists $pins $key]} {
            set pin [dict get $pins $key]
            set target [expr {max($target, [get_property $pin arrival_max_rise] - $above - $own)}]
          }
        }
      } else {
        set target [expr {max($target, $latest - $above - $own)}]
      }
    }
    set open $next
  }

  # Plan, from the roots down, with the delay that each node's ancestors gained or lost
  set offsets [dict create]
  foreach root $roots { dict set offsets $root 0.0 }
  set add_plan {}
  set remove_plan {}
  set planned_low $target
  set planned_high 0.0
  foreach node $order {
    set node_info [dict get $info $node]
    set offset [dict get $offsets $node]
    set arrival [expr {[dict get $node_info latest] + $offset}]
    set gap [expr {$target - $arrival}]
    set change 0.0
    if {$gap < -$overshoot && [llength [dict get $node_info chain]]} {
      # Late: the fewest cells nearest the node that bring it within overshoot of the target, or the
      # whole chain. The branch may then come early by up to a cell, which the levels below it do not
      # fill past the target, since insertion counts for more than the last step of skew.
      set delays [dict get $node_info delays]
      set best 0
      set removed 0.0
      foreach delay $delays {
        set removed [expr {$removed + $delay}]
        incr best
        if {$gap + $removed >= -$overshoot} break
      }
      set change [expr {-$removed}]
      lappend remove_plan $node $best
    } elseif {$add && $gap > 0.5 * $step} {
      # Early: cells ahead of the node, as many as come nearest the gap
      set chained [llength [dict get $node_info chain]]
      set best 0
      set error $gap
      for {set count 1} {$count <= 20} {incr count} {
        set delay [expr {$chained ? $count * $step : $first + ($count - 1) * $step}]
        if {$delay > $gap + $overshoot} break
        if {abs($gap - $delay) < $error} {
          set best $count
          set error [expr {abs($gap - $delay)}]
          set change $delay
        }
        if {$delay > $gap} break
      }
      if {$best} { lappend add_plan $node $best }
    }
    set children [dict get $node_info children]
    foreach child $children { dict set offsets $child [expr {$offset + $change}] }
    if {![llength $children]} {
      set planned_high [expr {max($planned_high, $arrival + $change)}]
      set planned_low [expr {min($planned_low, $arrival + $change)}]
    }
  }

  if {!$apply} {
    set removed 0
    foreach {node count} $remove_plan { incr removed $count }
    set added 0
    foreach {node count} $add_plan { incr added $count }
    puts [format "clock balance %s: latest register %.3f ns, target %.3f ns, plan (not applied) takes out %d cells and\
      adds %d, planned late arrivals %.3f to %.3f ns" $prefix $latest_all $target $removed $added $planned_low $planned_high]
    return [list $added $removed $latest_all $target $planned_low $planned_high]
  }

  # Removals: each cell's loads move to its input net
  set removed 0
  foreach {node count} $remove_plan {
    set chain [dict get $info $node chain]
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
      set input [[$inst findITerm A] getNet]
      set output [balance_output $inst]
      foreach iterm [balance_loads $output] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }

  # Additions: each new cell goes directly ahead of the node, beside it
  set master [[ord::get_db] findMaster $delay_cell]
  set added 0
  foreach {node count} $add_plan {
    lassign [[$node getInst] getLocation] x y
    for {} {$count > 0} {incr count -1} {
      set name ${prefix}_$added
      set cell [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$cell findITerm A] connect [$node getNet]
      $node disconnect
      $node connect $net
      [$cell findITerm X] connect $net
      $cell setLocation [expr {$x - 10 * $dbu}] $y
      $cell setPlacementStatus PLACED
      set node [$cell findITerm A]
      incr added
    }
  }
  set line [format "clock balance %s: latest register %.3f ns, target %.3f ns, %d cells taken out ahead of %d nodes,\
    %d added ahead of %d, planned late arrivals %.3f to %.3f ns" $prefix $latest_all $target $removed \
    [expr {[llength $remove_plan] / 2}] $added [expr {[llength $add_plan] / 2}] $planned_low $planned_high]
  puts $line
  return [list $added $removed $latest_all $target $planned_low $planned_high]
}

# Legalizes the cells that are not in a list of instance names, with every other cell locked
proc legalize_new_cells {names} {
  set known [dict create]
  foreach name $names { dict set known $name 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $known [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters [lindex $::tie_cell 0] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
