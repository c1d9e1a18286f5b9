r30: the spare-cell base and the metal-only ECO
================================================

These layouts built release 1.4: release 1.3's RTL laid out again with 57 spare clusters (the specification's spare-cell table), and the ECO of the Gram answers (specification, "Gram answers after a stop") made on the routed base by metal and vias alone. Every layout ran on 8 threads. Figures are the layout tool's own at SS (setup, hold) and FF (hold), unless a line names sign-off.

Base layouts
------------

.. list-table::
   :header-rows: 1

   * - layout
     - flow
     - setup SS after swap
     - hold FF after swap
     - overflow at global route
     - cell area
     - what it showed
   * - B1 (build/spares_dev)
     - commits 6cd40c0 and 6b0b8ce, release 1.3's swap
     - +12.2 ps
     - +13.8 ps
     - 5 tracks, none short
     - 17,411 um2
     - the spares cost no timing (release 1.3's same flow gave +2.9 ps), but the swap took all 114 spare flops to RVT
   * - B2
     - with the rpt_ready hold margin (e1ce2ef) and the swap's 80 ps on the control units (b778642)
     - +13.8 ps
     - +13.2 ps
     - 3 tracks, none short
     - 17,353 um2
     - spare flops stay LVT, every control unit but the formatter keeps 80 ps; sign-off's electrical check failed on one slew
   * - B3 (commit 47d8ecc)
     - the swap leaves the drivers of output ports as they are
     - +13.8 ps
     - +13.2 ps
     - 3 tracks, none short
     - 17,353 um2
     - the release candidate

Each routed with no router and no antenna violation. The base has 122,950 cells after the swap, 7.9% of them SLVT, and 1.212 mW of cell leakage at SS (release 1.3: 121,654 cells, 8.4% SLVT, 1.202 mW).

B2's sign-off check of slack, electrical and clocks (``signoff run --only slack,electrical,clocks``, on both the base and the ECO) passed slack with 36 of 36 items and failed electrical on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 697 s
         fail slew/func/SS: 1 pins over; worst scan_out_buffer_12/Y 0.3208 ns (at most 0.32)

The buffer drives scan_out[12] from the middle of the die over a 39 fF wire, and the threshold swap had made it RVT. The swap reads slack and not slew, so B3 leaves every cell that drives an output port at the threshold it was given (117 cells).

The swap's margin by unit on B3 (reports/8_vt_margin.txt):

.. code-block:: text

   unit                   endpoints   worst ps                under   under before
                                        before      after     after       the swap
   hypothesis dispatch          559      106.9       91.1         0              0
   report control                47      171.8      113.6         0              0
   report formatter             135       32.8       33.0       133            133
   register file                343       94.5       88.9         0              0
   register port                 93      678.7      617.9         0              0
   front sequencer              154      125.4       80.4         0              0
   SRAM look-ahead               24       66.1       67.7         2              2

The formatter's registers are held by rpt_ready's select and had 32.8 ps before the swap, and the two look-ahead registers by the other requesters of their stores.

Cost of the spares
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - spares
     - share
   * - cells
     - 1,026 in 57 clusters (114 flops, 57 ties)
     - 0.8% of the 122,950 placed cells, 1.0% of the 103,447 synthesized
   * - cell area
     - 123.8 um2, by the cells' LEF sizes on B3
     - 0.7% of sign-off's 17,477 um2
   * - leakage at SS
     - 7.6 uW for all 1,026 (0.8 uW at TT)
     - 0.6% of the base's 1.212 mW of cell leakage
   * - idle power at SS
     - about 13 uW, the leakage with the clock pins of the 8 flops on the free core_clk and on cfg_clk
     - 0.6% of release 1.3's idle power
   * - power while the core runs, SS
     - about 0.12 mW, the 106 flops behind the root gate
     - 

The leakage and the clock-pin power are a power report on B1's routed layout before the swap, with every net but the clocks held still (specification, "Spare cells"). The base's placement, clock tree and routing absorbed the clusters: setup after the swap came out +12.2 ps on B1 against +2.9 ps for release 1.3's flow on the same RTL, with 5 overflowing tracks at global route against 3.

ECO trials
----------

The ECO's first netlist counted every grant in the cycle of the grant, from the Gram store's own next grant. That grant comes late in the cycle (about 1,006 ps of the capture edge's 1,092 ps at SS), and five spare gates behind it missed the count's flop by 93.3 ps. Counting the grant a cycle later, from a register, still left three gates between the count and gram_rvalid's loads, and the Gram store's look-ahead register missed by 24.5 ps. The RTL patch then registered the whole qualifier (answer_ready), so gram_rvalid meets a single spare OR2. On B1 that gave +32.8 ps on the touched paths, and on B2 and B3 +96.3 ps, where the swap kept the margin for it.

.. list-table:: Touched paths of the ECO on B3: every path through the moved loads, and through the spare gates after the change
   :header-rows: 1

   * - 
     - setup, worst of both corners
     - hold, worst of both corners
   * - before the ECO
     - +133.8 ps
     - +46.9 ps
   * - after the ECO
     - +96.3 ps
     - +39.0 ps

The ECO on B3 left the block's slack as it was: setup +13.8 ps at SS, hold +13.2 ps at FF.

The ECO took 16 spare gates and 4 spare flops of clusters c31 and c34, next to the Gram store's read registers, moved 3 loads of the read valid register's net to the qualified answer and rerouted 25 nets, with no router and no antenna violation and no cell added, removed, moved or resized. Sign-off's frozen check on B2's ECO passed 7 of 7 items with 25 nets rerouted and no cell changed.

The ECO's record (``make eco-record``) on B3:

.. code-block:: text

   shapes by layer (added, removed):
     V1: +67 -51
     M2: +99 -73
     V2: +101 -33
     M3: +101 -32
     V3: +64 -17
     M4: +74 -20
     V4: +43 -16
     M5: +59 -34
     V5: +23 -15
     M6: +21 -9
     V6: +16 -2
     M7: +9 -1
   layers changed: 12 (V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7)
   windows of 10 um touched: 15 of 437

So the ECO changes twelve masks, every signal layer from V1 to M7, where it aimed at the fewest. The router destroys and reroutes each touched net whole. The reset copy net2978, whose new loads are two spare NOR2s, accounts for 26 of the 31 M6 and M7 shapes and 14 of the 16 V6 shapes, together with the read valid net and the grant net. A change that kept every old wire and routed only the new connections on M2 to M4 would change fewer masks; it was not tried.

Equivalence of the ECO
----------------------

The equivalence checker first ran on the ECO netlist with the base's synthesis as its hints, and ended without an answer (exit 2 after 308 s, "no relation between the registers was found"). With the patched RTL's synthesis as hints and the reset named it had not ended after 14 minutes and was stopped. The ECO stage now records which register of the patched RTL each spare flop holds, and the checker's copy of the netlist takes those names (tests/register_names.py). It then proved the ECO netlist equal to the patched RTL in 49 s. Sign-off's own equiv check passed 6 of 6 items on the ECO under the spare names.

Not run here
------------

No whole sign-off ran on these layouts. The release run is r31.
