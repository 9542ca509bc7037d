# times in ps, capacitance in fF

# clk_core
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_div2 and clk_div4
# the divided clocks are defined on the wrapper buffers after the bypass
# multiplexers, because a clock on a divider flop's own output stops the tree
# builder
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -divide_by 2 \
    [get_pins u_clock_reset.u_div2_buffer.u_cell/Y]
# clk_div4 comes from the second flop of the Johnson counter, likewise on its buffer
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -divide_by 4 \
    [get_pins u_clock_reset.u_div4_buffer.u_cell/Y]
set_clock_uncertainty -setup 75 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]
set_clock_uncertainty -setup 150 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

# functional mode
# scan is off, so the clock multiplexers pass clk_core and the dividers
set_case_analysis 0 [get_ports scan_mode]
# the scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl

set clock_period(clk_core) 1250
set clock_period(clk_div2) 2500
set clock_period(clk_div4) 5000

# the neighbours' registers are balanced to the insertion caps at the slow
# corner, not to this block's own mean arrival, so every port also carries the
# difference. An input arrives that much later and an output must hold that
# much longer. The neighbours' trees are built of the same LVT cells as this
# one, so at every corner their arrival is this block's own mean arrival scaled
# by cap over this layout's slow-corner mean, which clock_means.tcl holds. At
# the slow corner that puts each neighbour at its cap. Before the tree is built
# the planned insertion stands in for the mean.
set neighbour_arrival(clk_core) 350
set neighbour_arrival(clk_div2) 420
set neighbour_arrival(clk_div4) 420
set planned_arrival(clk_core) 300
set planned_arrival(clk_div2) 330
set planned_arrival(clk_div4) 330
source constraints/clock_means.tcl

proc neighbour_offset {clock} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set own [mean_clock_arrival $clock]
        set scale [expr {double($::neighbour_arrival($clock)) / $::own_slow_arrival($clock)}]
        return [expr {$own * ($scale - 1.0)}]
    }
    return [expr {double($::neighbour_arrival($clock)) - $::planned_arrival($clock)}]
}

proc port_budget {clock share patterns} {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        error "no port matches $patterns"
    }
    set inputs [get_ports -quiet -filter {direction == input} $patterns]
    set outputs [get_ports -quiet -filter {direction == output} $patterns]
    set delay [expr {$share * $::clock_period($clock)}]
    set offset [neighbour_offset $clock]
    set late [expr {max($offset, 0.0)}]
    set early [expr {min($offset, 0.0)}]
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max [expr {$delay + $late}] $inputs
        set_input_delay {*}$outside -min $early $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max [expr {$delay - $early}] $outputs
        set_output_delay {*}$outside -min [expr {-$late}] $outputs
    }
}

# west: home agent
port_budget clk_core 0.40 {ha_*}

# south: resets and divider phase
port_budget clk_core 0.40 {rst_* div2_phase div4_phase}

# south: scan ports, timed on clk_core while scan is off
port_budget clk_core 0.50 {scan_*}

# north: CCIX ports
port_budget clk_div2 0.50 {ccix*}

# south: AXI4-Lite
port_budget clk_div2 0.55 {axi_*}

# south: RAS and event bus
port_budget clk_div4 0.55 {ras_*}

# exceptions
# div2_outputs_enable holds the CCIX snoop valids and the AXI4-Lite ready and
# valid outputs low until the clk_div2 domain runs. It changes only at clk_core
# edges that are rising edges of clk_div2 (assertion div2_outputs_enable_steady),
# so the neighbour takes it at the next clk_div2 edge, two clk_core cycles on.
set_multicycle_path -setup -start 2 -from [get_cells u_clock_reset.div2_outputs_enable*] \
    -to [get_ports {ccix*_snp*_valid axi_awready axi_wready axi_bvalid axi_arready axi_rvalid}]
# hold of div2_outputs_enable stays at its own launch edge (div2_outputs_enable_steady)
set_multicycle_path -hold -start 1 -from [get_cells u_clock_reset.div2_outputs_enable*] \
    -to [get_ports {ccix*_snp*_valid axi_awready axi_wready axi_bvalid axi_arready axi_rvalid}]
# div4_outputs_enable holds ras_valid low until the clk_div4 domain runs. It
# changes only at clk_core edges that are rising edges of clk_div4 (assertion
# div4_outputs_enable_steady), so the neighbour takes it four clk_core cycles on.
set_multicycle_path -setup -start 4 -from [get_cells u_clock_reset.div4_outputs_enable*] -to [get_ports ras_valid]
# hold of div4_outputs_enable stays at its own launch edge (div4_outputs_enable_steady)
set_multicycle_path -hold -start 3 -from [get_cells u_clock_reset.div4_outputs_enable*] -to [get_ports ras_valid]
