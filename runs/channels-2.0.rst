Channels of release 2.0's 1.0 GHz layout
========================================

All figures here come from release 2.0's 1.0 GHz layout, release run signoff-9 of commit 03b4d3c. We measured them to size the channel plan of the compact derivative (306.60 x 193.86 um die), whose two macro rows keep their ten macros each but lose 76.80 um of opening.

The regions are found from the DEF's fakeram placements. Each of the seven openings between macro columns (west edge, channels 1 and 2, centre gap, channels 3 and 4, east edge) runs the full core height. The middle band lies between the rows' inner edges (86.16 to 107.66 um) under the macro columns. What is left of the rows, mostly the space above the shorter beam table macro, is listed as the macro rows. A cell or gcell belongs to the region that holds its centre. Free area is the region less the 2.0 um macro halo (macro_halo).

The demand comes from a global route of our own with OpenROAD's global router, at 2 threads, with the flow's signal_layers M2-M7, clock_layers M5-M7 and route_layer_adjustments. The routed layout is the route stage's route/global.def, which is the placement after the stage's repair on global-route wires, with the clock tree. With the functional constraints read, the router found 4,044 clock nets. It took 77 s, and no gcell overflowed::

    make channels CHANNELS_DEF=.../flow/route/global.def CHANNELS_DIR=...
    [INFO GRT-0019] Found 4044 clock nets.
    [INFO GRT-0018] Total wirelength: 1030393 um
    M3    2195247    540912    24.64%    0 /  0 /  0

The placed DEF (place/vox.def) gives the same picture, with 10,944 um2 of cells and taps against 11,504 um2 after the stage's repair and tree. Channel 2 then carries 482.9 vertical tracks instead of 498.2.

Area and cells by region
------------------------

Areas are in um2. Density counts cells and taps over the free area. The layout holds no fill at this stage.

============ ====== ====== ====== ===== ===== ===== ====== ====== ===== ======= ===== ==== =======
Region       Width  Area   Free   u_enc u_win u_bin u_scat u_regs u_axi u_mbist Other Taps Density
============ ====== ====== ====== ===== ===== ===== ====== ====== ===== ======= ===== ==== =======
West edge    15.01  2845   2626   0     0     0     0      0      0     0       3     32   1.4%
Channel 1    35.44  6718   6155   0     42    213   0      0      0     0       44    41   5.5%
Channel 2    35.46  6722   6034   74    844   720   0      284    0     27      288   48   37.8%
Centre gap   40.00  7582   6893   608   667   299   396    1329   62    27      384   48   55.4%
Channel 3    35.46  6722   6034   1669  63    0     83     1      0     0       264   48   35.3%
Channel 4    35.46  6722   6034   523   0     0     248    8      0     0       117   48   15.6%
East edge    15.03  2849   2505   0     0     0     235    0      0     0       41    40   12.6%
Middle band  \-     3595   2960   445   338   303   186    145    0     4       204   7    55.1%
Macro rows   \-     28096  1010   0     0     0     0      0      0     0       0     3    0.3%
Total        \-     71851  40250  3319  1953  1535  1149   1767   62    57      1347  315  28.6%
============ ====== ====== ====== ===== ===== ===== ====== ====== ===== ======= ===== ==== =======

Over the core less the macros (44,805 um2), the cells and taps fill 25.7%. The centre gap and the middle band are the densest regions, and the encoder's cells sit mostly in channel 3.

Routing demand by region
------------------------

Usage and capacity are in tracks, summed over the region's gcells (0.57 um square). The router counts tracks blocked by the power grid, macros and pins as used, so usage includes them. A gcell counts as over 90% or 100% on its worst layer.

=========== =============== =============== ============== ============== ============= =========== ====== ===== =====
Region      M2              M3              M4             M5             M6            M7          Gcells >90%  >100%
=========== =============== =============== ============== ============== ============= =========== ====== ===== =====
West edge   18195/126152    5537/136452     2451/102492    5937/102256    4618/76882    57/76692    8632   15    0
Channel 1   64542/305676    56463/331336    19952/248879   22407/248336   15638/186291  270/186252  20916  757   0
Channel 2   126227/305676   132681/331336   52980/248879   75394/248336   31196/186291  981/186252  20916  3177  0
Centre gap  180115/339640   196624/367856   41476/276473   63627/275892   33784/206990  3339/206836 23240  4788  0
Channel 3   106739/300824   89163/325692    22142/245470   34542/244684   24131/183334  1124/183264 20584  2037  0
Channel 4   83524/300824    94563/326024    26533/244937   53121/244684   17137/183334  4517/183264 20584  2278  0
East edge   25433/131004    9890/142096     2462/106434    5207/106572    4486/79839    48/80012    8964   205   0
Middle band 106730/162352   53570/175674    84566/131984   18006/131746   37789/98988   947/98876   11096  4721  0
Macro rows  1210638/1254432 1310686/1359162 979245/1019080 578342/1019298 168808/764456 4091/764988 85848  82658 0
=========== =============== =============== ============== ============== ============= =========== ====== ===== =====

