# Damaged routing for scripts/clock_report.tcl: the wire of the smp_clk leaf net into u_inbuf_a's
# clock pin is removed, so that extraction gives the net no parasitics, which the report must not
# time as a wire of no delay
# expect: ^FAIL [A-Za-z0-9_]+: [0-9]+ clock drivers have no parasitics
set net [[[[ord::get_db_block] findInst u_inbuf_a.u_macro] findITerm clk0] getNet]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "lost_parasitics: the clock net of u_inbuf_a.u_macro/clk0 has no wire to remove"
}
odb::dbWire_destroy [$net getWire]
puts "lost_parasitics: wire of [$net getName] removed"
