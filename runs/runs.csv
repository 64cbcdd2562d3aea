run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,commit
slice_cts_buffers_only,slice,cts,1.7,0,6.2,,,4787.3,9bdbfa0-dirty
slice_cts_delay_cells,slice,cts,13.7,0,6.5,,,4624.5,9bdbfa0-dirty
slice_groute_plain_repair,slice,groute,7.9,0,8.6,0,,4675.3,9bdbfa0-dirty
slice_groute_failing_paths,slice,groute,8.3,0,7.7,0,,4647.4,cdb920f-dirty
slice_route_first,slice,route,11.5,0,7.2,0,0,4647.4,cdb920f-dirty
slice_signoff_first,slice,signoff,16.6,0,7.4,0,0,4647.4,cdb920f-dirty
slice_signoff_second,slice,signoff,16.6,0,7.4,0,0,4647.4,7afb9ad-dirty
top_cts_branch_parent_net,top,cts,-43.6,-6019.6,7.1,,,3197.6,7b5893a-dirty
top_groute_one_mask_buffer,top,groute,-34.0,-1077.4,10.4,0,,3322.7,7b5893a-dirty
top_groute_mask_fanout8,top,groute,5.8,0,10.4,0,,3368.4,7afb9ad-dirty
top_droute_rows_at_edges,top,droute,,,,0,8216,,7afb9ad-dirty
top_droute_row_halo,top,droute,,,,0,5744,,7afb9ad-dirty
top_droute_pins_on_m5,top,droute,,,,0,14971,,7afb9ad-dirty
top_droute_m5_half_pitch,top,droute,,,,0,1836,,7afb9ad-dirty
top_droute_channel_6um,top,droute,,,,0,1688,,7afb9ad-dirty
top_droute_m3_phase,top,droute,-5.5,-64.2,8.2,0,0,3384.0,7afb9ad-dirty
top_cts_branch_x10,top,cts,1.5,0,7.3,,,3169.9,7afb9ad-dirty
top_groute_retune,top,groute,1.7,0,10.0,0,,3323.7,7afb9ad-dirty
top_route_first,top,route,4.0,0,5.5,0,0,3323.7,7afb9ad-dirty
top_signoff_first,top,signoff,7.5,0,5.7,0,46657,3392.6,7afb9ad-dirty
top_route_scan_repair,top,route,40.5,0,6.8,0,0,3373.8,df78272-dirty
top_signoff_second,top,signoff,43.4,0,5.5,0,0,3442.7,df78272-dirty
top_route_scan_kept_only,top,route,6.0,0,12.9,0,0,3414.3,caf189e-dirty
top_route_ports_kept,top,route,38.9,0,6.6,0,0,3377.1,caf189e-dirty
top_signoff_third,top,signoff,38.7,0,6.8,0,0,3446.0,caf189e-dirty
top_route_hold_margin2,top,route,3.7,0,8.4,0,0,3353.7,caf189e-dirty
top_route_hold_extracted,top,route,38.6,0,4.0,0,0,3254.5,caf189e-dirty
top_signoff_fourth,top,signoff,37.9,0,2.9,0,0,3323.4,caf189e-dirty
slice_signoff_third,slice,signoff,16.6,0,7.4,0,0,4647.4,be8faf8
top_route_power_grid,top,route,9.6,0,2.8,0,0,3313.1,f95a9eb
top_route_eco_hold_floor,top,route,9.5,0,9.4,0,0,3415.5,f95a9eb-dirty
top_signoff_fifth,top,signoff,14.8,0,1.5,0,0,3382.0,f95a9eb-dirty
top_route_array_margin,top,route,7.9,0,2.6,0,1,3312.2,f95a9eb-dirty
top_route_marker_eco,top,route,9.0,0,2.6,0,0,3312.2,5cb729d
slice_signoff_fourth,slice,signoff,16.6,0,7.4,0,0,4647.4,5cb729d-dirty
top_signoff_sixth,top,signoff,8.8,0,1.9,0,0,3381.1,5cb729d-dirty
slice_route_array_views,slice,route,9.3,0,7.0,,0,4699.9,b4c6db1
top_route_array_views,top,route,7.2,0,2.0,,0,3273.6,8a35c8d
top_signoff_timing_array_views,top,signoff,15.1,0,1.6,,,,6bde559
slice_route_spares,slice,route,10.7,0,7.1,,0,4821.8,38f8de4
top_route_spares,top,route,11.7,0,2.1,,0,3084.5,e507678
slice_signoff_fifth,slice,signoff,15.0,0,7.3,,0,4823.5,fb3fe68-dirty
top_signoff_seventh,top,signoff,31.4,0,1.7,,0,3154.7,fb3fe68-dirty
slice_signoff_clean_checkout,slice,signoff,15.0,0,7.3,,0,4823.5,2e7366f
top_signoff_clean_checkout,top,signoff,31.4,0,1.7,,0,3154.7,2e7366f
slice_signoff_clean_checkout,slice,signoff,15.0,0,7.3,,0,4823.5,2c52ee9
top_signoff_clean_checkout,top,signoff,31.4,0,1.7,,0,3154.7,2c52ee9
slice_signoff_release_1_0,slice,signoff,15.0,0,7.3,,0,4823.5,2c52ee9
top_signoff_release_1_0,top,signoff,31.4,0,1.7,,0,3154.7,2c52ee9
top_eco1_change,top,eco,11.7,0,2.1,,0,3084.5,9bf58c1
slice_signoff_clean_checkout,slice,signoff,15.0,0,7.3,,0,4823.5,9bf58c1
top_signoff_clean_checkout,top,signoff,31.4,0,1.7,,0,3154.7,9bf58c1
top_eco1_signoff_clean_checkout,top,signoff,31.4,0,1.7,,0,3154.7,9bf58c1
slice_signoff_release_1_1,slice,signoff,15.0,0,7.3,,0,4823.5,9bf58c1
top_eco1_signoff_release_1_1,top,signoff,31.4,0,1.7,,0,3154.7,9bf58c1
slice_1500_density_074,slice_1500,route,8.6,0,7.0,,0,5001.1,2798810
top_1500_on_slice_074,top_1500,route,10.4,0,2.3,,0,3108.4,2798810
slice_signoff_9b55ee0,slice,signoff,15.0,0,7.3,,0,4823.5,9b55ee0
slice_1500_signoff_9b55ee0,slice_1500,signoff,12.4,0,6.3,,0,5002.8,9b55ee0
top_1500_signoff_9b55ee0,top_1500,signoff,15.4,0,0.8,,0,3178.7,9b55ee0
slice_1500_signoff_release_candidate,slice_1500,signoff,12.4,0,6.3,,0,5002.8,9b55ee0
top_1500_signoff_release_candidate,top_1500,signoff,15.4,0,0.8,,0,3178.7,9b55ee0
slice_signoff_release_1_2,slice,signoff,15.0,0,7.3,,0,4823.5,eedfdae
slice_1500_signoff_release_1_2,slice_1500,signoff,12.4,0,6.3,,0,5002.8,eedfdae
top_eco1_signoff_release_1_2,top,signoff,31.4,0,1.7,,0,3154.7,eedfdae
top_1500_signoff_release_1_2,top_1500,signoff,15.4,0,0.8,,0,3178.7,eedfdae
slice_1500_release_1_2,slice_1500,signoff,12.4,0,6.3,,0,5002.8,eedfdae
top_1500_release_1_2,top_1500,signoff,15.4,0,0.8,,0,3178.7,eedfdae
top_release_1_2,top,signoff,31.4,0,1.7,,0,3154.7,eedfdae
top_signoff_release_1_2,top,signoff,31.4,0,1.7,,0,3154.7,eedfdae
slice_signoff_1ba8235,slice,signoff,15.0,0,7.3,,0,4823.5,1ba8235
slice_1500_signoff_1ba8235,slice_1500,signoff,12.4,0,6.3,,0,5002.8,1ba8235
top_signoff_1ba8235,top,signoff,31.4,0,1.7,,0,3154.7,1ba8235
top_1500_signoff_1ba8235,top_1500,signoff,15.4,0,0.8,,0,3178.7,1ba8235
top_eco1_signoff_1ba8235,top,signoff,31.4,0,1.7,,0,3154.7,1ba8235
slice_1500_release_1ba8235,slice_1500,signoff,12.4,0,6.3,,0,5002.8,1ba8235
top_1500_release_1ba8235,top_1500,signoff,15.4,0,0.8,,0,3178.7,1ba8235
top_release_1ba8235,top,signoff,31.4,0,1.7,,0,3154.7,1ba8235
slice_signoff_f3bf199,slice,signoff,15.0,0,7.3,,0,4823.5,f3bf199
slice_1500_signoff_f3bf199,slice_1500,signoff,12.4,0,6.3,,0,5002.8,f3bf199
top_signoff_f3bf199,top,signoff,31.4,0,1.7,,0,3154.7,f3bf199
top_1500_signoff_f3bf199,top_1500,signoff,15.4,0,0.8,,0,3178.7,f3bf199
top_eco1_signoff_f3bf199,top,signoff,31.4,0,1.7,,0,3154.7,f3bf199
