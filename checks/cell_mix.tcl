# Utilization and threshold mix

source [file join [file dirname [info script]] open_layout.tcl]
set stage $::env(CHECK_STAGE)

# Count standard cells and macros, leaving out taps, fillers and decaps
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
array set flavor {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
    if {![string match CORE* $type]} { error "[$inst getName] is a $type cell, which the count does not know" }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { error "[$master getName] has no threshold suffix" }
    incr flavor($vt)
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts [format "%s layout: %d standard cells of %.1f um2, %d macros of %.1f um2, core %.2f x %.2f um (%.1f um2)" \
    $stage $cells $cell_area $macros $macro_area [expr {double([$core dx]) / $units}] \
    [expr {double([$core dy]) / $units}] $core_area]
if {$cells == 0} { error "no standard cell in $::env(CHECK_DEF)" }

# Utilization: standard cells and macros over the core
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {[info exists ::env(CHECK_UTILIZATION_MIN)] ? $::env(CHECK_UTILIZATION_MIN) : ""}]
set high [expr {[info exists ::env(CHECK_UTILIZATION_MAX)] ? $::env(CHECK_UTILIZATION_MAX) : ""}]
figure ${stage}_utilization_pct $utilization %.2f $low $high

# Threshold mix by cell count
foreach vt {L R SL} {
    puts [format "Cells of threshold %-2s: %6d (%.1f%%)" $vt $flavor($vt) [expr {100.0 * $flavor($vt) / $cells}]]
}
if {[info exists ::env(CHECK_SLVT_MAX)]} {
    figure ${stage}_slvt_share_pct [expr {100.0 * $flavor(SL) / $cells}] %.2f "" $::env(CHECK_SLVT_MAX)
}

if {$::faults} { error "$::faults figures over their limits" }
puts "CHECK ${stage}_cell_mix PASS"
