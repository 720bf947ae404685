name,figure,value
willemite_cls,bench_mpps,550.1
willemite_cls,cell_area_um2,10451.5
willemite_cls,core_area_um2,48372.8
willemite_cls,die_area_um2,48878.1
willemite_cls,excepted_endpoints,0
willemite_cls,exceptions,4
willemite_cls,hold_slack_ns,0.010397
willemite_cls,period_ns,0.909
willemite_cls,power_mw,49.2424
willemite_cls,setup_slack_ns,0.042551
willemite_cls,synth_cells,53126
willemite_cls,timed_endpoints,58074
willemite_cls,wire_length_um,759974
