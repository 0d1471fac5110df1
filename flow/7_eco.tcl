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

  # Electrical violations, counted in the report of each kind. The SRAMs have no view of their own at
  # the clock slew corner, and the kit's carries the 0.04 ns pin limit that sign-off sets aside, so
  # the limits are counted at the repair corners alone.
  if {$corner ni $::corners} {
    return "$line  electrical not counted at this corner"
  }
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

# Clock pin slew
# Sign-off holds the slew at every register and macro clock pin to 150 ps at the typical corner. The
# check at that corner lists each clock net with a pin over the limit less clock_slew_room, by its
# driving pin and worst ratio to that figure, for the first round's sizing; it returns the number of
# pins over the limit itself.
set clock_slew_corner tt_025C_1v80
set clock_slew_limit 0.150
set clock_slew_room 0.9

proc write_clock_slew {name} {
  set target [expr {$::clock_slew_limit * $::clock_slew_room}]
  set ratios [dict create]
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::clock_slew_limit} { incr over }
    if {$slew <= $target} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set key [get_full_name $driver]
    set ratio [expr {$slew / $target}]
    if {![dict exists $ratios $key] || [dict get $ratios $key] < $ratio} {
      dict set ratios $key $ratio
    }
  }
  set file [open $name w]
  dict for {key ratio} $ratios {
    puts $file "$key $ratio"
  }
  close $file
  return $over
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
    read_liberty [expr {[info exists sram_lib($master,$corner)] ? $sram_lib($master,$corner) : $sram_kit_lib($master)}]
  }
  read_spef $build_dir/7_eco_$corner.spef
  set ::clock_tree_built 1
  read_constraints $mode
  set line [check_line $mode $corner]
  if {$corner eq $clock_slew_corner} {
    append line [format "  clock_slew %4d" [write_clock_slew $build_dir/7_eco_clock_slew.txt]]
  }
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
  global build_dir report_dir corners clock_slew_corner
  set extracted [concat $corners $clock_slew_corner]
  foreach corner $extracted {
    file delete $build_dir/7_eco_$corner.spef
  }
  file delete $build_dir/7_eco_clock_slew.txt
  run_sessions [lmap corner $extracted {
    string cat "PART=extract CORNER=$corner LOG=$report_dir/7_eco_extract_${corner}_$round.log"
  }]
  foreach corner $extracted {
    if {![file exists $build_dir/7_eco_$corner.spef]} {
      error "no SPEF from the extraction at $corner (log in $report_dir/7_eco_extract_${corner}_$round.log)"
    }
  }
  # Each mode at each repair corner, and func at the clock slew corner
  set checks [list func $clock_slew_corner]
  foreach mode {func shift} {
    foreach corner $corners {
      lappend checks $mode $corner
    }
  }
  set jobs {}
  foreach {mode corner} $checks {
    lappend jobs "PART=check MODE=$mode CORNER=$corner CHECK_FILE=$report_dir/7_eco_check_${mode}_$corner.txt \
      LOG=$report_dir/7_eco_check_${mode}_${corner}_$round.log"
  }
  run_sessions $jobs
  set lines {}
  foreach {mode corner} $checks {
    set name $report_dir/7_eco_check_${mode}_$corner.txt
    if {![file exists $name]} {
      error "no timing from the $mode check at $corner (log in $report_dir/7_eco_check_${mode}_${corner}_$round.log)"
    }
    set file [open $name]
    lappend lines [string trim [read $file]]
    close $file
    file delete $name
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
    if {[regexp {slew +(\d+) cap +(\d+) fanout +(\d+)} $line -> slew cap fanout]} {
      incr electrical [expr {$slew + $cap + $fanout}]
    } elseif {![string match "*electrical not counted at this corner*" $line]} {
      error "unreadable check line: $line"
    }
    if {[regexp {clock_slew +(\d+)} $line -> clock_slew]} {
      incr electrical $clock_slew
    }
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

# Legalization of new, resized and moved cells
# Unchanged cells are locked, so that only new, resized and moved cells move, and placed again after.
proc legalize_changes {before} {
  lassign $before instances
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances $name] &&
        [lrange [dict get $instances $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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

proc smp_clk_spread {} {
  set arrivals [lmap pin [dict values $::register_pins] {
    expr {[get_name [get_property $pin clocks]] eq "smp_clk" ? [get_property $pin arrival_max_rise] : [continue]}
  }]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Clock skew trim
# The trim balances the smp_clk tree both ways on the extracted arrivals of the round's database
# (flow/clock_balance.tcl): a branch later than the target loses cells of the chain ahead of it and an
# early one gains cells, so that the latest register is the one that no removal can make earlier.
# The trims of release 1.1 only added delay: on the run record Clock rule and kept tree they added 296
# cells against a routed skew of 0.801 ns and moved the latest register from 3.814 to 3.973 ns.
source flow/clock_balance.tcl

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
# Electrical repair by driver size
# A net over the slew or capacitance limit on its extracted parasitics gets a stronger driver of the
# same function. The net keeps its routed wire, so the new size is judged on real parasitics, where a
# repeater from repair_design is sized on the per-micron wire estimate: on the second full pass such
# buf_1 repeaters drove 1 to 3.4 ns of slew once routed. The size is scaled by the net's worst ratio of
# value to limit over size_room, and a net that the largest usable size cannot mend is left to
# repair_design. Macro and port drivers are left to repair_design too, and clock nets to the tree.
set size_room 0.8

# Signal drivers may take the 12 and 16 sizes that synthesis and repair leave out. Sized on the routed
# wire, buf_8 drivers still gave 0.5 to 0.8 ns of slew on the nets into the SRAM data registers.
set signal_dont_use [lsearch -all -inline -not -glob $dont_use_cells {*_1[26]}]

proc usable_cell {name clock} {
  set patterns [expr {$clock ? {*probe* *lpflow* *dly*} : $::signal_dont_use}]
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}

# The usable sizes of a cell's function as a dict from drive number to cell, smallest first, taken
# from the cell's name (sky130_fd_sc_hd__nand2_4 is nand2 at drive 4). A clock net's driver may take
# the clock buffers and the sizes that signal repair leaves out.
proc cell_family {master clock} {
  if {![regexp {^(.+)_(\d+)$} $master -> base size]} { return {} }
  set sizes {}
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if {[regexp "^${base}_(\\d+)\$" $name -> drive] && [usable_cell $name $clock]} {
      lappend sizes $drive $name
    }
  }
  return [lsort -integer -stride 2 -index 0 -unique $sizes]
}

# Worst ratio of value to limit on each violating net, keyed by the net's driving pin, from the
# report of violators; a line that names a check but cannot be read stops the round.
proc read_violators {report kinds} {
  set file [open $report]
  set text [read $file]
  close $file
  set ratios [dict create]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> name limit value slack]} {
      error "unreadable violator line: $line"
    }
    if {[lsearch $kinds $kind] < 0 || $limit <= 0} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set key [get_full_name $driver]
    set ratio [expr {double($value) / $limit}]
    if {![dict exists $ratios $key] || [dict get $ratios $key] < $ratio} {
      dict set ratios $key $ratio
    }
  }
  return $ratios
}

