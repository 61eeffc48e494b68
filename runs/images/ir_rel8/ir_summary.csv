mode,net,cells_mw,macros_mw,load_scale,worst_drop_mv,worst_drop_pct,limit_pct,instance,x_um,y_um,status
func,VDD,20.200,17.400,1.25,9.280,1.473,3.0,FILLER_331_538,31.374,91.53,pass
func,VSS,20.200,17.400,1.25,10.710,1.700,3.0,u_template_store/u_bank0/clock_leaf7020,160.704,185.76,pass
shift,VDD,5.780,17.400,1.25,5.278,0.838,3.0,u_line_buffer/u_bank1/u_macro,47.618,23.016,pass
shift,VSS,5.780,17.400,1.25,4.588,0.728,3.0,u_line_buffer/u_bank0/u_macro,26.504,23.4,pass
capture,VDD,3.270,17.400,1.25,5.218,0.828,3.0,u_line_buffer/u_bank1/u_macro,47.618,23.016,pass
capture,VSS,3.270,17.400,1.25,4.548,0.722,3.0,u_line_buffer/u_bank0/u_macro,26.504,23.4,pass
bist,VDD,15.700,17.400,1.25,9.241,1.467,3.0,u_line_buffer/u_collar2/_179_,16.443,58.59,pass
bist,VSS,15.700,17.400,1.25,12.947,2.055,3.0,u_template_store/u_bank0/clock_leaf7020,160.704,185.76,pass
