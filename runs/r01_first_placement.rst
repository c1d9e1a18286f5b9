r01: first placement of the whole RTL
=====================================

The first complete RTL (commit 861ac78, MAC_LANES = 4) was taken through synthesis, floorplan, power grid, scan insertion and placement with ``make place``, from a clean checkout, on 4 threads. It took 2 minutes.

Synthesis gave 132,498 cells and 20,650 registers. With flops counted as their scan twins the cells come to 20,386 um2, and with the 7,022 um2 of SRAM the 54% rule sized the die at 246.8 x 205.7 um, against about 178 x 149 um in the plan. The placed design met timing at SS with ideal clocks, scan flops, clock gates, derates and uncertainty:

::

   worst slack max 17.30
   worst slack min 10.18
   tns max 0.00
   Design area 28147 um^2 55% utilization.

The placed design passed the floorplan check (36 of 36 rules).

The size is the finding. The hypothesis engines took about 20,700 cells each against a plan of 4,750, and the front end about 39,600 against 23,000. The plan's per-engine figure cannot hold 96 real multiplies for a rank-4 hypothesis at 14 cycles, and the engines were reworked in r02.
