# Synthesis to sky130_fd_sc_hd
yosys -import
source flow/settings.tcl

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Kit cells and macros as black boxes
read_liberty -lib $cell_lib($slow_corner)
foreach master $sram_masters {
  read_liberty -lib $sram_lib($master,$slow_corner)
}

# RTL
read_slang --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Synchronizer flops
# Mark them before flattening, so that the scan swap can leave them out. Each instance has a module of its own.
foreach module $synchronizer_modules {
  setattr -set scan_exclude 1 "${module}\$*/t:\$*dff*"
}

# Register arrays
# Arrays are mapped to flops word by word before synth, whose memory passes would merge the words
# of a shift register into one wide word and leave its flops without the array's names.
yosys proc
memory_collect
memory_map
opt_clean

# Equal registers
# Flops are kept through generic synthesis, since opt_merge would otherwise fold equal registers
# (the top bits of a binary and a Gray pointer, say) into one and leave an RTL register without a
# partner in the netlist. The keep is cleared afterwards, so that unread flops still go.
setattr -set keep 1 t:\$*dff*

# Generic synthesis
# -nordff leaves the address register of a case table in place. Moved to the table's output, it
# would lose its name.
synth -top $design -flatten -booth -noabc -nordff -extra-map $adder_map
opt -purge
setattr -unset keep t:\$_*DFF*
opt_clean -purge

# Stable flop names
splitnets
yosys rename -wire t:\$_*DFF*

# Flops and logic
dfflibmap -liberty $cell_lib($slow_corner) {*}$dont_use_args
opt
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $file "set_load 0.010"
close $file
abc -script $abc_script -liberty $cell_lib($slow_corner) {*}$dont_use_args -constr $constraints -D $abc_delay_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cell 0 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf $port_buffer A X

# Checks and reports
tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat -liberty $cell_lib($slow_corner) {*}[concat {*}[lmap master $sram_masters {list -liberty $sram_lib($master,$slow_corner)}]]

# Synchronizer list for the scan swap
set file [open $build_dir/1_synth.synchronizers w]
foreach name [tee -q -s result.string select -list a:scan_exclude] {
  puts $file [regsub "^$design/" $name {}]
}
close $file

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
