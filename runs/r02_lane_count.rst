r02: cells by unit and the choice of MAC_LANES
==============================================

The architecture sets MAC_LANES to the value that comes nearest 52,000 cells at the first synthesis. tools/unit_cells.tcl synthesizes the design with each unit kept as a module and counts its cells. It was run on commit cc897d7, after the hypothesis engines had shared their Gram banks, at 3 and 4 lanes.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 3 lanes
     - cells, 4 lanes
     - plan, 4 lanes
   * - stream_input
     - 1,057
     - 1,047
     - 1,500
   * - covariance working set
     - 10,418
     - 10,212
     - 5,000
   * - mac_array
     - 12,791
     - 17,073
     - 12,000
   * - front_sequencer
     - 962
     - 1,044
     - 1,500
   * - factor_unit with rsqrt_unit
     - 3,402
     - 3,317
     - 3,000
   * - whiten_unit
     - 8,012
     - 7,386
     - 2,500
   * - hypothesis engines, each
     - 18,359 to 18,855
     - 18,042
     - 4,750
   * - hypothesis dispatch with the Gram banks
     - 1,325
     - 1,321
     -
   * - mi_mapper
     - 1,482
     - 1,493
     - 2,500
   * - selector
     - 1,823
     - 1,840
     - 2,000
   * - report control and formatter
     - 567
     - 546
     -
   * - register_port and register_file
     - 1,267
     - 1,232
     - 2,000
   * - store wrappers
     - 2,626
     - 2,624
     - 1,500
   * - whole design
     - 102,026
     - 121,689
     - 52,000

Every lane count exceeds 52,000, so MAC_LANES is set to 3, the smallest that the requirements accept and the one nearest the plan. At 3 lanes the report time is expected near 46,000 cycles against the limit of 53,333. The design stays inside the sign-off size bar, which allows 1.5 times the locked 104,000 cells.

The engines are larger than planned because a rank-4 hypothesis needs 96 real multiplies, so an engine must do about 2.7 multiplies a cycle to average 14 cycles a hypothesis. Each engine holds three pairs in flight with four multipliers in its complex multiply-accumulate unit and two in its scaling lane. The covariance working set holds three sets of ten 80-bit entries, and the whitening unit's operand selection is wide. Both are open for area work.
