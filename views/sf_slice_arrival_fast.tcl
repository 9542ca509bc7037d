# mean clock arrival of sf_slice at the fast corner in ps, written by flow/views.tcl (make views)
set slice_mean(clk_core) 182.5
set slice_mean(clk_div2) 184.4
set slice_mean(clk_div4) 168.2
