# Timing ECO on the routed database, in rounds of extraction, repair and incremental routing
source flow/settings.tcl
set rc_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set round_db $build_dir/7_eco_round.odb
set part [expr {[info exists ::env(PART)] ? $::env(PART) : "main"}]

# Timing of one corner
# Each corner is extracted with its own rules and timed in a session of its own, since a session with
# both corners loaded mixes their delays on generated clocks. The check reads the SPEF of its corner
# and then one mode's constraints, as sign-off does. The constraints set the port delays from the mean
# clock arrival, and read before the SPEF they took it without wires, which left hold on rx_i 47 ps
# better at ff_n40C_1v95 than sign-off found it.
proc check_line {mode corner} {
  set line [format "%-5s %-13s" $mode $corner]

  # smp_clk skew as the clock report takes it, midway between early and late arrival
  set middles {}
  foreach pin [all_registers -clock_pins] {
    if {[get_name [get_property $pin clocks]] ne "smp_clk"} continue
    lappend middles [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  append line [format "  skew %6.3f" [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
  foreach kind {max min} {
    # A path object lasts only until the next search, so each slack is read at once.
    set worst [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set failing [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    append line [format "  %s wns %7.3f tns %9.3f failing %5d" [expr {$kind eq "max" ? "setup" : "hold"}] \
      $wns $tns [llength $failing]]
  }

  # Electrical violations, counted in the report of each kind
  set report $::report_dir/7_eco_${mode}_${corner}_electrical.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  set file [open $report]
  foreach text [split [read $file] \n] {
    regexp {^max (slew|capacitance|fanout)} $text -> kind
    if {[string match *VIOLATED* $text]} { dict incr counts $kind }
  }
  close $file
  append line [format "  slew %5d cap %4d fanout %4d" {*}[dict values $counts]]
  return $line
}

if {$part eq "extract"} {
  set corner $::env(CORNER)
  read_db $round_db
  define_corners $corner
  read_liberty $cell_lib($corner)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
  write_spef $build_dir/7_eco_$corner.spef
  exit
}

if {$part eq "check"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  read_db $round_db
  define_corners $corner
  read_liberty $cell_lib($corner)
  foreach master $sram_masters {
    read_liberty $sram_lib($master,$corner)
  }
  read_spef $build_dir/7_eco_$corner.spef
  set ::clock_tree_built 1
  read_constraints $mode
  set line [check_line $mode $corner]
  set file [open $::env(CHECK_FILE) w]
  puts $file $line
  close $file
  report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/7_eco_${mode}_${corner}_setup.txt
  report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/7_eco_${mode}_${corner}_hold.txt
  exit
}

# Sessions run by the rounds, and the timing of a round
# Each corner of the round's database is extracted in a session of its own, and each mode checked at
# each corner. The lines are kept as the round's report.
proc run_sessions {jobs} {
  global threads
  set commands {}
  foreach job $jobs {
    lappend commands "env $job openroad -no_init -exit -threads [expr {max(1, $threads / [llength $jobs])}] \
      [info script] > [lindex [regexp -inline {LOG=(\S+)} $job] 1] 2>&1 &"
  }
  exec sh -c "[join $commands { }] wait" >@ stdout 2>@ stderr
}

proc time_round {round} {
  global build_dir report_dir corners
  foreach corner $corners {
    file delete $build_dir/7_eco_$corner.spef
  }
  run_sessions [lmap corner $corners {
    string cat "PART=extract CORNER=$corner LOG=$report_dir/7_eco_extract_${corner}_$round.log"
  }]
  foreach corner $corners {
    if {![file exists $build_dir/7_eco_$corner.spef]} {
      error "no SPEF from the extraction at $corner (log in $report_dir/7_eco_extract_${corner}_$round.log)"
    }
  }
  set jobs {}
  foreach mode {func shift} {
    foreach corner $corners {
      lappend jobs "PART=check MODE=$mode CORNER=$corner CHECK_FILE=$report_dir/7_eco_check_${mode}_$corner.txt \
        LOG=$report_dir/7_eco_check_${mode}_${corner}_$round.log"
    }
  }
  run_sessions $jobs
  set lines {}
  foreach mode {func shift} {
    foreach corner $corners {
      set name $report_dir/7_eco_check_${mode}_$corner.txt
      if {![file exists $name]} {
        error "no timing from the $mode check at $corner (log in $report_dir/7_eco_check_${mode}_${corner}_$round.log)"
      }
      set file [open $name]
      lappend lines [string trim [read $file]]
      close $file
      file delete $name
    }
  }
  set summary [open $report_dir/7_eco_round$round.txt w]
  foreach line $lines {
    puts "eco round $round: $line"
    puts $summary $line
  }
  close $summary
  return $lines
}

# Failing endpoints, negative slack in ns, and slew, capacitance and fanout pins over, over all checks
proc round_score {lines} {
  set failing 0
  set negative 0.0
  set electrical 0
  foreach line $lines {
    foreach {match kind tns count} [regexp -all -inline {(setup|hold) wns +\S+ tns +(\S+) failing +(\d+)} $line] {
      incr failing $count
      set negative [expr {$negative - $tns}]
    }
    if {![regexp {slew +(\d+) cap +(\d+) fanout +(\d+)} $line -> slew cap fanout]} {
      error "unreadable check line: $line"
    }
    incr electrical [expr {$slew + $cap + $fanout}]
  }
  return [list $failing $negative $electrical]
}

# Nets to route again
# A net is routed again when an instance on it is new, resized or moved, or when its pins changed while
# its instances did not. The second kind comes from pin swaps and buffer removal, and an ECO that
# rerouted only the first kept old wires on such nets, which stopped the detailed router with DRT-1231
# on a flip-flop that the repair had not touched.
proc layout_state {} {
  set instances [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $instances $nets]
}

proc changed_nets {before} {
  lassign $before instances nets
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets $name]}]
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      lappend pins $inst_name/[[$iterm getMTerm] getName]
      if {!$touched && (![dict exists $instances $inst_name] || [dict get $instances $inst_name] ne
          [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]])} {
        set touched 1
      }
    }
    if {$touched || [lsort $pins] ne [dict get $nets $name]} {
      lappend changed $net
    }
  }
  return $changed
}

