# Spare cell islands

# Each island is two rows high and holds the mix of the settings behind one tie cell. The islands
# are placed FIRM, the status of the SRAMs, which every later legalization and the routed ECO treat as fixed;
# the ECO stage uses LOCKED for its own short-lived locks and sets those cells back to PLACED afterwards.

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
proc um {value} { expr {round($value * $::dbu)} }

# Subtract interval b from every interval of a list
proc cut {intervals b0 b1} {
    set result {}
    foreach interval $intervals {
        lassign $interval a0 a1
        if {$b1 <= $a0 || $b0 >= $a1} {
            lappend result $interval
            continue
        }
        if {$a0 < $b0} { lappend result [list $a0 $b0] }
        if {$b1 < $a1} { lappend result [list $b1 $a1] }
    }
    return $result
}

# Intersect two interval lists
proc common {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x0 < $x1} { lappend result [list $x0 $x1] }
        }
    }
    return $result
}

# Collect the row segments and their orientation by height
set segments {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}

# Note the fixed cells in each row
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_dbu} {
        dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
}

# Build the keep-outs: every SRAM with its halo and the pin channel beyond its pin face, and each unit's SRAMs
# as one box, which covers the gaps between the pairs and between the banks of a column
lassign $macro_halo halo_x halo_y
set halo_x [um $halo_x]
set halo_y [um $halo_y]
set channel [um $spare_channel]
set keepouts {}
set units {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        incr sum [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr count
    }
    if {!$count} { error "spares: [$inst getName] has no signal pins" }
    if {$sum / $count < ($x0 + $x1) / 2} {
        lappend keepouts [list [expr {$x0 - $halo_x - $channel}] [expr {$y0 - $halo_y}] $x0 [expr {$y1 + $halo_y}]]
    } else {
        lappend keepouts [list $x1 [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x + $channel}] [expr {$y1 + $halo_y}]]
    }
    regexp {^[^./]+} [$inst getName] unit
    if {[dict exists $units $unit]} {
        lassign [dict get $units $unit] ux0 uy0 ux1 uy1
        dict set units $unit [list [expr {min($ux0, $x0)}] [expr {min($uy0, $y0)}] [expr {max($ux1, $x1)}] [expr {max($uy1, $y1)}]]
    } else {
        dict set units $unit [list $x0 $y0 $x1 $y1]
    }
}
dict for {unit box} $units {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}

# Lay the tie cell and the mix out on two rows of near equal width
set tie_master [[ord::get_db] findMaster $spare_tie]
set members [list [list tie 0 $tie_master]]
set total [$tie_master getWidth]
set spare_mix_counts {}
foreach {kind cell count} $spare_mix {
    dict set spare_mix_counts $kind $count
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list $kind $index $master]
        incr total [$master getWidth]
    }
}
set rows_of_island {{} {}}
set width 0
foreach member $members {
    set row [expr {$width < $total / 2 ? 0 : 1}]
    lset rows_of_island $row [concat [lindex $rows_of_island $row] [list $member]]
    if {!$row} { incr width [[lindex $member 2] getWidth] }
}
set island_width [expr {max($width, $total - $width)}]
set island_height [expr {2 * $row_dbu}]

# Free stretches of a row pair for an island, blocked cells, islands and keep-outs taken out
proc free_stretches {y} {
    set upper [expr {$y + $::row_dbu}]
    if {![dict exists $::segments $y] || ![dict exists $::segments $upper]} { return {} }
    set free [common [dict get $::segments $y] [dict get $::segments $upper]]
    foreach level [list $y $upper] {
        if {![dict exists $::blocked $level]} continue
        foreach interval [dict get $::blocked $level] { set free [cut $free {*}$interval] }
    }
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$y0 < $y + $::island_height && $y < $y1} { set free [cut $free $x0 $x1] }
    }
    return $free
}

