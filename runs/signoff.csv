name,figure,value
btu_part,bench_part_angle_interval,9
btu_part,bench_part_dihedral_interval,12
btu_part,cell_area_um2,12403.6
btu_part,core_area_um2,32845.8
btu_part,die_area_um2,34432.1
btu_part,excepted_endpoints,0
btu_part,exceptions,2
btu_part,hold_slack_ns,-0.006656
btu_part,period_ns,1
btu_part,power_mw,67.4
btu_part,setup_slack_ns,-0.00401
btu_part,synth_cells,71406
btu_part,timed_endpoints,57652
btu_part,wire_length_um,500078
