r40 to r42: sign-off's rtl check on release 1.6's database, tried again
========================================================================

Release 1.6's database fails sign-off's rtl check (tool row csi_engine:rtl of signoff/pending). These runs try the check again on a machine set up anew, with the installed sign-off command of the same version (1.6d), to learn whether the failure follows the database, the load or the spare clusters' clocks. No input of the build changed: commit 3369f0b changes the README alone.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it ran
     - result
   * - r40
     - 3369f0b
     - ``make views`` in the working tree on 8 threads, then ``signoff run signoff/csi_engine.toml --only rtl`` with an --out folder of its own, nothing else running
     - 8_vt.def with the SHA-256 2f544cb5f74df4c861431291a510f68f147ce4f013a34fa3303dbcf7dce377ff, release 1.6's byte for byte; the rtl check fails as in r38 and r39, 2,935 s, and reads OPEN under the tool row
   * - r41
     - 3369f0b
     - the rtl check alone on r40's 8_vt.def with the clock pins of the spare clusters c46 and c48 exchanged, so that c47 and c48 are on the free core_clk as in the database of commit c20ed30; started beside the last minutes of r40
     - fails the same way, 3,040 s
   * - r42
     - c20ed30
     - ``make views`` in a clean clone on 8 threads, then the rtl check alone, with that commit's configuration (time-outs three times over)
     - 8_vt.def with the SHA-256 0e66fa48e3049cfcbe1b6db7855561af024bdd726dd6d9432b90313d089b6923; the rtl check passes, 7 of 7 items, 2,480 s

r40 printed the lines of r38 and r39:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 2935 s
         fail registers: 644 of 14458 registers' next states differ from the RTL: u_front.u_mac_array.g_lane[0].u_lane.result_im[0], ...
         fail macros: 58 of 706 macro inputs differ from the RTL: u_gram_store.g_wide.u_macro_1/ce_in, ...
         note: 669 registers of the RTL have no partner: u_hypothesis.g_engine[0].u_engine.u_rsqrt.mantissa[0], u_hypothesis.g_engine[0].u_engine.slot_rank[0], ...
         note: 651 registers of the final netlist have no partner: spare_c00_flop1, spare_c01_flop1, spare_c02_flop1, spare_c03_flop0, spare_c03_flop1 and 646 more

r42 printed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2480 s
         pass outputs: 101 of 101 outputs proved equal to the RTL
         pass registers: 13448 of 15224 registers' next states proved equal to the RTL
         pass macros: 704 of 706 macro inputs proved equal to the RTL
         pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
         note: not a full proof: 1778 of 46213 compare points rest on 20000 random cycles (...)

What the check's folder showed
------------------------------

The check's folder was copied every few seconds while it ran, since each proof step overwrites its files. In r40 and r41 the first reading of the RTL ran a proof step with a conflict limit of 5,000 for about 20 minutes; a step with a limit of 100 then wrote 19 counterexamples, the next 4, and the second, optimised reading (read_slang-optimised) began within the minute. The two runs wrote the same counts and files of the same sizes. In r42 the first reading's step with a limit of 100 wrote 16 counterexamples and then 2, and the second reading began there too; it ended with 15,224 registers compared, where r40's ended with 14,458 and 669 of the RTL unpaired. The run record of r37 to r39 says that on r37's database the check kept to its first reading; r42, on the same database, does not bear that out. So the check reads the RTL a second time on both databases, and the second reading pairs the registers of unpacked arrays on one database and not on the other. The check reports none of the counterexamples and maps them to no register or output, and they were not traced here.

The two final netlists come from the same RTL, synthesis and constraints, and hold the same 15,614 sequential cells under the same names (u_hypothesis.g_engine[0].u_engine.slot_rank[0][0]$_DFFE_PP_ in both). They differ in what the layout's timing repair made of each placement: sizes and thresholds, 811 more cells in release 1.6's (561 more buffers, 168 more inverters) and a few dozen gates of other functions. The spare clusters' clocks are not what sets the failure off (r41). The outcome does not follow the load either: r40 and r42 each ran with nothing else on the machine.

r41's database was made from r40's 8_vt.def by moving the four spare flops' CLK connections in the DEF's NETS section, with the Python below; only the rtl check read it, through a copy of signoff/csi_engine.toml outside the repository whose [files] def named it. It is no layout.

.. code-block:: python

   import re
   text = open('build/csi_engine/8_vt.def').read()
   head, nets = text[:text.index('\nNETS')], text[text.index('\nNETS'):]
   for k in '01':
       nets = nets.replace(f'( spare_c46_flop{k} CLK )', f'( HOLD{k} CLK )')
       nets = nets.replace(f'( spare_c48_flop{k} CLK )', f'( spare_c46_flop{k} CLK )')
       nets = nets.replace(f'( HOLD{k} CLK )', f'( spare_c48_flop{k} CLK )')
   open('8_vt_swapped.def', 'w').write(head + nets)

What stands
-----------

The item stays the tool row csi_engine:rtl, and release 1.6 is not signed off. The equivalence checker's proof of the final netlist against the RTL (make equivalence-final, release runs r38 and r39) stands in. Listing the arrays' registers under [[retimed]] would tell the check that synthesis moved them, which it did not, and was not done. Renaming the netlist's registers to the second reading's form, or laying the block out again until the check passes, would be a change made to suit the check alone, and was not done either.

Not run: the equivalence checker on r40's netlist (r40's database is r38's byte for byte, on which it passed), and any other sign-off check.
