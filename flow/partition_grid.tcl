# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M6 carries the supply pins on single-width wires that sit on the block's
# own tracks, VDD on the 0.080 class and VSS on the 0.144 class, so no wire
# touches a track that the top owns.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.032 -spacing 0.032 -pitch 5.376 -offset 2.690
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# the M5 to M6 via rule wants a narrow M5, so the single-cut via is named
add_pdn_connect -grid core -layers {M5 M6} -fixed_vias VIA56

# macros
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
