# Layout settings of the compact derivative vox-compact, over the common ones

# Outline: the 1.0 GHz block's 702 rows at 302.28 um, a die of 306.60 x
# 193.86 um. Utilization is what that outline gives the scan netlist at
# placement, held so that a change shows.
set frozen_core_width 302.28
set core_utilization 66.0

# Openings of each macro row, west to east. The edge channels face only
# macro backs, and channel 1 held 3% of the cells in release 2.0. The
# encoder lives in channel 3, whose 28 um with the gap at the centre spread
# its lanes along the channel and missed setup by 52 ps at placement; the
# gap and its pins move 5.376 um west (28 steps of 0.192 um) to give it 34.
set macro_openings {3.0 9.0 30.144 40.0 34.0 15.936 3.0}
# A pair starts on a site, so an opening comes out up to a site narrower
set min_channel 8.9

# Pins: the centre gap and its pins 43.776 um west of the 1.0 GHz block's.
# The gap runs from 127.89 to 167.89 um.
set pin_shift_north_south -43.776
set axi_pin_band {north 127.9 167.8}
set system_pin_band {south 127.9 167.8}

# Power grid: the M8 and M9 mesh at half the 1.0 GHz block's pitch. The
# first layout's static drop reached 1.19% (VDD, beside u_beam_mem) and
# 1.26% (VSS, in the encoder's channel) on the workload against the
# derivative's aim of 1.5% for the larger of the workload and BIST runs, and
# release 2.0's BIST run drew 0.2% more than its workload. The mesh carries
# no signals, and its straps are the supply pins that the top feeds.
set mesh_pitch 10.8

# The north row's clock pins are at the macros' north ends, about 90 um from
# the middle band, so their branches need the tree's early taps near the
# centre. With a 60 um reach the outer ones came 34 to 47 ps ahead of the
# registers' mean against the planned 80 ps, which left u_wgt_mem's inputs
# nearest the hold margin; at 90 um the macros of the grid below came 22 to
# 25 ps ahead and took three hold buffers at their inputs.
set macro_tap_reach 120

# On the first routed layout the hold stage read hold at FF up to 5.9 ps
# better than sign-off at macro inputs, 4.0 ps at other register inputs and
# 3.5 ps at scan links (make hold-offset), and sign-off read +10.1 ps against
# the stage's 15 ps margin. The margins carry those offsets and about 1.5 ps
# more, so that hold ends at +10 ps or more as sign-off reads it.
set hold_margin 17
set scan_hold_margin 15
