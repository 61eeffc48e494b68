mode,net,cells_mw,macros_mw,load_scale,worst_drop_mv,worst_drop_pct,limit_pct,instance,x_um,y_um,status
func,VDD,20.500,17.400,1.25,11.626,1.845,3.0,FILLER_242_237,15.552,67.77,pass
func,VSS,20.500,17.400,1.25,10.615,1.685,3.0,u_template_store/u_bank0/clock_leaf7241,160.704,185.76,pass
shift,VDD,5.830,17.400,1.25,5.275,0.837,3.0,u_line_buffer/u_bank1/u_macro,47.618,23.016,pass
shift,VSS,5.830,17.400,1.25,4.585,0.728,3.0,u_line_buffer/u_bank0/u_macro,26.504,23.4,pass
capture,VDD,3.050,17.400,1.25,5.196,0.825,3.0,u_line_buffer/u_bank1/u_macro,47.618,23.016,pass
capture,VSS,3.050,17.400,1.25,4.535,0.720,3.0,u_line_buffer/u_bank0/u_macro,26.504,23.4,pass
bist,VDD,15.700,17.400,1.25,9.190,1.459,3.0,u_line_buffer/u_bank3/hold8059,16.821,53.73,pass
bist,VSS,15.700,17.400,1.25,13.607,2.160,3.0,FILLER_565_2937,160.785,154.98,pass
