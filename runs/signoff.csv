name,figure,value
cockle_dde,bench_egress_mbps,1213.2
cockle_dde,cell_area_um2,1.21778e+06
cockle_dde,core_area_um2,4.10325e+06
cockle_dde,die_area_um2,4.19755e+06
cockle_dde,excepted_endpoints,12
cockle_dde,exceptions,8
cockle_dde,hold_slack_ns,0.030161
cockle_dde,max_delays_ns,4
cockle_dde,period_ns,8.51
cockle_dde,power_mw,36.1198
cockle_dde,setup_slack_ns,0.416192
cockle_dde,synth_cells,39739
cockle_dde,timed_endpoints,46992
cockle_dde,wire_length_um,5.33978e+06
