r29: the swap's margin for ECOs, and rpt_ready's hold buffer
============================================================

Release 1.4 makes a metal-only ECO on its routed base, and such a change cannot buy slack back by size or threshold. Two flow changes serve that base. The threshold swap now keeps 80 ps of setup at 833 ps on the control units' endpoints, and the hold repair no longer puts a 66 ps buffer (SS) into rpt_ready's fan-out, which set the fast bin's worst path in release 1.3. Both were tried on release 1.3's database, without spare cells. Every figure here is the layout tool's own, or OpenSTA's on the routed netlist and the flow's SPEF with one corner loaded (marked "one corner"). Sign-off was not run.

Margin of the swap
------------------

Until now the swap stepped a cell up while every path through it kept 20 ps. It now also keeps 80 ps on every path into a register or clock gate of the control units:

- hypothesis dispatch (u_hypothesis.u_dispatch)
- report control and formatter (u_back.u_control, u_back.u_formatter)
- register file and register port (u_register_file, u_register_port)
- front sequencer (u_front.u_sequencer)
- the SRAM wrappers' look-ahead logic (u_gram_store, u_factor_store and u_metric_store, without their read data registers).

The unit comes from the register's name, as in the SLVT report. During the passes each control register's clock pin gets 60 ps of setup uncertainty on top of its clock's, so the timer itself charges every path into it with the larger margin, and every other path keeps 20 ps. A control endpoint that had less than 80 ps before the swap leaves the cells on its paths as they were. Cells named spare_* are never swapped. The swap writes reports/8_vt_margin.txt and the same table into its log: per unit, the worst slack before and after and the endpoints under 80 ps, with those that were already under 80 ps before. The endpoints of the ECO's Gram answer qualifier are also read on the paths from the Gram store's read valid register (u_gram_store.b_rvalid), which is where the qualifier sits.

On release 1.3's 6_final database (build/k2_dev, log logs/8_vt.log):

.. code-block:: text

   unit                   endpoints   worst ps                under   under before
                                        before      after     after       the swap
   hypothesis dispatch          559       69.8       71.2         9              9
   report control                47      220.4       92.9         0              0
   report formatter             135        3.4        3.6       133            133
   register file                343       90.7       86.3         0              0
   register port                 93      576.2      561.7         0              0
   front sequencer              154      101.1       91.5         0              0
   SRAM look-ahead               24       48.0       49.9         4              4

   endpoint group                             endpoints all before  all after rvalid bef rvalid aft
   dispatch bank gate enables                         2      316.6      237.3      337.7      237.3
   dispatch loaded                                    9      335.0      265.1      439.5      329.1
   dispatch read_waiting                              1      122.3      105.2      616.5      558.5
   Gram look-ahead, from gram_rd_req_next             2       48.0       49.9      238.5      125.5

Every endpoint under 80 ps after the swap was under 80 ps before it. These are the dispatch's load_group[0] to [8] (69.8 to 75.5 ps), the Gram and factor stores' look-ahead registers gate_enable (48.0 and 60.7 ps), and the formatter's report registers, which rpt_ready's select holds at 3.4 ps. The Gram look-ahead's 48.0 ps come from the other requesters. From gram_rvalid through gram_rd_req_next it keeps 125.5 ps.

The same readings on both swapped databases, after the swap's own extraction (8_vt.spef):

.. list-table:: Release 1.3's database, swapped by release 1.3's swap and by the new one
   :header-rows: 1

   * - figure
     - release 1.3's swap
     - new swap
   * - SLVT cells
     - 10,246 (8.4%)
     - 10,347 (8.5%)
   * - LVT and RVT cells
     - 37,110 and 74,298
     - 37,055 and 74,252
   * - cell leakage at SS
     - 1.202 mW
     - 1.206 mW
   * - setup WNS at SS, hold WNS at FF
     - +2.9 ps, +13.1 ps
     - +2.9 ps, +13.1 ps
   * - worst setup: dispatch, report control
     - 25.8 ps, 52.3 ps
     - 71.2 ps, 92.9 ps
   * - worst setup: register file, register port
     - 25.1 ps, 518.3 ps
     - 86.3 ps, 561.7 ps
   * - worst setup: front sequencer, SRAM look-ahead
     - 37.9 ps, 20.9 ps
     - 91.5 ps, 49.9 ps
   * - worst setup: report formatter
     - 2.9 ps
     - 2.9 ps
   * - from gram_rvalid: bank gate enables, loaded
     - 237.3 ps, 323.0 ps
     - 237.3 ps, 329.1 ps
   * - from gram_rvalid: read_waiting, Gram look-ahead
     - 558.4 ps, 72.8 ps
     - 558.5 ps, 125.5 ps

Release 1.3's swap left 72.8 ps from gram_rvalid to the Gram store's look-ahead register, which the 50 to 60 ps of the qualifier would nearly use up. The new swap leaves 125.5 ps there. The price is 101 SLVT cells and 0.004 mW of leakage at SS.

The spare exclusion was checked on a scratch copy of the database in which six INVx1 and two SDFHx1 cells were renamed spare_test_0 to 7. The swap reported "8 spare cells left out", and all eight stayed LVT, where the unrenamed database has all eight at RVT after the swap.

rpt_ready's hold buffer
-----------------------

