r08: Vt swap after routing
==========================

The first power measurement (the target check on the routed database of 18:09, before any swap) gave 20.0 mW of standard-cell power over the load window at SS and 5.5 mW at idle, 27.4% of full load against the limit of 15%. Leakage alone was 3.35 mW at idle, and 16.6% of the cells were SLVT, none RVT.

vt_swap.tcl was added as a stage after routing: with SS and FF loaded and the extracted parasitics, it steps cells on paths with slack from SLVT to LVT and from LVT to RVT in passes of shrinking margin (80 ps down to 20 ps), steps back any cell whose path then misses, and keeps the hold margin at FF. The working tree that became commit 9fdd731 was built to the swapped database and checked with ``signoff run --only slack,clocks,electrical,placement,routing``: all five passed, with +21.4 ps of setup slack at SS and +13.3 ps of hold at FF. On that database the target check read 16.4 mW at load and 2.67 mW at idle at SS, 16.2% of full load.

The read registers of the store wrappers (646 flops clocked every cycle) were put behind a clock gate in the RTL at the same time (commit 9f388dc), which raised the share of gated flops from 94.8% to 99.1%.
