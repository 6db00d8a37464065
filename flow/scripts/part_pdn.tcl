# The partition's grid is the M1 and M2 rails and M5 straps, which are also its supply pins. The top reaches the
# straps from M6. The table macros have their supply on M4 and take the M5 straps that cross them.

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# A VDD and VSS strap pair every 5.4 um (20 rows) on M5.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# TABLE MACROS
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tables -layers {M4 M5}
