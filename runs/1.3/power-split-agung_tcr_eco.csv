unit,cells,clock root,clock tree,clock gates,registers,combinational,hold buffers,repair buffers,port buffers,leakage,total_mw
u_timing_loop,12075,0.000,0.000,0.000,3.246,1.888,0.000,0.803,0.000,0.040,5.976
(level),6788,0.000,3.171,0.000,0.000,0.491,0.420,1.078,0.337,0.011,5.509
u_phase_est,8788,0.000,0.000,0.000,2.402,1.410,0.000,0.636,0.000,0.017,4.465
u_derotator,9323,0.000,0.000,0.000,1.114,2.111,0.000,0.754,0.000,0.023,4.002
g_line[*].u_deskew,3658,0.000,0.000,0.000,1.047,0.704,0.060,0.064,0.000,0.002,1.877
u_symbols,1906,0.000,0.000,0.000,0.694,0.348,0.000,0.263,0.000,0.003,1.309
u_config,1019,0.000,0.000,0.000,0.356,0.000,0.000,0.000,0.000,0.001,0.358
u_framer,397,0.000,0.000,0.000,0.270,0.050,0.000,0.009,0.000,0.000,0.329
g_line[*].u_deskew.u_ring,590,0.000,0.000,0.000,0.000,0.012,0.086,0.095,0.000,0.000,0.194
u_scheduler,197,0.000,0.000,0.000,0.092,0.024,0.000,0.003,0.000,0.000,0.120
u_ring_control,344,0.000,0.000,0.000,0.097,0.012,0.000,0.000,0.000,0.003,0.111
u_clocking,30,0.009,0.000,0.062,0.006,0.000,0.000,0.000,0.000,0.000,0.078
(all),45115,0.009,3.171,0.062,9.325,7.049,0.566,3.706,0.337,0.100,24.326
