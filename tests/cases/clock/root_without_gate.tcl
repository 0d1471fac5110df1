# Damaged netlist for scripts/clock_report.tcl: the second root buffer is moved from its stop gate copy
# onto the trunk, so that its quarter of the tree would run on while the others stop, which the report
# must find
# expect: ^FAIL [A-Za-z0-9_]+: root buffer clk_smp_1 hangs on no stop gate
set block [ord::get_db_block]
set root [$block findInst clk_smp_1]
if {$root eq "NULL"} { error "damaged case: no root buffer clk_smp_1" }
set trunk [[[$block findInst u_stop_gate.u_cell] findITerm CLK] getNet]
[$root findITerm A] disconnect
[$root findITerm A] connect $trunk