proc clock_net_names {} {
  set names [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set names [string map {\\ {}} [$net getName]] 1 }
  }
  return $names
}

# Resizes the drivers in a dict of driving pin to ratio; returns the number resized and a list of the
# drivers that are already at their largest usable size.
proc resize_drivers {ratios room clock_nets} {
  set resized 0
  set largest {}
  dict for {name ratio} $ratios {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set net [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
    set family [cell_family $master [dict exists $clock_nets $net]]
    if {![regexp {_(\d+)$} $master -> drive] || ![llength $family]} {
      lappend largest $name
      continue
    }
    set wanted [expr {$drive * $ratio / $room}]
    set choice ""
    foreach {size candidate} $family {
      if {$size <= $drive} continue
      set choice $candidate
      if {$size >= $wanted} break
    }
    if {$choice eq ""} {
      lappend largest $name
      continue
    }
    replace_cell $cell $choice
    incr resized
  }
  return [list $resized $largest]
}

# Nets over the slew or capacitance limit, in passes until none is left that a size can mend. Clock
# nets are sized only where asked (the first round, ahead of the skew trim, which then plans on the
# new sizes); later rounds leave the trimmed tree as it is.
proc size_electrical {round clocks} {
  set clock_nets [clock_net_names]
  for {set pass 0} {$pass < 4} {incr pass} {
    set report $::report_dir/7_eco_size_${round}_$pass.txt
    report_check_types -max_slew -max_capacitance -violators > $report
    set ratios [dict create]
    dict for {name ratio} [read_violators $report {slew capacitance}] {
      set pin [get_pins $name]
      set cell [get_cells -of_objects $pin]
      if {[string match sky130_sram* [get_property $cell ref_name]]} continue
      set net [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
      if {!$clocks && [dict exists $clock_nets $net]} continue
      dict set ratios $name $ratio
    }
    lassign [resize_drivers $ratios $::size_room $clock_nets] resized largest
    puts [format "eco round %d: size pass %d, %d nets over, %d drivers resized, %d at their largest size" \
      $round $pass [dict size $ratios] $resized [llength $largest]]
    if {!$resized} break
  }
}

# Clock nets that no size mends
# A clock net still over the slew or capacitance limit with its driver at the largest size, or over
# the clock pin slew limit at the typical corner (extra, by driving pin and ratio), has its loads
# split by position into as many groups as the ratio over size_room asks (two to four). A buffer
# driver is cloned for each further group, with its input on the same net, so that the branch keeps
# its number of stages. A clock gate is not cloned: the gate drives one clock buffer beside it for
# each group. The FIFO entry gates drive their entry's buffers across the FIFO, at 1.4 ns of slew at
# ss_100C_1v60 on the second full pass.
# A clone stands midway between its driver and the middle of its group, clear of the macros, so
# that the wire to a far group is shared between the input net and the clone's own. On the run record
# Wire estimates fitted to extraction the clones stood beside their driver, and one of them drove two
# loads 780 um away with 0.516 ns of slew at ss_100C_1v60 (limit 0.5 ns), the last smp_clk pins over
# the limit. A clone whose input comes from a clock gate stands beside its driver, as the root
# buffers stand beside the stop gate, since the gate cannot drive the wire: placed midway, the root
# clones took the stop gate's output to 0.59 ns of slew. A buffer whose loads stand together, within
# a quarter of their distance from it, gains nothing from clones, which would each drive the same
# wire: if its input comes from a buffer, it moves to the point clear of the macros midway between
# that buffer and its loads, where that shortens the longer of its two wires by a fifth at least
# (move_gain). The path through it is then never longer, and neither wire is much longer than half
# the direct distance. On the same run the east dac_clk buffer stood at the east edge, 1,070 um past
# its input's driver, and drove one leaf buffer 1,400 um back towards it (0.504 ns of slew).
set split_buffer sky130_fd_sc_hd__clkbuf_16
set move_gain 0.8

# The point clear of the macros and their halo that comes nearest to halving the way between two
# points, on a grid over their box, and the nearer to the box's centre of those that do equally well;
# the first point if none is clear.
proc midway {from_x from_y to_x to_y} {
  set steps 16
  set best [list $from_x $from_y]
  set best_cost {}
  set middle_x [expr {($from_x + $to_x) / 2.0}]
  set middle_y [expr {($from_y + $to_y) / 2.0}]
  for {set i 0} {$i <= $steps} {incr i} {
    set x [expr {round($from_x + ($to_x - $from_x) * $i / double($steps))}]
    for {set j 0} {$j <= $steps} {incr j} {
      set y [expr {round($from_y + ($to_y - $from_y) * $j / double($steps))}]
      if {[on_macro $x $y]} continue
      set longer [expr {max(abs($x - $from_x) + abs($y - $from_y), abs($x - $to_x) + abs($y - $to_y))}]
      set cost [list $longer [expr {abs($x - $middle_x) + abs($y - $middle_y)}]]
      if {$best_cost eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
          ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc load_points {loads} {
  return [lmap iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    list $iterm $x $y
  }]
}

# Moves a buffer whose loads stand together to the midpoint between its input's driver and its loads;
# returns 1 if it moved.
proc move_to_loads {inst loads round} {
  global dbu
  if {![is_buffer_master [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} { return 0 }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getBTerms]]} { return 0 }
  set source [$input getFirstOutput]
  if {$source eq "NULL" || ![is_buffer_master [[[$source getInst] getMaster] getName]]} { return 0 }
  lassign [[$source getInst] getLocation] source_x source_y
  set points [load_points $loads]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set center_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set center_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread > $distance / 4} { return 0 }
  lassign [midway $source_x $source_y $center_x $center_y] new_x new_y
  set before [list [expr {abs($x - $source_x) + abs($y - $source_y)}] $distance]
  set after [list [expr {abs($new_x - $source_x) + abs($new_y - $source_y)}] \
    [expr {abs($center_x - $new_x) + abs($center_y - $new_y)}]]
  if {[tcl::mathfunc::max {*}$after] > $::move_gain * [tcl::mathfunc::max {*}$before]} { return 0 }
  $inst setLocation $new_x $new_y
  puts [format "eco round %d: %s moves %.0f um, its input and output wires from %.0f and %.0f to %.0f and %.0f um" \
    $round [$inst getName] [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}] \
    {*}[lmap value [concat $before $after] {expr {$value / double($dbu)}}]]
  return 1
}

proc split_clock_nets {round extra} {
  global dbu
  set block [ord::get_db_block]
  set clock_nets [clock_net_names]
  set report $::report_dir/7_eco_split_$round.txt
  report_check_types -max_slew -max_capacitance -violators > $report
  set split 0
  set added 0
  set repeated 0
  set moved 0
  set unsplit {}
  set ratios [read_violators $report {slew capacitance}]
  set ::smp_clk_nets [smp_clk_tree_nets]
  dict for {name ratio} $extra {
    if {![dict exists $ratios $name] || [dict get $ratios $name] < $ratio} {
      dict set ratios $name $ratio
    }
  }
  dict for {name ratio} $ratios {
    set pin [get_pins $name]
    set net_name [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
    if {![dict exists $clock_nets $net_name]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set output [sta::sta_to_db_pin $pin]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[repeat_long_net $inst $net $loads $round $added]} {
      incr added
      incr repeated
      continue
    }
    if {[move_to_loads $inst $loads $round]} {
      incr moved
      continue
    }
    set groups [expr {min(4, max(2, int(ceil($ratio / $::size_room))))}]
    if {[llength $loads] < 2} {
      lappend unsplit $name
      continue
    }
    set groups [expr {min($groups, [llength $loads])}]
    # Loads by position along the longer side of their box, cut into groups of equal count
    set points [load_points $loads]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set size [expr {int(ceil([llength $points] / double($groups)))}]
    lassign [$inst getLocation] x y
    set is_buffer [is_buffer_master [[$inst getMaster] getName]]
    set source [[$inst findITerm [expr {$is_buffer ? "A" : "CLK"}]] getNet]
    set source [expr {$source eq "NULL" ? "NULL" : [$source getFirstOutput]}]
    set midway_clones [expr {$source ne "NULL" && [is_buffer_master [[[$source getInst] getMaster] getName]]}]
    # A buffer keeps the first group and is cloned for the others; a gate drives a buffer for each.
    for {set group [expr {$is_buffer ? 1 : 0}]} {$group < $groups} {incr group} {
      set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {![llength $members]} continue
      set cell_name eco${round}_clock_split_$added
      set new_net [odb::dbNet_create $block ${cell_name}_net]
      $new_net setSigType CLOCK
      if {$is_buffer} {
        set cell [odb::dbInst_create $block [$inst getMaster] $cell_name]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
      } else {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::split_buffer] $cell_name]
        [$cell findITerm A] connect $net
      }
      [$cell findITerm X] connect $new_net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      if {$is_buffer && $midway_clones} {
        set member_xs [lmap member $members {lindex $member 1}]
        set member_ys [lmap member $members {lindex $member 2}]
        $cell setLocation {*}[midway $x $y \
          [expr {([tcl::mathfunc::max {*}$member_xs] + [tcl::mathfunc::min {*}$member_xs]) / 2}] \
          [expr {([tcl::mathfunc::max {*}$member_ys] + [tcl::mathfunc::min {*}$member_ys]) / 2}]]
      } else {
        $cell setLocation [expr {$x + (1 + $group) * 4 * $dbu}] $y
      }
      $cell setPlacementStatus PLACED
      incr added
    }
    incr split
  }
  puts "eco round $round: $split clock nets split and $repeated repeated, with $added buffers, $moved drivers\
    moved to their loads, [llength $unsplit] with a single load left as they are"
}

# Long clock nets
# Where a net's far loads stand close together, the wire to them sets the slew, and clones of the
# driver beside it would each drive the same wire. The dac_clk branches run from the die centre to the
# east and west edges (1,600 to 3,200 um), and their leaves saw 0.7 to 0.98 ns of slew at
# ss_100C_1v60 behind a buf_16 with 0.47 ns at its output. Such a net gets a buffer midway between the
# driver and its far loads, which takes every load, so that each load keeps the same number of stages.
# The smp_clk tree is left to the splits, since its insertion delay has no room for a further stage.
set repeat_distance 800.0

proc smp_clk_tree_nets {} {
  set found [dict create]
  set nets [list [tree_output [[ord::get_db_block] findInst smp_clk_trunk]]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      dict set found [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} continue
        set output [tree_output [$iterm getInst]]
        if {$output ne "NULL"} { lappend next $output }
      }
    }
    set nets $next
  }
  return $found
}

