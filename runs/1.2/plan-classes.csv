level,class,failing_endpoints,worst_slack_ps
flat,ports,15,-75.0
flat,top u_derotator,115,-68.7
flat,top u_phase_est,108,-67.3
flat,lane u_interp,1384,-63.5
flat,top u_timing_loop,157,-58.4
flat,lane u_ted,64,-55.0
flat,top u_ring_control,12,-43.2
flat,SRAM pins,2,-25.3
flat,top u_symbols,0,21.9
flat,top u_scheduler,0,50.1
flat,top u_deskew,0,80.2
flat,top u_config,0,91.8
flat,top-lane boundary,0,157.6
flat,top u_framer,0,224.2
flat,lane u_control,0,224.7
flat,lane u_capture,0,252.3
flat,synchronizers,0,288.5
lane,lane u_interp,346,-63.5
lane,lane u_ted,16,-55.0
lane,ports,0,136.5
lane,lane u_control,0,224.8
lane,lane u_capture,0,252.4
