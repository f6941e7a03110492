# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 straps tying the rails up, and an M8 and M9 mesh fed from the bumps above.
# M6 and M7 carry only the via stacks from M5 to M8, so they stay free for the buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
# The via stack from M5 leaves M6 and M7 pads as tall as the M8 strap, and M6 may be at most
# 640 nm tall, so M8 straps are 0.6 um wide at half the M9 pitch.
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 4.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's default arrays break the cut spacing of the upper vias, so their pitch is given
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro; the core grid's M5 straps pass over and drop onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
