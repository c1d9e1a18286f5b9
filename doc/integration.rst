csi_engine integration notes
============================

csi_engine is delivered as a hard block: GDS, a LEF abstract, Liberty timing models at SS and FF, the final netlist, SPEF and the SDC of each mode. The modem instantiates it twice, once per component-carrier group, and every copy is the same layout.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file under build/csi_engine/
   * - layout
     - ``make gds``
     - 6_final.gds
   * - abstract
     - ``make lef``
     - csi_engine.lef
   * - timing models, SS and FF
     - ``make lib``
     - csi_engine_ss.lib, csi_engine_ff.lib
   * - netlist
     - ``make netlist``
     - 6_final.v
   * - parasitics
     - ``make spef``
     - 6_final.spef
   * - constraints
     - ``make sdc``
     - 6_final.sdc

Each timing model is written in a session with only its own corner loaded, from constraints without the driving cell on the clock ports, so that the block's clock-to-output at FF is not replaced by the SS figure. The SRAM views are typical-only and carry a 10% derate, so figures that rest on them are estimates.

Clocks and resets
-----------------

core_clk (941 ps) and cfg_clk (4.0 ns) enter on the north edge, core_clk near the middle of it. They are asynchronous to each other, and the block holds every crossing between them inside. The port budgets are counted from the mean clock arrival at the port registers, so the chip's clock tree should balance the block's clock pins to its own sinks with the insertion delay given in the timing models.

core_rst_n and cfg_rst_n are asynchronous, active low, and may be asserted in any order. Each must stay low for at least two cycles of its own clock, with the clock running. The block stretches each to at least 16 cycles inside, so the first access after a reset is answered only once the stretch has ended.

Power and test
--------------

The supply pins are the M9 straps of VDD and VSS, each a pin over its whole length. The block uses M1 to M7 for signals and M8 and M9 for power. The south-east square of 46.3 um on a side has no cells and no routing on M1 to M4, for the modem's process monitor and thermal sensor, whose sense lines may cross it on those layers.

scan_en selects scan shift for both clocks. scan_in and scan_out carry 16 chains: chains 0 to 14 on core_clk and chain 15 on cfg_clk. Each chain inverts. In shift mode both clocks run at 10 ns.
