r03: placement at three lanes with the Gram block exponent
==========================================================

Commit 7f608f3 (MAC_LANES = 3, the Gram block exponent in the whitening unit and the hypothesis engines) was taken through ``make place`` from a clean checkout on 4 threads, in 1 minute 20 seconds.

Synthesis gave 100,826 cells and 14,736 registers. With flops counted as their scan twins the cells come to 15,127 um2, and with the 7,022 um2 of SRAM the 54% rule sized the die at 221.9 x 185.0 um (starting utilization 53.97%). The keep-out is therefore 46.2 um on a side.

Placed timing at SS, ideal clocks, with scan flops, clock gates, derates and uncertainty:

::

   worst slack max 14.83
   worst slack min 10.39
   tns max 0.00
   Design area 22738 um^2 55% utilization.

The worst core_clk path runs through the complex multiplier of a hypothesis engine (u_product, left_im to product_re), 869 ps of logic against 884 ps required, mostly in SLVT cells. The register-port crossings have about 790 ps to spare against their 941 ps bound.

What was not run: clock tree, routing and every sign-off check of the layout.
