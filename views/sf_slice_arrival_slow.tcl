# mean clock arrival of sf_slice at the slow corner in ps, written by flow/views.tcl (make views)
set slice_mean(clk_core) 302.3
set slice_mean(clk_div2) 328.5
set slice_mean(clk_div4) 295.6
