r37 to r39: the layouts and the release runs of 1.6
====================================================

Release 1.6 lays out release 1.5's RTL with one mend in the register port: the withdrawn term of REQUEST and CONFIRM, and IDLE's refusal during the core reset, read cfg_req as sampled at the edge as well as request_pin, so that no branch raises cfg_ack at an edge that samples cfg_req low. The flow is release 1.5's, on 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it built
     - result
   * - r37 A
     - working tree of c20ed30
     - the mended RTL to 8_vt and views, in the working tree's build folder
     - setup +11.0 ps and hold +13.4 ps at FF by the flow; the views match the block; core_clk's mean arrival +11.5 ps at SS and +6.9 ps at FF against release 1.3
   * - r37
     - c20ed30
     - release run, the database of r37 A byte for byte
     - SIGNOFF PASS, 29 checks passing; the project's floorplan check and check-release-views failed
   * - r38 A
     - working tree of d4da969
     - the same RTL with the free core_clk clusters chosen at the end of placement
     - setup +18.8 ps and hold +12.2 ps at FF by the flow; floorplan check 50 of 50; core_clk's mean arrival +6.7 ps at SS and +4.3 ps at FF
   * - r38
     - d4da969
     - release run, the database of r38 A byte for byte
     - SIGNOFF FAIL on rtl alone, 28 checks passing; every project check but check-release-views (core_clk's mean arrival +6.7 ps at SS)
   * - r39
     - 67b288a
     - release run with every sign-off time-out six times over, the database of r38 byte for byte
     - SIGNOFF FAIL on rtl alone, 28 checks passing; every project check but check-release-views; 86 minutes

Every layout routed with no router or antenna violation.

The late withdrawal bench
-------------------------

The new bench (tests/cfg_reset/late_withdraw_tb.sv) first measures the cfg_clk edge at which an undisturbed read of ID is acknowledged, counted from the edge that first samples cfg_req high: edge 8 with the core running from idle, edge 1 with the core held in its reset. It then sweeps the fall of a cfg reset of two cycles and 50 ps over the cycle before that edge, from 10 ps to 3.4 ns after the edge before it in 16 phases. The requester lowers cfg_req at the fall and raises a read or a write of SCRATCH 0.2 ns after the edge that samples the withdrawal, while cfg_rst_n is still low, and holds it until its cfg_ack. A monitor at the ports fails a cfg_ack that rises at an edge that sampled cfg_req low, or that is high at the edge that first samples a new request. The bench writes SCRATCH with a value of the phase before each phase and reads it back after the reset, since a cfg reset leaves the register file alone.

.. list-table::
   :header-rows: 1

   * - RTL
     - read
     - write
     - core_reset_read
     - core_reset_write
   * - release 1.6
     - pass
     - pass
     - pass
     - pass
   * - release 1.5 (commit 28bea73)
     - fails 16 of 16 phases
     - fails 16 of 16
     - fails 16 of 16
     - fails 16 of 16
   * - fault withdrawal_sampled_late
     - fails 16 of 16
     - fails 16 of 16
     - passes
     - passes
   * - fault idle_refusal_unsampled
     - passes
     - passes
     - fails 16 of 16
     - fails 16 of 16

On release 1.5's port every phase fails as the defect was reported:

.. code-block:: text

   FAILED read, fall 0.010 ns after edge 7 at 7847.420 ns: cfg_ack rose with cfg_rdata 43534945 cfg_error 0 at an edge that sampled cfg_req low
   FAILED read, fall 0.010 ns after edge 7 at 7851.570 ns: A2, a read of SCRATCH, returned cfg_rdata 43534945 cfg_error 0, expected 5c000011 and 0 (ID's value)
   FAILED write, fall 0.010 ns after edge 7 at 7851.570 ns: A2, a write of a7e00000 to SCRATCH, returned cfg_rdata 43534945 cfg_error 0, expected 00000000 and 0 (ID's value)
   FAILED write, fall 0.010 ns after edge 7 at 7987.570 ns: read of SCRATCH after A2's write returned cfg_rdata 5c000011 cfg_error 0, expected a7e00000 and 0
   FAILED core_reset_read, fall 0.010 ns after edge 0 at 7659.420 ns: cfg_ack rose with cfg_rdata 00000000 cfg_error 1 at an edge that sampled cfg_req low

On the mended port, A2 of read and write is acknowledged 28 edges after cfg_rst_n rises, with its own response, and A2 of the core-reset scenarios at its 3rd edge with cfg_error, before the cfg side sees the reset. The bench builds in Verilator and runs in 1 to 3 s a scenario.

The short cfg reset bench's tally
---------------------------------

On the mended RTL, scenario both_resets of ``make check-short-cfg-reset`` failed its own tally while every access ended as it must:

.. code-block:: text

   CFG_RESET both_resets: core reset seen with the request withdrawn in 31 phases in REQUEST, 0 in CONFIRM
   FAILED both_resets, end at 123137.370 ns: no phase let the port see the core reset in CONFIRM with the request withdrawn

The monitor bound into the register port counted the port in CONFIRM with request_pin low, and the mended port leaves CONFIRM at the edge before, the first that samples cfg_req low. The monitor now counts the edges that sample the withdrawal, with cfg_req or request_pin low, in REQUEST or CONFIRM while the port sees the core reset. The scenario then passes with 73 phases in REQUEST and 32 in CONFIRM. The other three scenarios passed unchanged, 144 of 162 phases each catching the read of ID in flight. The faults withdrawn_ack_passed and withdrawn_request_acked were made again against the mended port, since their context changed, and still fail the check.

r37: the free core_clk clusters
-------------------------------

r37 signed off (SIGNOFF PASS, 29 checks, with all 16 faults and the mutants check passing), but the project's floorplan check failed on one rule:

.. code-block:: text

   FAIL spare_clocks: clusters by clock: gated 53, core_clk 2, cfg_clk 2; 0 on no single allowed clock , 1 off their unit {c48 on core_clk}

The spare stage gives the free core_clk to the two clusters nearest the wake logic after the first global placement, and the check wants them within 25 um of the wake logic's median at the final placement. The wake logic is six flops. At the scan stage they stood at (67.3, 158.7) um, where c47 and c48 lay 6.1 and 20.5 um off (c54 and c55, nearer, had gone to cfg_clk). The timing-driven placement then carried the six flops to (60.0, 160.4) um, and c48 ended 27.5 um off. The rule of the dense clusters, the mean of a small unit's cells and of the cells on their data pins, gave (67.9, 158.4) um at the scan stage and would have chosen the same clusters.

The placement stage now chooses the free core_clk clusters again after detailed placement, nearest the wake logic's final median among the clusters on core_clk, and moves the clock pins of the flops that change between the gated and the free clock (flow/spare_clocks.tcl, commit d4da969). Both kinds shift in chains 0 to 14, so the chains stay as stitched. In r38 A it moved 4 flop clock pins, to c47 and c46 at 3.3 and 22.6 um, and the floorplan check passed 50 of 50.

core_clk's mean arrival
-----------------------

The tree builder gave both layouts 13 levels, as in release 1.5. Layout r37 A read +11.5 ps at SS and +6.9 ps at FF against release 1.3, and r38 A, whose only difference is the clock pins of four spare flops, +6.7 ps and +4.3 ps:

.. code-block:: text

   FAIL: ss core_clk mean arrival over its registers 288.8 ps, release 1.3 282.1 ps, moved +6.7 ps (limit 5 ps)
   PASS: ff core_clk mean arrival over its registers 176.4 ps, release 1.3 172.1 ps, moved +4.3 ps (limit 5 ps)

No setting of the tree builder was changed to steer it. The miss stays the project row port_arrival_aim of signoff/pending. Every margin of the modem stays positive at the clocking of release 1.2's hand-off:

.. code-block:: text

   ports         budget  setup SS  setup FF  hold SS  hold FF  worst setup              worst hold
   est_ inputs      425      89.5     256.3    157.0     71.0  est_group[2] fall SS     est_data[105] fall FF
   est_ready        425     160.2     289.3    157.4     77.0  est_ready rise SS        est_ready fall FF
   rpt_ outputs     520      73.2     191.1    110.9     54.9  rpt_data[45] fall SS     rpt_data[49] fall FF
   rpt_ready        520     100.5     192.8     64.3     35.3  rpt_ready rise SS        rpt_ready rise FF
   cfg_ inputs     1600    2040.7    2225.5     84.8     40.4  cfg_req rise SS          cfg_addr[3] fall FF
   cfg_ outputs    1600    2187.2    2302.6    120.2     58.0  cfg_rdata[17] rise SS    cfg_rdata[26] fall FF
   0 negative margins

cfg_req now also enters the handshake logic, so the cfg\_ inputs' setup margin at SS falls from 2,226.6 ps to 2,040.7 ps, on cfg_req, and the cfg port registers number 90 where release 1.3 had 85.

r38 and r39: sign-off's rtl check
---------------------------------

Both release runs built 8_vt.def with the SHA-256 2f544cb5f74df4c861431291a510f68f147ce4f013a34fa3303dbcf7dce377ff, as layout r38 A did, and both read SIGNOFF FAIL on the rtl check alone:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 4705 s
         fail registers: 644 of 14458 registers' next states differ from the RTL: u_front.u_mac_array.g_lane[0].u_lane.result_im[0], ...
         fail macros: 58 of 706 macro inputs differ from the RTL: u_gram_store.g_wide.u_macro_1/ce_in, ...
         note: 669 registers of the RTL have no partner: u_hypothesis.g_engine[0].u_engine.u_rsqrt.mantissa[0], u_hypothesis.g_engine[0].u_engine.slot_rank[0], ...
         note: 651 registers of the final netlist have no partner: spare_c00_flop1, spare_c01_flop1, spare_c02_flop1, spare_c03_flop0, spare_c03_flop1 and 646 more
   SIGNOFF FAIL csi_engine (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, record

The check's folder holds a first reading of the RTL (read_slang-written) and a second, optimised one (read_slang-optimised), as in release 1.3's run r23. The second reading names each register of an unpacked array by flat bit index where the netlist keeps array and bit (slot_rank[0] against slot_rank[0][0]), so those registers find no partner. All 101 outputs were proved equal in both runs. In r39, with every time-out six times over (commit 67b288a), the first reading ran its proof step with a conflict limit of 5,000 from 16:29 to about 16:45, then a second proof step with a limit of 100 wrote 4 counterexamples to abc.cases at 16:50, and the second reading began the same second. The check reports none of the 4 and maps them to no register or output, and we did not trace them. A run of the rtl check alone on r38's database (``signoff run --only rtl`` in r38's clone, time-outs three times over) also moved to its second reading after 15 minutes and was stopped there, and so did a second one with the time-outs six times over, beside r39. On r37's database, from the same RTL, the check kept to its first reading and passed, with 1,778 of 46,213 points on random cycles.

The equivalence checker proved the final netlist of both runs equal to the RTL (make equivalence-final, EQUIVALENT, registers not paired one to one, scan_en held at 0), sign-off's equiv proved it equal to the synthesized netlist, and gatesim passed. The item stands as the tool row csi_engine:rtl of signoff/pending, and release 1.6 is not signed off. A run with the arrays' registers listed under [[retimed]] was not made.

Figures of r38 and r39
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r38 and r39
   * - setup slack, functional mode, at SS, TT and FF
     - +22.4 ps, +103.4 ps, +142.6 ps (worst at SS: u_back.u_selector.odd_word[0] to odd_total[22])
   * - hold slack at SS and FF
     - +31.2 ps, +13.7 ps
   * - setup slack, shift mode at SS
     - +743.0 ps
   * - port-register skew, clock skew
     - 11.1 ps, 28.9 ps
   * - power over the workload window at SS
     - 28.85 mW (SRAMs 15.04 mW, leakage 2.20 mW)
   * - static drop at SS
     - 1.07% (6.8 mV) on VDD and VSS
   * - synthesized cells, placed cells, cell area
     - 102,926, 123,537, 17,495 um2
   * - wire length
     - 765,800 um
   * - coverage, lines and branches
     - 99.33% and 98.58% (99.3% and 98.2% by the locked bench alone)
   * - mutants, all and control
     - 29 of 30 (96.7%) and 20 of 20 (100%); 83.3% and 90.0% by the locked bench alone; survivor 23 in hypothesis_scale
   * - faults
     - 16 of 16
   * - DRC
     - no marker in a judged rule, 88 of 437 windows

The project checks gave, on both runs: idle power of the standard cells 2.048 mW (10.2% of full load) at 833 ps and 2.035 mW (11.3%) at 941 ps at SS, full load 20.110 and 17.966 mW, one report per slot 38.5% and 42.9%; SLVT 8.17%; gating 99.18% (15,162 of 15,288 flops); report time 47,373 cycles at 3 lanes; every scan chain flushed and no unknown control output after reset on the netlists; the placed and final netlists equal to the RTL by the equivalence checker; both timing models within 2 ps of the block; the LEF equal to release 1.3's; the floorplan check 50 of 50. The threshold swap's margin report by unit:

.. code-block:: text

   unit                   endpoints   worst ps                under   under before
                                        before      after     after       the swap
   hypothesis dispatch          563      136.5       83.5         0              0
   report control                47      180.2      102.3         0              0
   report formatter             135       33.3       33.6       133            133
   register file                343       83.1       80.2         0              0
   register port                 93      686.0      634.3         0              0
   front sequencer              154       77.0       78.7         1              1
   SRAM look-ahead               24       63.4       64.8         2              2

Idle power at SS is 0.124 mW above release 1.5's in the base bin, with the SLVT share up from 6.76% to 8.17%; the run records no breakdown of that rise.

Weaknesses and what was not run
-------------------------------

- The late withdrawal bench runs one core_clk phase against cfg_clk in each scenario, so the acknowledge at the 9th edge after a late synchronizer never occurs, and the RTL cannot show late resolution in any case.
- A2 is always raised 0.2 ns after the edge that samples the withdrawal. Other points of that cycle are not swept.
- With the core held in its reset, A1's refusal and A2's look the same at the ports (cfg_rdata 0, cfg_error 1), so the monitor's rules alone tell them apart.
- The core is idle before A1 and wakes for it. A core kept running by estimator traffic is not in the sweep.
- The monitor's rule that cfg_ack may not rise at a request's first edge rests on the interface specification's registered ports. Its fall and hold rules are not judged from the 4th edge after the fall to the 21st after the rise.
- A write performed twice, which the interface specification allows, cannot be told from one.
- REQUEST's core-reset branch at the edge that samples the withdrawal is reached only by the short cfg reset bench's both_resets sweep, whose monitor counts it with CONFIRM's. No fault removes the cfg_req term from REQUEST alone.
- The limits of the short cfg reset and early est_last benches and the Verilator assertions from a random start state stand as release 1.5's run record lists them.
