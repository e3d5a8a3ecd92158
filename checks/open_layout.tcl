# Layout of a check with its views

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
if {[info exists ::env(CHECK_LIBS)]} {
    foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
}
if {![file exists $::env(CHECK_DEF)]} { error "no layout $::env(CHECK_DEF)" }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Report a figure against its limit, and keep the verdict
set ::faults 0
proc figure {name value format {low ""} {high ""}} {
    set text [format $format $value]
    set verdict pass
    if {$low ne "" && $value < $low} { set verdict FAIL }
    if {$high ne "" && $value > $high} { set verdict FAIL }
    if {$low eq "" && $high eq ""} { set verdict "no limit" }
    set words [list FIGURE $name $text]
    if {$low ne ""} { lappend words min $low }
    if {$high ne ""} { lappend words max $high }
    puts "[join $words] $verdict"
    if {$verdict eq "FAIL"} { incr ::faults }
}
