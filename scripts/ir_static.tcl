# static drop of one supply net, with the sign-off's power and its feed on
# the net's M9 pins
# IR_DEF names the layout, IR_POWER the sign-off's instance power
# (power/instances.tsv of a run), IR_NET the net and IR_OUT the stem of the
# voltage file. IR_PLAN, where set, names a plan of payload straps, which are
# drawn before the drop is solved, as the order draws them.
foreach name {IR_DEF IR_POWER IR_NET IR_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
source flow/settings.tcl
foreach lef [concat $tech_lef $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists ::env(IR_PLAN)] && $::env(IR_PLAN) ne ""} {
    source eco/payload_grid/straps.tcl
    source $::env(IR_PLAN)
    payload_straps_draw $payload_plan
}

# sheet resistance in ohm a square, cut resistance in ohm
# The platform gives resistance per um at each layer's width. M8 and M9 have
# none there, and take M7's sheet resistance, which is their own in the kit.
set ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power, and the specification's power of each macro on top
set macro_watts {}
set limits [open signoff/sf_slice.limits.toml]
set section ""
while {[gets $limits line] >= 0} {
    if {[regexp {^\[(.*)\]} $line -> section]} {
        continue
    }
    if {$section eq "power.macro_mw" && [regexp {^(\S+)\s*=\s*([0-9.]+)} $line -> master mw]} {
        dict set macro_watts $master [expr {$mw * 1e-3}]
    }
}
close $limits
if {![dict size $macro_watts]} {
    error "no macro power in the limits"
}

set watts {}
set power [open $::env(IR_POWER)]
gets $power header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    error "unexpected header in $::env(IR_POWER): $header"
}
while {[gets $power line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "unparsed line in $::env(IR_POWER): $line"
    }
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $power

set total 0.0
set missing 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $watts $name]} {
        incr missing
        continue
    }
    set value [dict get $watts $name]
    if {[dict exists $macro_watts $master]} {
        set value [expr {$value + [dict get $macro_watts $master]}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $value
    set total [expr {$total + $value}]
}
if {$missing} {
    error "$missing instances have no power in $::env(IR_POWER)"
}
puts [format "ir_static: %.4f W over the layout" $total]

# the feed: the net's pins on M9 alone
# The solver feeds a net over all its pins, so the M8 pins become plain
# straps and a pin of the M9 shapes takes their place.
set net [$block findNet $::env(IR_NET)]
set feed {}
set straps [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbSBox_create $straps $layer {*}$rect STRIPE
            if {[$layer getName] eq "M9"} {
                lappend feed $rect
            }
        }
        odb::dbBPin_destroy $pin
    }
}
if {![llength $feed]} {
    error "$::env(IR_NET) has no pin on M9"
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach rect $feed {
    odb::dbBox_create $pin [$tech findLayer M9] {*}$rect
}
$pin setPlacementStatus FIRM
puts "ir_static: $::env(IR_NET) fed over [llength $feed] M9 shapes"

analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT).voltage.csv
