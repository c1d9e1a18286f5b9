csi_engine 1.0 release notes
============================

Release 1.0 is the hard block of the interference-aware rank and CQI engine, with three MAC lanes, as the csi_engine specification describes it. It is the layout of commit ba25878, built and judged by one ``make signoff`` run from a clean checkout of that commit, run r14, which read SIGNOFF PASS with every project check passing. Its figures stand in the README's table and in the run record of r14.

Contents
--------

- RTL of the engine (rtl/), frozen at commit 3d9fe7b with three later changes: the MI table's correction of the log2 line (design review R18), the factor word's unread clamp flag removed (R23), and est_ready waiting for est_valid while no input is in progress, which stops the estimator pins' capture register at idle (R24).
- The bit-exact reference model, its table and case generators, the unit benches, the top-level testbench, the scan shift simulation and the four-state reset check.
- Constraints of the functional and scan shift modes, and the flow from synthesis to the routed database, the threshold swap, GDS and the views.
- Views for integration: GDS, LEF abstract, Liberty models at SS and FF, the routed netlist, its SPEF, and the SDC of both modes (integration notes, "Views").
- The specification, the interface specification, the integration notes and the design review record.

Changes since the last recorded sign-off run
--------------------------------------------

- The outline is frozen at 222.372 x 185.220 um, and the floorplan stage takes it as given.
- Idle power at SS falls from 16.4% (run r09) to 14.8% of full load (run r14), by est_ready waiting for est_valid at idle (R24).
- The interface changes at the estimator link: while no input is in progress, est_ready stays low until est_valid has been seen, and a sender must raise est_valid without waiting for est_ready (interface specification, "Estimator stream").
- The LEF leaves the keep-out open on the device layers and M1 to M4 for the modem's monitor and sensor.

Limits
------

These limits of 1.0 are stated in the specification and the design review record:

- Accuracy: the reciprocal square root's error is magnified by strong interference, up to 3.4 bits high on one layer of a group about 27 dB above the noise (R17). Geff can saturate on rank-1 beams, costing at most 0.10 bit of MI in the workload case, and weak layers read high at Gram block exponents of 6 and more, above about 45 dB of port gain (R21).
- Size: the block has about 99,000 cells at three lanes, about twice the planned 52,000 (R19).
- Estimates: the timing of paths through the SRAMs, their power and the IR analysis rest on the SRAMs' typical-only views and on the estimated SRAM power of the requirements.

Open items
----------

- The six SRAM clock pins take the ungated clock, so the SRAMs' power estimate stays at about 17.9 mW at idle (R25). A clock gate per store is the next step.
- The idle ratio at SS has 0.2 points of margin to its limit. A new netlist moved it by about a point through the threshold swap and the clock tree.
- The block is twice its planned size (R19), within the locked limit.
