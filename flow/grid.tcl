source flow/settings.tcl
source flow/common.tcl

load_stage scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps from M5 up, supply pins on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign [set [string tolower $layer]_strap] width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default cut arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so the cuts are set further apart there
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# directory macros: their M4 supply pins join the M5 straps that cross them
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $halo

add_pdn_connect -grid macros -layers {M4 M5}

# payload macro
# it draws eight times the directory macros' power per area, so it has a grid of
# its own from M5 to M7 that meets the core's M8 straps over it. The core's
# straps stop at its halo, and no VSS strap of the core's M7 crosses it.
set payload_cells {}
foreach inst [macros] {
    set master [[$inst getMaster] getName]
    if {[string match fakeregfile_* $master]} {
        lappend payload_cells $master
    }
}
if {![llength $payload_cells]} {
    error "no payload macro for its power grid"
}

# the rows stop one placement halo from the macro, so the core's straps must
# come closer than that, or the rails beside it lose their vias
set payload_halo [expr {$macro_halo / 2}]
define_pdn_grid -name payload -voltage_domains CORE -macro -cells [lsort -unique $payload_cells] \
    -halo [list $payload_halo $payload_halo $payload_halo $payload_halo]

add_pdn_stripe -grid payload -layer M5 -width 0.12 -pitch 0.72 -offset 0.34
add_pdn_stripe -grid payload -layer M6 -width 0.288 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid payload -layer M7 -width 0.544 -pitch 2.16 -offset 0.5

add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid payload -layers {M7 M8}

pdngen

# M8 straps over the payload macro, which draws eight times the directory
# macros' power per area: with the core's straps alone the static drop
# exceeds its design target. Only V7, M8 and V8 gain shapes; the script stops
# where a strap or its spacing differs from the plan, or where a supply shape
# on M7 or M9 is more than the metal of the straps' own via arrays.
source flow/payload_straps.tcl
set before [payload_supply_shapes]
set drawn [payload_straps_draw [payload_plan_from_box]]
set faults [payload_supply_check $before [payload_supply_shapes]]
if {[llength $faults]} {
    foreach fault $faults {
        puts "payload straps: $fault"
    }
    error "payload straps: [llength $faults] supply shapes on M7 or M9 beyond the straps' via arrays"
}
set report [open $reports/payload_straps.rpt w]
puts $report [format "%-4s %9s %9s %9s %9s %4s %4s" net x_low y_low x_high y_high V7 V8]
foreach strap $drawn {
    puts $report [format "%-4s %9.3f %9.3f %9.3f %9.3f %4d %4d" {*}$strap]
}
close $report

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supplies

save_stage grid
