r23: the release run of 1.3
===========================

r23 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit b573e5d, placed beside the locked files, on 8 threads, the Makefile's default. It built the layout from synthesis to GDS and its views, then ran the sign-off command with four jobs and --record while the project's checks ran beside it. It took 2 hours 13 minutes (7,980 s). Sign-off read SIGNOFF FAIL: 28 checks passed and one, rtl, failed. Every project check passed, and make ended with exit 2 because of the sign-off command.

Layout
------

The layout came out byte for byte as layout L4 of run r22: 8_vt.def has the SHA-256 0de3249f678b3e9095deeef162656a960a4897020a83a2dea21e344d0282b85f in both, and so does 6_final.def. Synthesis gave 103,453 cells and 15,170 registers, and the threshold swap left 10,246 SLVT cells (8.4%), 37,110 LVT and 74,298 RVT, with 1.202 mW of cell leakage at SS by the libraries' default states. The layout tool read +2.9 ps of setup at SS and +13.1 ps of hold at FF after the swap.

Sign-off
--------

The command passed 28 checks, lock 3 of 3 beside the locked files among them, and failed rtl. Figures: setup +8.8 ps and hold +12.8 ps with core_clk at 833 ps, power 28.52 mW over the workload window at 833 ps, 62,850 timed endpoints, static drop 1.15% on VDD and 1.07% on VSS, port skew 10.7 ps, clock slew 23.9 ps, mutants 80.0% all and 95.0% control by the design's own bench (survivors 18, 22 and 23), faults 6 of 6, and the DRC deck on 88 of 437 windows with no marker in a judged rule. The report is in signoff/excerpts/r23_release_run.txt, and runs/signoff.csv holds its figures.

The rtl check's lines:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 7214 s
         fail registers: 655 of 14583 registers' next states differ from the RTL: u_front.u_mac_array.g_lane[0].u_lane.result_im[0], ...
         fail macros: 56 of 706 macro inputs differ from the RTL: u_factor_store.g_wide.u_macro_1/wd_in[64], ...
         note: 718 registers of the RTL have no partner: u_hypothesis.g_engine[0].u_engine.u_rsqrt.mantissa[0], ...
         note: 594 registers of the final netlist have no partner: u_front.u_factor.g_rinv[0].reduced[0][0], ...
         note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The check's folder holds a first reading of the RTL (read_slang-written, dated when the check began) and a second, optimised one (read_slang-optimised, written about 85 minutes later), which r20's folder does not have. In the check's list of points not proved, the registers only in the netlist are the MAC lanes' products (408, named product[i][j]), the factor unit's reduced reciprocals (168) and the engines' slot ranks (18), and the registers only in the RTL are the same arrays named by flat bit index (product[0] to product[135] for each lane) beside the registers that synthesis drops, which r20 also listed. The MAC lanes' RTL is unchanged since release 1.2, whose run r20 paired these registers. The first reading's comparison ran from the start of the check until the second reading, under the load of four sign-off jobs and the project's checks.

The equivalence checker then proved r23's final netlist equal to the RTL, run by hand in the clone after the run (``make equivalence EQUIVALENCE_NETLIST=build/csi_engine/netlists/8_vt.v``, exit 0 after 81 s, registers not paired one to one, scan_en held at 0).

After the run
-------------

Run r24 is ``signoff run --only rtl -j 4`` in r23's clone on r23's database, alone on the machine, with r23's configuration and ``patience = 3`` (every tool time-out tripled) at its head. The check made only its first reading of the RTL, paired the arrays' registers as r20 did, and passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2519 s
         note: not a full proof: 1773 of 46324 compare points rest on 20000 random cycles (u_gram_store.g_wide.u_macro_1/ce_in, ...)

The configuration now sets ``patience = 3``, and the rtl item stands in signoff/pending until a whole release run passes it. A run with the arrays' registers listed under [[retimed]] was not made, and r24 does not say whether the load or the time-out alone made r23's check move to its second reading.

