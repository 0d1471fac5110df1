# Flow settings for atsugi_pc, read by every stage

set design atsugi_pc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/atsugi_pc"}]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $report_dir

# Kit views
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_kit_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set cell_gds $kit/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set corners {ss_100C_1v60 ff_n40C_1v95}
set slow_corner ss_100C_1v60
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
  set cell_lib($corner) $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set port_buffer sky130_fd_sc_hd__buf_4

# SRAM views
# The macros have a typical Liberty only. flow/views.tcl makes a copy of it for each corner, under a
# library name of its own, since OpenSTA keeps only the first library of a name.
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set view_dir $build_dir/views
foreach master $sram_masters {
  set sram_kit_lib($master) $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
  set sram_kit_lef($master) $kit/sky130_sram_macros/lef/$master.lef
  foreach corner $corners {
    set sram_lib($master,$corner) $view_dir/${master}_TT_1p8V_25C.$corner.lib
  }
  set sram_lef($master) $view_dir/$master.lef
  set sram_gds($master) $kit/sky130_sram_macros/gds/$master.gds
}
set sram_antenna_gate_area 0.06
# The cells' LEF, a run-time copy whose antenna values are those of the cells' GDS (flow/views.tcl)
set cell_lef $view_dir/sky130_fd_sc_hd.lef

# Synthesis
# ABC maps for delay against 10 ns, leaving the clock-to-q, setup, uncertainty and derates of the 12.5 ns smp_clk.
set abc_delay_ps 10000
set abc_script flow/abc.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# Kept out of synthesis and repair: probe and low-power cells, enable flops, whose scan twins are slower,
# delay cells, and the clock cells and largest sizes, which are left to the clock tree.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv* sky130_fd_sc_hd__*_16 sky130_fd_sc_hd__*_12
}
set synchronizer_modules {sync_cell reset_sync}

# Floorplan
# The core is derived from the measured area unless core_size pins it (um, west-east by south-north).
set core_size {}
set target_utilization 0.45
set die_aspect 1.5
set core_margin 10.0
set macro_edge_clearance 80.0
set macro_spacing 60.0
set macro_center_gap 200.0
set delay_line_gap 120.0
set macro_halo 8.0
set sram_top_pitch 6.9
set sram_top_offset 0.8
set tap_distance 14
set north_row {u_inbuf_a u_ref_a u_prod_a u_clutter_even}
set south_row {u_inbuf_b u_ref_b u_prod_b u_clutter_odd}
set center_macros {u_delay_0 u_delay_1}
set pin_span_apb 520.0
set pin_span_south 400.0

# Scan
# A scan hop may run 200 um (Manhattan), since on the tree stage's placement estimates at ss_100C_1v60 a
# size-1 scan flop drove its successor's scan input at a median slew of 0.48 ns over hops of 150 to
# 175 um, 0.55 ns over 175 to 200 um and 0.61 ns over 200 to 225 um, and the ECO sizes the drivers of
# the few just over the 0.5 ns limit.
set scan_domain_chains {smp_clk {0 1 2 3 4 5 6 7} pclk 8 vclk 9 dac_clk 10}
set scan_hop_limit 200.0

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 55.2
set strap5_width 3.2
set strap5_pitch 55.2

# Placement
# One timing reweight, at 40% overflow, keeps the placer's own repair to a single pass.
set place_density 0.60
set timing_reweight_overflow {40}
set high_fanout 200
set setup_margin 0.1

# Clock trees
# smp_clk behind the stop gate: four root buffers beside the gate, then stages that split each part in
# two, four and four, and leaves of at most 24 flip-flops within 400 um (x plus y). SRAM clock pins hang
# on the buffers two stages above the leaves. Balancing adds and removes delay in steps of one clkbuf_2.
set tree_buffer sky130_fd_sc_hd__buf_16
set tree_root_depth 2
set tree_stages {1 2 2}
set tree_leaf_size 24
set tree_leaf_diameter 400
set tree_sram_level 2
set entry_leaf_size 12
set entry_leaf_diameter 200

