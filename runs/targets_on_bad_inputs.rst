Checks of release 1.3 on release 1.2's database and on bad inputs
==================================================================

Release 1.3 adds three checks of its own: ``make check-lanes`` (the workload's report time at 3 to 6
lanes), ``make check-period`` (the functional SDC's period, port budgets, uncertainty and derates, and
the base bin's SDC against it) and ``make check-power-fast`` and ``make check-power-base`` (the power
check in each speed bin). We ran each once on release 1.2's routed database, the one of release run
r20 (``8_vt.v``, ``8_vt.spef``, ``8_vt.def``, ``netlists/8_vt.v``), copied into a build folder of its
own, on one thread a run with three runs side by side. Then each was run on damaged copies of its
inputs.

``tests/targets_on_bad_inputs.sh`` makes the damaged copies and runs every case. It exits 0 only when
the release inputs pass and every damaged copy fails with a message that names the damage:

::

   tests/targets_on_bad_inputs.sh build/csi_engine /tmp/targets_on_bad_inputs

It reads the lane logs, the base bin's SDC and the power results that the four make targets left in
the build folder, and starts no simulation or power session of its own. It closed with
``17 passed, 0 failed`` in 9 s.

Both bins on release 1.2's database
-----------------------------------

Standard-cell power at SS (TT in brackets), with the workload's activity at each bin's period and the
SDC at that period:

.. list-table::
   :header-rows: 1

   * - bin
     - idle (mW)
     - full load (mW)
     - idle / full
     - one report per slot / full
     - limits
   * - fast, 833 ps
     - 1.701 (0.427)
     - 18.911 (21.993)
     - 9.0% (1.9%)
     - 37.7% (32.9%)
     - 15%, 50%
   * - base, 941 ps
     - 1.684 (0.407)
     - 16.872 (19.494)
     - 10.0% (2.1%)
     - 42.1% (37.0%)
     - 13.5%, 50%, full load at most 18.559 mW

The base bin gives release run r20's figures to the last digit, and its four power reports (both
windows at SS and TT) are the same as r20's. Release 1.2's database was not closed at 833 ps, so the fast bin's figures are those
of a database that misses that clock. The fast bin's report takes 39.462 us against 44.578 us, and
its load window draws 12% more, about the ratio of the clocks. The SRAMs draw 0.773 mW at idle in
both bins, and 2.676 and 2.458 mW under load.

The report time at each lane count, at 833 ps, with every report beat matching the model:

.. list-table::
   :header-rows: 1

   * - MAC_LANES
     - report_cycles
     - limit
   * - 3
     - 47,373
     - 49,000
   * - 4
     - 33,023
     - 40,000
   * - 5
     - 28,890
     - 32,000
   * - 6
     - 26,244
     - 26,666

The three-lane run at 941 ps gives the same 47,373 cycles.

What was damaged and how each check failed
------------------------------------------

- ``constraints/func.sdc`` with ``set core_period 941``:
  ``FAIL core_clk period: ... set 1 time(s) (line 4), at 941, expected once at 833 ps``.
- ``constraints/func.sdc`` with the estimator's input budget written as
  ``[expr {0.51 * $core_period}]`` (425 ps at 833 ps, and longer at a longer period):
  ``FAIL port budgets: ... est_ input max delay on line 33: [expr {0.51 * $core_period}], expected 425 ps as an absolute delay``.
- ``constraints/func.sdc`` with ``create_clock -name core_clk -period 833``: the period check names
  the number outside the period line, and the clock check names the clock.
- The base bin's SDC with 20 ps of setup uncertainty on core_clk:
  ``FAIL base bin: ... 2 line(s) differ: line 4 ... line 7``, and the uncertainty check fails too.
- ``make check-lanes LANE_BUDGET=120000``: ``FAIL report time at 4 lanes: 33023 cycles, over the
  limit of 30000``, and the same at 3, 5 and 6 lanes.
- ``make check-lanes LANE_RELEASE_LIMIT=3=45000``: ``FAIL report time at 3 lanes: 47373 cycles, over
  the limit of 45000``.
- The three-lane log given as the six-lane run: ``the design reads 3 lanes``. The four-lane log cut
  to its first five lines: ``the workload did not pass``.
- The base bin's results with a full-load limit of 0.95 times release 1.2's, given on the command line
  as ``make check-power-base POWER_LIMITS="--idle-limit 0.135 --partial-limit 0.50
  --full-load-limit 0.95"``, which reran nothing:
  ``FAIL full_load_power 16.872 mW at SS (limit 16.028 mW, 0.95 x release 1.2's 16.872 mW)``.
- The base bin's results with an idle limit of 9%: ``FAIL idle_power_ratio 10.0% of full load at SS
  (limit 9%)``.
- The base bin's results judged as a bin of 833 ps, the fast bin's judged as the base bin, and a copy
  of the base bin's results whose SS session read a core_clk of 833 ps: each fails on the period of
  the run or the session that differs.

Not run
-------

``make ci``, ``make check-targets`` and ``make signoff`` were not run with the new checks, since the
copied folder holds only the routed stage. ``make power-breakdown`` ran on the idle dump of each bin
(``POWER_BIN=base`` and ``POWER_BIN=fast``) and gave 1.684 and 1.701 mW, as the power check did.

The release comparison and the modem's margins
----------------------------------------------

``scripts/release_compare.py`` and ``scripts/modem_margins.py`` were run by hand on release 1.2's database against its own fixture, where every arc and mean came out equal and no arc moved, and then on damaged copies of their inputs, each of which failed with exit 1 and a line naming the damage:

- modem_margins.py: a deleted ``rpt_data[52] late rise`` line (no late rise arc of rpt_data[52]), a figure written ``1O.5``, a short line, an arc marked untimed, a missing ports file, a missing SDC, an SDC without core_period, the SS and FF files swapped, and a malformed clocking option;
- release_compare.py: the SS core_clk tree mean moved by 6.1 ps (1 clock mean moved), and an unreadable skew line.

These cases are not scripted. modem_margins.py reproduced release 1.2's published margins at 941 ps to the last digit (220.9 and 54.0 ps for the est\_ inputs, 106.7 and 64.4 ps for the rpt\_ outputs and so on). An arc moved by 3 ps in a copy was listed among the moved arcs, as it should be. A port file that gives one arc twice is read without a complaint, the later line winning, which the comparison does not catch.