# Clock port behind a clock net, through buffers and gates
proc net_clock_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set gate [$driver getInst]
    set input [$gate findITerm A]
    if {$input eq "NULL"} { set input [$gate findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc repeat_long_net {driver net loads round index} {
  global dbu
  # smp_clk nets get their far-load buffers ahead of the trims, which rebalance the tree around
  # them. dac_clk has no trim, and a repeater on its east branch added a stage to the output
  # register alone, which took dac_clk to 3.141 ns of insertion and 0.855 ns of skew at
  # ss_100C_1v60, so its nets are split by clones instead.
  if {[dict exists $::smp_clk_nets [$net getName]] || [net_clock_port $net] eq "dac_clk"} { return 0 }
  lassign [$driver getLocation] driver_x driver_y
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) < $::repeat_distance} continue
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return 0 }
  set center_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set center_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set distance [expr {(abs($center_x - $driver_x) + abs($center_y - $driver_y)) / double($dbu)}]
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$spread > $distance / 4} { return 0 }
  set block [ord::get_db_block]
  set name eco${round}_clock_repeater_$index
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::split_buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation [expr {($driver_x + $center_x) / 2}] [expr {($driver_y + $center_y) / 2}]
  $cell setPlacementStatus PLACED
  puts [format "eco round %d: %s repeats %s at %.0f um from its driver" $round $name [$net getName] [expr {$distance / 2}]]
  return 1
}

