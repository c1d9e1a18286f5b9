r17: release 1.1 rebuilt as the baseline of release 1.2
========================================================

Release 1.2 is judged against release 1.1, so we rebuilt release 1.1 from a clean clone of commit 10dd3fc, on 8 threads, with ``make gds views`` and then ``make eco-views``. The power check and the idle power breakdown then ran on the ECO's database with its netlist and parasitics (the ECO's ``check-power`` and ``power-breakdown`` targets, with the variables that the ECO's checks set), the ECO's ``check-model`` wrote its port figures, and scripts/port_skew.tcl of release 1.2 read its port registers at SS and at FF.

The rebuild gave the figures of run r16 to the last digit: 2.431 mW of standard-cell power at idle and 16.631 mW at full load at SS, 14.6% and 45.1% for the idle and partial-load ratios, and a mean arrival of 253.8 ps at SS and 157.0 ps at FF over core_clk's registers, as the release 1.1 integration notes give them. The SHA-256 of the ECO's 9_eco.def was 7e71d9d4c3a2b100f4144773232fc6184869a6418232323266adf02ad22c384c. Run r16 recorded no checksum, so the comparison rests on these figures. The LEF, the port figures and the port registers' arrivals went into tests/fixtures/release_1_1, with a note of the commit and commands.

.. code-block:: text

   corner window  internal switching   leakage     cells     SRAMs  (mW)
   SS     load       9.118     6.395     1.118    16.631     2.458
   SS     idle       0.589     0.306     1.536     2.431     0.773
   PASS idle_power_ratio 14.6% of full load at SS (limit 15%), 6.7% at TT
   PASS partial_power_ratio 45.1% of full load at SS (limit 50%), 40.0% at TT

The idle breakdown of this run by class is the baseline of release 1.2 (run r19 gives the other side):

.. list-table:: Standard-cell power at idle by class, SS, mW (run r17, release 1.1)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
   * - logic
     - 102,088
     - 0
     - 0
     - 1.131
     - 1.131
   * - clock buffers ahead of the first gates
     - 109
     - 0.450
     - 0.306
     - 0.004
     - 0.760
   * - gated flops
     - 14,601
     - 0
     - 0
     - 0.250
     - 0.250
   * - clock gates on the free clock
     - 92
     - 0.079
     - 0
     - 0.026
     - 0.105
   * - clock buffers behind gates
     - 1,156
     - 0
     - 0
     - 0.086
     - 0.086
   * - flops on the free clock
     - 135
     - 0.060
     - 0
     - 0.000
     - 0.060
   * - clock gates behind gates
     - 233
     - 0
     - 0
     - 0.040
     - 0.040

By threshold, the 7,754 SLVT cells drew 0.812 mW of the 2.431 mW, 0.745 mW of it leakage: 0.587 mW in 7,094 logic cells, 0.102 mW in 484 flops and 0.056 mW in 176 clock gates. The clock gates on SLVT also drew 0.067 mW of internal power.

Not run here: the sign-off command and the project's other checks on the rebuilt release 1.1, which run r16 had passed on the same commit.
