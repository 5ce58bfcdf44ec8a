set input 1_floorplan.odb
source flow/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps, and a top mesh on M8 and M9 that carries the supply pins. M7 straps tie M6 to M8.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so their straps come every 10.8 um per rail. At r09's 21.6 um the top mesh spread
# each bump's current over 40 um of 1.6 um straps (0.25 ohm/um) and the drop averaged 3.2% over the core.
# The width stays at 1.6 um, which the deck's via rules passed there.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of V6 to V8, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The register files draw several milliwatts each on their clock pins, so they get M5 straps at a fifth of the core
# pitch (DR-11). M6 straps of their own over them (2.7 um pitch, tried in run r11) replaced the core's M6 there,
# and the outer columns, which no M7 strap crosses, lost their VDD connection (PSM-0069), so M6 stays the core's.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

define_pdn_grid -name sram -macro -cells fakeram7_256x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $build/2_pdn.odb