The vertical layers (M3, M5, M7) carry the wires along a channel. Averaged over a channel's gcell rows, the wires use the tracks below across its width. The blocked share comes from a second route of the same layout with a single two-pin net left.

============ ===== ============== ======== ============= ============ ===========
Channel      Width Vertical wires Per um   Capacity/um   Blocked/um   Use
============ ===== ============== ======== ============= ============ ===========
West edge    15.01 0.4            0.03     63.3          2.3          3.7%
Channel 1    35.44 134.4          3.79     65.1          2.9          10.3%
Channel 2    35.46 498.2          14.05    65.1          3.7          27.3%
Centre gap   40.00 661.5          16.54    64.0          3.3          31.0%
Channel 3    35.46 282.0          7.95     64.0          2.7          16.6%
Channel 4    35.46 368.3          10.39    64.0          2.5          20.2%
East edge    15.03 9.1            0.60     65.9          2.4          4.6%
============ ===== ============== ======== ============= ============ ===========

Expected figures of the compact derivative
------------------------------------------

``make channels-plan`` takes candidate widths (west edge to east edge) and a core width (302.28 um for the 306.60 um die with core_margin 2.16). It moves 2.0's macro columns to the new openings and prints the expected table. Each region is assumed to keep its 2.0 cells. In practice the cells of a region that shrinks spread to its neighbours, so a figure over the limit shows where the cells must go, not where they will end up. Each channel keeps its vertical wires while its tracks and blockages scale with its width. The table flags a density over place_density (62%) and a vertical use over 90%. The first candidate keeps the centre gap at the centre (west 3, channel 1 9, channel 2 35.52, gap 40, channel 3 28, channel 4 16.56, east 3 um):

============ ====== ====== ===== ======= ============ ============ ==============
Region       Width  Free   Cells Density Was          Vertical use Width at 90%
============ ====== ====== ===== ======= ============ ============ ==============
West edge    3.00   349    36    10.2%   1.4%         3.8%         0.0
Channel 1    9.00   1143   340   29.7%   5.5%         27.5%        2.4
Channel 2    35.52  6044   2284  37.8%   37.8%        27.3%        9.1
Centre gap   40.00  6893   3821  55.4%   55.4%        31.0%        12.2
Channel 3    28.00  4619   2129  46.1%   35.3%        19.9%        5.1
Channel 4    16.56  2451   944   38.5%   15.6%        38.7%        6.7
East edge    3.00   225    316   140.8%  12.6%        8.3%         0.2
Middle band  \-     2960   1631  55.1%   55.1%        \-           \-
Total        135.08 25694  11504 44.8%   28.6%        \-           \-
============ ====== ====== ===== ======= ============ ============ ==============

The east edge is where this candidate is tight. Its 235 um2 of scatter cells and the port buffers sit by the east pins, and a 3 um channel leaves them only the band's end and a 1 um strip beside the macros. Moving 2 um from channel 4 to the east edge (``CHANNELS_WIDTHS="3 9 35.52 40 28 14.56 5"``) brings the east edge to 52.4% and channel 4 to 45.6%, with a vertical use of 43.5%, and the gap stays at the centre. East of the gap, channels 3 and 4 and the east edge then hold 3,389 um2 of cells in 7,295 um2, against 14,573 um2 in 2.0. The encoder's registers, which limit setup, will therefore be packed about twice as tightly as in 2.0. The centre gap and the middle band keep their 2.0 area and density, so they stay the densest regions. No channel comes near 90% vertical use, so routing is not what limits the widths.

Open points
-----------

Channel 1 at 9 um is under the flow's min_channel of 15 um, which the macro placement refuses, so the derivative's settings must lower it. We did not check tap insertion in the 3 um edge channels and the 9 um channel 1, whose rows beside a macro are short. The expected table ignores the site snapping of the macro pairs. The vertical use counts blocked tracks from the second route, and that route's M4 capacity differs from the first route's by about 0.2%. The figures of the placed layout were also taken with the constraints read, and the router found 1,986 clock nets there, but its wirelength came out the same as without them, so we did not confirm that the clock layers took effect before the tree. ``make channels-bad`` feeds the report a dump cut short, a garbled gcell line, a garbled DEF component, a missing DEF and widths that overrun the core, and passes only when every one of them ends in ``CHANNELS UNREADABLE``, which it did.
