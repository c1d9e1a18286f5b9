The ECO's scripts on bad inputs
===============================

Both scripts of the ECO's checks were run once on inputs made wrong by hand, on the database of run r30's layout B3 (commit 47d8ecc), and each failed with exit 1:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - output
   * - tests/register_names.py
     - a change record whose register line names spare_c99_flop0, which the netlist lacks
     - ``FAIL: 0 instances named spare_c99_flop0 in build/csi_engine_eco/netlists/9_eco.v``
   * - tests/register_names.py
     - a change record with no register line
     - ``FAIL: /tmp/bad_changes2.txt names no register``
   * - scripts/eco_record.py
     - a base DEF cut off after its first 2,000 bytes
     - ``FAIL: /tmp/bad.def has no NETS section``

The same scripts on the true inputs renamed the 4 spare flops that the ECO took and wrote the record of run r30.
