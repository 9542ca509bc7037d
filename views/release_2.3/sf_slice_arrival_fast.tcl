# mean clock arrival of sf_slice at the fast corner in ps, written by flow/views.tcl (make views)
set slice_mean(clk_core) 172.1
set slice_mean(clk_div2) 188.9
set slice_mean(clk_div4) 169.4
