# Slew at the pins of the smp_clk stop gate and its copies and at the root buffers' outputs, at ss_100C_1v60
# A report, not a check: it prints report_slews for each pin and fails only when a pin is missing.
# Usage: openroad -no_init -exit scripts/clock_pin_slews.tcl
#   build/atsugi_pc/final.odb and the clock report's extraction build/atsugi_pc/clock_report_ss_100C_1v60.spef
#   (both from make signoff) are read.
source flow/settings.tcl
define_corners ss_100C_1v60
read_liberty -corner ss_100C_1v60 $cell_lib(ss_100C_1v60)
foreach master $sram_masters { read_liberty -corner ss_100C_1v60 $sram_lib($master,ss_100C_1v60) }
read_db $build_dir/final.odb
read_spef $build_dir/clock_report_ss_100C_1v60.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set gates [get_cells -quiet u_stop_gate.u_cell*]
if {![llength $gates]} { error "no stop gate u_stop_gate.u_cell in the database" }
set pins {}
foreach gate $gates {
  foreach pin {GATE SCE CLK GCLK} { lappend pins [get_full_name $gate]/$pin }
}
lappend pins u_free_gate.u_cell/GCLK
set roots [get_cells -quiet clk_smp_?]
if {![llength $roots]} { error "no root buffer clk_smp_N in the database" }
foreach inst $roots { lappend pins [get_full_name $inst]/X }
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { error "pin $name not found" }
  puts "clock_pin_slews: $name on net [get_full_name [get_nets -of_objects $pin]]"
  report_slews $pin
}
