Scan, clock trees and routing
=============================

Three runs of the stages after placement took the block to a routed GDS.
Run route-1 was built at commit ba3362e with the older RTL, route-b on the
RTL just before the freeze, and route-2 on the frozen RTL (bcb0e6d) with the
power grid whose via stacks are limited to eight rows (commit e4bd89e). Each
figure is the worst slack from the stage's ``summary.rpt``, in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-1
     - route-b
     - route-2
   * - placement, setup
     - -11.0
     - -61.9
     - +19.9
   * - clock tree, setup / hold FF
     - +12.5 / +10.0
     - +13.2 / +10.0
     - +24.0 / +9.9
   * - global route, setup / hold FF
     - +17.8 / +10.1
     - +24.3 / +10.2
     - not recorded / +10.0
   * - final, setup SS / hold FF
     - +21.8 / +8.8
     - +31.1 / +10.1
     - +33.6 / +9.8
   * - router violations
     - 0
     - 0
     - 0

Global routing had no overflow in any run, so no layer adjustment or
blockage was added. The congestion map (``doc/vox_congestion.png``) peaks in
the central band between the macro rows.

Decisions on the way:

- The tree builder's skew bound of 30 ps left the port registers 35.5 ps
  apart. A bound of 15 ps brought them to 21.5 ps, and sign-off measured
  20.5 ps on route-2.
- The first hookup of the macro clock pins, a small buffer on the nearest
  tap, left the north-row macros 40 to 100 ps late, and 141 macro inputs
  needed hold repair. A strong buffer at each pin, a second one in the middle
  band for far pins, and a choice of tap by arrival put every macro clock 29
  to 96 ps ahead of the registers; no macro input then needed hold repair.
- Repair after the tree removed the BIST select buffer, which the BIST
  constraints name. Every later stage now keeps it.
- With the functional constraints alone, placement left the BIST broadcast
  to the macros at -384 ps in bist mode. The stages after placement time the
  paths of all modes together, so repair covers them, and sign-off then shows
  bist equal to func.

On route-2: 16 chains of 855 to 856 flops, one lockup latch after the 93
``axi_clk`` flops, a 4-level tree on ``scan_en``, about 3,150 hold buffers
(most on the direct QN to SI scan links), and cell area grew 8% from
placement to the final layout. Not checked by these runs: hold on the scan
paths beyond what sign-off's shift mode times.
