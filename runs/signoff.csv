name,figure,value
rle_slice,bench_cycles,21133
rle_slice,bench_lanes,2
rle_slice,bench_latency_cycles,277
rle_slice,bench_window_cycles,522
rle_slice,cell_area_um2,8684.9
rle_slice,core_area_um2,23338.1
rle_slice,die_area_um2,24021.5
rle_slice,excepted_endpoints,0
rle_slice,exceptions,2
rle_slice,hold_slack_ns,0.014248
rle_slice,latency_over_cap,-3
rle_slice,period_ns,1.25
rle_slice,power_mw,57.1094
rle_slice,setup_slack_ns,0.07361
rle_slice,synth_cells,49321
rle_slice,timed_endpoints,47570
rle_slice,window_cycles_over_plan,-22
rle_slice,wire_length_um,403682
rle_slice-900,bench_cycles,21133
rle_slice-900,bench_lanes,2
rle_slice-900,bench_latency_cycles,277
rle_slice-900,bench_window_cycles,522
rle_slice-900,cell_area_um2,8631.1
rle_slice-900,core_area_um2,23338.1
rle_slice-900,die_area_um2,24021.5
rle_slice-900,excepted_endpoints,0
rle_slice-900,exceptions,2
rle_slice-900,hold_slack_ns,0.013818
rle_slice-900,latency_over_cap,-3
rle_slice-900,period_ns,1.111
rle_slice-900,power_mw,61.7709
rle_slice-900,setup_slack_ns,0.035306
rle_slice-900,synth_cells,49683
rle_slice-900,timed_endpoints,47570
rle_slice-900,window_cycles_over_plan,-22
rle_slice-900,wire_length_um,408922
rle_slice-900-eco1,bench_cycles,21133
rle_slice-900-eco1,bench_lanes,2
rle_slice-900-eco1,bench_latency_cycles,277
rle_slice-900-eco1,bench_window_cycles,522
rle_slice-900-eco1,cell_area_um2,8800.27
rle_slice-900-eco1,core_area_um2,23338.1
rle_slice-900-eco1,die_area_um2,24021.5
rle_slice-900-eco1,excepted_endpoints,0
rle_slice-900-eco1,exceptions,2
rle_slice-900-eco1,hold_slack_ns,0.016076
rle_slice-900-eco1,latency_over_cap,-3
rle_slice-900-eco1,period_ns,1.111
rle_slice-900-eco1,power_mw,62.1998
rle_slice-900-eco1,setup_slack_ns,0.030685
rle_slice-900-eco1,synth_cells,50828
rle_slice-900-eco1,timed_endpoints,48498
rle_slice-900-eco1,window_cycles_over_plan,-22
rle_slice-900-eco1,wire_length_um,430718
rle_slice-eco1,bench_cycles,21133
rle_slice-eco1,bench_lanes,2
rle_slice-eco1,bench_latency_cycles,277
rle_slice-eco1,bench_window_cycles,522
rle_slice-eco1,cell_area_um2,8853.25
rle_slice-eco1,core_area_um2,23338.1
rle_slice-eco1,die_area_um2,24021.5
rle_slice-eco1,excepted_endpoints,0
rle_slice-eco1,exceptions,2
rle_slice-eco1,hold_slack_ns,0.01439
rle_slice-eco1,latency_over_cap,-3
rle_slice-eco1,period_ns,1.25
rle_slice-eco1,power_mw,57.4517
rle_slice-eco1,setup_slack_ns,0.060807
rle_slice-eco1,synth_cells,50434
rle_slice-eco1,timed_endpoints,48498
rle_slice-eco1,window_cycles_over_plan,-22
rle_slice-eco1,wire_length_um,421052
rle_slice-eco2,bench_cycles,21133
rle_slice-eco2,bench_lanes,2
rle_slice-eco2,bench_latency_cycles,277
rle_slice-eco2,bench_window_cycles,522
rle_slice-eco2,cell_area_um2,8936.97
rle_slice-eco2,core_area_um2,23338.1
rle_slice-eco2,die_area_um2,24021.5
rle_slice-eco2,excepted_endpoints,0
rle_slice-eco2,exceptions,2
rle_slice-eco2,hold_slack_ns,0.011642
rle_slice-eco2,latency_over_cap,-3
rle_slice-eco2,period_ns,1.25
rle_slice-eco2,power_mw,57.5181
rle_slice-eco2,setup_slack_ns,0.06538
rle_slice-eco2,synth_cells,50434
rle_slice-eco2,timed_endpoints,48596
rle_slice-eco2,window_cycles_over_plan,-22
rle_slice-eco2,wire_length_um,423167
rle_slice-eco3,bench_cycles,21135
rle_slice-eco3,bench_lanes,2
rle_slice-eco3,bench_latency_cycles,277
rle_slice-eco3,bench_window_cycles,522
rle_slice-eco3,cell_area_um2,8936.94
rle_slice-eco3,core_area_um2,23338.1
rle_slice-eco3,die_area_um2,24021.5
rle_slice-eco3,excepted_endpoints,0
rle_slice-eco3,exceptions,2
rle_slice-eco3,hold_slack_ns,0.011642
rle_slice-eco3,latency_over_cap,-3
rle_slice-eco3,period_ns,1.25
rle_slice-eco3,power_mw,57.5193
rle_slice-eco3,setup_slack_ns,0.064615
rle_slice-eco3,synth_cells,50388
rle_slice-eco3,timed_endpoints,48598
rle_slice-eco3,window_cycles_over_plan,-22
rle_slice-eco3,wire_length_um,424282
rle_slice-rf,bench_cycles,21135
rle_slice-rf,bench_lanes,2
rle_slice-rf,bench_latency_cycles,277
rle_slice-rf,bench_window_cycles,522
rle_slice-rf,cell_area_um2,9028.87
rle_slice-rf,core_area_um2,22587.8
rle_slice-rf,die_area_um2,23260.1
rle_slice-rf,excepted_endpoints,0
rle_slice-rf,exceptions,2
rle_slice-rf,hold_slack_ns,0.012711
rle_slice-rf,latency_over_cap,-3
rle_slice-rf,period_ns,1.25
rle_slice-rf,power_mw,46.2754
rle_slice-rf,setup_slack_ns,0.163217
rle_slice-rf,synth_cells,50887
rle_slice-rf,timed_endpoints,49032
rle_slice-rf,window_cycles_over_plan,-22
rle_slice-rf,wire_length_um,407688
rle_slice-rf-eco4,bench_cycles,21135
rle_slice-rf-eco4,bench_lanes,2
rle_slice-rf-eco4,bench_latency_cycles,277
rle_slice-rf-eco4,bench_window_cycles,522
rle_slice-rf-eco4,cell_area_um2,9028.87
rle_slice-rf-eco4,core_area_um2,22587.8
rle_slice-rf-eco4,die_area_um2,23260.1
rle_slice-rf-eco4,excepted_endpoints,0
rle_slice-rf-eco4,exceptions,2
rle_slice-rf-eco4,hold_slack_ns,0.01326
rle_slice-rf-eco4,latency_over_cap,-3
rle_slice-rf-eco4,period_ns,1.25
rle_slice-rf-eco4,power_mw,46.2758
rle_slice-rf-eco4,setup_slack_ns,0.163217
rle_slice-rf-eco4,synth_cells,49990
rle_slice-rf-eco4,timed_endpoints,49034
rle_slice-rf-eco4,window_cycles_over_plan,-22
rle_slice-rf-eco4,wire_length_um,408585
rle_slice-x4,bench_cycles,10893
rle_slice-x4,bench_lanes,4
rle_slice-x4,bench_latency_cycles,149
rle_slice-x4,bench_window_cycles,266
rle_slice-x4,cell_area_um2,9774.69
rle_slice-x4,core_area_um2,25574.1
rle_slice-x4,die_area_um2,26289.2
rle_slice-x4,excepted_endpoints,0
rle_slice-x4,exceptions,2
rle_slice-x4,hold_slack_ns,0.014554
rle_slice-x4,latency_over_cap,-3
rle_slice-x4,period_ns,1.25
rle_slice-x4,power_mw,59.225
rle_slice-x4,setup_slack_ns,0.066112
rle_slice-x4,synth_cells,56421
rle_slice-x4,timed_endpoints,52358
rle_slice-x4,window_cycles_over_plan,-22
rle_slice-x4,wire_length_um,454141
rle_slice-x4-eco1,bench_cycles,10893
rle_slice-x4-eco1,bench_lanes,4
rle_slice-x4-eco1,bench_latency_cycles,149
rle_slice-x4-eco1,bench_window_cycles,266
rle_slice-x4-eco1,cell_area_um2,9947.83
rle_slice-x4-eco1,core_area_um2,25574.1
rle_slice-x4-eco1,die_area_um2,26289.2
rle_slice-x4-eco1,excepted_endpoints,0
rle_slice-x4-eco1,exceptions,2
rle_slice-x4-eco1,hold_slack_ns,0.014789
rle_slice-x4-eco1,latency_over_cap,-3
rle_slice-x4-eco1,period_ns,1.25
rle_slice-x4-eco1,power_mw,59.5752
rle_slice-x4-eco1,setup_slack_ns,0.048726
rle_slice-x4-eco1,synth_cells,57134
rle_slice-x4-eco1,timed_endpoints,53286
rle_slice-x4-eco1,window_cycles_over_plan,-22
rle_slice-x4-eco1,wire_length_um,470670
