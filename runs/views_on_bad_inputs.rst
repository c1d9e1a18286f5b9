Views on bad inputs: the view comparisons seen failing
======================================================

The two view comparisons that ``make check-views`` runs, ``scripts/abstract_check.py`` (the LEF against
the routed DEF) and ``scripts/model_check.py`` (a Liberty model against the block's port timing), had
passed in every run and had never been seen to fail. Each ran here once on the release 1.0 views as they
stand, and once on a copy damaged on purpose. The views were only read: the release 1.0 views that run r14 built
(``csi_engine.lef``, ``8_vt.def``, ``csi_engine_ss.lib`` and the port timing ``views_check/ss.ports``), with
``constraints/func.sdc`` of this checkout. The damaged
copies and the logs went to a folder of the run's own.

``tests/views_on_bad_inputs.sh`` makes both damaged copies and runs the four comparisons. It exits 0 only
when both release views pass and both damaged copies fail with a message that names the damage:

::

   tests/views_on_bad_inputs.sh build/csi_engine /tmp/views_on_bad_inputs

With no arguments it reads ``build/csi_engine`` and writes under ``${TMPDIR:-/tmp}``. The lines below are
from a second run of the script on the same files, through ``build/csi_engine``, which also closed with
``4 passed, 0 failed``. The four comparisons
took 0.4 to 0.8 s each, and the script 3.5 s in all.

What was damaged
----------------

- LEF: the one shape of pin ``est_data[0]`` (M4, west edge) moved 0.96 um north, from
  ``RECT 0 59.616 0.084 59.64`` to ``RECT 0 60.576 0.084 60.600``. Nothing else changed (one line of
  ``diff``).
- Liberty, SS: of the two timing groups from ``core_clk`` to output ``rpt_data[0]``, the second holds the
  larger (late) delays. Its ``cell_rise`` table gained 5 ps at all 25 points, so the late rise arc moves by
  5 ps on the table (5.25 ps once scaled by the instance derate of 1.05), against a tolerance of 2 ps. The
  early arc keeps its figure, since the check takes the smaller of the two groups for it.

Commands and what they printed
------------------------------

LEF of release 1.0 against its routed DEF, **pass** (exit 0):

::

   python3 scripts/abstract_check.py --lef build/csi_engine/csi_engine.lef \
       --def build/csi_engine/8_vt.def --design csi_engine

   die: LEF 222.372 x 185.22 um, DEF 222.372 x 185.22 um
   pins: LEF 330, DEF 330
   supply VDD: 9 shapes on M9 in the LEF, 9 in the DEF
   supply VSS: 9 shapes on M9 in the LEF, 9 in the DEF
   keep-out M1 (176.052 0 222.372 46.32): 0 LEF obstructions inside it, rest of the die covered
   keep-out M2 (176.052 0 222.372 46.32): 0 LEF obstructions inside it, rest of the die covered
   keep-out M3 (176.052 0 222.372 46.32): 0 LEF obstructions inside it, rest of the die covered
   keep-out M4 (176.052 0 222.372 46.32): 0 LEF obstructions inside it, rest of the die covered
   PASS: build/csi_engine/csi_engine.lef matches build/csi_engine/8_vt.def

LEF with ``est_data[0]`` moved, **fail** (exit 1), naming the pin, both shapes and the edge:

::

   python3 scripts/abstract_check.py --lef /tmp/views_on_bad_inputs/pin_moved.lef \
       --def build/csi_engine/8_vt.def --design csi_engine

   die: LEF 222.372 x 185.22 um, DEF 222.372 x 185.22 um
   pins: LEF 330, DEF 330
   (the supply and keep-out lines as above)
   mismatch: pin est_data[0]: LEF M4 (0 60.576 0.084 60.6) west; DEF M4 (0 59.616 0.084 59.64) west
   FAIL: 1 differences between /tmp/views_on_bad_inputs/pin_moved.lef and build/csi_engine/8_vt.def

SS model of release 1.0 against the block's port timing, **pass** (exit 0); of its 600 lines, the
header, the rows of ``rpt_data[0]``, the worst of the report outputs and the verdict:

::

   python3 scripts/model_check.py --liberty build/csi_engine/csi_engine_ss.lib \
       --ports build/csi_engine/views_check/ss.ports --design csi_engine --corner ss \
       --sdc constraints/func.sdc

   ss: model build/csi_engine/csi_engine_ss.lib against the block's figures in build/csi_engine/views_check/ss.ports, tolerance 2.0 ps
   ss: clock-to-output tables scaled by the instance derate, late 1.05 and early 0.95
   rpt_data[0]      late      402.78    422.92    422.25    +0.71 fall   -19.47
   rpt_data[0]      early     370.64    352.10    351.99    +0.12 fall   +18.94
   rpt_outputs  late      +0.87 ps at rpt_data[45] (rise), unscaled   -21.52 ps
   PASS: ss: every port arc of the model lies within 2.0 ps of the block

SS model with the late rise arc of ``rpt_data[0]`` 5 ps slower, **fail** (exit 1), naming the port, the
arc and both figures (the same excerpt):

::

   python3 scripts/model_check.py --liberty /tmp/views_on_bad_inputs/arc_changed_ss.lib \
       --ports build/csi_engine/views_check/ss.ports --design csi_engine --corner ss \
       --sdc constraints/func.sdc

   rpt_data[0]      late      407.78    428.17    422.25    +5.92 rise   -19.01
   rpt_data[0]      early     370.64    352.10    351.99    +0.12 fall   +18.94
   rpt_outputs  late      +5.92 ps at rpt_data[0] (rise), unscaled   -21.52 ps
   mismatch: rpt_data[0] late rise: model 428.17 ps on the instance, block 422.25 ps
   FAIL: ss: 1 port arcs missing or outside 2.0 ps

(The columns of the port rows are: table ps, on the instance, block ps, difference and its edge, and the
table less the block unscaled.)

Result
------

Both comparisons pass on the release views and fail on one damaged copy each, with the damaged pin or arc
named in their ``mismatch:`` line. The script closed with ``4 passed, 0 failed``. The FF model was not
damaged or run here; it goes through the same code with ``--corner ff``.