# The two-sided balance of the smp_clk tree (flow/clock_balance.tcl, at the tree stage, at global route
# and in the ECO's trims) plans no branch more than this past the latest register that no removal can
# make earlier, so that the balance itself does not make insertion later.
set balance_overshoot 0.05

# A buf_16 at ss_100C_1v60 takes about 0.23 ns and 1.0 ns more per pF, and its output slew sets the
# next stage's delay, so tree nets are kept to 0.18 pF on the estimate and a larger one is split
# between its buffer and a clone. On a first estimate of the clock rule (release 1.1's clock wire values
# with met3 and met4 at 0.69 and 0.70 of theirs), 0.26 pF gave the tree stage a latest register at
# 3.473 ns, 0.18 pF 3.262 ns and 0.14 pF 3.217 ns with twice the splits of 0.18 (run record Clock rule
# and kept tree).
set stage_load 0.18
# dac_clk's east line has a repeater at least every dac_stage_length. At 1,000 um its nets came to
# 1,066 um and the one that detoured around the central logic routed 1,669 um with 0.5045 ns of slew at
# ss_100C_1v60 (record run of commit 48a9292); at 800 um a net keeps its slew under the limit with a
# detour of half its length. Sinks further than dac_end_reach from the median sink of their half
# get a branch of their own from the line (flow/5_cts.tcl).
set dac_stage_length 800
set dac_end_reach 400

# Nets of the clock trees, from each clock port through buffers, inverters and clock gates; with
# gates_through 0, only through the stop gate, its copies and its twin
proc clock_nets {{gates_through 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach port {smp_clk pclk vclk dac_clk} {
    lappend open [[$block findBTerm $port] getNet]
  }
  set found {}
  while {[llength $open]} {
    set net [lindex $open end]
    set open [lrange $open 0 end-1]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
      set inst [$iterm getInst]
      if {![regexp {__(clk)?(buf|inv|dlclkp|sdlclkp)_} [[$inst getMaster] getName]]} continue
      if {!$gates_through && [regexp {dlclkp_} [[$inst getMaster] getName]] &&
          ![regexp {^u_(stop|free)_gate\.u_cell(_[0-9]+)?$} [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend open [$output getNet]
        }
      }
    }
  }
  return $found
}

# Routing layers
set signal_layers {met1 met4}
set clock_layers {met3 met4}

# Clock wiring rule
# Every clock net keeps twice the minimum spacing (0.6 um) to its neighbours on met3 and met4, where the
# trees route, but those below the 32 FIFO entry gates, whose buffers and leaves crowd the FIFO: with
# the rule on them too, global routing overflowed in 459 cells there. On the run record ECO clock
# clones placed midway the clock nets carried 0.188 fF per um on met3 and 0.144 on met4 at
# ss_100C_1v60, and under the rule 0.155 and 0.141 (run record Clock rule and kept tree). The tree
# stage and the global route stage give the rule to each new clock net, and the ECO takes it off the
# nets that it changes. Width stays at the minimum: met3 has 0.23 ohm per um, so 1,760 um of it adds
# about 0.07 ns behind a buf_16 driving 0.34 pF.
set clock_rule clock_space
set clock_rule_spacing {met3 0.6 met4 0.6}

proc apply_clock_rule {} {
  global clock_rule clock_rule_spacing
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $clock_rule]
  if {$rule eq "NULL"} {
    create_ndr -name $clock_rule -spacing $clock_rule_spacing
    set rule [$block findNonDefaultRule $clock_rule]
    if {$rule eq "NULL"} { error "clock rule $clock_rule not created" }
  }
  set assigned 0
  foreach net [clock_nets 0] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      incr assigned
    }
  }
  return $assigned
}

