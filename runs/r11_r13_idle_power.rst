r11 to r13: a baseline sign-off, and idle power traced to the stream input
==========================================================================

r11: baseline
-------------

r11 is commit 0e73e2e, the frozen outline with the former RTL, built by ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a clean clone. The flow reached GDS and the views in 7 minutes 47 seconds on 8 threads, with +17.4 ps of setup at SS and +13.7 ps of hold at FF in the flow's own timing. The sign-off command did not finish. At 2,526 s the disk filled, written full by a simulation log of another job, and the power check stopped with an error while writing its script. Every check that had finished by then passed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    6 of 6 items passed, 122 s
   PASS  placement    4 of 4 items passed, 130 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  grid         7 of 7 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  crossings    6 of 6 items passed, 369 s
   PASS  lvs          7 of 7 items passed, 649 s
   PASS  coverage     3 of 3 items passed, 1273 s
   PASS  bench        14 of 14 items passed, 1404 s
   PASS  macros       11 of 11 items passed, 1857 s
   PASS  electrical   13 of 13 items passed, 2190 s
   PASS  parasitics   3 of 3 items passed, 2193 s
   PASS  slack        36 of 36 items passed, 2196 s
   PASS  corners      11 of 11 items passed, 2198 s
   ERROR power        0 of 1 items passed, 2526 s
           error run: openroad exited with 1: Error: error writing "file4": no

Not run: gatesim, rtl, mutants, routing, ir, drc, clocks, sdc, constrained, exceptions, levels, goals, faults and record, and none of the project's own checks. The run was not repeated on that commit, because the RTL changes below followed. Its figures are not recorded in runs/signoff.csv.

Idle power by class
-------------------

``make power-breakdown`` was written for this run. It walks each clock from its port, counts a buffer as part of the root tree until the first clock gate, gives every logic cell the unit of the first register whose input cone reaches it, and reads each instance's power over the idle window of the workload (44,869 to 64,969 ns) at SS on the routed netlist and its SPEF. On r11's database, in mW:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
   * - logic
     - 102,321
     - 0
     - 0
     - 1.166
     - 1.166
   * - clock buffers before any gate (root tree)
     - 74
     - 0.316
     - 0.343
     - 0.003
     - 0.662
   * - flops behind a gate
     - 14,604
     - 0.192
     - 0
     - 0.247
     - 0.439
   * - clock buffers behind a gate
     - 1,007
     - 0.054
     - 0.073
     - 0.079
     - 0.205
   * - clock gates on the root tree
     - 86
     - 0.078
     - 0.004
     - 0.025
     - 0.107
   * - ungated flops
     - 133
     - 0.057
     - 0
     - 0.000
     - 0.058
   * - clock gates behind a gate
     - 233
     - 0
     - 0
     - 0.048
     - 0.048
   * - standard cells
     - 118,458
     - 0.697
     - 0.420
     - 1.568
     - 2.685

By threshold, leakage was 0.791 mW in 7,757 SLVT cells (0.627 in logic, 0.097 in 397 flops, 0.067 in 211 clock gates), 0.608 mW in 32,986 LVT cells and 0.170 mW in 77,715 RVT cells. All 1,081 clock buffers are LVT. By unit, the hypothesis engines held 0.93 mW of leakage, and the stream input 0.35 mW of mostly dynamic power (0.256 internal, 0.080 switching) although the block was idle.

The cause of the stream input's share is its gating. While the block waits for input, est_ready is high, and the 138-bit capture register was clocked through a gate enabled by est_ready alone. The control gate of its queue and input state machine also opened on est_ready, so about 180 flops took every clock edge through the whole idle window. The other units' flops stood still.

r12: the stream input's gates
-----------------------------

The capture register's gate now opens on est_ready and est_valid together, with est_valid taken from the pin. capture_valid moved to the free clock with a reset, holding while est_ready is low. The control gate opens on a captured or queued beat or a state other than IDLE. The beat stream, est_ready and the report cycles (47,373) are unchanged, and the design review of the change is R24.

r12 is that change on top of the MI table (R18) and the clamp flag (R23), built in a branch by the same flow: +15.8 ps of setup at SS and +14.0 ps of hold at FF in the flow's timing. ``make check-power`` and ``make power-breakdown`` on its routed database, at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - idle, standard cells
     - 2.685 mW
     - 2.275 mW
   * - of which stream input
     - 0.346 mW
     - 0.047 mW
   * - of which flops behind a gate, internal
     - 0.192 mW
     - 0.000 mW
   * - of which root tree
     - 0.662 mW
     - 0.689 mW
   * - of which leakage
     - 1.568 mW
     - 1.453 mW
   * - load window, standard cells
     - 16.50 mW (r09)
     - 16.44 mW
   * - idle over full load
     - 16.4% (r09)
     - 13.8%
   * - SRAMs at idle, estimate
     - 17.93 mW
     - 17.93 mW

The idle ratio now meets the limit of 15%. The remaining idle power is leakage (1.45 mW, a third of it in SLVT logic) and the root clock tree (0.69 mW), which reaches the 86 gates on the root tree, 134 ungated flops and the six SRAM clock pins in every cycle. The leakage of r12 is lower than r11's by 0.11 mW because its threshold swap came out differently, not because of the change. 

The SRAMs' figure rests on their typical-only Liberty, which charges the clock pin's power on every edge whether or not the macro is enabled. The six SRAM clock pins take the ungated clock, so the estimate stays at 17.9 mW whether the block works or waits. That is not part of the standard-cell ratio. It is listed as design review R25.

What was not run on r12: the sign-off command, and the project's checks other than power.

r13: est_ready waits for est_valid
----------------------------------

The design review of r12's change (R24) found that it broke a rule of the interface specification. est_valid no longer ended at a register, since it reached the capture gate's enable through an AO21, and the project's port-register skew check failed on the routed database:

::

   est_ group: 141 registers, gate CLK at 185.3 ps against the tree mean 266.4 ps
   spread 81.1 ps (limit 47.0 ps)   FAIL

The gate must sit ahead of the flops that it clocks, so no clock tree can bring its clock to their mean. The capture gate therefore opens on est_ready again. While no input is in progress, est_ready now also waits for est_valid, which a pin register of its own samples, so the capture register stands still while the block is idle and every est\_ pin still ends at a register. The interface specification states the wake-up. A second review found the four-state reset check still expecting est_ready high after reset, est_ready unknown after a reset with est_valid unknown, and the wake-up latency misstated by one edge. Each was fixed before the release run (commit d1a32bc).

r13 is that change before the reset fix, built in a branch by the same flow: +10.5 ps of setup at SS and +7.6 ps of hold at FF in the flow's timing. At SS the idle window draws 2.275 mW of standard-cell power against 16.38 mW over the load window, 13.9%, and the report still takes 47,373 cycles. The release run r14 measures the final RTL.
