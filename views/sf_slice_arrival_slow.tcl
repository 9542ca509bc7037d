# mean clock arrival of sf_slice at the slow corner in ps, written by flow/views.tcl (make views)
set slice_mean(clk_core) 294.7
set slice_mean(clk_div2) 317.0
set slice_mean(clk_div4) 293.2
