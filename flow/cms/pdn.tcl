# Supply grid of the top: M1 and M2 rails, M5 and M6 straps in the top's own area, M7 straps
# over everything, an M5 grid over each SRAM

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M7 straps are the top's supply pins, where the chip's M8 grid feeds it.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart, under the 45 nm that the deck wants
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# Their supply stripes run on M4, so a vertical M5 grid crosses them and joins the M6 straps
# that pass over the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Lanes
# A lane's supply pins are its own M6 straps, which the M7 straps cross.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells lucca_lane -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}
