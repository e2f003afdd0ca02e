# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The chip feeds the block on M7, so the M7 straps are its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PDN_M6_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts 78 nm apart: the default arrays leave 34 nm between cuts, and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grid
# The SRAM supply pins are M4 bars across each macro, so M5 straps cross them and reach the core M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -orient {R0 R180 MX MY} -halo 0
add_pdn_stripe -grid sram -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_SRAM_M5_PITCH) -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
