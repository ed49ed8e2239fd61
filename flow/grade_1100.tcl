# Layout settings of the 1.1 GHz speed grade, over the common ones

# Repair aims further past the 0.909 ns cycle, for the ends that the 1.0 GHz
# settings leave nearest to failing: the bev_ready port into the scatter
# unit's clock gates and the encoder's accumulators.
set setup_margin 20
# Routing took 2.5 ps of the hold margin's 10 ps at FF in the first routed
# run; 13 ps leaves the 1.0 GHz block's 10 ps after it.
set hold_margin 13
# The scan links run between neighbours on one leaf of the tree, so routing
# moves both of their clock ends alike; the 3 ps for routing would pad about
# 330 more of them in the grade's first routed layout.
set scan_hold_margin 10
# The 20 macro clock gates put scan_en's tree out to every macro. At the
# 0.909 ns period its setup then missed by up to 28 ps at the tree stage, on
# paths that sign-off times only in shift mode (scan_en is 0 in func and
# bist), with a 4.0 ns budget.
set scan_enable_at_speed 0
