# times in ps, capacitance in fF
# a top of one slice, timed on the slice's model, with slice_mean(clock) set
# to the slice's mean clock arrival at the corner from the views

# the slice's own budgets
source constraints/slice_budgets.tcl
set slice [read_slice_budgets constraints/func.sdc [array get slice_mean]]
set slice_clocks [dict get $slice clocks]
set core_period [dict get $slice_clocks clk_core]

proc slice_uncertainty {clock side} {
    return [dict get $::slice uncertainty $clock $side]
}

# clk_core
# The chip delivers clk_core to the slice's pin and to the neighbours' clock
# pins at the same time. The model holds the slice's own insertion delay.
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_clock_uncertainty -setup [slice_uncertainty clk_core -setup] [get_clocks clk_core]
set_clock_uncertainty -hold [slice_uncertainty clk_core -hold] [get_clocks clk_core]

# the neighbours' registers
# A virtual clock stands for the neighbours' registers on each clock of the
# slice. It sits at the slice's own mean arrival, from which the port budgets
# count, and the budgets add the neighbours' offset from that mean. The
# neighbours' trees are derated as the slice's are, with no common path
# below the chip's own tree. A path into the slice is captured on the model's
# clk_core pin, so it takes the uncertainty of the slice's register clock
# from an inter-clock setting.
set early [dict get $slice derate -early]
set late [dict get $slice derate -late]
dict for {clock period} $slice_clocks {
    set outside neighbour_$clock
    create_clock -name $outside -period $period
    set_clock_latency -source -early [expr {$early * $slice_mean($clock)}] [get_clocks $outside]
    set_clock_latency -source -late [expr {$late * $slice_mean($clock)}] [get_clocks $outside]
    foreach side {-setup -hold} {
        set_clock_uncertainty $side [slice_uncertainty $clock $side] [get_clocks $outside]
        set_clock_uncertainty $side [slice_uncertainty $clock $side] -from [get_clocks $outside] -to [get_clocks clk_core]
    }
}

# clk_div2 and clk_div4
# The model times every port from clk_core, because the divided clocks are
# made inside the slice. A port on a divided clock changes and is sampled
# only at the clk_core edges at which that clock rises, and div2_phase and
# div4_phase mark those edges for the neighbours' dividers. Each path between
# clk_core at the slice's pin and a neighbour's divided clock therefore spans
# one divided period, and its hold check stays at the common rising edge.
dict for {clock period} $slice_clocks {
    set cycles [expr {round(double($period) / $core_period)}]
    if {$cycles == 1} {
        continue
    }
    set outside [get_clocks neighbour_$clock]
    set_multicycle_path $cycles -setup -start -from [get_clocks clk_core] -to $outside
    set_multicycle_path [expr {$cycles - 1}] -hold -start -from [get_clocks clk_core] -to $outside
    set_multicycle_path $cycles -setup -end -from $outside -to [get_clocks clk_core]
    set_multicycle_path [expr {$cycles - 1}] -hold -end -from $outside -to [get_clocks clk_core]
}

# mode, drive, load and port budgets, as the slice sets them
foreach command [dict get $slice ports] {
    set at [lsearch -exact $command -clock]
    if {$at >= 0} {
        lset command [expr {$at + 1}] [get_clocks neighbour_[lindex $command [expr {$at + 1}]]]
    }
    {*}$command
}