.. code-block:: text

   setup/func/SS   +8.8 ps, rpt_ready to u_back.u_formatter.beat_data[10]$_DFF_P_/D
   setup/func/FF   +130.8 ps, rpt_ready to u_back.u_formatter.rpt_data[30]$_DFF_P_/D
   hold/func/FF    +12.8 ps, u_front.u_mac_array.g_lane[1].u_lane.product[2][8] to ...operand[52] (scan input)
   hold/func/SS    +30.2 ps, the same path

The worst setup path is the report link's select, as on every layout of the release. The signed-off database keeps rpt_ready unregistered, and its path is one AO32 a bit behind the port's buffer tree, in which the repair left a hold buffer of 66 ps at SS (run r22, L4).

Project checks
--------------

.. code-block:: text

   SCAN CHAINS PASS / SCAN CHECK PASS          15170 scan flops, 16 chains
   RESET CHECK PASS                            RTL, synthesized and placed netlists
   equivalence: exit 0 after 78 s
   period check: 11 passed, 0 failed           func.sdc at 833 ps and the base bin's SDC at 941 ps
   PASS slvt_share 8.42% (limit 35%)
   PASS gating_share 99.22% (15052 of 15170 flops behind a clock gate, limit 92%)
   PASS factor_recurrence 7 cycles over 3 runs (limit 7)
   PASS starting_utilization 55.14% inside the frozen outline
   PASS idle_power_ratio 10.3% of full load at SS (limit 15%), 2.0% at TT, fast bin
   PASS partial_power_ratio 38.6% of full load at SS (limit 50%), 33.0% at TT, fast bin
   PASS idle_power_ratio 11.4% of full load at SS (limit 13.5%), 2.2% at TT, base bin
   PASS partial_power_ratio 43.0% of full load at SS (limit 50%), 37.1% at TT, base bin
   PASS full_load_power 17.539 mW at SS (limit 18.559 mW, 1.1 x release 1.2's 16.872 mW), base bin
   0 target checks failed
   PASS report time at 3 lanes: 47373 cycles, limit 49000
   PASS report time at 4, 5 and 6 lanes: 33023, 28890 and 26244 cycles, limits 40000, 32000 and 26666
   PASS: ss and ff: every port arc of the model lies within 2.0 ps of the block    (worst 0.71 ps, cfg_error late)
   0 view comparisons failed
   PASS: the LEF equals release 1.2's
   2098 arcs moved by more than 2.0 ps against release 1.2
   PASS: ss core_clk mean arrival over its registers 282.1 ps, release 1.2 280.8 ps, moved +1.3 ps (limit 5 ps)
   PASS: ff core_clk mean arrival over its registers 172.1 ps, release 1.2 171.6 ps, moved +0.5 ps (limit 5 ps)
   modem margins at 833 ps: 0 negative (least setup rpt_ready 54.8 ps at SS, least hold rpt_ outputs 41.0 ps at FF)
   PASS: report link check, every beat taken once and in order under backpressure
   PASS: report gate check
   PASS: root gate check, 0 gated edges in the idle window of 21337 core_clk edges
   0 of 10 bench runs failed the SRAM gate check    (the SRAM clock and look-ahead checkers)
   4 passed, 0 failed                               (idle bench)

Power at SS, in mW, by the project's check, standard cells and the SRAMs' Liberty power:

.. code-block:: text

   bin   window  internal  switching  leakage   cells   SRAMs
   fast  load      10.891      7.410    1.331  19.631   2.676
   fast  idle       0.133      0.039    1.845   2.017   0.773
   base  load       9.646      6.561    1.331  17.539   2.458
   base  idle       0.122      0.036    1.845   2.002   0.773

Against release 1.2 (run r20, 941 ps), idle leakage rose from 1.512 to 1.845 mW, within the plan's budget of 0.66 mW, and the base bin's full load from 16.872 to 17.539 mW.

The SRAM clock report on the same database (``make sram-clock-report``, which make signoff does not run) gives each SRAM gate's enable 239.5 to 362.5 ps of setup at SS, where release 1.2's Gram gate had 20.0 ps at 941 ps, clock slew at the macros of at most 23.4 ps, and SRAM input hold of at least 29.2 ps at FF.

Not run in r23: the period study and the SRAM clock report, which were run on L4's identical database, and the equivalence proof of the final netlist, made by hand in the clone after the run.
