# Clock tree limits

# Limits in ps from the specification, section Clock trees. Each row gives the clock, the figure, the corner
# and the mode, and the first row that matches a figure binds it.
set clock_limits {
    clk      insertion  SS  *  300
    clk      insertion  FF  *  180
    clk      skew       SS  *   50
    clk      skew       FF  *   30
    clk      tree_slew  SS  *   60
    clk      tree_slew  FF  *   60
    clk      sink_slew  SS  *   60
    clk      sink_slew  FF  *   40
    cfg_clk  insertion  SS  *  300
    cfg_clk  insertion  FF  *  180
    cfg_clk  skew       SS  *   70
    cfg_clk  skew       FF  *   30
    cfg_clk  tree_slew  SS  *   60
    cfg_clk  tree_slew  FF  *   60
    cfg_clk  sink_slew  SS  *   60
    cfg_clk  sink_slew  FF  *   40
}
