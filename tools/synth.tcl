# Tracker synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Slow corner libraries, flip-flops limited to cells with a scan twin
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the text under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set params {}
foreach assignment $::env(SYNTH_PARAMS) { lappend params -parameter $assignment }
read_rtl -top $top {*}$params {*}$::env(SYNTH_FILES)

# Keep the instantiated clock gates, also any that are always enabled
link_design
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
puts "Clock gates in the text: [llength $gates]"
if {[llength $gates]} { set_dont_touch $gates }

# Constraints with the test pins free, as in the rest of the flow
set ::free_test_pins 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build and write
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
