r21: release 1.2's database timed at 833 ps
============================================

Before any change for release 1.3 we timed release 1.2's routed database, as release run r20 built it on commit 9d40bd0, against the functional SDC with core_clk at 833 ps (commit 7d9782a). ``make period-study`` runs scripts/period_study.tcl in the layout tool at SS with the extracted parasitics, 5% OCV and 28 ps of setup uncertainty. We timed two stages of that database: 6_final, the routed block before the threshold swap, and 8_vt, the released block after it. The script's summaries and the worst slack into each register bank of the factor loops, the hypothesis engines, the stores and the report formatter are in runs/r21/.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - failing endpoints
     - of them gating, SRAM, port
   * - 6_final, before the swap
     - -89.6 ps
     - -82.3 ns
     - 2,339
     - 2 gating, none at an SRAM or a port
   * - 8_vt, released
     - -88.9 ps
     - -354.8 ns
     - 6,479
     - 51 gating, 182 SRAM inputs, 66 from rpt_ready, 8 rpt\_ outputs

What the study shows
--------------------

- The worst paths are logic depth. Before the swap the worst path of every failing unit is 21 to 27 cells and 750 to 806 ps of cell delay, with 3 to 12 ps of wire, and already holds 7 to 24 SLVT cells. The synthesis built this logic for 941 ps.
- The swap spent the slack that 941 ps left. It put 64% of the cells on RVT, so at 833 ps every path it touched fails by about the 108 ps that the period lost. The gating checks, the SRAM inputs and the report link fail only after the swap.
- The Gram store's first SRAM gate has +32.2 ps of gating setup before the swap and -88.0 ps after it. rpt_ready into the report registers has +7.0 ps before and -60.9 ps after, and the worst rpt\_ output -47.5 ps after.
- Before the swap the failing endpoints are in u_hypothesis (1,769), the MAC lanes (365), the covariance working set (99), whitening (32), the MI mapper (28), the factor unit (24), the selector (18), the stream input (3) and the register file (1).

Failing endpoints of 6_final by 10 ps of slack:

.. code-block:: text

    -90 to -80 ps     33      -40 to -30 ps    347
    -80 to -70 ps    162      -30 to -20 ps    360
    -70 to -60 ps    251      -20 to -10 ps    339
    -60 to -50 ps    230      -10 to   0 ps    383
    -50 to -40 ps    234

Loops stage by stage
--------------------

Worst setup slack into each register bank of the front factor loop (diagonal to scaled column, 7 cycles) and of a hypothesis engine, before the swap:

.. list-table::
   :header-rows: 1

   * - loop
     - register bank
     - slack at 833 ps
   * - front factor
     - pivot
     - -72.4 ps
   * - front factor
     - rsqrt mantissa, line
     - +92.5, +96.2 ps
   * - front factor
     - rsqrt fit
     - -79.6 ps
   * - front factor
     - rsqrt output, reduced reciprocal
     - +63.2, +116.7 ps
   * - front factor
     - lane operand, product
     - -53.4, -85.5 ps
   * - front factor
     - lane result (re, im)
     - -69.8, -73.3 ps
   * - front factor
     - working-set entries 0 to 6, entry 7
     - +172 ps or more, -77.8 ps
   * - hypothesis engine
     - product (complex multiply in one stage), sum
     - -89.6, -78.4 ps
   * - hypothesis engine
     - G_eff cross, mix, scale
     - -89.2, -68.3, -72.8 ps
   * - hypothesis engine
     - scale product
     - -81.2 ps
   * - hypothesis engine
     - factor square, sum
     - -69.0, -13.8 ps
   * - hypothesis engine
     - rsqrt mantissa, line, fit, output
     - +2.2, +6.5, -87.1, -6.1 ps
   * - hypothesis engine
     - quality square, log fraction
     - -68.9, -62.6 ps

Every stage of both loops fails or nearly fails at 833 ps, so no stage can take another's logic. The engines' schedules rest on the same stages.

What followed
-------------

- The first attempt is the synthesis and layout aimed at 833 ps with the RTL unchanged, and the threshold swap run against 833 ps (run r22).
- The report link is restructured as the plan's S1 gives it, before any layout judges it, since its two budgets are absolute.
- The hypothesis engine's product stage holds a whole complex multiply, the one stage whose depth the RTL can take out without a cycle.

Not run: sign-off's timer on this database at 833 ps. The layout tool's timer read -88.9 ps where the plan, from sign-off's slack at 941 ps, expected about -86 ps.
