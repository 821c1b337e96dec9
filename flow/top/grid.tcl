# ============================================================================
# grid.tcl  Top supply grid, M1 rails to the M8 and M9 bump mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- strip and channels

# Rails and M5 straps serve the top's own cells. M6 and M7 cross the whole
# die and pick up the partitions' M5 pins, and the M8 and M9 mesh above
# carries the bump current. M7 straps are kept sparse, because the
# H-tree and the long strip buses route on M6 and M7 too.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 3.24
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5   -pitch 10.8  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.4   -pitch 10.0  -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0  -offset 2.5

# The M6 offset keeps every strap over a micron clear of the partitions'
# pin edges, where a strap at 1.08 left no room for the vias to the pins.
# Via arrays at these cut pitches keep the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- partitions

# The partitions bring their supply up on M5 straps. The halo keeps the
# strip's rails and M5 straps off them, and M6 joins their pins.
set grid_halo 1.08
define_pdn_grid -name partitions -macro -cells {svt_part} -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid partitions -layers {M5 M6}
