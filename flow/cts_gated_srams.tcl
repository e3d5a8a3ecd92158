# Gated SRAM clocks on the tree

# Take each SRAM's clock gate off the clock net, and note the flip-flops that share that net. The macro pin is
# taken off the gate's output too until the gate is hung, so that the tree's step for the other gates passes it by.
proc take_off_gated_srams {block} {
    set srams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set gated [[$inst findITerm clk] getNet]
        set driver [$gated getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
            error "cts: the clock pin of [$inst getName] has no clock gate of its own"
        }
        if {[llength [$gated getITerms]] != 2} { error "cts: the clock gate of [$inst getName] drives other pins" }
        set gate [$driver getInst]
        set pin [$gate findITerm CLK]
        set flops {}
        foreach iterm [[$pin getNet] getITerms] {
            if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { lappend flops [$iterm getInst] }
        }
        if {![llength $flops]} { error "cts: no flip-flop shares the clock of [$gate getName]" }
        $pin disconnect
        [$inst findITerm clk] disconnect
        lappend srams [list $inst $flops $gate $gated]
    }
    return $srams
}

# Hang each SRAM's gate on the register tree beside its clock pin, and climb the branch of the nearest flip-flop
# until the macro pin is early enough at FF. A buffer beside the macro drives its 25 fF pin, since no gate cell
# both drives that pin within the slew limit and keeps its own clock pin light: ICGx5 gave 62 ps at its output at
# SS, and the DC cells' 5.9 fF clock pins slowed their taps.
proc hang_gated_srams {block srams} {
    global sram_advance sram_stub sram_gate_cell sram_gate_buffer sram_gate_reach sram_tap_slew sram_pin_slew sram_tap_buffer macro_halo
    set taps {}
    set index 0
    foreach entry $srams {
        lassign $entry inst flops gate gated
        set pin [$inst findITerm clk]
        set box [$pin getBBox]
        set best ""
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set far [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$best eq "" || $far < $best_far} {
                set best $flop
                set best_far $far
            }
        }
        set target [expr {[get_property [get_pins [$best getName]/CLK] arrival_min_rise] - $sram_advance}]

        # Collect the nets above the flip-flop's leaf that a tree buffer drives, below the root's own net and
        # the nets that it drives
        set branch {}
        set net [[$best findITerm CLK] getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
            set parent_driver [$net getFirstOutput]
            if {$parent_driver eq "NULL" || ![regexp {^BUF} [[[$parent_driver getInst] getMaster] getName]]} break
            set grand_driver [[[[$parent_driver getInst] findITerm A] getNet] getFirstOutput]
            if {$grand_driver eq "NULL"} break
            set grand [$grand_driver getInst]
            if {[regexp {^BUF} [[$grand getMaster] getName]] && [[[$grand findITerm A] getNet] getFirstOutput] eq "NULL"} break
            lappend branch $net
        }
        if {![llength $branch]} { error "cts: the clock of [$inst getName] has no tree above [$best getName]" }

        # Size the gate, and drive the macro pin from a buffer just outside the halo of its pin face, with the gate
        # beside it
        $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_gate_buffer] "sram_gate_buffer_$index"]
        set buffered [odb::dbNet_create $block "sram_gated_clock_$index"]
        $buffered setSigType CLOCK
        $pin connect $buffered
        [$buffer findITerm Y] connect $buffered
        [$buffer findITerm A] connect $gated
        set macro [$inst getBBox]
        set halo [expr {round([lindex $macro_halo 0] * 1000)}]
        set buffer_width [[$buffer getMaster] getWidth]
        if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
            $buffer setLocation [expr {[$macro xMin] - $halo - $buffer_width}] [$box yMin]
            $gate setLocation [expr {[$macro xMin] - $halo - $buffer_width - [[$gate getMaster] getWidth]}] [$box yMin]
        } else {
            $buffer setLocation [expr {[$macro xMax] + $halo}] [$box yMin]
            $gate setLocation [expr {[$macro xMax] + $halo + $buffer_width}] [$box yMin]
        }
        $buffer setPlacementStatus PLACED
        $gate setPlacementStatus PLACED
        lassign [$gate getLocation] gate_x gate_y
        set clock_pin [$gate findITerm CLK]
        incr index

        # Climb until the SRAM is early enough. Where the next net up has no load within the stub length, the
        # gate may slide along the pin face by up to the reach, toward that net's nearest load.
        set reach [expr {round($sram_gate_reach * 1000)}]
        set level 0
        set chosen ""
        set chosen_y $gate_y
        foreach parent $branch {
            set stub ""
            set slid ""
            foreach iterm [$parent getITerms] {
                if {[$iterm getInst] eq $gate} continue
                lassign [[$iterm getInst] getLocation] x y
                set far [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
                if {$stub eq "" || $far < $stub} { set stub $far }
                set slide_y [expr {min(max($y, $gate_y - $reach), $gate_y + $reach)}]
                set far [expr {abs($x - $gate_x) + abs($y - $slide_y)}]
                if {$slid eq "" || $far < $slid} {
                    set slid $far
                    set stub_y $slide_y
                }
            }
            set place_y $gate_y
            if {$stub > $sram_stub * 1000} {
                set stub $slid
                set place_y $stub_y
            }
            if {$chosen ne "" && $stub > $sram_stub * 1000} {
                puts [format "SRAM %s stops below %s, whose nearest load is %.1f um away" [$inst getName] \
                    [$parent getName] [expr {$stub / 1000.0}]]
                break
            }
            $gate setLocation $gate_x $place_y
            $clock_pin connect $parent
            estimate_parasitics -placement
            set slew 0
            foreach iterm [$parent getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
            }
            set macro_pin [get_pins [$inst getName]/clk]
            set pin_slew [expr {max([get_property $macro_pin slew_max_rise], [get_property $macro_pin slew_max_fall])}]
            if {$chosen ne "" && ($slew > $sram_tap_slew || $pin_slew > $sram_pin_slew)} {
                puts [format "SRAM %s stops below %s, which would give its pins %.1f ps and the macro %.1f ps at SS" \
                    [$inst getName] [$parent getName] $slew $pin_slew]
                $clock_pin disconnect
                break
            }
            set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
            set chosen $parent
            set chosen_y $place_y
            incr level
            if {$arrival <= $target} break
            $clock_pin disconnect
        }
        if {[$clock_pin getNet] eq "NULL"} {
            $gate setLocation $gate_x $chosen_y
            $clock_pin connect $chosen
            estimate_parasitics -placement
            set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
        }
        puts [format "SRAM %s gated by %s %.1f um along its face, %d levels above the leaf of %s: %.1f ps, %.1f ps\
            ahead of it at FF" [$inst getName] [$gate getName] [expr {abs($chosen_y - $gate_y) / 1000.0}] $level \
            [$best getName] $arrival [expr {$target + $sram_advance - $arrival}]]
        dict set taps [$clock_pin getNet] 1
    }

    # Raise each tap's buffer to the given size where it is smaller, to keep the edges below it sharp. The root's
    # size, which the released levels take, loaded a trunk above a tap to 69 ps at SS.
    set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
    foreach tap [dict keys $taps] {
        set driver [[$tap getFirstOutput] getInst]
        set size [lsearch -exact $::clock_buffers [[$driver getMaster] getName]]
        if {$size >= 0 && $size < [lsearch -exact $::clock_buffers $sram_tap_buffer]} {
            $driver swapMaster $tap_master
            puts "Tree buffer [$driver getName] now $sram_tap_buffer for its SRAM gate"
        }
    }
    return {}
}
