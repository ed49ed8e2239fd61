Placement timing at 1.0 GHz
===========================

These runs took the placed design from a clock missed by 73 ps to met, at the
slow corner with ideal clocks, scan flops, inferred clock gates, 5% derates
and 30 ps of uncertainty. Each figure comes from ``summary.rpt`` and
``setup.rpt`` of the placement stage.

Reset gates (run place-resetgate)
---------------------------------

On the first RTL the worst paths started at ``rst_n``. Its 500 ps input
budget arrived at every register's data pin through logic that synthesis had
merged with the next-state cones. We made synthesis put each register's
synchronous reset into one gate at the data pin, so the reset no longer sits
in front of long cones. The clock went from -67.7 ps to -3.5 ps, for about
3,900 more cells.

RTL paths (run place-rtl, commit 8a6b048 with the encoder still in work)
-------------------------------------------------------------------------

::

    u_enc.g_lane[0].u_lane.half1 -> channel_sum[17]        -72.8 ps
    bev_ready (in) -> u_scat.u_out.count[1]                 -63.0 ps
    rst_n (in) -> u_regs.ack_rdata[8]                       -54.4 ps

The encoder lane summed four 8 x 8 products into the channel sum in one
cycle. ``bev_ready`` reached the skid buffer's count through an adder, and
``rst_n`` was used as data in the register block's read path. The fixes were
in the RTL: registered weight halves and a turn flop per lane in the encoder;
next states of the skid buffer picked by ``bev_ready`` from values worked out
from registered state, with a copy of ``bev_valid`` for each quarter of
``bev_data``; a registered copy of ``rst_n`` for the read data.

The binning unit then showed the 64-input ring count at -101.8 ps and the
first multiplier step at -5 to -47 ps, varying from run to run. The ring count
now takes two stages and both 16 x 16 multiplies are three-step pipelines.

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``bev_ready`` to the skid buffer
     - -63.0 ps
     - +71.8 ps
   * - ``rst_n`` to ``u_regs`` read data
     - -54.4 ps
     - no such path
   * - binning ring count
     - -101.8 ps
     - +65 ps or more
   * - worst path in binning
     - -47 ps
     - +39.9 ps

Frozen RTL (run freeze, commit bcb0e6d)
---------------------------------------

::

    clk worst setup slack 19.9 ps
    axi_clk worst setup slack 331.6 ps
    total negative slack 0.0 ps
    worst hold slack at the fast corner 4.5 ps, before the clock tree

The frozen RTL meets the clock at placement, inside the 5% bound of the
period with margin. Synthesis gave 59,457 cells, and the core of 379.08 x
189.54 um is at 51.95% utilization at the floorplan and 52.9% after
placement (placer's count).
