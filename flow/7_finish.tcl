# Final database, GDS and the hand-off views
source flow/settings.tcl
set view_out $build_dir/handoff
set rc_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set handoff_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set part [expr {[info exists ::env(PART)] ? $::env(PART) : "final"}]

# Final database and GDS
if {$part eq "final"} {
  read_db $build_dir/7_eco.odb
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

# Abstract and netlist
if {$part eq "handoff"} {
  file mkdir $view_out
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_out/$design.lef
  write_verilog $view_out/$design.v
  write_verilog -include_pwr_gnd $view_out/${design}_power.v

  # Timing views, one session for each mode and corner
  foreach mode {func shift} {
    foreach corner $handoff_corners {
      exec env PART=timing MODE=$mode CORNER=$corner openroad -no_init -exit -threads $threads [info script] \
        >@ stdout 2>@ stderr
    }
    exec env PART=constraints MODE=$mode CORNER=ss_100C_1v60 openroad -no_init -exit -threads $threads [info script] \
      >@ stdout 2>@ stderr
  }
  exit
}

# One mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
read_db $build_dir/final.odb
define_corners $corner
read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty [expr {[info exists sram_lib($master,$corner)] ? $sram_lib($master,$corner) : $sram_kit_lib($master)}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
set ::clock_tree_built 1

# The constraints as the integrator reads them
if {$part eq "constraints"} {
  read_constraints $mode
  write_sdc -no_timestamp $view_out/${design}_$mode.sdc
  exit
}

# Timing model
# The input driving cells are left out of the model's session, because write_timing_model would
# otherwise count the port driver into every arc and the top would see better hold than flat timing.
proc set_driving_cell {args} {}
read_sdc constraints/$mode.sdc
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $view_out/${design}_${mode}_$corner.lib
if {$mode eq "func"} {
  write_spef $view_out/${design}_$corner.spef
}
