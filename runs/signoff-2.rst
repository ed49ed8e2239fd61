Whole sign-off of the frozen RTL (signoff-2)
============================================

The whole sign-off ran on the layout built from commit e4bd89e (RTL frozen at
bcb0e6d, power grid with the limited via stacks, macro clock feed nets
renamed), with ``signoff run signoff/vox.toml -j 6 --record``. It took 49
minutes. Its verdict was SIGNOFF FAIL with 26 checks passed and two failed:

::

    FAIL  structure    5 of 7 items passed
            fail constant_output: ... bev_tag[0], bev_tag[1], bev_tag[2]
            fail unread_input: 9 unread inputs ...: pt_data[43], pt_data[44], ...
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 205 crossings with no [[crossing]] entry:
            axi_rst_n (axi_clk) to u_regs.axi_rst_n_q (clk), ...

Both were omissions of the configuration, not faults of the layout. The low
three tag bits are zero by the beat format, the return flag and bits 47:44
of a point are not used, and the AXI address bits 1:0 are ignored; each is
now listed under ``[[allow]]`` with its reason. ``clk`` and ``axi_clk`` come
from one root and are timed together by the constraints, so the
configuration now declares them related. With that configuration
``signoff run signoff/vox.toml --only structure,crossings`` passes both
(structure 7 of 7, crossings 4 of 4), on the same layout. A whole run with the
new configuration has not been made, so the block is not declared signed off.

Every other check passed: drc (0 judged markers), lvs, routing (0 router
violations), placement, grid, power, ir, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, corners, macros, gatesim (16 of 16
on the synthesized and the final netlist), equiv, rtl, bench, coverage,
mutants, size and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack (func and bist, SS)
     - +30.2 ps
   * - worst hold slack (FF)
     - +6.5 ps
   * - clock latency, skew, clock-pin slew
     - 367 ps, 45 ps, 32 ps
   * - port register spread
     - 20.5 ps
   * - power on the workload (macros 134.4 mW)
     - 148.7 mW
   * - static IR drop
     - 2.18% (15.3 mV)
   * - die, core
     - 383.40 x 193.86 um, 379.08 x 189.54 um
   * - cell area, utilization (final, fill excluded)
     - 11,100 um2, 53.5%
   * - synthesized cells
     - 59,437
   * - lines, branches covered
     - 99.5%, 99.3%
   * - mutants caught (all, control)
     - 30 of 30, 18 of 20

The worst setup paths at SS start at ``bev_ready``, the NPU's ready, which
arrives 650 ps into the cycle:

::

    Startpoint: bev_ready (input port clocked by clk)
    Endpoint: u_scat.u_out.bev_last$_SDFF_PN0_        0.0302   slack (MET)
    Startpoint: bev_ready (input port clocked by clk)
    Endpoint: u_scat.clockgate$_26                    0.0315   slack (MET)

The power and IR figures, and every path through the SRAMs, rest on the
macros' typical-only view and the specification's 4 mW and 2 mW per macro,
so they are estimates.
