name,figure,value
btu,angle_rate_per_plan,999.9
btu,bench_angles_per_kcycle,444.4
btu,bench_dihedrals_per_kcycle,333.3
btu,bench_lanes,4
btu,bench_mixed_per_kcycle,208.3
btu,bench_ring_latency_cycles,2
btu,bench_traffic_end_ns,11216
btu,bench_traffic_start_ns,4256
btu,cell_area_um2,9428.39
btu,core_area_um2,177913
btu,die_area_um2,181608
btu,dihedral_rate_per_plan,999.9
btu,excepted_endpoints,724
btu,exceptions,18
btu,hold_slack_ns,0.00085
btu,max_delays_ns,11
btu,period_ns,1
btu,power_mw,350.639
btu,setup_slack_ns,0.005211
btu,synth_cells,45863
btu,timed_endpoints,64444
btu,wire_length_um,832052
btu_part,bench_part_angle_interval,9
btu_part,bench_part_dihedral_interval,12
btu_part,cell_area_um2,11983
btu_part,core_area_um2,33116.4
btu_part,die_area_um2,34712.1
btu_part,excepted_endpoints,0
btu_part,exceptions,2
btu_part,hold_slack_ns,0.005096
btu_part,period_ns,1
btu_part,power_mw,63.2883
btu_part,setup_slack_ns,0.004626
btu_part,synth_cells,74698
btu_part,timed_endpoints,58664
btu_part,wire_length_um,567644
