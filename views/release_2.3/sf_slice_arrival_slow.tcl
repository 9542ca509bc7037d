# mean clock arrival of sf_slice at the slow corner in ps, written by flow/views.tcl (make views)
set slice_mean(clk_core) 293.0
set slice_mean(clk_div2) 329.0
set slice_mean(clk_div4) 298.7
