# Insertion delay and skew of each clock domain at every corner, against the clock tree targets
source flow/settings.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set all_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
if {[info exists ::env(CLOCK_CORNERS)]} {
  set all_corners $::env(CLOCK_CORNERS)
}

# Limits in ns
set insertion_limit {smp_clk 3.5 pclk 3.0 vclk 3.0 dac_clk 3.0}
set skew_limit 0.6

# One session a corner
# Each corner is timed in a session of its own, with its own Liberty and parasitics only, and this
# session collects their verdicts.
if {![info exists ::env(CORNER)]} {
  set failed {}
  foreach corner $all_corners {
    if {[catch {exec env CORNER=$corner openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    puts "FAIL clock trees: [join $failed {, }]"
    exit 1
  }
  puts "PASS clock trees at [join $all_corners {, }]"
  exit 0
}
set corner $::env(CORNER)
if {$corner ni $all_corners} {
  puts "FAIL $corner: not a sign-off corner"
  exit 1
}

# Parasitics of a routed database
# A routed database is extracted with the corner's rules in a session of its own and the SPEF read
# into the timing session, as sign-off and the ECO do. Extraction inside the timing session left
# the clock nets without parasitics, so that the report timed no wire at all. A damaged case in
# CLOCK_CASE is applied in both sessions.
set rc_rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set spef $build_dir/clock_report_$corner.spef
if {[info exists ::env(PART)] && $::env(PART) eq "extract"} {
  read_db $database
  if {[info exists ::env(CLOCK_CASE)]} {
    source $::env(CLOCK_CASE)
  }
  define_corners $corner
  read_liberty $cell_lib($corner)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
  write_spef $spef
  exit
}

# Views and parasitics
# A placed database gets placement estimates.
if {[catch {
  read_db $database
  if {[info exists ::env(CLOCK_CASE)]} {
    source $::env(CLOCK_CASE)
  }
  define_corners $corner
  read_liberty $cell_lib($corner)
  foreach master $sram_masters {
    read_liberty [expr {[info exists sram_lib($master,$corner)] ? $sram_lib($master,$corner) : $sram_kit_lib($master)}]
  }
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    file delete $spef
    exec env PART=extract CORNER=$corner openroad -no_init -exit -threads $threads [info script] >@ stdout 2>@ stderr
    if {![file exists $spef]} {
      error "extraction wrote no SPEF"
    }
    read_spef $spef
  } else {
    set_wire_estimates $corner
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  if {[llength [info procs damage_timing]]} {
    damage_timing
  }
} message]} {
  puts "FAIL $corner: $database could not be timed: $message"
  exit 1
}

# Stop gate copies
# The tree stage gives each root buffer a copy of the stop gate. Every root buffer must hang on a stop
# gate, and every copy must be the gate's cell with its clock, enable and test enable from the same
# source as the gate's, through buffers only, so that all of them open and close on the same edge in
# both modes.
proc pin_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "undriven [$net getName]" }
    set inst [$driver getInst]
    if {![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "unconnected"
}

set block [ord::get_db_block]
set stop_gate [$block findInst u_stop_gate.u_cell]
if {$stop_gate eq "NULL"} {
  puts "FAIL $corner: no stop gate u_stop_gate.u_cell"
  exit 1
}
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_stop_gate\.u_cell(_[0-9]+)?$} [$inst getName]]} { lappend gates $inst }
}
foreach inst $gates {
  if {[$inst getMaster] ne [$stop_gate getMaster]} {
    puts "FAIL $corner: stop gate copy [$inst getName] is [[$inst getMaster] getName], not [[$stop_gate getMaster] getName]"
    exit 1
  }
  foreach pin {CLK GATE SCE} {
    set own [pin_source [$inst findITerm $pin]]
    set gate_source [pin_source [$stop_gate findITerm $pin]]
    if {$own ne $gate_source} {
      puts "FAIL $corner: stop gate copy [$inst getName] has $pin from $own, the gate from $gate_source"
      exit 1
    }
  }
}
set roots 0
foreach inst [$block getInsts] {
  if {![regexp {^clk_smp_[0-9]+$} [$inst getName]]} continue
  incr roots
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $gates [$driver getInst]] < 0} {
    puts "FAIL $corner: root buffer [$inst getName] hangs on no stop gate"
    exit 1
  }
}
puts "$corner: stop gate and [expr {[llength $gates] - 1}] copies on one clock, enable and test enable source,\
  $roots root buffers behind them"

