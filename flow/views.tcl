# Run-time copies of the SRAM views
source flow/settings.tcl
file mkdir $view_dir

# Liberty without the pin slew limit
# The address and mask pins carry a 0.04 ns limit that no cell meets. The SDC sets a max transition on them instead.
foreach master $sram_masters {
  set in [open $sram_kit_lib($master)]
  set text [read $in]
  close $in
  set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
  if {$removed == 0} { error "no 0.04 ns max_transition found in $sram_kit_lib($master)" }
  foreach corner $corners {
    set out [open $sram_lib($master,$corner) w]
    puts -nonewline $out [regsub {^library \((\w+)\)} $text "library (\\1_$corner)"]
    close $out
  }
  puts "views: $master Liberty, $removed pin limits removed"
}

# LEF copies with the antenna values of the GDS
# The kit's SRAM LEFs have no antenna values, so the router's antenna check would not see the gates
# behind their inputs nor the metal and drivers behind their outputs; and the cells' LEF gives the
# antenna diode a gate area that its GDS does not have, which the check would count as gate beside
# each diode. scripts/antenna_views.py measures both on the GDS and writes the copies.
set srams {}
foreach master $sram_masters {
  lappend srams $master $sram_kit_lef($master) $sram_gds($master) $sram_lef($master)
}
exec klayout -zz -r scripts/antenna_views.py -rd tech_lef=$tech_lef -rd cell_lef=$cell_kit_lef \
  -rd cell_gds=$cell_gds -rd cell_out=$cell_lef -rd srams=[join $srams] \
  -rd sram_gate_area=$sram_antenna_gate_area -rd report=$view_dir/antenna_views.txt >@ stdout 2>@ stderr
puts "views: LEF copies written, every value in $view_dir/antenna_views.txt"
