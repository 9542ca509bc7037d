source flow/settings.tcl
source flow/common.tcl

load_stage spares
estimate_parasitics -placement

# a buffer at every port that switches
buffer_ports

# slew, load and fanout
# the shift enable is under case analysis, so without -case_ports its net
# would keep all of its thousands of loads
repair_design -case_ports

# the legalizer takes a partial blockage for a full one and would empty the
# pin channels, so the channel blockages turn soft once global placement has
# filled them to their density
foreach blockage [[top_block] getBlockages] {
    if {[$blockage getInstance] eq "NULL" && [$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}

detailed_placement
optimize_mirroring

# sizing and threshold swap on the failing paths alone, so that the tree
# starts from placed timing within reach of the period
source flow/session.tcl
estimate_parasitics -placement
repair_timing -setup {*}[setup_options] -skip_buffer_removal
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_macros
check_constrained

save_stage placed
write_def $build/placed.def
