# Floorplan: scan flops, outline, macros, pins and taps
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_lef($master)
}
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# Every flop but the synchronizer stages becomes its mux-D twin. SCD and SCE stay open until the chains
# are stitched after global placement, so that the placer's repair never meets a scan_en of 10,000 pins.
set file [open $build_dir/1_synth.synchronizers]
foreach name [split [string trim [read $file]] \n] {
  set synchronizer($name) 1
}
close $file
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9])$} [[$inst getMaster] getName] -> base]} continue
  set name [$inst getName]
  if {[info exists synchronizer([string map {\\ {}} $name])]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} { error "no scan twin for [[$inst getMaster] getName] ($name)" }

  # swapMaster refuses a master with more pins, so the flop is built again under its own name.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "floorplan: $swapped flops swapped to scan flops, [llength $kept] synchronizer flops kept"
set file [open $report_dir/2_floorplan_synchronizers.txt w]
puts $file [join [lsort $kept] \n]
close $file

# Measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core and die
# Taps fill one site in every 2 x tap_distance of row, so the core solves
# target_utilization x core = cells + macros + tap_share x (core - macros).
foreach lib [$db getLibs] {
  if {[$lib findSite unithd] ne "NULL"} { set site [$lib findSite unithd] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_width [expr {double([[$db findMaster $tap_master] getWidth]) / $dbu}]
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($target_utilization - $tap_share)}]
  set m $core_margin
  set die_height [expr {(5.0 * $m + sqrt(25.0 * $m * $m - 4.0 * $die_aspect * (4.0 * $m * $m - $core_area))) / (2.0 * $die_aspect)}]
  set core_width [expr {$die_aspect * $die_height - 2.0 * $m}]
  set core_height [expr {$die_height - 2.0 * $m}]
}

# The macro rows set a floor on the width.
set sram2 [$db findMaster [lindex $sram_masters 0]]
set sram1 [$db findMaster [lindex $sram_masters 1]]
set sram2_width [expr {double([$sram2 getWidth]) / $dbu}]
set sram2_height [expr {double([$sram2 getHeight]) / $dbu}]
set sram1_width [expr {double([$sram1 getWidth]) / $dbu}]
set sram1_height [expr {double([$sram1 getHeight]) / $dbu}]
set row_span [expr {4 * $sram2_width + 2 * $macro_spacing + $macro_center_gap}]
set least_width [expr {$row_span + 2 * $macro_edge_clearance - 2 * $core_margin}]
if {$core_width < $least_width} {
  puts "floorplan: core widened from [format %.1f $core_width] um to the macro rows' [format %.1f $least_width] um"
  set core_height [expr {$core_height * $least_width / $core_width}]
  set core_width $least_width
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_tracks
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area]

# Macro rows
# Rows run west to east with the central gap on the die's centre line. The north row is flipped so that
# port 1 faces the centre band, and each top edge sits 0.8 um above a multiple of 6.9 um.
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)[string map {. \\.} $name]\\." [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "macro $name: [llength $found] instances match" }
  return [lindex $found 0]
}

