# A report, not a check: one net's antenna ratios on a routed DEF, read under a given set of LEFs
#   DEF=routed.def CELL_LEF=... SRAM_LEFS="A.lef B.lef" NET=name REPORT=out.txt \
#     openroad -no_init -exit scripts/antenna_compare.tcl
# Run once with the kit's cell LEF and once with the views stage's copy, on the same DEF, it shows
# what the kit's diode gate area does to the ratio that check_antennas reads (run record Antenna
# views). The DEF comes from write_def on a routed database.
foreach name {DEF CELL_LEF SRAM_LEFS NET REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "antenna_compare: $name must be set" }
}
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CELL_LEF)
foreach lef [split $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(DEF)
set net [[ord::get_db_block] findNet $::env(NET)]
if {$net eq "NULL"} { error "antenna_compare: no net $::env(NET) in $::env(DEF)" }
set diodes 0
foreach iterm [$net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} { incr diodes }
}
puts "antenna_compare: net $::env(NET), [llength [$net getITerms]] pins, $diodes of them antenna diodes"
check_antennas -net $::env(NET) -verbose -report_file $::env(REPORT)
