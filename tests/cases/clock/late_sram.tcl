# Damaged tree for scripts/clock_report.tcl: the clock buffer of u_inbuf_a's SRAM made 2 ns slow by an
# annotated cell delay, which leaves every wire and parasitic as routed, so that this clock pin is the
# latest sink by far at every corner
# expect: ^ff_n40C_1v95 +smp_clk .* FAIL$
proc damage_timing {} {
  set pin [get_pins u_inbuf_a.u_macro/clk0]
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[llength $buffer] != 1} {
    error "late_sram: no single driver on u_inbuf_a.u_macro/clk0"
  }
  set name [get_full_name $buffer]
  set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/X] 2.0
  puts "late_sram: $name delayed by 2 ns"
}
