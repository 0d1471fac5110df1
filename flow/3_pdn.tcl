# Power grid: met1 rails, met4 straps over the cells, met5 straps across the die
source flow/settings.tcl
read_db $build_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# Standard cell grid
# The SoC's met5 straps run west to east like ours and abut them at the die edges, so the supply pins
# are only the 1.6 um end pieces that pdngen draws on each met5 strap extended to the boundary.
# A pin along the whole strap (-pins met5) would let the IR analysis feed the grid where no SoC wire
# reaches it.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2.0}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM supplies
# Each macro's vccd1 and vssd1 run upright on met4 along its sides and meet the met5 straps above it.
define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Supply check
foreach net {VPWR VGND} {
  check_power_grid -net $net
}

write_db $build_dir/3_pdn.odb
