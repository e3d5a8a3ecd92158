# Clock tree limits

# Limits in ps from the specification, section Clock trees. Each row gives the clock, the figure, the corner
# and the mode, and the first row that matches a figure binds it. A dash prints the figure without a limit.
# The arrival rows give release 1.0's mean arrival at the port registers, which must be kept to within
# arrival_window.
set arrival_window 10
set clock_limits {
    clk      insertion  SS  *    300
    clk      insertion  TT  *      -
    clk      insertion  FF  *    180
    clk      arrival    SS  *  210.7
    clk      arrival    TT  *  160.5
    clk      arrival    FF  *  134.0
    clk      skew       SS  *     50
    clk      skew       TT  *      -
    clk      skew       FF  *     30
    clk      tree_slew  SS  *     60
    clk      tree_slew  TT  *      -
    clk      tree_slew  FF  *     60
    clk      sink_slew  SS  *     60
    clk      sink_slew  TT  *      -
    clk      sink_slew  FF  *     40
    cfg_clk  insertion  SS  *    300
    cfg_clk  insertion  TT  *      -
    cfg_clk  insertion  FF  *    180
    cfg_clk  arrival    SS  *  107.1
    cfg_clk  arrival    TT  *   76.7
    cfg_clk  arrival    FF  *   60.9
    cfg_clk  skew       SS  *     70
    cfg_clk  skew       TT  *      -
    cfg_clk  skew       FF  *     30
    cfg_clk  tree_slew  SS  *     60
    cfg_clk  tree_slew  TT  *      -
    cfg_clk  tree_slew  FF  *     60
    cfg_clk  sink_slew  SS  *     60
    cfg_clk  sink_slew  TT  *      -
    cfg_clk  sink_slew  FF  *     40
}
