Macro clock gates of the 1.1 GHz grade
======================================

.. The table below is the output of make macro-gates (flow/macro_gates.tcl) on the grade's final DEF of
   release run signoff-8 (9240f8f; SHA-256 3621c478..., the layout of run g8) with the SS parasitics of its sign-off.

At SS; clocks in ps from the clock source, advance against the registers' mean clock arrival of 348.4 ps in this session::

        macro                      gate                                  cell                  distance_um  gate_clock_ps  macro_clock_ps  advance_ps  enable_slack_ps
        u_bin.u_az_mem.u_macro     u_bin.u_az_mem.u_clock_gate.u_icg     ICGx8DC_ASAP7_75t_SL  3.5          292.2          321.3           27.2        553.1
        u_bin.u_beam_mem.u_macro   u_bin.u_beam_mem.u_clock_gate.u_icg   ICGx8DC_ASAP7_75t_SL  3.5          285.8          314.9           33.5        536.7
        u_enc.u_pool_mem0.u_macro  u_enc.u_pool_mem0.u_clock_gate.u_icg  ICGx8DC_ASAP7_75t_SL  3.5          254.6          283.8           64.7        496.6
        u_enc.u_pool_mem1.u_macro  u_enc.u_pool_mem1.u_clock_gate.u_icg  ICGx8DC_ASAP7_75t_SL  3.5          249.5          278.5           69.9        464.9
        u_enc.u_pool_mem2.u_macro  u_enc.u_pool_mem2.u_clock_gate.u_icg  ICGx8DC_ASAP7_75t_SL  3.3          236.6          266.6           81.8        479.3
        u_enc.u_pool_mem3.u_macro  u_enc.u_pool_mem3.u_clock_gate.u_icg  ICGx8DC_ASAP7_75t_SL  3.7          208.6          238.1           110.3       461.5
        u_enc.u_wgt_mem.u_macro    u_enc.u_wgt_mem.u_clock_gate.u_icg    ICGx8DC_ASAP7_75t_SL  3.5          240.6          269.8           78.7        476.0
        u_scat.u_ctr_mem.u_macro   u_scat.u_ctr_mem.u_clock_gate.u_icg   ICGx8DC_ASAP7_75t_SL  3.2          248.7          278.7           69.7        444.8
        u_win.u_ring_mem0.u_macro  u_win.u_ring_mem0.u_clock_gate.u_icg  ICGx8DC_ASAP7_75t_SL  3.5          262.9          291.9           56.5        458.0
        u_win.u_ring_mem1.u_macro  u_win.u_ring_mem1.u_clock_gate.u_icg  ICGx8DC_ASAP7_75t_SL  3.5          250.9          280.1           68.4        449.7
        u_win.u_ring_mem2.u_macro  u_win.u_ring_mem2.u_clock_gate.u_icg  ICGx8DC_ASAP7_75t_SL  3.5          259.8          288.9           59.5        456.2
        u_win.u_ring_mem3.u_macro  u_win.u_ring_mem3.u_clock_gate.u_icg  ICGx8DC_ASAP7_75t_SL  3.5          256.2          285.3           63.2        436.7
        u_win.u_ring_mem4.u_macro  u_win.u_ring_mem4.u_clock_gate.u_icg  ICGx8DC_ASAP7_75t_SL  3.3          248.7          278.7           69.7        406.5
        u_win.u_ring_mem5.u_macro  u_win.u_ring_mem5.u_clock_gate.u_icg  ICGx8DC_ASAP7_75t_SL  3.7          240.7          269.7           78.7        440.2
        u_win.u_ring_mem6.u_macro  u_win.u_ring_mem6.u_clock_gate.u_icg  ICGx8DC_ASAP7_75t_SL  3.4          241.3          271.2           77.2        410.2
        u_win.u_ring_mem7.u_macro  u_win.u_ring_mem7.u_clock_gate.u_icg  ICGx8DC_ASAP7_75t_SL  3.7          259.9          289.3           59.1        445.5
        u_win.u_sum_mem0.u_macro   u_win.u_sum_mem0.u_clock_gate.u_icg   ICGx8DC_ASAP7_75t_SL  3.5          254.4          283.8           64.6        334.8
        u_win.u_sum_mem1.u_macro   u_win.u_sum_mem1.u_clock_gate.u_icg   ICGx8DC_ASAP7_75t_SL  3.5          234.6          263.6           84.8        340.4
        u_win.u_sum_mem2.u_macro   u_win.u_sum_mem2.u_clock_gate.u_icg   ICGx8DC_ASAP7_75t_SL  3.4          218.6          249.2           99.2        321.1
        u_win.u_sum_mem3.u_macro   u_win.u_sum_mem3.u_clock_gate.u_icg   ICGx8DC_ASAP7_75t_SL  3.7          235.0          264.2           84.3        264.6
