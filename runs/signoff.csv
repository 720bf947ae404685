name,figure,value
willemite_cls,bench_mpps,550.1
willemite_cls,cell_area_um2,10469.3
willemite_cls,core_area_um2,48372.8
willemite_cls,die_area_um2,48878.1
willemite_cls,excepted_endpoints,2
willemite_cls,exceptions,5
willemite_cls,hold_slack_ns,0.005885
willemite_cls,period_ns,0.909
willemite_cls,power_mw,59.1541
willemite_cls,setup_slack_ns,0.023361
willemite_cls,sram_own_power_mw,44.0141
willemite_cls,synth_cells,52926
willemite_cls,timed_endpoints,58096
willemite_cls,wire_length_um,764029
willemite_cls_d6,bench_mpps,550.1
willemite_cls_d6,cell_area_um2,11745.2
willemite_cls_d6,core_area_um2,53542.9
willemite_cls_d6,die_area_um2,54074.4
willemite_cls_d6,excepted_endpoints,0
willemite_cls_d6,exceptions,4
willemite_cls_d6,hold_slack_ns,0.01031
willemite_cls_d6,period_ns,0.909
willemite_cls_d6,power_mw,61.1902
willemite_cls_d6,setup_slack_ns,0.029857
willemite_cls_d6,synth_cells,58588
willemite_cls_d6,timed_endpoints,65164
willemite_cls_d6,wire_length_um,852847
willemite_cls_d6_1200,bench_mpps,600.2
willemite_cls_d6_1200,cell_area_um2,11807.2
willemite_cls_d6_1200,core_area_um2,53542.9
willemite_cls_d6_1200,die_area_um2,54074.4
willemite_cls_d6_1200,excepted_endpoints,2
willemite_cls_d6_1200,exceptions,5
willemite_cls_d6_1200,hold_slack_ns,0.011837
willemite_cls_d6_1200,period_ns,0.833
willemite_cls_d6_1200,power_mw,65.92
willemite_cls_d6_1200,setup_slack_ns,0.029193
willemite_cls_d6_1200,synth_cells,58000
willemite_cls_d6_1200,timed_endpoints,65164
willemite_cls_d6_1200,wire_length_um,853227
