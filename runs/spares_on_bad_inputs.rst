Spare cells on bad inputs: the floorplan check's spare table seen failing
=======================================================================

The floorplan check holds the placed design to the spare-cell table of the specification. It ran once on the
placed DEF of the first layout with spare cells (``build/spares_dev``, from the flow at the commit that made
the Makefile's scan key hold ``flow/spares.tcl``), and once on each of three copies damaged on purpose.
``tests/spares_on_bad_inputs.sh`` makes the copies and runs the check on each. It exits 0 only when the
placed DEF passes and every copy fails with the rule that the damage breaks:

::

   tests/spares_on_bad_inputs.sh build/spares_dev /tmp/spares_on_bad_inputs

Each check took about 20 s in the open-source OpenROAD, and the script 1 min 20 s in all.

What was damaged
----------------

- cluster_removed: the 18 cells of cluster 17 (a point of the 25 um grid) left the DEF with their nets, and
  the net into its first flop's SI was joined to the net out of its second flop's QN, so that the chains
  still pass and only the spare table sees the loss.
- inverter_slvt: spare_c30_inv1 on INVx1_ASAP7_75t_SL instead of INVx1_ASAP7_75t_L.
- cluster_moved: the 18 cells of cluster 30 moved 6 um east, farther than the reach of 5 um from any point of
  the 12.5 um grid.

What the script printed
-----------------------

::

   damage: /tmp/spares_on_bad_inputs/cluster_removed.def: 18 cells of spare_c17_*, 3 nets gone, 2 flops bridged in their chain
   damage: /tmp/spares_on_bad_inputs/inverter_slvt.def: spare_c30_inv1 on INVx1_ASAP7_75t_SL
   damage: /tmp/spares_on_bad_inputs/cluster_moved.def: 18 cells of spare_c30 6 um east
   === placed: build/spares_dev/3_2_place.def
   50 passed, 0 failed
   === placed: passed as expected (exit 0)
   === cluster_removed: /tmp/spares_on_bad_inputs/cluster_removed.def
   FAIL spare_count: 56 clusters and 1008 cells, for 57 clusters of 18 cells
   FAIL spare_base_grid: 46 clusters on the 25.0 um grid, 47 in the table
   48 passed, 2 failed
   === cluster_removed: failed as expected (exit 1), naming 'FAIL spare_count'
   === inverter_slvt: /tmp/spares_on_bad_inputs/inverter_slvt.def
   FAIL spare_mix: 1 clusters off the mix c30
   FAIL spare_lvt: 1 spare cells off LVT spare_c30_inv1
   48 passed, 2 failed
   === inverter_slvt: failed as expected (exit 1), naming 'FAIL spare_lvt'
   === cluster_moved: /tmp/spares_on_bad_inputs/cluster_moved.def
   FAIL spare_grid: 1 clusters farther than 5.2 um from a point of the 12.5 um grid c30, 0 points with two clusters
   FAIL spare_base_grid: 46 clusters on the 25.0 um grid, 47 in the table
   48 passed, 2 failed
   === cluster_moved: failed as expected (exit 1), naming 'FAIL spare_grid'
   4 passed, 0 failed

Release 1.3's placed DEF, which has no spare cells, fails the same check on spare_count, spare_base_grid,
spare_dense_grid and spare_clocks, with its 46 other rules passing.

Not covered
-----------

- The check reads the placed DEF only. That no spare cell moved, was resized or was removed after placement
  was read from the DEFs of the clock tree, routing and fill stages by a comparison outside the repository.
  The threshold swap, which runs after them, still moves the 114 spare flops to RVT, and the check does not
  run on its database.
- The dense grid is held loosely: a cluster counts for a control unit when it stands within 25 um of the
  median of the unit's registers in the placed design, since those registers move a little after the
  clusters are placed.
- The clocks are held by the port behind each flop and the gates on the way, and the free-clock clusters by
  their distance from their unit. Dont_touch does not survive into a DEF and is not checked.
