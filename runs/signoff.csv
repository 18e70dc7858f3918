name,figure,value
prc,bench_msps_per_beam,35.156
prc,cell_area_um2,14773.5
prc,core_area_um2,41016.3
prc,die_area_um2,42411.4
prc,excepted_endpoints,12
prc,exceptions,11
prc,hold_slack_ns,0.003543
prc,max_delays_ns,16.2223
prc,period_ns,0.8889
prc,power_mw,70.0433
prc,setup_slack_ns,0.021598
prc,synth_cells,104827
prc,timed_endpoints,59080
prc,wire_length_um,563398
prc_eco1,bench_msps_per_beam,35.156
prc_eco1,cell_area_um2,14741.8
prc_eco1,core_area_um2,41016.3
prc_eco1,die_area_um2,42411.4
prc_eco1,excepted_endpoints,12
prc_eco1,exceptions,11
prc_eco1,hold_slack_ns,0.003228
prc_eco1,max_delays_ns,16.2223
prc_eco1,period_ns,0.8889
prc_eco1,power_mw,97.3589
prc_eco1,setup_slack_ns,0.021315
prc_eco1,synth_cells,106171
prc_eco1,timed_endpoints,59498
prc_eco1,wire_length_um,562541
