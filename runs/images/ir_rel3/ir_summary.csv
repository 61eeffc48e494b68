mode,net,cells_mw,macros_mw,load_scale,worst_drop_mv,worst_drop_pct,limit_pct,instance,x_um,y_um,status
func,VDD,20.500,17.400,1.25,18.102,2.873,3.0,u_line_buffer/u_bank1/u_macro,47.618,23.016,pass
func,VSS,20.500,17.400,1.25,16.326,2.591,3.0,clkbuf_3_0_0_group1_tree,76.518,33.48,pass
shift,VDD,5.830,17.400,1.25,14.446,2.293,3.0,u_line_buffer/u_bank1/u_macro,47.618,23.016,pass
shift,VSS,5.830,17.400,1.25,7.910,1.256,3.0,u_kernel_store/u_bank6/u_macro,194.498,44.28,pass
capture,VDD,3.050,17.400,1.25,14.294,2.269,3.0,u_line_buffer/u_bank1/u_macro,47.618,23.016,pass
capture,VSS,3.050,17.400,1.25,7.598,1.206,3.0,u_kernel_store/u_bank6/u_macro,194.498,44.28,pass
bist,VDD,15.700,17.400,1.25,26.016,4.130,3.0,u_kernel_store/u_bank7/clock_leaf7236,205.794,2.97,fail
bist,VSS,15.700,17.400,1.25,24.155,3.834,3.0,u_kernel_store/u_bank0/clock_leaf7229,76.302,4.32,fail
