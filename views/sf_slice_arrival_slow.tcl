# mean clock arrival of sf_slice at the slow corner in ps, written by flow/views.tcl (make views)
set slice_mean(clk_core) 300.2
set slice_mean(clk_div2) 317.2
set slice_mean(clk_div4) 295.5
