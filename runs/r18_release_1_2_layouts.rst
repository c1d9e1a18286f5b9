r18: release 1.2 layouts and the fixes that followed
====================================================

Release 1.2 reached its layout in three full runs of the flow, each ``make vt`` on 8 threads, from synthesis to the threshold swap. Each took about 12 minutes. Between them we found two faults of the first run, one in the RTL and one in the flow, and took out a clock-tree cost that the plan had not counted.

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - change
     - setup, SS
     - hold, FF
     - SLVT after the swap
     - cell leakage, SS
   * - L1
     - e71ee53
     - first RTL of release 1.2, the tree as built
     - +11.1 ps
     - +13.5 ps
     - 6,728 (5.7%)
     - 0.941 mW
   * - L2
     - f142f9f
     - stream input's wake term, root gate in place of two tree stages, clock gates off SLVT
     - +17.9 ps
     - +13.8 ps
     - 7,182 (6.1%)
     - 0.922 mW
   * - L3
     - 3706a84
     - pins of release 1.1
     - +19.1 ps
     - +13.4 ps
     - 7,954 (6.8%)
     - 0.967 mW

Slack is the flow's own at the threshold swap, and cell leakage is the swap's figure by the libraries' default states (1.000 mW for release 1.1 in run r17). Release run r19 rebuilt L3 byte for byte (8_vt.def has the SHA-256 24b2c289d4af50e89a4e8edd16d9e28819b0c46026d93be20cd56ea36097bbff in both), so the figures measured on L3 are r19's.

Root gate that never closed
---------------------------

On L1's RTL the gated clock ran through the whole idle window: 21,337 gated edges of 21,337. The stream input's wake term held capture_pending, which stays high after est_ready falls when the capture register took one sample without a valid beat, although nothing is left to do. The term already held the capture register's valid beat through the control gate's enable, so capture_pending was dropped from it (commit 89b7a36). The ten bench runs still pass, and the root gate checker then reads no gated edge in the window. Both the idle bench and the root gate checker failed on the former RTL, and each was written before the fix.

Root gate ahead of two extra stages
-----------------------------------

L1's tree had a mean late arrival of 354.8 ps at the registers at SS, where release 1.1 had about 280 ps on the same measure. The tree builder gives every gate's output net a root buffer of its own and puts a leaf buffer ahead of the gate, so the root gate brought three stages with it:

.. code-block:: text

   9.52    9.52 ^ core_clk (in)
  31.90   41.42 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)
  36.04   77.46 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
  20.24   97.70 ^ u_root_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
  31.91  129.60 ^ clkbuf_0__015697_/Y (BUFx24_ASAP7_75t_L)
  34.24  163.85 ^ clkbuf_leaf_1__015697_/Y (BUFx12f_ASAP7_75t_L)

The clock tree stage now feeds the gate from the root buffer, takes out the root buffer behind it, so that the gate (ICGx8DC) drives the first level of its tree, and takes out of the always-on branch the delay buffers that had balanced it to the later tree:

.. code-block:: text

   cts: registers' mean late arrival 349.5 ps as the tree was built
   cts: root gate fed from the root buffer, clkbuf_0__015696_ taken out behind it
   cts: always-on branch at 351.3 ps against the tree's mean of 314.5 ps
   cts: 2 delay buffers taken out of the always-on branch, now 303.1 ps against the tree's mean of 314.5 ps

That took 35 ps off every gated register. The gate itself stays between the root buffer and the first level, about 23 ps at SS and 13 ps at FF at the port registers over release 1.1 (release run r19, ``make check-release-views``), beyond the plan's aim of 10 ps. Taking out the root buffer as well would have met the aim, but the specification places the gate after the root buffer, and sign-off wants a buffer at each port, so the re-balance of the modem's clock branches is a condition of the hand-off instead.

The same change kept clock gates off SLVT in every stage. In release 1.1 the tree builder and repair had put 176 clock gates on SLVT, which drew 0.123 mW of the idle power (run r17). No clock gate of L2 or L3 is SLVT, and setup still closed.

Pins that moved
---------------

L2's LEF differed from release 1.1's in 252 pin rectangles. The floorplan stage placed the pins with the tool's pin placer, which follows the netlist, so a new netlist moved them. The floorplan now draws each signal pin from a pin file that scripts/pin_placement.py wrote from release 1.1's routed database, and L3's LEF equals release 1.1's byte for byte.

Leakage
-------

The threshold swap's SLVT report names the path groups that keep most SLVT cells after the swap: the MAC lanes' products (1,224 cells), the hypothesis engines' G_eff cross sums (1,095), the lanes' accumulations (1,006) and the engines' products (1,038). We tried the RTL at four of them, all without a new stage: the G_eff cross pairs without their carry chain ahead of the sum, the regularization add taken out of the G_eff diagonal's compare path, the rounding of hypothesis_scale as one sum, and round_shift_saturate with the shift ahead of the rounding. All ten bench runs passed with 47,373 report cycles, both factor loops stayed at 7 cycles, and random simulation of each changed unit against the former one over 4 million cycles (20 million vectors for round_shift_saturate) found no difference. Through the flow, the groups changed lost 1,231 SLVT cells, but the swap's leakage fell by 16 to 53 uW over two layouts, against a scatter of about 50 uW between two layouts of one RTL (L2 and L3 differ only by the pins and read 0.922 and 0.967 mW). A proof of the G_eff change did not finish in 25 minutes. The changes were not taken into the release, since they changed bit-exact arithmetic for a gain that the flow's scatter hides. Reaching 0.15 mW needs the three multiplier groups restructured across their stages.

What ran on L3
--------------

``signoff run --only slack,electrical`` passed, 36 of 36 and 13 of 13 items. The four-state reset check on the RTL and both netlists, equivalence (110 s), the scan shift through 16 chains, the root and SRAM gate checks and the idle bench passed. The view comparison failed on rpt_ready alone:

.. code-block:: text

   mismatch: rpt_ready setup rise: model 18.81 ps on the instance, block 13.44 ps
   mismatch: rpt_ready setup fall: model 44.04 ps on the instance, block 34.32 ps
   mismatch: rpt_ready hold rise: model 164.61 ps on the instance, block 159.30 ps
   mismatch: rpt_ready hold fall: model 157.34 ps on the instance, block 151.63 ps
   FAIL: ss: 4 port arcs missing or outside 2.0 ps

The FF model misses on three of the same arcs by 2.6 to 4.9 ps. Every other port arc lies within 1 ps of the block. Taking the largest figure over all 67 registers that rpt_ready reaches, in place of the register with the least slack, left the block's figures as they were, so the cause is not the choice of register. The models are the pessimistic side for both setup and hold. The miss stands in signoff/pending.

After the release run we timed rpt_ready's worst path to u_back.u_formatter.rpt_data[56] in three timers on the same database. OpenSTA (the view comparison's timer) and OpenROAD (sign-off's) give the last cell, _159212_ (AO332x1_ASAP7_75t_R), 66.67 ps at an input slew of 35.1 ps and 1.01 fF, and the layout tool's own timer, which writes the timing models, gives it 76.51 ps at the same slew and load. Its figure for the arc, 44.21 ps, equals the model's 44.04 ps. Every other cell of the path agrees within 0.2 ps.
