# npc spacing of abutting cells, mended on the routed database
# Some cells of sky130_fd_sc_hd break the npc spacing rule (npc.2, 0.27 um) when they abut: the
# shapes of both reach the shared edge, but one is set back over part of its height, so the two leave
# a gap under the rule. Sign-off's DRC found one such pair on the layout of the run record Stop,
# disable and video FIFO repairs (buf_1 left of and2_0, both MX: 0.16 um), after the ECO's detailed
# placements had set them side by side. The tie cell's padding in every stage keeps the known case of
# conb_1 apart; this stage finds the rest from the library's own shapes.
#
# Every pair of abutting cells in a row is listed by its masters, widths and orientations, and
# scripts/npc_pairs.py tells from the library GDS which pair types leave a gap under the rule across
# their shared edge. The right cell of each such pair gets one site of padding on its left and is
# legalized with every other cell locked, so it moves by a site or to the nearest free place. Its
# nets lose their wires and are routed again (incremental global route, detailed route, antennas),
# and the filler goes back. The new pairs that the moves make are checked in the same way, in up to
# three passes. A pair that the library's shapes cannot settle, a move that fails or a route that
# stops ends the stage with an error. Only pairs side by side in a row are looked at; cells above
# and below one another are left to sign-off's DRC.
source flow/settings.tcl
set max_passes 3
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set library_gds $kit/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

read_db $build_dir/7_eco.odb
set_thread_count $threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Cells that take part: standard cells of the library, without filler and taps
proc counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} { return 0 }
  set name [$master getName]
  return [expr {$name ne $::tap_master && [string match sky130_fd_sc_hd__* $name] &&
                ![string match sky130_fd_sc_hd__fill_* $name]}]
}

# Abutting pairs in each row, as {left right}
proc abutting_pairs {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![counted $inst]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set pairs {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left
      lassign [lindex $cells $i] right_x0 right_x1 right
      if {$left_x1 == $right_x0} {
        lappend pairs [list $left $right]
      }
    }
  }
  return $pairs
}

proc pair_type {pair} {
  lassign $pair left right
  set type {}
  foreach inst $pair {
    set master [$inst getMaster]
    lappend type [$master getName] [$master getWidth] [$inst getOrient]
  }
  return [concat $type [[$left getMaster] getHeight]]
}

# Pair types under the rule, from the library's shapes
set type_verdict [dict create]
proc classify {types} {
  global report_dir library_gds type_verdict
  set new [lsort -unique [lmap type $types {expr {[dict exists $type_verdict $type] ? [continue] : $type}}]]
  if {![llength $new]} return
  set index [dict size $type_verdict]
  set in_file $report_dir/7_abutment_pairs_$index.txt
  set out_file $report_dir/7_abutment_bad_$index.txt
  set file [open $in_file w]
  foreach type $new { puts $file $type }
  close $file
  file delete $out_file
  exec klayout -zz -r scripts/npc_pairs.py -rd gds=$library_gds -rd pairs=$in_file -rd out=$out_file \
    >@ stdout 2>@ stderr
  if {![file exists $out_file]} {
    error "scripts/npc_pairs.py wrote no verdict for $in_file"
  }
  foreach type $new { dict set type_verdict $type ok }
  set file [open $out_file]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 8} { error "unreadable npc_pairs line: $line" }
    dict set type_verdict [lrange $line 0 6] [lindex $line 7]
  }
  close $file
}

proc bad_pairs {pairs} {
  classify [lmap pair $pairs {pair_type $pair}]
  set bad {}
  foreach pair $pairs {
    if {[dict get $::type_verdict [pair_type $pair]] ne "ok"} {
      lappend bad $pair
    }
  }
  return $bad
}

# Placement and net state, to find the nets whose pins moved
proc layout_state {} {
  set instances [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $instances
}

proc moved_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

set pairs [abutting_pairs]
set bad [bad_pairs $pairs]
puts "abutment: [llength $pairs] abutting pairs of [dict size $type_verdict] types, [llength $bad] under the npc spacing"
foreach pair $bad {
  lassign $pair left right
  puts "abutment: [$left getName] ([[$left getMaster] getName] [$left getOrient]) left of\
    [$right getName] ([[$right getMaster] getName] [$right getOrient]),\
    gap [dict get $type_verdict [pair_type $pair]] nm"
}

if {[llength $bad]} {
  remove_fillers
  global_route -start_incremental -allow_congestion
  set start [layout_state]
  set padded {}
  set pass 0
  while {[llength $bad]} {
    if {$pass >= $max_passes} {
      error "abutment: [llength $bad] pairs still under the npc spacing after $max_passes passes"
    }
    set moving [lsort -unique [lmap pair $bad {lindex $pair 1}]]
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
    # By the database object, since a name with brackets reads as a pattern
    foreach inst $moving {
      dpl::set_padding_inst $inst 1 0
      lappend padded $inst
    }
    set before [layout_state]
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst $moving {
      set was [dict get $before [$inst getName]]
      puts [format "abutment pass %d: %s from %.3f %.3f to %.3f %.3f um" $pass [$inst getName] \
        [expr {[lindex $was 0] / 1000.0}] [expr {[lindex $was 1] / 1000.0}] \
        {*}[lmap v [$inst getLocation] {expr {$v / 1000.0}}]]
      if {[lrange $was 0 1] eq [$inst getLocation]} {
        error "abutment: [$inst getName] did not move"
      }
    }
    set bad [bad_pairs [abutting_pairs]]
    incr pass
  }
  # The filler fills every site again, padding or not.
  set_placement_padding -masters [lindex $tie_cell 0] -left 0 -right 0
  foreach inst [lsort -unique $padded] {
    dpl::set_padding_inst $inst 0 0
  }

  set nets [moved_nets $start]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "abutment: [llength $nets] nets lose their wires: [join [lmap net $nets {$net getName}] {, }]"
  global_route -end_incremental -congestion_report_file $report_dir/7_abutment_congestion.rpt -allow_congestion
  detailed_route -output_drc $report_dir/7_abutment_drc.rpt -verbose 1
  for {set pass 0} {$pass < 3 && [check_antennas -report_file $report_dir/7_abutment_antennas.txt]} {incr pass} {
    repair_antennas -ratio_margin 30 -allow_congestion
    detailed_route -output_drc $report_dir/7_abutment_drc.rpt -verbose 1
  }
  set antennas [check_antennas -report_file $report_dir/7_abutment_antennas.txt]
  puts "abutment: $antennas nets over the antenna ratio"
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

set left [bad_pairs [abutting_pairs]]
if {[llength $left]} {
  error "abutment: [llength $left] pairs under the npc spacing at the end"
}
puts "abutment: no abutting pair under the npc spacing"
write_db $build_dir/7_abutment.odb
