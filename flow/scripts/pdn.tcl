# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and the mesh on M8 and M9, which
# carry no signals. The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps stand close enough that every 9 um row piece between macros meets one.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 3.0
# The mesh straps are as wide as the deck allows (2 um), because their
# resistance decides the drop at the macros farthest from a bump. The VSS and
# VDD pairs stand symmetric about the die's centre lines, so that every macro
# has an M9 pair over it and the bump sites can mirror. Pitch and offset are
# the tile's, derived from its band.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $::env(MESH_PITCH_M8) -offset $::env(MESH_OFFSET_M8)
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $::env(MESH_PITCH_M9) -offset $::env(MESH_OFFSET_M9)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps cross the macro's M4 rails and meet the core's M6 straps above it.
# Narrow M7 straps 5.4 um apart over each macro take the current off those M6
# straps within a few microns. The core's M7 pitch of 21.6 um leaves some
# macros without an M7 strap of a rail, and M6 then carried their current
# sideways. Straps as wide as the core's overflowed the global route.
define_pdn_grid -name directory -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid directory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid directory -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_connect -grid directory -layers {M4 M5}
add_pdn_connect -grid directory -layers {M5 M6}
add_pdn_connect -grid directory -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid directory -layers {M7 M8}
