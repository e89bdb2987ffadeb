name,figure,value
tsa_partition,bench_busy_from_ns,1847
tsa_partition,bench_busy_to_ns,4707
tsa_partition,bench_frame_cycles,1046
tsa_partition,bench_lanes,8
tsa_partition,bench_sweep_end_ns,3270
tsa_partition,bench_sweep_event_rate,1
tsa_partition,bench_sweep_start_ns,2805
tsa_partition,cell_area_um2,3820.78
tsa_partition,core_area_um2,10708.5
tsa_partition,die_area_um2,11172.2
tsa_partition,excepted_endpoints,6359
tsa_partition,exceptions,9
tsa_partition,hold_slack_ns,0.008929
tsa_partition,max_delays_ns,0.909
tsa_partition,period_ns,0.909
tsa_partition,power_mw,66.3573
tsa_partition,setup_slack_ns,0.036571
tsa_partition,synth_cells,20849
tsa_partition,timed_endpoints,39235
tsa_partition,wire_length_um,167297
tsa_partition_drop_eco,bench_busy_from_ns,1847
tsa_partition_drop_eco,bench_busy_to_ns,4707
tsa_partition_drop_eco,bench_frame_cycles,1046
tsa_partition_drop_eco,bench_lanes,8
tsa_partition_drop_eco,bench_sweep_end_ns,3270
tsa_partition_drop_eco,bench_sweep_event_rate,1
tsa_partition_drop_eco,bench_sweep_start_ns,2805
tsa_partition_drop_eco,cell_area_um2,3756.26
tsa_partition_drop_eco,core_area_um2,10708.5
tsa_partition_drop_eco,die_area_um2,11172.2
tsa_partition_drop_eco,excepted_endpoints,6302
tsa_partition_drop_eco,exceptions,9
tsa_partition_drop_eco,hold_slack_ns,0.009709
tsa_partition_drop_eco,max_delays_ns,0.909
tsa_partition_drop_eco,period_ns,0.909
tsa_partition_drop_eco,power_mw,66.6223
tsa_partition_drop_eco,setup_slack_ns,0.034286
tsa_partition_drop_eco,synth_cells,20420
tsa_partition_drop_eco,timed_endpoints,38779
tsa_partition_drop_eco,wire_length_um,161437
tsa_partition_spare,bench_busy_from_ns,1847
tsa_partition_spare,bench_busy_to_ns,4707
tsa_partition_spare,bench_frame_cycles,1046
tsa_partition_spare,bench_lanes,8
tsa_partition_spare,bench_sweep_end_ns,3270
tsa_partition_spare,bench_sweep_event_rate,1
tsa_partition_spare,bench_sweep_start_ns,2805
tsa_partition_spare,cell_area_um2,3859.85
tsa_partition_spare,core_area_um2,10708.5
tsa_partition_spare,die_area_um2,11172.2
tsa_partition_spare,excepted_endpoints,6359
tsa_partition_spare,exceptions,9
tsa_partition_spare,hold_slack_ns,0.008948
tsa_partition_spare,max_delays_ns,0.909
tsa_partition_spare,period_ns,0.909
tsa_partition_spare,power_mw,66.4122
tsa_partition_spare,setup_slack_ns,0.036577
tsa_partition_spare,synth_cells,20849
tsa_partition_spare,timed_endpoints,39235
tsa_partition_spare,wire_length_um,167560
tsa_tile,bench_busy_from_ns,1847
tsa_tile,bench_busy_to_ns,4707
tsa_tile,bench_frame_cycles,1046
tsa_tile,bench_lanes,8
tsa_tile,bench_sweep_end_ns,3270
tsa_tile,bench_sweep_event_rate,1
tsa_tile,bench_sweep_start_ns,2805
tsa_tile,cell_area_um2,4637.93
tsa_tile,core_area_um2,65486.8
tsa_tile,die_area_um2,66644.4
tsa_tile,excepted_endpoints,6467
tsa_tile,exceptions,19
tsa_tile,frame_overhead_cycles,22
tsa_tile,hold_slack_ns,0.003064
tsa_tile,max_delays_ns,15.909
tsa_tile,period_ns,0.909
tsa_tile,power_mw,287.304
tsa_tile,setup_slack_ns,0
tsa_tile,synth_cells,20515
tsa_tile,timed_endpoints,50227
tsa_tile,wire_length_um,316590
tsa_tile_drop_eco,bench_busy_from_ns,1847
tsa_tile_drop_eco,bench_busy_to_ns,4707
tsa_tile_drop_eco,bench_frame_cycles,1046
tsa_tile_drop_eco,bench_lanes,8
tsa_tile_drop_eco,bench_sweep_end_ns,3270
tsa_tile_drop_eco,bench_sweep_event_rate,1
tsa_tile_drop_eco,bench_sweep_start_ns,2805
tsa_tile_drop_eco,cell_area_um2,4724.09
tsa_tile_drop_eco,core_area_um2,65486.8
tsa_tile_drop_eco,die_area_um2,66644.4
tsa_tile_drop_eco,excepted_endpoints,6501
tsa_tile_drop_eco,exceptions,19
tsa_tile_drop_eco,frame_overhead_cycles,22
tsa_tile_drop_eco,hold_slack_ns,0.002998
tsa_tile_drop_eco,max_delays_ns,15.909
tsa_tile_drop_eco,period_ns,0.909
tsa_tile_drop_eco,power_mw,287.591
tsa_tile_drop_eco,setup_slack_ns,0
tsa_tile_drop_eco,synth_cells,20642
tsa_tile_drop_eco,timed_endpoints,50499
tsa_tile_drop_eco,wire_length_um,322143
tsa_tile_ring_eco,bench_busy_from_ns,1847
tsa_tile_ring_eco,bench_busy_to_ns,4707
tsa_tile_ring_eco,bench_frame_cycles,1046
tsa_tile_ring_eco,bench_lanes,8
tsa_tile_ring_eco,bench_sweep_end_ns,3270
tsa_tile_ring_eco,bench_sweep_event_rate,1
tsa_tile_ring_eco,bench_sweep_start_ns,2805
tsa_tile_ring_eco,cell_area_um2,4667.44
tsa_tile_ring_eco,core_area_um2,65486.8
tsa_tile_ring_eco,die_area_um2,66644.4
tsa_tile_ring_eco,excepted_endpoints,6501
tsa_tile_ring_eco,exceptions,19
tsa_tile_ring_eco,frame_overhead_cycles,22
tsa_tile_ring_eco,hold_slack_ns,0.003008
tsa_tile_ring_eco,max_delays_ns,15.909
tsa_tile_ring_eco,period_ns,0.909
tsa_tile_ring_eco,power_mw,287.31
tsa_tile_ring_eco,setup_slack_ns,0
tsa_tile_ring_eco,synth_cells,20778
tsa_tile_ring_eco,timed_endpoints,50499
tsa_tile_ring_eco,wire_length_um,321568
tsa_tile_spare,bench_busy_from_ns,1847
tsa_tile_spare,bench_busy_to_ns,4707
tsa_tile_spare,bench_frame_cycles,1046
tsa_tile_spare,bench_lanes,8
tsa_tile_spare,bench_sweep_end_ns,3270
tsa_tile_spare,bench_sweep_event_rate,1
tsa_tile_spare,bench_sweep_start_ns,2805
tsa_tile_spare,cell_area_um2,4896.3
tsa_tile_spare,core_area_um2,65486.8
tsa_tile_spare,die_area_um2,66644.4
tsa_tile_spare,excepted_endpoints,6522
tsa_tile_spare,exceptions,19
tsa_tile_spare,frame_overhead_cycles,22
tsa_tile_spare,hold_slack_ns,0.012092
tsa_tile_spare,max_delays_ns,15.909
tsa_tile_spare,period_ns,0.909
tsa_tile_spare,power_mw,287.015
tsa_tile_spare,setup_slack_ns,0
tsa_tile_spare,synth_cells,20652
tsa_tile_spare,timed_endpoints,50475
tsa_tile_spare,wire_length_um,350744
