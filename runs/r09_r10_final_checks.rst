r09 and r10: the checks that r07 failed, on the current flow
============================================================

r09 is commit 98f3e86 built from a clean checkout to GDS and the hand-off views (11 minutes on 8 threads), with the Vt swap, the floorplan sized as the tools measure and the scan-output buffers. ``signoff run --only gatesim,rtl,crossings,electrical,power,ir,drc`` ran on it (54 minutes on 6 cores), and the project's target checks ran on its netlist:

::

   PASS  crossings    6 of 6 items passed, 328 s
   PASS  gatesim      20 of 20 items passed, 1789 s
   PASS  electrical   13 of 13 items passed, 1802 s
   PASS  power        4 of 4 items passed, 2000 s
   PASS  drc          3 of 3 items passed, 2433 s
   FAIL  ir           0 of 2 items passed, 2511 s
           fail drop/VDD: 80.155 % (at most 3), 505 mV at u_metric_store.g_narrow.u_macro_0 (214.012, 67.584)
           fail drop/VSS: 111.6 % (at most 3), 703 mV at u_metric_store.g_narrow.u_macro_1 (214.012, 109.296)
   PASS  rtl          7 of 7 items passed, 3230 s

   PASS slvt_share 7.12% (limit 35%)
   PASS gating_share 99.10% (14604 of 14737 flops behind a clock gate, limit 92%)
   PASS starting_utilization 54.02% (target 54%, within 0.3 points)
   FAIL idle_power_ratio 16.4% of full load at SS (limit 15%), 8.3% at TT
   PASS partial_power_ratio 46.2% of full load at SS (limit 50%), 41.0% at TT

The drop showed the cause that the first full run's 10% and 31% had hidden behind the supply pins: M6 and M8 both run east to west, so the M6 to M8 connection of the grid made only three via stacks in the whole block. The DRC fix of the same commit (two columns of V6 cuts) took even those down, hence the larger figure. r10 is commit bf37474, which adds M7 straps (0.544 um at a 12.5 um pitch) to join M6 to M8 through 612 V6 and 270 V7 arrays. Built the same way (8.5 minutes), it routed with no router violation and met +17.4 ps of setup at SS and +13.7 ps of hold at FF in the flow's timing. Sign-off on it:

::

   PASS  grid         7 of 7 items passed, 200 s
   PASS  routing      6 of 6 items passed, 1207 s
   PASS  power        4 of 4 items passed, 1210 s
   PASS  ir           2 of 2 items passed, 1626 s
   PASS  drc          3 of 3 items passed, 2134 s
   ir_drop_pct 2.14, ir_drop_mv 13.5

Idle power remains open. At SS the idle window draws 2.70 mW of standard-cell power: 0.70 internal, 0.42 switching and 1.59 leakage, against 16.50 mW over the load window. After the swap 65% of the cells are RVT and 7.1% SLVT. Trials on the swapped database (a 10 ps margin, a second SLVT pass, an RVT clock tree) either fell short or broke setup. What was not run on r10: slack, clocks, electrical and lvs, whose last runs were on r08 and r07, and the whole sign-off run.