proc place_sram {name x top orientation} {
  global dbu sram_top_pitch sram_top_offset site_width core_margin
  set inst [find_macro $name]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
  set y [expr {$top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {abs([$box yMax] - round($top * $dbu)) > 1 || abs([$box xMin] - round($x * $dbu)) > 1} {
    error "macro $name placed at ([$box xMin], [$box yMin]) instead of ($x, $y)"
  }
}

proc snap_top {top direction} {
  global sram_top_pitch sram_top_offset
  set steps [expr {($top - $sram_top_offset) / $sram_top_pitch}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  return [expr {$steps * $sram_top_pitch + $sram_top_offset}]
}

set center_x [expr {$die_width / 2.0}]
set row_x [expr {$center_x - $row_span / 2.0}]
set column_x [list $row_x \
  [expr {$row_x + $sram2_width + $macro_spacing}] \
  [expr {$center_x + $macro_center_gap / 2.0}] \
  [expr {$center_x + $macro_center_gap / 2.0 + $sram2_width + $macro_spacing}]]
set north_top [snap_top [expr {$die_height - $macro_edge_clearance}] down]
set south_top [snap_top [expr {$macro_edge_clearance + $sram2_height}] up]
foreach name $north_row x $column_x {
  place_sram $name $x $north_top MX
}
foreach name $south_row x $column_x {
  place_sram $name $x $south_top R0
}

# Delay lines
# Both sit side by side in the middle of the centre band, delay_line_gap apart. With the rows' 200 um
# gap between them, the placer split the FFT logic around u_delay_1 and lost 3 ns on a twiddle
# multiplier. The channel between them is the only way across the band and also holds the
# registers of their inner pins, so it is wider than the row channels.
set band_low $south_top
set band_high [expr {$north_top - $sram2_height}]
set delay_top [snap_top [expr {($band_low + $band_high + $sram1_height) / 2.0}] down]
place_sram [lindex $center_macros 0] [expr {$center_x - $delay_line_gap / 2.0 - $sram1_width}] $delay_top R0
place_sram [lindex $center_macros 1] [expr {$center_x + $delay_line_gap / 2.0}] $delay_top R0

# Channel blockages
# Soft blockages keep the placer out of the 60 um channels between macros of a row, whose mouths
# would otherwise crowd. Repair buffers and the address registers moved there later may still use them.
foreach top [list $north_top $south_top] {
  set low [expr {$top - $sram2_height}]
  foreach index {0 2} {
    set x1 [expr {[lindex $column_x $index] + $sram2_width}]
    set x2 [lindex $column_x [expr {$index + 1}]]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x1 * $dbu)}] [expr {round($low * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}

# The channel between the delay lines gets one too. It is the only way across the 1,000 um that the
# pair blocks, and filled with FFT logic it overflowed by 9,395 in global routing.
set delay_low [expr {$delay_top - $sram1_height}]
set blockage [odb::dbBlockage_create $block \
  [expr {round(($center_x - $delay_line_gap / 2.0) * $dbu)}] [expr {round($delay_low * $dbu)}] \
  [expr {round(($center_x + $delay_line_gap / 2.0) * $dbu)}] [expr {round($delay_top * $dbu)}]]
$blockage setSoft

# Pins
# Each interface enters on the side that its logic faces, in bus order, so that the DAC bus and the
# video and APB buses run straight to their registers. The DAC bus crosses the whole die in one
# dac_clk cycle, so both its ends lie above the delay lines. Level with them, its repair buffers
# went into the channel between the delay lines and overflowed it in global routing.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

proc region {side low high} {
  return [format "%s:%.2f-%.2f" $side $low $high]
}

set center_y [expr {$die_height / 2.0}]
set band_margin 20.0
set pin_low [expr {$band_low + $band_margin}]
set pin_high [expr {$band_high - $band_margin}]
set west_low [port_names {rx_i[*] rx_q[*] rx_valid rx_sweep rx_ready}]
set west_high [port_names {dac_in[*]}]
set east_low [port_names {vid_data[*] vid_valid vid_first vid_last vid_ready vclk}]
set east_high [port_names {dac_out[*]}]
set north [port_names {paddr[*] psel penable pwrite pwdata[*] pclk prdata[*] pready pslverr}]
set south [port_names {smp_rst_n presetn vclk_rst_n dac_rst_n stop_req stop_ack scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $west_low -region [region left $pin_low [expr {$center_y - $band_margin}]] -group -order
set dac_low [expr {$delay_top + $band_margin}]
set_io_pin_constraint -pin_names $west_high -region [region left $dac_low $pin_high] -group -order
set_io_pin_constraint -pin_names $east_low -region [region right $pin_low [expr {$center_y - $band_margin}]] -group -order
set_io_pin_constraint -pin_names $east_high -region [region right $dac_low $pin_high] -group -order
set_io_pin_constraint -pin_names $north \
  -region [region top [expr {$center_x - $pin_span_apb / 2.0}] [expr {$center_x + $pin_span_apb / 2.0}]] -group -order
set_io_pin_constraint -pin_names $south \
  -region [region bottom [expr {$center_x - $pin_span_south / 2.0}] [expr {$center_x + $pin_span_south / 2.0}]] -group -order

# The two clock trunks start at fixed points: smp_clk at the south centre and dac_clk on the west edge in
# the middle of the DAC pins.
place_pin -pin_name smp_clk -layer met2 -location [list $center_x 0] -pin_size {0.28 1.0} -force_to_die_boundary
place_pin -pin_name dac_clk -layer met3 -location [list 0 [expr {($dac_low + $pin_high) / 2.0}]] -pin_size {1.0 0.30} \
  -force_to_die_boundary
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# Taps
# Rows stop a halo short of each macro.
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/2_floorplan.odb