# Legalization of new and resized cells
# Unchanged cells are locked, so that only new and resized cells move, and placed again after.
proc legalize_changes {before} {
  lassign $before instances
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances $name] &&
        [lindex [dict get $instances $name] 0] eq [[$inst getMaster] getName]} {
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

# Clock tree walk
proc tree_output {inst} {
  foreach pin {X GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc is_tree_cell {inst} {
  return [regexp {__(clk)?buf_|__sdlclkp_} [[$inst getMaster] getName]]
}

proc registers_below {iterm} {
  set inst [$iterm getInst]
  if {[is_tree_cell $inst]} {
    set found {}
    foreach load [[tree_output $inst] getITerms] {
      if {[$load isInputSignal]} { lappend found {*}[registers_below $load] }
    }
    return $found
  }
  set key [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[dict exists $::register_pins $key]} {
    return [list [dict get $::register_pins $key]]
  }
  return {}
}

proc tree_nodes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::delay_cell} {
      lappend found {*}[tree_nodes [tree_output $inst]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc smp_clk_spread {} {
  set arrivals [lmap pin [dict values $::register_pins] {
    expr {[get_name [get_property $pin clocks]] eq "smp_clk" ? [get_property $pin arrival_max_rise] : [continue]}
  }]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# A node's delay chain, if the tree stage or an earlier trim put one ahead of it
proc has_chain {node} {
  set driver [[$node getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::delay_cell}]
}

proc cell_delay {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}

proc median {values default} {
  if {![llength $values]} { return $default }
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# Clock skew trim
# Every decision is taken on the extracted arrivals before the first edit, since a net that an edit
# touches loses its parasitics in the session and times as a bare pin. The tree is walked from the
# smp_clk trunk down, and each node (a tree buffer or clock gate) whose latest register is early
# against the latest of the whole tree, after what its ancestors were given, gets the number of delay
# cells that comes nearest the gap. The delays come from the chains of the tree stage at this corner:
# the cell that drives a node (first) and a cell that drives another delay cell (marginal step), which
# is what a cell added ahead of an existing chain costs.
proc trim_clock_tree {round} {
  global dbu
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::delay_cell]

  # Step delays
  set firsts {}
  set steps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::delay_cell} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    if {[[[[lindex $loads 0] getInst] getMaster] getName] eq $::delay_cell} {
      lappend steps [cell_delay $inst]
    } else {
      lappend firsts [cell_delay $inst]
    }
  }
  set first [median $firsts $::balance_step]
  set step [median $steps $::trim_step]
  puts [format "eco round %d: delay cell %.3f ns driving a node (%d seen), %.3f ns driving a delay cell (%d seen)" \
    $round $first [llength $firsts] $step [llength $steps]]

  # Plan
  set roots [tree_nodes [tree_output [$block findInst smp_clk_trunk]]]
  set latest 0.0
  foreach root $roots {
    set latest [expr {max($latest, [latest_arrival [registers_below $root]])}]
  }
  set offsets [dict create]
  foreach root $roots { dict set offsets $root 0.0 }
  set nodes $roots
  set plan {}
  set planned_earliest $latest
  for {set level 0} {[llength $nodes]} {incr level} {
    set next {}
    set delayed 0
    set earliest $latest
    foreach node $nodes {
      set pins [registers_below $node]
      if {![llength $pins]} continue
      set offset [dict get $offsets $node]
      set arrival [expr {[latest_arrival $pins] + $offset}]
      set earliest [expr {min($earliest, $arrival)}]
      set chained [has_chain $node]
      set count 0
      set delay 0.0
      set error [expr {$latest - $arrival}]
      for {set candidate 1} {$candidate <= 20} {incr candidate} {
        set candidate_delay [expr {$chained ? $candidate * $step : $first + ($candidate - 1) * $step}]
        if {abs($latest - $arrival - $candidate_delay) < $error} {
          set count $candidate
          set delay $candidate_delay
          set error [expr {abs($latest - $arrival - $candidate_delay)}]
        }
        if {$candidate_delay > $latest - $arrival} break
      }
      if {$count} {
        lappend plan $node $count
        incr delayed
      }
      set children [tree_nodes [tree_output [$node getInst]]]
      foreach child $children {
        dict set offsets $child [expr {$offset + $delay}]
        lappend next $child
      }
      if {![llength $children]} {
        set earliest_register [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
        set planned_earliest [expr {min($planned_earliest, $earliest_register + $offset + $delay)}]
      }
    }
    puts [format "eco round %d: clock level %d, %d nodes, latest registers from %.3f ns against %.3f ns, %d delayed" \
      $round $level [llength $nodes] $earliest $latest $delayed]
    set nodes $next
  }

  puts [format "eco round %d: planned late arrivals %.3f to %.3f ns" $round $planned_earliest $latest]

  # Cells ahead of the planned nodes
  set added 0
  foreach {node count} $plan {
    lassign [[$node getInst] getLocation] x y
    for {} {$count > 0} {incr count -1} {
      set name eco${round}_clock_delay_$added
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
  return $added
}

# Design, both corners' views and parasitics and the func constraints, for repair
# func holds scan_en at 0, so the shift paths from each flop's Q to the next one's SCD would get no hold
# repair. The case analysis is lifted here, and the shift paths are timed with the func clocks. The
# checks of each round read both modes as they are written.
proc load_design {database} {
  global threads signal_layers clock_layers routing_adjustments dont_use_cells corners build_dir
  read_db $database
  read_timing_views
  foreach corner $corners {
    read_spef -corner $corner $build_dir/7_eco_$corner.spef
  }
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_wire_estimates
  set_dont_use $dont_use_cells
  set_thread_count $threads
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set ::register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set ::register_pins [string map {\\ {}} [get_full_name $pin]] $pin
  }
}
set delay_cell sky130_fd_sc_hd__clkbuf_2
set trim_step 0.18
set route_db $build_dir/7_eco_route.odb

# Net names
# The clock tree names each added buffer's net after the buffer. A SPEF node of such a net reads as a
# pin of the instance, so its parasitics were lost (STA-1652), and the net is renamed first.
if {$part eq "start"} {
  read_db $build_dir/6_route.odb
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
        error "net $name cannot be renamed"
      }
      incr renamed
    }
  }
  puts "eco: $renamed nets renamed after the instances that drive them"
  write_db $round_db
  exit
}

# Clock trim or repair
# The first round trims the clock tree if smp_clk is skewed, and leaves timing repair to the next
# round, which times the new tree on its own wiring. Unchanged cells stay where they are, and every net
# that changed loses its wires before the incremental global route.
if {$part eq "repair"} {
  set round $::env(ROUND)
  load_design $round_db
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  remove_fillers
  global_route -start_incremental -allow_congestion
  set before [layout_state]

  set spread [smp_clk_spread]
  puts [format "eco round %d: smp_clk late arrivals spread over %.3f ns" $round $spread]
  set step repair
  if {$round == 0 && $spread > $trim_skew} {
    set step trim
    puts "eco round $round: [trim_clock_tree $round] delay cells added to the clock tree"
  } else {
    repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
      -repair_tns 100 -max_utilization 75
  }
  legalize_changes $before

  set changed [changed_nets $before]
  set rewired 0
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco round $round: [llength $changed] nets changed, $rewired of them lose their wires"
  global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt -allow_congestion
  write_db $route_db
  set file [open $::env(STEP_FILE) w]
  puts $file $step
  close $file
  exit
}

# Detailed route and antennas
# The router stops with DRT-1231 when a pin of a net that kept its wires has every access point outside
# the region being routed. Both cases seen were the RESET_B pin of an untouched flip-flop on a reset net
# whose old wires the router had to rework next to new ones. The session then names the pin and stops,
# and the round takes the wires off that net too and routes again in a new session, since the router
# cannot be run again in the session where it stopped.
if {$part eq "route"} {
  read_db $route_db
  set_thread_count $threads
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  proc route_details {} {
    global report_dir
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {[regexp {Pin (\S+) does not have access point} $log -> pin]} {
      set file [open $::env(PIN_FILE) w]
      puts $file $pin
      close $file
      exit 3
    }
    error $message
  }
  route_details
  for {set pass 0} {$pass < 3 && [check_antennas -report_file $report_dir/7_eco_antennas.txt]} {incr pass} {
    repair_antennas -ratio_margin 30 -allow_congestion
    route_details
  }
  puts "eco: [check_antennas -report_file $report_dir/7_eco_antennas.txt] nets over the antenna ratio"
  write_db $round_db
  exit
}

if {$part eq "unwire"} {
  read_db $route_db
  set pin $::env(PIN)
  set index [string last / $pin]
  set net [[[[ord::get_db_block] findInst [string range $pin 0 [expr {$index - 1}]]] \
    findITerm [string range $pin [expr {$index + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: DRT-1231 at $pin, so net [$net getName] loses its wires too"
  write_db $route_db
  exit
}

if {$part eq "finish"} {
  read_db $round_db
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  check_placement -verbose
  report_design_area
  write_db $build_dir/7_eco.odb
  exit
}

# Rounds
# A round times the routing of the last one and repairs on it, unless timing is clean, the last round
# did not improve it, or the rounds are used up. Every round ends routed and with its antenna repair.
proc run_step {name args} {
  global report_dir threads round
  set log $report_dir/7_eco_${name}_$round.log
  if {[catch {exec env PART=$name {*}$args openroad -no_init -exit -threads $threads [info script] > $log 2>@1}]} {
    return 0
  }
  return 1
}

proc require {ok name} {
  if {!$ok} {
    error "the $name session failed (log in $::report_dir/7_eco_${name}_$::round.log)"
  }
}

set round 0
require [run_step start] start
set previous {}
set step repair
for {set round 0} {1} {incr round} {
  set lines [time_round $round]
  lassign [round_score $lines] failing negative electrical
  puts [format "eco round %d: %d failing endpoints, %.3f ns negative in all, %d slew, capacitance and fanout pins" \
    $round $failing $negative $electrical]
  if {$failing == 0 && $electrical == 0} {
    puts "eco round $round: clean"
    break
  }
  if {[llength $previous] && $step ne "trim"} {
    lassign $previous last_failing last_negative last_electrical
    if {$negative > 0.9 * $last_negative && $electrical > 0.9 * $last_electrical && $failing >= $last_failing} {
      puts "eco round $round: no better than round [expr {$round - 1}], stopping"
      break
    }
  }
  if {$round >= $eco_rounds} {
    puts "eco round $round: rounds used up"
    break
  }
  set previous [list $failing $negative $electrical]

  set step_file $report_dir/7_eco_step.txt
  require [run_step repair ROUND=$round STEP_FILE=$step_file] repair
  set file [open $step_file]
  set step [string trim [read $file]]
  close $file
  set pin_file $report_dir/7_eco_pin.txt
  for {set attempt 0} {1} {incr attempt} {
    file delete $pin_file
    if {[run_step route PIN_FILE=$pin_file]} break
    if {![file exists $pin_file] || $attempt >= 5} {
      require 0 route
    }
    set file [open $pin_file]
    set pin [string trim [read $file]]
    close $file
    puts "eco round $round: DRT-1231 at $pin"
    require [run_step unwire PIN=$pin] unwire
  }
  set file [open $report_dir/7_eco_route_$round.log]
  if {[regexp {eco: (\d+) nets over the antenna ratio} [read $file] -> antennas]} {
    puts "eco round $round: routed, $antennas nets over the antenna ratio"
  }
  close $file
}
require [run_step finish] finish
foreach name [list $round_db $route_db] {
  file delete $name
}
