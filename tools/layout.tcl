# Layout steps that need laypnr's own commands or options. The stage scripts
# in flow/ call these procs and otherwise keep to OpenROAD's commands.

# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and -max_sink_slew holds the slew at the register clock pins.
proc build_clock_tree {buffers root sink_slew skew {nets {}}} {
    set only {}
    if {[llength $nets]} {
        set only [list -clk_nets $nets]
    }
    clock_tree_synthesis -buf_list $buffers -root_buf $root -max_sink_slew $sink_slew -max_skew $skew {*}$only
}

# NET LAYERS
# Keeps the given nets' wires on a range of layers, such as M4-M5.
proc route_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# CONGESTION
# Routes a copy of the placed design without timing and writes the crowded
# places, the worst first.
proc predict_congestion {report} {
    check_routability -report_file $report
}

# PORT BUFFERS
# Every switching port keeps a buffer of its own through all later repairs,
# which would else take out an input buffer that gains no time.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# ROUTING RULES
# Counts the violations of the technology LEF's rules on the routed design
# and writes them to the report.
proc check_routing_rules {report} {
    detailed_route -check_only -output_drc $report
}

# SETUP REPAIR
# With cells set to few, setup repair changes only the cells of the ends
# that miss, a few at a time, where by default it sizes every cell of the
# design together once any end misses.
proc repair_setup {margin cells} {
    if {$cells eq "few"} {
        repair_timing -setup -setup_margin $margin -few_cells
    } else {
        repair_timing -setup -setup_margin $margin
    }
}