# Every clock net of a routed database must carry parasitics
# A driver without them would be timed as a wire of no delay, so the report fails on any clock
# driver that the annotation report lists, and on any line of that report it cannot read.
if {$routed} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set bare {}
  set counts {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      lappend counts $kind $count
      continue
    }
    if {[regexp {^ +(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        puts "FAIL $corner: annotation report names $name, which is no pin or port"
        exit 1
      }
      if {[llength [get_property $pin clocks]]} {
        lappend bare $name
      }
      continue
    }
    puts "FAIL $corner: annotation report line not understood: $line"
    exit 1
  }
  if {[llength $counts] != 4} {
    puts "FAIL $corner: annotation report without its two counts"
    exit 1
  }
  puts "$corner: drivers without parasitics: $counts; on clock nets: [llength $bare]"
  if {[llength $bare]} {
    puts "FAIL $corner: [llength $bare] clock drivers have no parasitics, first [lrange $bare 0 4]"
    exit 1
  }
}

# Sinks
# Register clock pins include the SRAM clock pins, and leave out the clock gates, which are part of the tree.
set sinks [all_registers -clock_pins]

# Arrivals
# Insertion is the late arrival of the rising edge at a sink. Skew is the spread of the sinks' arrivals
# taken midway between early and late, so that the derates do not count as skew.
set found [dict create]
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "FAIL $corner: [get_full_name $pin] has [llength $clocks] clocks"
    exit 1
  }
  set clock [get_name [lindex $clocks 0]]
  set rise_time [lindex [[lindex $clocks 0] waveform] 0]
  set late [expr {[get_property $pin arrival_max_rise] - $rise_time}]
  set middle [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 - $rise_time}]
  dict lappend found $clock [list [get_full_name $pin] $late $middle [get_property $pin slew_max]]
}

# Misses listed in signoff/pending as clock_report.CLOCK.MEASURE.CORNER (MEASURE is insertion or skew)
# are reported as open and do not fail the run. A listed item that passes fails, so that a stale
# row is seen.
# A damaged case is judged against the limits alone.
set pending [dict create]
if {[file exists signoff/pending] && ![info exists ::env(CLOCK_CASE)]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^clock_report\.(\S+)\s+(.*)$} $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $file
}

proc judge {item ok} {
  global pending failures
  if {[dict exists $pending $item]} {
    if {$ok} {
      puts "FAIL $item passes, but signoff/pending still lists it"
      incr failures
      return PASS
    }
    puts "OPEN $item (pending: [dict get $pending $item])"
    return OPEN
  }
  if {!$ok} {
    incr failures
    return FAIL
  }
  return PASS
}

set failures 0
puts [format "%-13s %-8s %6s %9s %8s %8s %8s %8s  %s" corner clock sinks insertion limit skew limit slew \
  "earliest / latest / slowest sink"]
foreach clock [dict keys $insertion_limit] {
  if {![dict exists $found $clock]} {
    puts "FAIL $corner: no sink found on $clock"
    incr failures
    continue
  }
  set entries [dict get $found $clock]
  set latest [lindex [lsort -real -index 1 $entries] end]
  set by_middle [lsort -real -index 2 $entries]
  set skew [expr {[lindex $by_middle end 2] - [lindex $by_middle 0 2]}]
  set insertion [lindex $latest 1]
  set slowest [lindex [lsort -real -index 3 $entries] end]
  set slew [lindex $slowest 3]
  set verdicts [list [judge $clock.insertion.$corner [expr {$insertion <= [dict get $insertion_limit $clock]}]] \
    [judge $clock.skew.$corner [expr {$skew <= $skew_limit}]]]
  set verdict [expr {"FAIL" in $verdicts ? "FAIL" : ("OPEN" in $verdicts ? "OPEN" : "PASS")}]
  puts [format "%-13s %-8s %6d %9.3f %8.2f %8.3f %8.2f %8.3f  %s / %s / %s  %s" $corner $clock [llength $entries] \
    $insertion [dict get $insertion_limit $clock] $skew $skew_limit $slew \
    [lindex $by_middle 0 0] [lindex $by_middle end 0] [lindex $slowest 0] $verdict]
}
exit [expr {$failures > 0}]