# Global-route capacity left to each layer's own use, the largest on met1 and met2 for pin access
set routing_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# Timing ECO
# Rounds of repair, each timed on its own extracted routing. The clock trim runs in the first round
# when the late arrivals of smp_clk at the slow corner spread over more than trim_skew, with the steps
# of the clock tree stage.
set eco_rounds 3
set eco_design_margin 10
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set trim_skew 0.45

# Nets named after an instance
# The clock tree names each added buffer's net after the buffer. A SPEF node of such a net reads as a
# pin of the instance (STA-1652) and its parasitics are lost, so the net takes a name of its own
# before extraction.
proc rename_instance_nets {} {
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
  return $renamed
}

# Timing views for both repair corners
proc read_timing_views {} {
  global corners cell_lib sram_masters sram_lib
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_lib($master,$corner)
    }
  }
}

# Wire estimates
# Layer, via and placement values of each corner come from a fit to the block's own extracted routing
# (flow/wire_rc.tcl, made by `make wire-rc`). Before, the global-route estimate took the technology
# LEF's layer values, which give met3 and met4 well under half of the capacitance that extraction
# finds, and the clock tree was balanced on it.
proc set_wire_estimates {{corners ""}} {
  if {$corners eq ""} { set corners $::corners }
  set file [open flow/wire_rc.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach corner $corners {
    set found 0
    foreach line $lines {
      if {[string match "* -corner $corner *" $line]} {
        eval $line
        incr found
      }
    }
    if {!$found} { error "flow/wire_rc.tcl has no wire estimates for $corner" }
  }
}

# Wire estimates of the clock nets under the clock rule
# Layer and via values fitted to the extracted clock nets that carry the rule (flow/wire_rc_clock.tcl,
# made by `make wire-rc`). The global router's parasitics scale a net's resistance by its rule's
# width but do not see its spacing, so the tree stage, which routes the clock nets alone, times them
# with these values.
proc set_clock_wire_estimates {{corners ""}} {
  if {$corners eq ""} { set corners $::corners }
  set file [open flow/wire_rc_clock.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach corner $corners {
    set found 0
    foreach line $lines {
      if {[string match "set_layer_rc -corner $corner *" $line]} {
        eval $line
        incr found
      }
    }
    if {!$found} { error "flow/wire_rc_clock.tcl has no clock wire estimates for $corner" }
  }
}

# Timing summary at the slow corner, one line a clock, with the worst path of each
proc report_timing_summary {stage} {
  global report_dir slow_corner
  set summary [open $report_dir/${stage}_timing.txt w]
  foreach clock {smp_clk pclk vclk dac_clk} {
    # A path object lasts only until the next search, so its slack is read at once.
    set worst [find_timing_paths -path_group $clock -scenes $slow_corner -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set failing [find_timing_paths -path_group $clock -scenes $slow_corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set period [get_property [get_clocks $clock] period]
    set line [format "%-8s wns %8.3f ns (%5.1f%% of %s ns)  tns %10.3f ns  failing %6d" \
      $clock $wns [expr {100.0 * $wns / $period}] $period $tns [llength $failing]]
    puts "$stage: $line"
    puts $summary $line
  }
  close $summary
  foreach clock {smp_clk pclk vclk dac_clk} {
    report_checks -path_group $clock -scenes $slow_corner -format full_clock_expanded -fields {slew capacitance fanout} \
      > $report_dir/${stage}_$clock.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
}

# Clock domain of a flop
# The clock is traced back through gates and buffers to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port found for [$inst getName]"
}

# Constraints of one mode
# A constraint that matches nothing is an error here, not the warning that OpenSTA gives.
proc read_constraints {mode} {
  utl::teeStringBegin
  read_sdc constraints/$mode.sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*} $log]
  if {[llength $unmatched]} {
    error "constraints/$mode.sdc: [llength $unmatched] warnings, first: [lindex $unmatched 0]"
  }
}
