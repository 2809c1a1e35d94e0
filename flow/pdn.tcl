# Irwell-OPC power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps
# M8 stays out of the core grid, because pdngen then wants the rails joined to it and stops (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}

# Stack vias from rails to M9
# Stacks are two cuts wide, so each blocks only a few M3 to M7 tracks.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2

# SRAM straps
# M5 reaches the M4 pins and M8 carries them to M9. The grid has no halo, which would clip straps where macros abut.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -orient {R0 MY MX R180} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.312 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {M4 M5}

# Connect the SRAM straps
# The cut pitch is widened, because pdngen's default V6 and V8 arrays break the deck's spacing.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}
