# mean clock arrival of sf_slice at the fast corner in ps, written by flow/views.tcl (make views)
set slice_mean(clk_core) 171.9
set slice_mean(clk_div2) 180.7
set slice_mean(clk_div4) 166.5
