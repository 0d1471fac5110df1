# Final database, GDS and the hand-off views
source flow/settings.tcl
set view_out $build_dir/handoff
set rc_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set handoff_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set part [expr {[info exists ::env(PART)] ? $::env(PART) : "final"}]

# Final database and GDS
if {$part eq "final"} {
  read_db $build_dir/7_abutment.odb
  global_connect

  # Net names
  # The clock buffers added by flow/5_cts.tcl drive nets of their own name, which a Verilog netlist
  # cannot hold beside the instance, so each such net is renamed.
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
  puts "finish: $renamed nets renamed after the instances that drive them"

  # Port nets
  # A port's net must carry the port's name, or the Verilog writer joins the two names by an assign
  # that shorts the port buffer in the netlist. The ECO's own port buffers keep the name, but a
  # buffer that the resizer puts at an output port moves the port to a net of its own naming
  # (prdata[16] ended on net prdata[16]17283), so such a pair of names is swapped, which changes
  # no shape.
  set swapped 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    set holder [$block findNet $name]
    if {$holder ne "NULL" && ![$holder rename [$net getName]_in]} {
      error "net $name cannot be renamed"
    }
    if {![$net rename $name]} {
      error "the net of port $name cannot take the port's name"
    }
    incr swapped
  }
  puts "finish: $swapped port nets given their port's name"
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
      error "port [$bterm getName] is on net [$net getName]"
    }
  }
  write_db $build_dir/final.odb
  write_def $build_dir/final.def

  # The technology file names its LEFs by absolute path, since a relative one is taken from the
  # DEF's folder and the vias would be lost with only a warning.
  set template [open $::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt]
  set technology [read $template]
  close $template
  set lefs [concat [list $tech_lef $cell_lef] [lmap master $sram_masters {set sram_lef($master)}]]
  set lef_files [join [lmap lef $lefs {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] "\n   "]
  if {![regsub {<lef-files>[^<]*</lef-files>} $technology $lef_files technology]} {
    error "no lef-files entry in the KLayout technology file"
  }
  set file [open $build_dir/final.lyt w]
  puts $file $technology
  close $file

  set gds_files [list $kit/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
  foreach master $sram_masters {
    lappend gds_files $kit/sky130_sram_macros/gds/$master.gds
  }
  exec klayout -zz -rd tech_file=$build_dir/final.lyt \
    -rd layer_map=$::env(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
    -rd in_def=$build_dir/final.def -rd design_name=$design -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$build_dir/final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  exit
}

# Hand-off views
if {$part eq "handoff"} {
  file mkdir $view_out
  file copy -force $build_dir/final.gds $view_out/$design.gds
  read_db $build_dir/final.odb

  # Netlists
  write_verilog $view_out/$design.v
  write_verilog -include_pwr_gnd $view_out/${design}_power.v

  # Abstract
  # The bloated abstract covers every occupied layer, met5 included, which would hide the
  # supply pins and close met5 to the SoC. Its met5 obstruction is replaced by the met5 supply
  # shapes that are not pins, so the SoC can route met5 between the straps.
  write_abstract_lef -bloat_occupied_layers $view_out/$design.lef
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "met5"} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set strap_rects {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$corners in $pin_boxes} continue
        lappend strap_rects "     RECT  [join [lmap value $corners {format %.3f [expr {double($value) / $micron}]}]] ;"
      }
    }
  }
  set file [open $view_out/$design.lef]
  set abstract [read $file]
  close $file
  set obstruction_start [string first "\n  OBS\n" $abstract]
  set obstructions [string range $abstract $obstruction_start end]
  set met5_rects [expr {[llength $strap_rects] ? "\\1[join $strap_rects \n]\n" : ""}]
  if {$obstruction_start < 0 || ![regsub {( *LAYER met5 ;\n) *RECT [^\n]*\n} $obstructions $met5_rects obstructions]} {
    error "no met5 obstruction in the abstract"
  }
  set abstract [string range $abstract 0 [expr {$obstruction_start - 1}]]$obstructions
  set file [open $view_out/$design.lef w]
  puts -nonewline $file $abstract
  close $file
  puts "handoff: [llength $pin_boxes] met5 pin shapes, [llength $strap_rects] met5 strap obstructions"

  # Parasitics, then the timing model of each mode, one session a corner
  # With several corners loaded, every view would get the slow corner's clock-to-output.
  foreach corner $handoff_corners {
    exec env PART=parasitics CORNER=$corner openroad -no_init -exit -threads $threads [info script] \
      >@ stdout 2>@ stderr
    foreach mode {func shift} {
      exec env PART=timing MODE=$mode CORNER=$corner openroad -no_init -exit -threads $threads [info script] \
        >@ stdout 2>@ stderr
    }
  }

  # Constraints as the integrator reads them
  foreach mode {func shift} {
    exec env PART=constraints MODE=$mode CORNER=ss_100C_1v60 openroad -no_init -exit -threads $threads [info script] \
      >@ stdout 2>@ stderr
  }
  exit
}

# One corner in a session of its own
set corner $::env(CORNER)

# Extraction with the rules that sign-off uses for the corner
if {$part eq "parasitics"} {
  read_db $build_dir/final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
  write_spef $view_out/${design}_$corner.spef
  exit
}

# Views as sign-off reads them
# The SRAMs take the kit's typical Liberty at every corner, as in sign-off.
set mode $::env(MODE)
read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_kit_lib($master)
}
read_db $build_dir/final.odb

# Ideal clocks for the integrator
# Before the tree the port budgets count from the clock edge at the block's clock pin, and
# no reference pin inside the block is named.
if {$part eq "constraints"} {
  read_constraints $mode
  write_sdc -no_timestamp $view_out/${design}_$mode.sdc
  exit
}

# Timing model
# The input driving cells are left out of the model's session, because write_timing_model would
# otherwise count the clock port's driver into every arc and the top would see better hold than
# flat timing.
read_spef $view_out/${design}_$corner.spef
set ::clock_tree_built 1
proc set_driving_cell {args} {}
read_sdc constraints/$mode.sdc

# Clock arrival at the registers, for the SoC's balancing
if {$mode eq "func"} {
  report_clock_latency
  foreach clock {smp_clk pclk vclk dac_clk} {
    puts [format "handoff: %s %-8s mean arrival %.3f ns" $corner $clock [mean_clock_arrival $clock]]
  }
}

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $view_out/${design}_${mode}_$corner.lib
