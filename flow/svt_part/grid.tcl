# ============================================================================
# grid.tcl  Partition supply grid, M1 rails to M5 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- cells

# The M5 straps are the partition's supply pins; the top crosses them
# with its own M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ---------------------------------------------------------------- SRAMs

# The SRAMs' supply pins run across them on M4, under the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x.*} -halo 0.0
add_pdn_connect -grid sram -layers {M4 M5}
