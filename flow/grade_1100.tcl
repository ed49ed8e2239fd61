# Layout settings of the 1.1 GHz speed grade, over the common ones

# Repair aims further past the 0.909 ns cycle, for the ends that the 1.0 GHz
# settings leave nearest to failing: the bev_ready port into the scatter
# unit's clock gates and the encoder's accumulators.
set setup_margin 20
# Routing took 2.5 ps of the hold margin's 10 ps at FF in the first routed
# run; 13 ps leaves the 1.0 GHz block's 10 ps after it.
set hold_margin 13