# Port buffers
# Every port that switches meets a buffer and nothing else, so that its load and drive are the
# buffer's. Placement removes the buffers of synthesis, so the ECO puts one beside each port that has
# none: an input's loads move behind a buffer at the pin, and an output's driver drives the port
# through one. Clock ports are left out, since they drive the root buffer of their tree, and antenna
# diodes do not count as loads. The buffers keep their place through the repair of later rounds,
# which runs without buffer removal.
set port_buffer_cell sky130_fd_sc_hd__buf_4

proc is_buffer_master {name} {
  return [regexp {__(clk)?buf_\d+$} $name]
}

proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} { lappend pins $iterm }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $pins] == 1 && [is_buffer_master [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    } else {
      if {[llength $pins] == 1 && [[lindex $pins 0] isOutputSignal] &&
          [is_buffer_master [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    }
    lappend found $bterm
  }
  return $found
}

proc buffer_ports_eco {round} {
  global dbu
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer_cell]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [unbuffered_ports] {
    set name [$bterm getName]
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $master port_buffer_$label]
    set inner [odb::dbNet_create $block port_buffer_${label}_net]
    $inner setSigType SIGNAL
    if {[$bterm getIoType] eq "INPUT"} {
      # The port keeps its net, now with the buffer alone on it; the loads move behind the buffer.
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      # The port keeps its net and its name, with the buffer as the net's only driver. The driver
      # and its other loads move ahead of the buffer.
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "eco round $round: $added port buffers added"
  return $added
}

# Nets that no size mends
# A net still over the slew or capacitance limit once its driver is sized is set by its wire: a clock
# net at the first trim round, after the sizes and splits of round 0, and a signal net after a sizing
# round's own sizing.
# On the run record Tree balanced again on its routing, 24 such nets were left: nineteen repeaters of
# repair_design at buf_8 to buf_16 driving an SRAM pin register's D input 450 to 580 um away (0.26 to
# 0.51 ns of slew at the driver and up to 0.64 ns at the far end), the pin register
# u_ref_a.pin_din0_q[20] driving its SRAM pin beside it and the next scan flop 450 um away (1.04 ns),
# and four clock nets of 575 to 1,980 um at 0.53 to 0.57 ns. Such a net gets a buffer midway between
# its driver and its far loads, those farther than half the distance to the farthest load, and the
# buffer takes the far loads alone, so that each wire is about half as long. Each antenna diode of the
# net stands beside the load that it guards and goes with its nearest load, so that no diode keeps the
# driver's wire long; the route's antenna repair adds what the new wires need. (Removing the diodes
# instead stopped that repair with a crash: it names a new diode after the count of diodes, and the
# name was taken.) A midpoint on a macro moves along the line towards the far loads
# until it is clear of the macro and its halo. Nets driven by an SRAM or a port, and nets shorter than
# far_distance, are left as they are and stay in the round's count. The clock nets get theirs ahead of
# the first trim, so that both trims balance the tree with them in place; they are not added in a
# repair round, whose repair would time the port delays against a reference register that the new
# buffer may have moved. Only smp_clk nets get one, since the trims rebalance that tree around the new
# stage. On the run record Midway buffers for far loads, the two that went on dac_clk nets, whose tree
# no trim balances, added a stage to every dac_clk register (the trunk) and one more to the west
# branch, and took dac_clk to 3.127 ns of insertion and 0.602 ns of skew at ss_100C_1v60 against 3.0
# and 0.6 ns.
set far_buffer_signal sky130_fd_sc_hd__buf_8
set far_buffer_clock sky130_fd_sc_hd__clkbuf_16
set far_distance 150.0

proc on_macro {x y} {
  if {![info exists ::macro_boxes]} {
    set halo [expr {round($::macro_halo * $::dbu)}]
    set ::macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

proc repeat_far_loads {round kind} {
  global dbu
  set block [ord::get_db_block]
  set clock_nets [clock_net_names]
  set report $::report_dir/7_eco_far_$round.txt
  report_check_types -max_slew -max_capacitance -violators > $report
  set added 0
  set left {}
  dict for {name ratio} [read_violators $report {slew capacitance}] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set output [sta::sta_to_db_pin $pin]
    set net [$output getNet]
    set clock [dict exists $clock_nets [string map {\\ {}} [$net getName]]]
    if {$clock != ($kind eq "clock")} continue
    if {$clock && "smp_clk" ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend left [$net getName]
      continue
    }
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [llength [$net getBTerms]]} {
      lappend left [$net getName]
      continue
    }
    lassign [$output getAvgXY] ok driver_x driver_y
    if {!$ok} { lassign [$inst getLocation] driver_x driver_y }
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
        lappend loads [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
    }
    if {![llength $loads]} {
      lappend left [$net getName]
      continue
    }
    set farthest [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 3}]]
    if {$farthest / double($dbu) < $::far_distance} {
      lappend left [$net getName]
      continue
    }
    set far [lmap load $loads {expr {[lindex $load 3] > $farthest / 2.0 ? $load : [continue]}}]
    set xs [lmap load $far {lindex $load 1}]
    set ys [lmap load $far {lindex $load 2}]
    set center_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set center_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set fraction 0.5
    while {$fraction < 0.95 && [on_macro [expr {round($driver_x + $fraction * ($center_x - $driver_x))}] \
                                          [expr {round($driver_y + $fraction * ($center_y - $driver_y))}]]} {
      set fraction [expr {$fraction + 0.05}]
    }
    set x [expr {round($driver_x + $fraction * ($center_x - $driver_x))}]
    set y [expr {round($driver_y + $fraction * ($center_y - $driver_y))}]
    set master [[ord::get_db] findMaster [expr {$clock ? $::far_buffer_clock : $::far_buffer_signal}]]
    set cell_name eco${round}_far_buffer_$added
    set cell [odb::dbInst_create $block $master $cell_name]
    set new_net [odb::dbNet_create $block ${cell_name}_net]
    $new_net setSigType [expr {$clock ? "CLOCK" : "SIGNAL"}]
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $new_net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set moved 0
    foreach diode $diodes {
      lassign [$diode getLocation] diode_x diode_y
      set nearest [lindex [lsort -real -index 1 [lmap load $loads {
        list [lindex $load 0] [expr {abs([lindex $load 1] - $diode_x) + abs([lindex $load 2] - $diode_y)}]
      }]] 0 0]
      if {[$nearest getNet] eq $new_net} {
        set iterm [lindex [lmap term [$diode getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        $iterm disconnect
        $iterm connect $new_net
        incr moved
      }
    }
    puts [format "eco round %d: %s takes %d of %d loads of %s, %.0f um from its driver, and %d of %d diodes" \
      $round $cell_name [llength $far] [llength $loads] [$net getName] \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] $moved [llength $diodes]]
    incr added
  }
  puts "eco round $round: $added far-load buffers added on $kind nets, [llength $left] $kind nets over\
    left as they are: [lsort -unique $left]"
  return $added
}

set delay_cell sky130_fd_sc_hd__clkbuf_2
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

# Clock tree, trim, repair and sizing rounds
# Round 0 works on the clock trees and the ports: it sizes the drivers of nets over the slew and
# capacitance limits, clock nets included, with the clock nets over the clock pin slew limit at the
# typical corner; splits the clock nets that no size mends; and adds the port buffers. It keeps the
# tree stage's topology and balancing cells. On release 1.1 it also split the 51 smp_clk stages over
# 0.3 ns of slew and took out the tree stage's 193 balancing cells; after it the latest register came
# at 4.107 ns at ss_100C_1v60 against 3.843 ns on the routed tree, and the two trims then added 300
# delay cells back, a route each. Rounds 1 and 2 trim
# the smp_clk tree if its late arrivals spread over trim_skew, on the extracted arrivals of the new
# tree, and repair instead if they do not; the first trim round adds the midway buffers of the clock
# nets that are still over the slew limit. The second trim mends what the first one's step delays
# missed. None of these rounds repairs timing, which the next round does on the new tree's own wiring.
# The next round sizes the signal drivers, then repairs with repair_design and repair_timing. The last
# two rounds first take delay cells out of any smp_clk branch that its routing left later than the
# balance target, and add none: on the run record Reset cut record on pclk a trim cell on a branch that
# came out late once routed set the latest register (0.39 ns of 3.605 ns at ss_100C_1v60). They then
# only size and repair timing without new repeaters or gate clones: a repeater that
# repair_design or setup repair adds is sized on the wire estimate, and no later round would size it
# again on its routed wire. They add only the midway buffers of the nets that no size mends, placed on
# the routed wire's ends, and the second of them sizes what the first one added on its own routing.
# Both also split or move the clock nets still over the slew limit, after their timing repair, since
# clock nets are otherwise changed in round 0 alone. A round that changes nothing ends the rounds
# without routing again: on the run record Wire estimates fitted to extraction the last round
# changed no net and still took a detailed route.
# Unchanged cells stay where they are, and every net that changed loses its wires before the
# incremental global route.
set trim_rounds 2
set size_rounds 2
set first_size_round [expr {$eco_rounds + $trim_rounds - 1}]
set last_round [expr {$first_size_round + $size_rounds - 1}]

if {$part eq "repair"} {
  set round $::env(ROUND)
  load_design $round_db
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  remove_fillers
  global_route -start_incremental -allow_congestion
  set before [layout_state]

  set spread [smp_clk_spread]
  puts [format "eco round %d: smp_clk late arrivals spread over %.3f ns" $round $spread]
  if {$round == 0} {
    set step tree
    set ratios [dict create]
    set file [open $build_dir/7_eco_clock_slew.txt]
    foreach line [split [string trim [read $file]] \n] {
      if {$line eq ""} continue
      if {[llength $line] != 2} { error "unreadable clock slew line: $line" }
      dict set ratios {*}$line
    }
    close $file
    lassign [resize_drivers $ratios 1.0 [clock_net_names]] resized largest
    puts "eco round $round: [dict size $ratios] clock nets over [expr {$clock_slew_limit * $clock_slew_room}] ns at\
      $clock_slew_corner, $resized drivers resized, [llength $largest] at their largest size"
    size_electrical $round 1
    set extra [dict filter $ratios script {name ratio} {expr {$name in $largest}}]
    split_clock_nets $round $extra
    buffer_ports_eco $round
  } elseif {$round <= $trim_rounds && $spread > $trim_skew} {
    set step trim
    if {$round == 1} {
      repeat_far_loads $round clock
    }
    lassign [balance_smp_clk eco${round}_clock_delay $delay_cell "" "" $balance_overshoot] added removed
    puts "eco round $round: $added delay cells added to the clock tree and $removed taken out"
  } elseif {$round < $first_size_round} {
    set step repair
    size_electrical $round 0
    repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
      -repair_tns 100 -max_utilization 75 -skip_buffer_removal
  } else {
    set step size
    lassign [balance_smp_clk eco${round}_clock_take $delay_cell 0 0 $balance_overshoot 1 0] added removed
    puts "eco round $round: $removed delay cells taken out of late clock branches"
    size_electrical $round 0
    repeat_far_loads $round signal
    repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
      -repair_tns 100 -max_utilization 75 -skip_buffer_removal -skip_buffering -skip_gate_cloning
    split_clock_nets $round {}
  }
  legalize_changes $before

  # Nets to route again, without the clock rule
  # Routed again with the rule among the finished wires, a trimmed tree net stopped the global router
  # with GRT-0183 (heap underflow during 3D maze routing), so a changed net loses the rule and new
  # nets get none. The ECO times the extracted wires, so the estimate does not see the difference.
  set changed [changed_nets $before]
  set rewired 0
  set unruled 0
  foreach net $changed {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr unruled
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco round $round: [llength $changed] nets changed, $rewired of them lose their wires and $unruled the clock rule"
  global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt -allow_congestion
  write_db $route_db
  set file [open $::env(STEP_FILE) w]
  puts $file [list $step [llength $changed]]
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
# A round times the routing of the last one and works on it, unless timing is clean, a sizing round
# did not improve it, or the rounds are used up. A repair round that made things worse is still
# followed by the sizing round, which mends the repeaters it sized on the estimate. Every round ends
# routed and with its antenna repair.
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

# Resuming
# ECO_RESUME_ROUND=N takes up the rounds at round N, from the database that round N - 1's route wrote,
# when a run was stopped during round N. The rounds carry only two things from one to the next: the
# score of the last round, read again from its report, and whether it was a sizing round, which
# follows from its number. Every round is sessions of its own that read the round's database, so a
# resumed run at the same thread count runs what the whole run would have. It refuses to start unless
# round N - 1's route has ended and round N's has not.
proc route_ended {round} {
  set name $::report_dir/7_eco_route_$round.log
  if {![file exists $name]} {
    return 0
  }
  set file [open $name]
  set ended [regexp {eco: \d+ nets over the antenna ratio} [read $file]]
  close $file
  return $ended
}

set first 0
set previous {}
set step repair
if {[info exists ::env(ECO_RESUME_ROUND)] && $::env(ECO_RESUME_ROUND) ne ""} {
  set first $::env(ECO_RESUME_ROUND)
  if {![string is integer -strict $first] || $first < 1} {
    error "ECO_RESUME_ROUND must be a round number of 1 or more, not '$first'"
  }
  set last [expr {$first - 1}]
  if {![file exists $round_db] || ![route_ended $last] || [route_ended $first]} {
    error "the ECO cannot resume at round $first: it needs round $last's routed database and report and an\
      unfinished round $first"
  }
  set file [open $report_dir/7_eco_round$last.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  set previous [round_score $lines]
  set step [expr {$last >= $first_size_round ? "size" : "repair"}]
  puts "eco: resuming at round $first from round $last's routed database"
} else {
  set round 0
  require [run_step start] start
}
for {set round $first} {1} {incr round} {
  set lines [time_round $round]
  lassign [round_score $lines] failing negative electrical
  puts [format "eco round %d: %d failing endpoints, %.3f ns negative in all, %d slew, capacitance and fanout pins" \
    $round $failing $negative $electrical]
  if {$failing == 0 && $electrical == 0} {
    puts "eco round $round: clean"
    break
  }
  if {[llength $previous] && $step eq "size"} {
    lassign $previous last_failing last_negative last_electrical
    if {$negative > 0.9 * $last_negative && $electrical > 0.9 * $last_electrical && $failing >= $last_failing} {
      puts "eco round $round: no better than round [expr {$round - 1}], stopping"
      break
    }
  }
  if {$round > $last_round} {
    puts "eco round $round: rounds used up"
    break
  }
  set previous [list $failing $negative $electrical]

  set step_file $report_dir/7_eco_step.txt
  require [run_step repair ROUND=$round STEP_FILE=$step_file] repair
  set file [open $step_file]
  lassign [string trim [read $file]] step changed
  close $file
  if {$changed == 0} {
    puts "eco round $round: nothing changed, so the routing and timing of round $round stand"
    break
  }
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
