# The top's grid: M1 and M2 rails and M5 straps in the spine, M6 and M7 straps over the whole block, and an M8
# and M9 mesh that the chip feeds at bump sites on M9. The partitions' M5 straps are their supply pins and are
# reached from M6. The M6 straps are spaced widely to leave the ring its tracks across the upper partitions.

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 cuts stand 34 nm apart where the rule asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# A tighter M8 to M9 via array breaks the GDS wires check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells btu_part
add_pdn_connect -grid partitions -layers {M5 M6}

# SPINE MACROS
define_pdn_grid -name spine_macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid spine_macros -layers {M4 M5}