# Nearest legal island corner to a point, searched row pair by row pair outwards, or nothing within reach
proc legal_corner {x y reach} {
    set core_x [$::core xMin]
    set core_y [$::core yMin]
    set x0 [expr {$x - $::island_width / 2}]
    set row [expr {round(double($y - $::island_height / 2 - $core_y) / $::row_dbu)}]
    set best ""
    for {set step 0} {$step * $::row_dbu <= $reach} {incr step} {
        if {$best ne "" && $step * $::row_dbu >= $best_distance} break
        foreach candidate [lsort -unique [list [expr {$row - $step}] [expr {$row + $step}]]] {
            set cy [expr {$core_y + $candidate * $::row_dbu}]
            foreach interval [free_stretches $cy] {
                lassign $interval a b
                set first [expr {$core_x + (($a - $core_x + $::site_dbu - 1) / $::site_dbu) * $::site_dbu}]
                set last [expr {$core_x + (($b - $::island_width - $core_x) / $::site_dbu) * $::site_dbu}]
                if {$last < $first} continue
                set snapped [expr {$core_x + round(double($x0 - $core_x) / $::site_dbu) * $::site_dbu}]
                set cx [expr {min(max($snapped, $first), $last)}]
                set distance [expr {abs($cx - $x0) + abs($cy - ($y - $::island_height / 2))}]
                if {$distance > $reach} continue
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $cx $cy]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Points of a grid over a box, its outer rows and columns on the box's edges, at the given pitch or a little less
proc grid {x0 y0 x1 y1 pitch} {
    set points {}
    set columns [expr {int(ceil(double($x1 - $x0) / $pitch))}]
    set rows [expr {int(ceil(double($y1 - $y0) / $pitch))}]
    for {set row 0} {$row <= $rows} {incr row} {
        for {set column 0} {$column <= $columns} {incr column} {
            set x [expr {$columns ? $x0 + ($x1 - $x0) * $column / $columns : ($x0 + $x1) / 2}]
            set y [expr {$rows ? $y0 + ($y1 - $y0) * $row / $rows : ($y0 + $y1) / 2}]
            lappend points [list $x $y]
        }
    }
    return $points
}

# Find the dense regions, the box of the middle share of each unit's cells in x and y after global placement,
# with a margin
set pitch [um $spare_spacing]
set dense_pitch [um $spare_dense_spacing]
set regions {}
foreach unit $spare_dense_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string first "$unit." [$inst getName]] != 0} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 10} { error "spares: unit $unit has [llength $xs] named cells" }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {round([llength $xs] * (100 - $spare_dense_share) / 200.0)}]
    set high [expr {[llength $xs] - 1 - $low}]
    set margin [um $spare_dense_margin]
    set region [list [expr {max([lindex $xs $low] - $margin, [$core xMin])}] [expr {max([lindex $ys $low] - $margin, [$core yMin])}] \
        [expr {min([lindex $xs $high] + $margin, [$core xMax])}] [expr {min([lindex $ys $high] + $margin, [$core yMax])}]]
    lappend regions $region
    puts [format "Dense region of %s: %.1f %.1f to %.1f %.1f um" $unit {*}[lmap value $region { expr {double($value) / $dbu} }]]
}

# Collect the targets, the dense grids first, then the coarse grid outside them
set targets {}
foreach region $regions { lappend targets {*}[grid {*}$region $dense_pitch] }
set centres [list [expr {[$core xMin] + $island_width / 2}] [expr {[$core yMin] + $island_height / 2}] \
    [expr {[$core xMax] - $island_width / 2}] [expr {[$core yMax] - $island_height / 2}]]
foreach point [grid {*}$centres $pitch] {
    lassign $point x y
    set inside 0
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {$x >= $x0 - $dense_pitch / 2 && $x <= $x1 + $dense_pitch / 2 && $y >= $y0 - $dense_pitch / 2 && $y <= $y1 + $dense_pitch / 2} {
            set inside 1
        }
    }
    if {!$inside} { lappend targets $point }
}

# Place the islands, skipping a target whose nearest legal place is too close to an island already placed
set corners {}
foreach point $targets {
    set corner [legal_corner {*}$point [expr {$pitch / 2}]]
    if {$corner eq ""} continue
    lassign $corner cx cy
    set crowded 0
    foreach other $corners {
        if {abs([lindex $other 0] - $cx) + abs([lindex $other 1] - $cy) < $dense_pitch / 2} { set crowded 1 }
    }
    if {$crowded} continue
    lappend corners $corner
    foreach level [list $cy [expr {$cy + $row_dbu}]] { dict lappend blocked $level [list $cx [expr {$cx + $island_width}]] }
}
puts "Spare islands: [llength $corners] of [llength $targets] targets"

# Create each island's cells on its rows, tie their inputs low, clock the flip-flops from clk with SE on scan_en
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set island 0
set created {}
foreach corner $corners {
    lassign $corner cx cy
    set low [odb::dbNet_create $block "spare_${island}_low"]
    foreach row_members $rows_of_island level {0 1} {
        set x $cx
        set y [expr {$cy + $level * $row_dbu}]
        foreach member $row_members {
            lassign $member kind index master
            set inst [odb::dbInst_create $block $master "spare_${island}_$kind$index"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && $kind eq "tie"} { $iterm connect $low }
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_enable }
                    SI {}
                    default { $iterm connect $low }
                }
            }
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            # Keep the flip-flops free, since the tree builder must reconnect their clock pins
            if {$master ne [[ord::get_db] findMaster $scan_cell]} { $inst setDoNotTouch 1 }
            incr x [$master getWidth]
            dict incr created $kind
        }
    }
    $low setDoNotTouch 1
    incr island
}
global_connect

# Report the count by kind and the share of the standard cells
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { incr cells }
}
set spares [tcl::mathop::+ {*}[dict values $created]]
puts [format "Spare cells: %d in %d islands, %.2f%% of %d standard cells, spacing %g um and %g um in the dense regions" \
    $spares $island [expr {100.0 * $spares / $cells}] $cells $spare_spacing $spare_dense_spacing]
foreach kind [concat [dict keys $spare_mix_counts] tie] { puts [format "  %-5s %5d" $kind [dict get $created $kind]] }
