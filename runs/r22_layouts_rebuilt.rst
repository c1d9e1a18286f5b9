Release 1.3's layouts: overflow and cell area
=============================================

The run table lacked the global route's overflow and the cell area for the layouts of release 1.3 (r22 L1 to L4, r23 to r28) and for r29. The build folders of r22 and r23 to r27 went with the replaced machine, so we read the figures from rebuilds. Layout L4, r23, r26, r27 and r28 are one database (8_vt.def with the SHA-256 0de3249f...), and r28's rebuild of it (build/release_1_3) still holds its logs. Layouts L1 to L3 had none, so each was rebuilt in a clean clone of its commit with ``make BUILD=build_local/csi_engine THREADS=8 ROUTE_THREADS=8 vt``, one after another with nothing else running (build/h4/L1 to L3). r29's figures come from the runs that its record names (build/k2_dev/b_margin and b_margin_swap).

Measures
--------

Cell area is sign-off's cell_area_um2, as in runs/signoff.csv: the standard cells that have a signal pin, without taps, decaps, fill and the SRAM macros. The flow prints the same sum as the movable instances' area at the last legalization of the global-route stage (DPL-0007 in logs/5_1_grt.log). We also summed the LEF sizes of those cells over each 8_vt.def, and both readings agree to 0.1 um2. On release 1.3's database they give 17,304.6 um2, which is sign-off's figure. The threshold swap keeps every footprint, so the area after the swap is the same. Note that rows r07 to r18 L3 give the flow's design area (reports/\*_area.txt), which also counts the macros and taps, about 7,170 um2 more (24,471 um2 on release 1.3).

Overflow "at global route" is where the first global route ended, as in the earlier rows. This is the GRT-9010 line and the total of the final congestion report (GRT-0096). "After repair" is what the incremental route left after the global-route repair (GRT-9010, or nothing printed). On L2 and r29 the last GRT-9038 line (2 and 1 tracks) came before a last pass, after which the congestion report shows no overflow, so the table gives none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - log read
     - overflow at global route
     - after repair
     - cell area, um2
   * - r22 L1
     - build/h4/L1
     - 2 tracks on 2 edges, none short
     - 1 track on 1 edge
     - 17,273.6
   * - r22 L2
     - build/h4/L2
     - none
     - none
     - 17,311.0
   * - r22 L3
     - build/h4/L3
     - 2 tracks on 2 edges, none short
     - 1 track on 1 edge
     - 17,160.3
   * - r22 L4, r23, r26, r27, r28
     - build/release_1_3
     - 3 tracks on 3 edges, none short
     - not in the logs
     - 17,304.6
   * - r29
     - build/k2_dev/b_margin
     - none
     - not in the logs
     - 17,353.2

The incremental route of release 1.3 printed only its start and no result:

.. code-block:: text

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 257. Rerouting them with the nets around the congestion, in up to 50 passes.
   [WARNING GRT-1279] This global route stored no congestion markers. The 3 markers in category "Global route" are from an earlier global route; ...
   global route: 3 gcell edges over the derated capacity

The flow's count on the last line reads the congestion report, which here still holds the first route's three markers, so it does not give what the reroute left. r29's run printed the same start with 198 and no result. Its count of 0 edges only says that no report was written. On L1 to L3 the incremental route printed GRT-9010 or nothing, as in the table. Detailed routing ended with no violation on every one of these databases.

Rebuilds of L1 to L3
--------------------

Each rebuild took under 3 minutes from synthesis to the swap and reproduced the flow's figures in run r22's record exactly:

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - cells from synthesis
     - setup at SS before and after the swap
     - hold at FF
     - SLVT after the swap
     - cell leakage at SS
     - 8_vt.def SHA-256
   * - L1
     - 7d9782a
     - 103,564
     - +1.2, +1.1 ps
     - +13.8 ps
     - 14,264 (11.7%)
     - 1.439 mW
     - f7d4c9266ae11dd3...
   * - L2
     - e03a87e
     - 103,343
     - +9.1, +6.3 ps
     - +13.3 ps
     - 13,083 (10.8%)
     - 1.370 mW
     - 55a8bbff563466bb...
   * - L3
     - ff733b5
     - 102,107
     - +11.6, +13.0 ps
     - +12.8 ps
     - 12,124 (10.1%)
     - 1.300 mW
     - 9e52607dd159faca...

L2's and L3's WNS match their rows (6.3 and 13.0 ps, flow). L1's row gives sign-off's +2.7 ps, and the rebuild matches r22's flow figure of +1.1 ps for it. Sign-off's slack was not rerun on the rebuild, so the row's own figure was not checked there. The hashes of r22's DEFs were not recorded, so a byte-for-byte match could not be checked.

Not read
--------

- The overflow left by the incremental route after repair on release 1.3's database and on r29's.
- Sign-off's slack on L1's rebuild.
- r29's runs were on 3 threads from release 1.3's placement. They were read as they stand and not rebuilt.
