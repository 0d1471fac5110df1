# Clock path and long net stages under one parasitic model, at ss_100C_1v60
# TRACE_DB=ODB TRACE_MODEL=placement|cts_route|global_route|spef|steiner [TRACE_SPEF=SPEF] TRACE_SINKS=FILE
# [TRACE_NETS=FILE] TRACE_OUT=CSV openroad -no_init -exit scripts/clock_path_trace.tcl
source flow/settings.tcl
read_db $::env(TRACE_DB)
rename_instance_nets
define_corners $slow_corner
read_liberty $cell_lib($slow_corner)
foreach master $sram_masters {
  read_liberty $sram_lib($master,$slow_corner)
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set model $::env(TRACE_MODEL)

# Steiner length of every net, from a placement estimate of 1 fF per micron
if {$model eq "steiner"} {
  set_wire_rc -signal -resistance 0 -capacitance 0.001
  set_wire_rc -clock -resistance 0 -capacitance 0.001
  estimate_parasitics -placement
  set out [open $::env(TRACE_OUT) w]
  puts $out "net,steiner_um"
  foreach net [get_nets *] {
    puts $out [format "%s,%.1f" [get_full_name $net] [expr {[sta::Net_wire_capacitance $net [sta::cmd_scene] max] * 1e15}]]
  }
  close $out
  exit
}

# TRACE_OLD_ESTIMATES gives the figures that the flow took before the fitted estimates, the LEF's layer
# values and one placement figure for each class of net.
if {![info exists ::env(TRACE_OLD_ESTIMATES)]} {
  set_wire_estimates $slow_corner
  set placement_capacitance {}
  foreach kind {signal clock} {
    regexp -- "-corner $slow_corner -$kind .*-capacitance (\\S+)" [exec cat flow/wire_rc.tcl] -> value
    dict set placement_capacitance $kind $value
  }
} else {
  set_wire_rc -signal -resistance 0.0009 -capacitance 0.00017
  set_wire_rc -clock -resistance 0.0002 -capacitance 0.00016
  set placement_capacitance {signal 0.00017 clock 0.00016}
}
set_thread_count $threads

switch $model {
  placement {
    estimate_parasitics -placement
  }
  cts_route {
    # The tree stage's own estimate, with the clock rule's wire values
    if {![info exists ::env(TRACE_OLD_ESTIMATES)]} {
      set_clock_wire_estimates $slow_corner
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach net [clock_nets] {
      grt::add_net_to_route $net
    }
    global_route -allow_congestion -congestion_iterations 2
    estimate_parasitics -global_routing
  }
  global_route {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    dict for {layer adjustment} $routing_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
    pin_access
    global_route -congestion_iterations 20 -allow_congestion
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(TRACE_SPEF)
  }
  default {
    error "unknown model $model"
  }
}

# Sinks
# A line "latest CLOCK" stands for the latest register or SRAM clock pin of that clock under this model.
set sinks {}
set file [open $::env(TRACE_SINKS)]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  if {[lindex $line 0] eq "latest"} {
    set clock [lindex $line 1]
    set latest -1e30
    foreach pin [all_registers -clock_pins] {
      if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
        set found [get_full_name $pin]
      }
    }
    lappend sinks $found
  } else {
    lappend sinks [string trim $line]
  }
}
close $file
set file [open $::env(TRACE_OUT).sinks w]
puts $file [join $sinks \n]
close $file

# Wire length of a net under this model, um
proc net_length {net_name} {
  global model
  set net [sta::sta_to_db_net [get_nets $net_name]]
  if {$net eq "NULL"} { error "net $net_name not found in the database" }
  switch $model {
    placement {
      set rc [dict get $::placement_capacitance [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]]
      return [expr {[sta::Net_wire_capacitance [get_nets $net_name] [sta::cmd_scene] max] * 1e12 / $rc}]
    }
    default {
      utl::teeStringBegin
      grt::report_net_wire_length $net [expr {$model ne "spef"}] [expr {$model eq "spef"}] 0 ""
      set text [utl::teeStringEnd]
      if {![regexp {wire length: ([0-9.]+) ?um} $text -> length]} { error "no wire length for $net_name" }
      return $length
    }
  }
}

proc figures {pin_name} {
  set pin [get_pins $pin_name]
  return [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

set out [open $::env(TRACE_OUT) w]
puts $out "model,sink,stage,driver,master,net,fanout,length_um,wire_pf,pin_pf,input_ns,output_ns,load_ns,load_slew_ns,stage_ns"
foreach sink $sinks {
  # Walk from the sink up to the clock port
  set stages {}
  set load $sink
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -of_objects [get_pins $load]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {![llength $driver]} break
    lappend stages [list $load [get_full_name $driver] [get_full_name $net]]
    set inst [get_cells -of_objects $driver]
    set input {}
    foreach name {A CLK} {
      set candidate [get_pins -quiet [get_full_name $inst]/$name]
      if {[llength $candidate]} { set input [get_full_name $candidate]; break }
    }
    if {$input eq ""} break
    set load $input
  }
  set index 0
  foreach stage [lreverse $stages] {
    lassign $stage load driver net_name
    set inst [get_cells -of_objects [get_pins $driver]]
    set master [get_property $inst ref_name]
    set input [lindex [lmap name {A CLK} {
      expr {[llength [get_pins -quiet [get_full_name $inst]/$name]] ? "[get_full_name $inst]/$name" : [continue]}
    }] 0]
    set input_arrival [expr {$input eq "" ? 0.0 : [lindex [figures $input] 0]}]
    lassign [figures $driver] output_arrival output_slew
    lassign [figures $load] load_arrival load_slew
    set net [get_nets $net_name]
    set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
    puts $out [format "%s,%s,%d,%s,%s,%s,%d,%.1f,%.4f,%.4f,%.3f,%.3f,%.3f,%.3f,%.3f" $model $sink $index \
      [get_full_name $inst] $master $net_name $fanout [net_length $net_name] \
      [expr {[sta::Net_wire_capacitance $net [sta::cmd_scene] max] * 1e12}] \
      [expr {[sta::Net_pin_capacitance $net [sta::cmd_scene] max] * 1e12}] \
      $input_arrival $output_arrival $load_arrival $load_slew [expr {$load_arrival - $input_arrival}]]
    incr index
  }
}

# Long signal nets: driver and worst load slew
puts $out "model,net,driver,master,fanout,length_um,wire_pf,pin_pf,driver_slew_ns,worst_load_slew_ns"
if {[info exists ::env(TRACE_NETS)]} {
  set file [open $::env(TRACE_NETS)]
  foreach net_name [split [string trim [read $file]] \n] {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {![llength $driver]} {
      puts $out "$model,$net_name,port"
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    puts $out [format "%s,%s,%s,%s,%d,%.1f,%.4f,%.4f,%.3f,%.3f" $model $net_name [get_full_name $driver] \
      [get_property [get_cells -of_objects $driver] ref_name] \
      [llength [get_pins -of_objects $net -filter "direction==input"]] [net_length $net_name] \
      [expr {[sta::Net_wire_capacitance $net [sta::cmd_scene] max] * 1e12}] \
      [expr {[sta::Net_pin_capacitance $net [sta::cmd_scene] max] * 1e12}] \
      [get_property $driver slew_max_rise] $worst]
  }
  close $file
}
close $out
puts "trace: [llength $sinks] sinks, model $model, written to $::env(TRACE_OUT)"
