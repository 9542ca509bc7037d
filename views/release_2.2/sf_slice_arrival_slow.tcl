# mean clock arrival of sf_slice at the slow corner in ps, written by flow/views.tcl (make views)
set slice_mean(clk_core) 293.1
set slice_mean(clk_div2) 328.9
set slice_mean(clk_div4) 298.8