rpt_ready has an input delay of 520 ps max and 0 min, counted from the clock pin of the register nearest the mean arrival (u_hypothesis.g_engine[2].u_engine.entry[556] in the flow's two-corner session). The report registers are clocked at that mean. At FF their clock pins lie at 156.7 ps early and 185.9 ps late (midpoint 171.3 ps against a mean of 172.1 ps), and at SS at 252.6 and 301.3 ps (277.0 against 282.1 ps). Their clock arrival is therefore not the cause. The hold check at FF launches at the reference pin's early arrival and captures at the register's late one, and the 5% derates spread each of them by about 30 ps. Neither timer gives credit for the clock path that the two share (up to clkbuf_leaf_1__016125_, 63.5 ps early and 76.2 ps late at FF), since the launch is an input delay. The path must then take 42.4 ps at FF:

.. code-block:: text

   186.2   capture register's late clock arrival (beat_data[6])
  -157.1   reference pin's early clock arrival
     8.0   hold uncertainty
     5.3   library hold time
   ------
    42.4   ps that rpt_ready's path must take at FF for sign-off, before the flow's 15 ps

The path without its hold buffer takes about that much (port buffer, inverter, a buffer of the fan-out tree and one AO32), so the repair, which asks 15 ps more, put a BUFx2 into each of two branches of the fan-out tree. One of them, hold12416, drives 20 of the selects with a slew of 110 ps, and takes 65.3 ps at SS and 34.6 ps at FF. Sign-off asks no more than 0 ps beyond the SDC's uncertainty on that path. The flow's own 15 ps are there for paths inside the block, whose hold degrades with the estimate's drift and again at the top.

The fix keeps a margin of 5 ps for rpt_ready alone. flow/settings.tcl gets ``ready_hold_margin 5``, and before each repair (clock tree and global route) the port's minimum input delay is raised by the difference of the margins for the repair alone, and the SDC is read again right after it. The SDC and sign-off's check are unchanged. The clock tree stage and everything after it were rerun from release 1.3's placement on 3 threads, once as committed (control) and once with the change, with the old swap at the end of both. The control came out byte for byte as release 1.3's 8_vt.def (SHA-256 0de3249f...). A third run with a margin of 0 ps shows how far this goes.

.. list-table:: rpt_ready and the routed block, after the swap
   :header-rows: 1

   * - figure
     - release 1.3 (control)
     - margin 5 ps (committed)
     - margin 0 ps
   * - hold buffers on rpt_ready
     - 2 in the fan-out (BUFx2, 13 and 20 loads)
     - 2 on the trunk, added at global route
     - 1 on the trunk
   * - rpt_ready setup at SS, flow / one corner
     - +2.9 / +3.6 ps
     - +18.2 / +18.2 ps
     - +23.0 / +22.6 ps
   * - rpt_ready hold at FF, flow / one corner
     - +22.6 / +26.2 ps
     - +31.1 / +34.6 ps
     - +20.8 / +22.4 ps
   * - setup WNS at SS, hold WNS at FF
     - +2.9, +13.1 ps
     - +16.0, +12.4 ps
     - +17.0, +12.8 ps
   * - cells, SLVT after the swap
     - 121,654, 10,246 (8.4%)
     - 122,105, 10,280 (8.4%)
     - 122,111, 10,168 (8.3%)
   * - cell leakage at SS
     - 1.202 mW
     - 1.210 mW
     - 1.181 mW
   * - mean register arrival, SS and FF (one corner)
     - 282.1, 172.1 ps
     - 282.1, 172.2 ps
     - 282.0, 172.2 ps

With the 5 ps margin the repair at the clock tree left the fan-out alone. The global-route repair then added two BUFx2 ahead of the inverter, each with one load (22.0 and 24.2 ps at SS), where a delay costs little. After routing the path holds 31.1 ps at FF, so the global-route estimate was pessimistic on this path by more than 20 ps. The worst path at SS is now elsewhere, and rpt_ready's hold at FF has more slack than in release 1.3, so the modem's hold margin on rpt_ready does not shrink. The hold repair placed 92 more buffers at the clock tree and 534 more at global route across the block, which accounts for most of the 451 added cells.

Both flow changes together, the margin-5 database swapped by the new swap (build/k2_dev/b_margin_swap), give setup WNS +16.0 ps at SS and hold WNS +12.0 ps at FF, 10,416 SLVT cells (8.5%) and 1.226 mW of cell leakage at SS. Every control unit but the formatter (18.0 ps, rpt_ready) and the SRAM look-ahead then keeps 80 ps or more:

.. code-block:: text

   hypothesis dispatch          559       90.4       91.0         0              0
   report formatter             135       18.0       18.0       133            133
   SRAM look-ahead               24       44.4       46.4         4              4
   Gram look-ahead, from gram_rd_req_next             2       44.4       46.4      240.6      128.5

Whether the fix goes into release 1.4 is open until the relayout with spares has been signed off. The margin of 0 ps gained a few ps more and less leakage, but kept no allowance for the repair's estimate, so the committed margin is 5 ps.

Not checked
-----------

- Sign-off was not run on any of these databases, so sign-off's own extraction, its slack and its port checks (port skew, the modem's margins) were not read. The one-corner figures use the flow's SPEF.
- Power at either bin was not measured, and leakage is the swap's figure from the libraries' default states.
- No database with spare cells existed yet. The spare exclusion was seen only on renamed cells, and the 80 ps margin was not read on a base with spares.
- The dispatch's load_group (69.8 ps), the Gram and factor look-ahead registers (48.0 and 60.7 ps) and the report registers stay under 80 ps, since their logic allows no more. Whether the ECO needs any of them was not checked.
- The three flow runs used 3 and 2 threads. The control reproduced release 1.3, so the thread count did not change the layout there, but a run on 8 threads with the change was not made.
- The comment on ready_hold_margin in flow/settings.tcl was reworded after the runs. The setting itself is the one that was run.
