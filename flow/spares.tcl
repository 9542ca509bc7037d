source flow/settings.tcl
source flow/common.tcl

load_stage stitched

set site_dbu [dbu $site_width]
set row_dbu [dbu $row_height]
set cluster_width 0
foreach {role master} $spare_cells {
    incr cluster_width [[[ord::get_db] findMaster $master] getWidth]
}
set function_cells 0
foreach inst [[top_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr function_cells
    }
}

# keep-outs: macros with their halos, the pin channels and the taps
set halo [dbu $macro_halo]
set keep_outs {}
foreach inst [macros] {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [[top_block] getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [[top_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# the part of an interval list that a span leaves
proc cut {intervals from to} {
    set left {}
    foreach interval $intervals {
        lassign $interval x0 x1
        if {$to <= $x0 || $from >= $x1} {
            lappend left $interval
            continue
        }
        if {$from > $x0} {
            lappend left [list $x0 $from]
        }
        if {$to < $x1} {
            lappend left [list $to $x1]
        }
    }
    return $left
}

# free spans of every row
set free_rows {}
set free_area 0.0
foreach row [[top_block] getRows] {
    set box [$row getBBox]
    set intervals [list [list [$box xMin] [$box xMax]]]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            set intervals [cut $intervals $x0 $x1]
        }
    }
    if {![llength $intervals]} {
        continue
    }
    lappend free_rows [list $row [$box xMin] [$box yMin] $intervals]
    foreach interval $intervals {
        set free_area [expr {$free_area + double([lindex $interval 1] - [lindex $interval 0]) * $row_dbu}]
    }
}
puts "spares: [format %.0f [expr {$free_area / [dbu 1.0] / [dbu 1.0]}]] um2 of free rows"

# free spans of a bin, clipped to it, and their area
proc bin_spans {x0 y0 x1 y1} {
    set spans {}
    set area 0.0
    foreach free $::free_rows {
        lassign $free row row_x row_y intervals
        if {$row_y < $y0 || $row_y + $::row_dbu > $y1} {
            continue
        }
        foreach interval $intervals {
            set from [expr {max([lindex $interval 0], $x0)}]
            set to [expr {min([lindex $interval 1], $x1)}]
            if {$to > $from} {
                lappend spans [list $row $row_x $row_y $from $to]
                set area [expr {$area + double($to - $from) * $::row_dbu}]
            }
        }
    }
    return [list $area $spans]
}

# bins over the core
# The pitch starts where each cluster would have an equal share of the free
# rows and shrinks until enough bins are mostly free and can hold a cluster.
set core [[top_block] getCoreArea]
set pitch [expr {sqrt($free_area / $spare_clusters)}]
while {1} {
    set columns [expr {int(ceil([$core dx] / $pitch))}]
    set lines [expr {int(ceil([$core dy] / $pitch))}]
    set bin_width [expr {[$core dx] / double($columns)}]
    set bin_height [expr {[$core dy] / double($lines)}]
    set bins {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set step 0} {$step < $columns} {incr step} {
            set column [expr {$line % 2 ? $columns - 1 - $step : $step}]
            set x0 [expr {round([$core xMin] + $column * $bin_width)}]
            set y0 [expr {round([$core yMin] + $line * $bin_height)}]
            set x1 [expr {round([$core xMin] + ($column + 1) * $bin_width)}]
            set y1 [expr {round([$core yMin] + ($line + 1) * $bin_height)}]
            lassign [bin_spans $x0 $y0 $x1 $y1] area spans
            if {$area < $spare_free_share * ($x1 - $x0) * ($y1 - $y0)} {
                continue
            }
            set fits [lmap span $spans {
                if {[lindex $span 4] - [lindex $span 3] >= $cluster_width} { set span } else { continue }
            }]
            if {[llength $fits]} {
                lappend bins [list $x0 $y0 $x1 $y1 $fits]
            }
        }
    }
    if {[llength $bins] >= $spare_clusters} {
        break
    }
    set pitch [expr {0.98 * $pitch}]
}

# where there are more bins than clusters, every few bins along the
# serpentine order are skipped, so that the clusters stay evenly spread
set chosen {}
for {set index 0} {$index < $spare_clusters} {incr index} {
    lappend chosen [lindex $bins [expr {int($index * [llength $bins] / double($spare_clusters))}]]
}
puts "spares: $columns x $lines bins of [format %.1f [microns $bin_width]] x [format %.1f [microns $bin_height]] um, [llength $bins] free, $spare_clusters taken"

# each cluster in one row, on the span nearest the centre of its bin
set cluster 0
set placed {}
set centres {}
foreach bin $chosen {
    lassign $bin x0 y0 x1 y1 spans
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set best ""
    set best_distance Inf
    foreach span $spans {
        lassign $span row row_x row_y from to
        set x [expr {min(max($centre_x - $cluster_width / 2, $from), $to - $cluster_width)}]
        set x [expr {$row_x + int(ceil(double($x - $row_x) / $site_dbu)) * $site_dbu}]
        if {$x + $cluster_width > $to} {
            continue
        }
        set distance [expr {abs($x + $cluster_width / 2 - $centre_x) + abs($row_y + $row_dbu / 2 - $centre_y)}]
        if {$distance < $best_distance} {
            set best [list $row $x $row_y]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no span in the bin at [microns $x0] [microns $y0] um takes a cluster"
    }
    lassign $best row x y
    lappend centres [list [expr {$x + $cluster_width / 2}] [expr {$y + $row_dbu / 2}]]

    set tie_net [odb::dbNet_create [top_block] ${spare_prefix}${cluster}_low]
    foreach {role master_name} $spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create [top_block] $master ${spare_prefix}${cluster}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                continue
            }
            if {$role eq "tie" && [$iterm isOutputSignal]} {
                $iterm connect $tie_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }

        # a spare flop under dont_touch stops the tree builder, and its tied
        # clock keeps it out of the tree anyway
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
        dict incr placed $master_name
        incr x [$master getWidth]
    }
    $tie_net setDoNotTouch 1
    incr cluster
}

global_connect
check_supplies

# spread: distance from the free rows that can take a cluster to the nearest
# one, sampled every 2 um
set sample [dbu 2.0]
set farthest 0
set total 0.0
set samples 0
foreach free $free_rows {
    lassign $free row row_x row_y intervals
    if {($row_y - [$core yMin]) % $sample >= $row_dbu} {
        continue
    }
    foreach interval $intervals {
        if {[lindex $interval 1] - [lindex $interval 0] < $cluster_width} {
            continue
        }
        for {set x [lindex $interval 0]} {$x < [lindex $interval 1]} {incr x $sample} {
            set nearest Inf
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {hypot($x - $cx, $row_y - $cy)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            set farthest [expr {max($farthest, $nearest)}]
            set total [expr {$total + $nearest}]
            incr samples
        }
    }
}

set spares [tcl::mathop::+ {*}[dict values $placed]]
set summary [open $reports/spares.rpt w]
puts $summary "clusters $spare_clusters"
puts $summary "bins $columns $lines [format %.2f [microns $bin_width]] [format %.2f [microns $bin_height]]"
dict for {master count} $placed {
    puts $summary "cells $master $count"
}
puts $summary "spare_cells $spares"
puts $summary "function_cells $function_cells"
puts $summary "spare_share_pct [format %.2f [expr {100.0 * $spares / $function_cells}]]"
puts $summary "nearest_cluster_um mean [format %.1f [microns [expr {$total / $samples}]]] max [format %.1f [microns $farthest]]"
close $summary
puts [exec cat $reports/spares.rpt]

save_stage spares
