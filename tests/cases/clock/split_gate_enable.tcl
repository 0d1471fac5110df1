# Damaged netlist for scripts/clock_report.tcl: the enable of the first copy of the stop gate is moved
# from the gate's enable net to the test enable net, so that this copy would stay open while the
# others stop, which the report must find
# expect: ^FAIL [A-Za-z0-9_]+: stop gate copy u_stop_gate\.u_cell_1 has GATE from .*, the gate from
set block [ord::get_db_block]
set copy [$block findInst u_stop_gate.u_cell_1]
if {$copy eq "NULL"} { error "damaged case: no stop gate copy u_stop_gate.u_cell_1" }
set test_enable [[$copy findITerm SCE] getNet]
[$copy findITerm GATE] disconnect
[$copy findITerm GATE] connect $test_enable
