r15: the SRAM clock gates by ECO on the release 1.0 database
============================================================

r15 is the first build of the release 1.1 ECO (commit db959c8), from the routed 1.0 database of run r14 (commit ba25878, the threshold swap's database and its own SPEF), on 8 threads. The ECO synthesizes the patched RTL, takes from its netlist the six new clock gates and the cells of their enable cones, adds them to the routed database, places them with every cell of the release held, routes the changed nets and puts the release's fill back around them. The scripts are ``flow/eco_cones.py``, ``flow/eco_place.tcl`` and ``flow/eco_route.tcl``. The whole ECO, synthesis to GDS and views, took under ten minutes.

What the ECO added
------------------

The patched netlist gives each gate the enable ``macro_enable | reset`` through an OR2, and the reset through an inverter of the core reset register's output. The Gram and factor stores' two gates share one OR2, since both macros of a pair take the same enable there. The ECO added 11 cells:

- six ICGx8DC gates, each between a leaf buffer copy (clkbuf_sram_0 to 5) and its macro's clock pin, named as in the patched netlist (u_factor_store.u_macro_gate_0.u_icg and so on),
- four OR2 cells (eco_enable_1 to 4), each taking the macro enable's logic ahead of the macro's hold buffers,
- one inverter (eco_enable_0) of the core reset, on a copy of the reset register's output in the reset tree.

Each gate's test enable is the nearest leaf of the scan_en tree. Detailed placement put the cells in free sites with every other cell locked. Four moved more than 12 rows from where they were wanted, the metric store's first gate by 13.5 um, since the rows beside the macro pins are full. 159 fillers of the release were dropped under the new cells, every other filler went back in its place, and two fillers closed the gaps.

A first attempt failed
----------------------

The first build took the reset for the OR2 inputs from the existing inverter of the reset register's output (rebuffer2866) and hung the OR2 cells on the nearest copy of it, rebuffer2881, a buffer in the trunk of the core reset tree. That trunk carries the reset to the whole core, and the four long new loads slowed it. After the route the flow's timing read -54.1 ps of setup at SS, on the path from u_reset_core.reset through rebuffer2881 to u_front.u_whiten.tick[1], and repair changed 1,547 cells to recover it:

::

   u_reset_core.reset$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     55.32  337.37
   rebuffer2866/Y (INVx1_ASAP7_75t_L)                      63.62  400.99
   rebuffer2881/Y (BUFx3_ASAP7_75t_L)                     110.77  511.76
   ...
   u_front.u_whiten.tick[1]$_DFFE_PP_/D                          1196.52
   slack (VIOLATED)                                               -54.12

The ECO now adds the cone's own inverter and puts each new load on the nearest copy of its source whose paths keep at least 100 ps of setup slack. The rebuilt ECO routed with the release's own figures and needed no repair.

First placement, store by store
-------------------------------

``make eco-place-report`` reads each macro's clock, enable, read and hold figures on r14's database and on the ECO's placed database, before routing, with r14's parasitics for the nets that the ECO left alone. The new nets had no parasitics yet. Setup, slew and insertion are at SS, hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - macro
     - ce_in setup, r14
     - gate enable setup
     - gate enable hold (FF)
     - insertion, r14 / placed
     - read register setup, r14 / placed
     - input hold (FF), r14 / placed
   * - factor 0
     - 169.3
     - 80.3
     - 143.7
     - 299.2 / 317.4
     - 576.6 / 558.5
     - 42.4 / 33.0
   * - factor 1
     - 179.1
     - 96.3
     - 131.4
     - 313.6 / 335.0
     - 568.4 / 547.1
     - 38.8 / 28.2
   * - Gram 0
     - 25.4
     - 97.2
     - 66.8
     - 320.7 / 342.4
     - 546.5 / 524.8
     - 46.7 / 36.0
   * - Gram 1
     - 28.2
     - 98.3
     - 65.5
     - 322.6 / 343.8
     - 556.9 / 535.7
     - 46.1 / 35.8
   * - metric 0
     - 222.2
     - 326.7
     - 89.6
     - 324.9 / 346.9
     - 547.7 / 525.6
     - 39.8 / 28.6
   * - metric 1
     - 375.1
     - 411.9
     - 108.3
     - 309.2 / 330.5
     - 573.0 / 551.7
     - 56.5 / 46.0

The Gram store, whose ce_in had 25.4 ps in r14, has 97 ps at its gates because the enable is taken ahead of the four hold buffers on ce_in. No SRAM input pin was under 28 ps of hold at FF, so the ECO was routed without a hold repair at the macros.

After the route
---------------

The route changed the 28 nets of the new cells and ended with no router violation. The flow's timing read +16.6 ps of setup at SS and +13.5 ps of hold at FF, the release's own figures, with no slew, capacitance or fanout violation. The same report on the routed ECO with its own SPEF, in ps:

.. list-table::
   :header-rows: 1

   * - macro
     - gate enable setup
     - gate enable hold (FF)
     - insertion SS / FF
     - clock slew SS
     - read register setup
     - input hold (FF)
     - input pins under 30 ps of hold
   * - factor 0
     - 70.4
     - 166.4
     - 320.1 / 192.7
     - 33.6
     - 555.7
     - 30.5
     - 0
   * - factor 1
     - 86.3
     - 154.6
     - 338.1 / 204.6
     - 34.7
     - 543.9
     - 25.4
     - 1
   * - Gram 0
     - 74.1
     - 79.6
     - 348.6 / 214.4
     - 36.6
     - 518.6
     - 30.9
     - 0
   * - Gram 1
     - 74.8
     - 79.1
     - 348.0 / 214.2
     - 35.5
     - 531.5
     - 32.2
     - 0
   * - metric 0
     - 262.9
     - 112.3
     - 353.3 / 218.8
     - 37.2
     - 519.2
     - 23.6
     - 13
   * - metric 1
     - 263.4
     - 112.9
     - 332.0 / 202.9
     - 32.8
     - 550.2
     - 44.6
     - 0

The macro clocks arrive 21 to 28 ps later at SS and 12 to 16 ps later at FF than in r14, and their slew stays under 38 ps against the 60 ps limit.

Sign-off and project checks
---------------------------

The sign-off command ran on the ECO's configuration of commit db959c8, four jobs, with --record, against the build above. It was stopped at 4,411 s to free memory for the release run r16, with drc, mutants, goals, faults and record still running. Every check that had finished passed, but frozen:

::

   FAIL  frozen       5 of 7 items passed, 600 s
           fail clock_tree: 6 changes: u_factor_store.g_wide.u_macro_0 (was on clkbuf_sram_0.Y,
                is on u_factor_store.u_macro_gate_0.u_icg.GCLK), ... and 1 more
           fail listed: 1 frozen.except names that match no change: eco_enable_*
   PASS  equiv        6 of 6 items passed, 1852 s
   PASS  slack        36 of 36 items passed, 1608 s
   PASS  power        4 of 4 items passed, 2532 s
   PASS  routing      6 of 6 items passed, 3881 s
   PASS  gatesim      20 of 20 items passed, 3950 s
   PASS  rtl          7 of 7 items passed, 4411 s

The clock-tree comparison counts a macro whose clock pin moves to a new driver as a change of the tree, and no kept check counts the added enable cells. The exceptions now name the six macros, with the reason, and no longer the enable cells. ``signoff run --only frozen`` then passed 7 of 7 on the same build. Lock, size, structure, placement, grid, design, crossings, coverage, lvs, bench, corners, parasitics, electrical, macros, ir, clocks, exceptions, constrained and sdc passed as well. The same build passed ``--only design,coverage`` with the two extra benches and ``--only faults`` on both configurations.

Sign-off's own netlist reader had refused the first build, whose enable cells and their nets had the same names (eco_enable_1 and so on). The nets are now named eco_enable_net_1 and so on.

The project's checks on the ECO, ``make eco-checks``, all passed:

::

   SCAN CHAINS PASS
   SCAN CHECK PASS
   RESET CHECK PASS      patched RTL, patched synthesis and the ECO netlist
   equivalence: exit 0 after 101 s
   PASS slvt_share 6.55% (limit 35%)
   PASS gating_share 99.08% (14601 of 14736 flops behind a clock gate, limit 92%)
   PASS factor_recurrence 7 cycles over 3 runs (limit 7)
   PASS starting_utilization 54.03% inside the frozen outline
   PASS port_skew est on core_clk: 141 registers, spread 22.2 ps (limit 47.0 ps)
   PASS port_skew rpt on core_clk: 67 registers, spread 4.7 ps (limit 47.0 ps)
   PASS idle_power_ratio 14.6% of full load at SS (limit 15%), 6.7% at TT
   PASS partial_power_ratio 45.1% of full load at SS (limit 50%), 40.0% at TT
   PASS: the ECO's LEF equals the release's
   PASS: ss: every port arc of the model lies within 2.0 ps of the block
   PASS: ff: every port arc of the model lies within 2.0 ps of the block

The equivalence check first compared the ECO netlist with the patched RTL using hints from the patched RTL's own synthesis, and gave no answer (exit 2) after 429 s. That synthesis differs from the release's in its inner cells, while the ECO netlist is the release's netlist with 11 cells added. With hints from the release's synthesis, and the patched RTL still the reference, it proved equivalence in 101 s. The release's routed netlist against the release RTL, as a control, took 103 s the same way.

Power
-----

The power check's SRAM column, from the macros' typical-only Liberty views, is an estimate. In mW at SS:

.. list-table::
   :header-rows: 1

   * - window
     - standard cells, r14
     - standard cells, r15
     - SRAMs, r14
     - SRAMs, r15
   * - load
     - 16.662
     - 16.631
     - 17.94
     - 2.458
   * - idle
     - 2.473
     - 2.431
     - 17.93
     - 0.773

No macro clock edge falls in the idle window, and the macros' internal power there is 0.000 mW. The 0.773 mW that remains is the six macros' Liberty leakage, which no clock gate reaches, so the ECO's figure of 0.1 mW for the SRAMs at idle is not met (see the pending list). Seen from the modem, one idle copy draws 3.20 mW at SS, against 20.40 mW in r14.

The SRAM clock check ran all ten bench runs on the patched RTL and passed. In the workload each Gram and factor macro saw 512 accesses and the metric macros 12,816 each, and every macro saw 42 edges held open by the reset, none with its enable low and none in the idle window. With the gates' patch left out, which is the 1.0 RTL, all ten runs failed on edges with ce_in low, the first at 42.861 ns.

The ECO's view comparison on bad inputs
---------------------------------------

``make check-eco-views`` was run once with RELEASE_BUILD pointing at a folder that held a damaged copy of release 1.0's views: the LEF with pin est_data[0] moved 0.96 um north (the copy that runs/views_on_bad_inputs.rst made) and the FF port timing with the setup of cfg_addr[0] raised by 5 ps. It failed on both and exited 2:

::

   FAIL: the ECO's LEF differs from the release's
   PASS: ss: every port arc of the model lies within 2.0 ps of the block
   mismatch: cfg_addr[0] setup rise: model 38.81 ps on the instance, block 44.18 ps
   FAIL: ff: 1 port arcs missing or outside 2.0 ps
