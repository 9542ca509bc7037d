# mean clock arrival of sf_slice at the typical corner in ps, written by flow/views.tcl (make views)
set slice_mean(clk_core) 215.7
set slice_mean(clk_div2) 230.0
set slice_mean(clk_div4) 212.4
