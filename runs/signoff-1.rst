First whole sign-off run (signoff-1)
====================================

The whole sign-off ran on the first routed layout (run route-1, built at
commit ba3362e while encoder changes were still in the working tree), with ``signoff run signoff/vox.toml -j 4``. Its
verdict was SIGNOFF FAIL: 19 checks passed, and gatesim, equiv, rtl,
structure, crossings, power, ir, drc, parasitics and record failed.

Timing passed in every mode at every corner:

::

    setup_slack_func_SS_ns 0.024368    hold_slack_func_FF_ns 0.007581
    setup_slack_bist_SS_ns 0.024368    hold_slack_bist_FF_ns 0.007581
    setup_slack_shift_SS_ns 4.696244   hold_slack_shift_FF_ns 0.007581
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  electrical   19 of 19 items passed

The failures had three causes.

- The clock tree stage created each macro clock feed buffer and its output
  net under the same name (``u_bin_u_az_mem_u_macro_clk_feed``). The written
  netlist then could not be read back (``Cannot add cell ... because a signal
  with the same name was already created``), which stopped equiv, rtl,
  structure, crossings, power, ir and the final-netlist gatesim, and left 11
  nets without parasitics. The nets now carry a suffix of their own.
- gatesim from an all-ones start failed every run at cycle 0 (``beat ...
  taken outside a case``): the testbench judged the east port before
  ``rst_n`` had acted. The monitor now waits for the reset. All runs from the
  three random starts passed on the synthesized netlist.
- drc found 285 markers of M6.W.2 and 38 of V7.M7.EN.1, all on the via stacks
  from the M8 mesh down to the M5 straps, whose M6 landing was as tall as the
  1.6 um mesh strap. The stack is now limited to eight rows of cuts; on the
  grid-only layout both rules give no marker after the change.

record failed because ``runs/signoff.csv`` had no row yet. IR drop was not
measured in this run. The router's own analysis of the placed design puts
the worst static drop near 17% at a hot spot between the macro rows, far over
the specification's 3%, so the grid needs more work.
