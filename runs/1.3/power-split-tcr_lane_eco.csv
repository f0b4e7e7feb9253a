unit,cells,clock root,clock tree,clock gates,registers,combinational,hold buffers,repair buffers,port buffers,leakage,total_mw
u_interp,12864,0.000,0.000,0.000,3.541,4.407,0.000,0.095,0.000,0.016,8.060
(level),1980,0.000,1.517,0.000,0.001,0.078,0.107,0.301,0.090,0.001,2.095
u_ted,1841,0.000,0.000,0.000,0.716,0.552,0.000,0.002,0.000,0.001,1.271
u_capture,3216,0.000,0.000,0.000,0.978,0.034,0.083,0.108,0.000,0.004,1.208
u_control,237,0.000,0.000,0.010,0.024,0.000,0.000,0.000,0.000,0.000,0.034
(all),20138,0.000,1.517,0.010,5.260,5.072,0.191,0.506,0.090,0.023,12.668
