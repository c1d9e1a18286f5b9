csi_engine integration notes
============================

csi_engine is the interference-aware rank and CQI engine of the modem. It takes interference residuals and channel estimates on the estimator stream (est\_), returns one CSI report per input on the report link (rpt\_), and has a register port (cfg\_) on a clock of its own. It is a flat ASAP7 hard block of 222.372 x 185.220 um with six single-port SRAMs, closed with core_clk at 941 ps and cfg_clk at 4.0 ns at SS, 0.63 V, 100 C.

The modem instantiates the block twice, once per component-carrier group. Both copies are the same layout and use the same views. We deliver GDS, a LEF abstract, Liberty timing models at SS and FF, the final netlist, its SPEF and the SDC of each mode.

These notes cover release 1.1. It is release 1.0's layout with a clock gate added in front of each SRAM macro's clock pin, by a functional ECO on the routed 1.0 database, so each macro's clock stops while it has no access. The pins, the ports' timing and the floorplan are those of release 1.0. The LEF is the same byte for byte, and no port arc of the timing models moves by more than 0.04 ps. What changes for the modem is the power of each copy, the SRAM clock pins' arrival and the models' clock-tree arcs.

Views
-----

Every view of release 1.1 is written from the ECO's database (stage 9_eco) and lies in build/csi_engine_eco/. Release 1.0's views are still built from the threshold swap (stage 8_vt) in build/csi_engine/, under the same names with 8_vt in place of 9_eco. Sign-off reads the routed DEF (9_eco.def) and the GDS, writes its own netlist, extracts its own parasitics and times the committed constraints of both modes. No sign-off check reads the abstract or the timing models, so each is held to the routed block by a comparison of our own. ``make check-views`` runs both, and ``make signoff`` runs it after the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 32 26

   * - view
     - make target
     - file
     - corner and parasitics
     - checked by
   * - layout
     - ``make eco-gds``
     - 9_eco.gds
     - Drawn layout, no corner. The six SRAM cells are empty, since the kit ships them as LEF and Liberty only.
     - sign-off drc and lvs
   * - abstract
     - ``make eco-views``
     - csi_engine.lef
     - No corner. The keep-out square is left open on the device layers and on M1 to M4, and M5 to M9 are obstructed over the whole block, the square included (see Keep-out).
     - ``make check-abstract``, against 9_eco.def
   * - timing model, SS
     - ``make eco-views``
     - csi_engine_ss.lib
     - SS, 0.63 V, 100 C, timed with 9_eco.spef and the SRAMs' typical view.
     - ``make check-model-ss``
   * - timing model, FF
     - ``make eco-views``
     - csi_engine_ff.lib
     - FF, 0.77 V, 0 C, timed with 9_eco.spef and the SRAMs' typical view.
     - ``make check-model-ff``
   * - netlist
     - ``make eco-views``
     - 9_eco.v
     - No corner. Fill cells are left out and tap cells kept.
     - read by the model comparisons
   * - parasitics
     - ``make eco-views``
     - 9_eco.spef
     - One extraction with the kit's single set of RC rules, which serves both corners.
     - read by the model comparisons
   * - constraints, functional mode
     - ``make eco-views``
     - csi_engine_func.sdc
     - No corner. constraints/func.sdc as read on the routed block, with each port delay tied to the register clock pin nearest the mean clock arrival.
     - No check. Sign-off and the model comparisons read constraints/func.sdc, from which it is written.
   * - constraints, scan shift
     - ``make eco-views``
     - csi_engine_shift.sdc
     - No corner. constraints/shift.sdc as read on the routed block, in the same way.
     - No check. Sign-off reads constraints/shift.sdc, from which it is written.

flow/mode_sdc.tcl writes both SDC views. The session that reads the constraints names the driving cell of every input in the library of the first corner it loaded, so the script removes the -library option from the set_driving_cell lines. Each view then loads at SS or FF with only that corner's libraries present.

Each timing model is written in a session with only its own corner loaded, from the functional constraints without the ports' driving cells. The block's clock-to-output at FF is then not replaced by the SS figure, and no driver delay is counted into the arcs. The SRAM views are typical-only and carry a 10% derate, so figures that rest on them are estimates.

The models hold the 5% on-chip variation of the constraints inside their setup and hold arcs, and leave it off their clock-to-output arcs. The level above must therefore derate the block's instance as it derates its own cells (cell delays by 0.95 early and 1.05 late), and must not derate the block's timing checks. Without that derate, clock-to-output at the level above comes out 5% short late and 5% long early, which hides hold misses at the block's outputs.

The model comparison times the routed netlist with its parasitics and the functional constraints at one corner. From the worst paths it takes each port's setup and hold time and its early and late clock-to-output, counted from the first cell that the port drives, since the driving cell belongs to the level above. It reads the model's tables at the slews and load that the port sees, scales the clock-to-output tables by the cell derate of the constraints, and fails on a port or arc that either side lacks or on a difference beyond the tolerance given in the comparison script. Clocks and resets have no such arcs and are left out.

``make check-eco-views`` holds release 1.1's LEF to release 1.0's, which it must equal byte for byte, and reads each 1.1 timing model against the port timing of the 1.0 block with the same 2 ps tolerance. It reads no clock-tree or pulse-width arc. Those arcs of core_clk move, since the gated SRAM clock pins are now the block's latest clock sinks (design review R26). At 20 ps input transition:

.. list-table:: core_clk's clock arcs in the timing models, ps
   :header-rows: 1

   * - arc
     - SS, 1.0
     - SS, 1.1
     - FF, 1.0
     - FF, 1.1
   * - min_clock_tree_path, rise
     - 217.8
     - 217.8
     - 133.4
     - 133.4
   * - max_clock_tree_path, rise
     - 300.0
     - 327.1
     - 190.1
     - 205.5
   * - max_clock_tree_path, fall
     - 319.3
     - 344.5
     - 200.4
     - 215.5
   * - min_pulse_width, rise
     - unchanged
     - unchanged
     - 70.3
     - 74.0

The models' area grows from 23,773.2 to 23,777.8 um2 with the 11 cells of the ECO. Every other figure of the models moves by 0.04 ps at the most.

The abstract comparison (scripts/abstract_check.py) holds the die size, every pin's name, direction, use, layer, edge and shapes, and the supply pins on M9 alone to the routed DEF. On each of M1 to M4 it takes the square from the DEF's routing blockage at the south-east corner and fails if the LEF obstructs any of it or leaves any of the rest of the die open. It does not compare the device layers or M5 to M9. On the views of release run r14 it passes.

Figures of this database
~~~~~~~~~~~~~~~~~~~~~~~~

We measured most figures in these notes on the routed database of release run r14 in build/csi_engine/, which was built from the RTL of commit ba25878. That RTL carries the stream input change of design review R24, in which est_ready waits for est_valid and est_valid ends at registers of its own. Each figure taken from that database is marked with the run's name. The release run of 1.1, r16, rebuilt that database byte for byte before its ECO, and the ECO leaves every cell, port and pin as it was, and every wire but the 28 nets of its 11 new cells, so the figures marked r14 hold for release 1.1 as well.

The figures that the ECO changes are marked r16: the SRAM clock pins' arrival, the models' clock arcs, the static drop and the power table, which come from the ECO's database, its sign-off report and its power check.

Pin map
-------

Pins stand on the west and north edges only. West pins are on M4, 0.084 um deep and 0.024 um wide, at a pitch of at least 0.096 um. North pins are on M7, 0.069 um deep and 0.032 um wide, at a pitch of at least 0.128 um. The coordinates below are pin centres in um from the block's origin at its south-west corner, as read from 8_vt.def. The LEF has the same shapes, and it is the reference for every pin.

.. list-table:: Pin groups (release run r14)
   :header-rows: 1
   :widths: 10 7 10 20 20 33

   * - group
     - pins
     - edge, layer
     - first pin
     - last pin
     - order along the edge
   * - est\_
     - 140
     - west, M4
     - est_data[0] (0.042, 59.628)
     - est_valid (0.042, 105.420)
     - From south to north, 126 est_data pins up to y = 71.628, mostly in the order of their names as text, then est_data[3] and est_data[6] at y = 84.396 and 84.588, then est_group with est_kind among them from y = 103.020, est_last, est_ready and est_valid.
   * - scan\_
     - 33
     - west, M4
     - scan_in[9] (0.042, 4.044)
     - scan_in[0] (0.042, 55.500)
     - scan_in[3] to [9] at y = 4.044 to 4.620, scan_en at 48.492, the 16 scan_out pins at 51.948 to 53.580, then scan_in[1], scan_in[2] and scan_in[10] to [15] at 53.868 to 55.404, and scan_in[0].
   * - cfg\_
     - 84
     - north, M7
     - cfg_addr[9] (67.344, 185.185)
     - cfg_rdata[23] (85.264, 185.185)
     - From west to east, cfg_addr with cfg_req, cfg_ack, cfg_write, cfg_error and cfg_wdata[6] among them, then cfg_wdata, then cfg_rdata, each in no bit order.
   * - rpt\_
     - 67
     - north, M7
     - rpt_data[0] (119.312, 185.185)
     - rpt_valid (127.760, 185.185)
     - From west to east at 0.128 um, rpt_data in the order of their names as text (rpt_data[0], rpt_data[10] to [19], rpt_data[1], rpt_data[20] and so on) except that rpt_data[24] and rpt_data[50] trade places, then rpt_last, rpt_ready and rpt_valid.
   * - clocks
     - 2
     - north, M7
     - cfg_clk (73.744, 185.185)
     - core_clk (105.360, 185.185)
     - cfg_clk among the cfg\_ pins, core_clk 5.8 um west of the middle of the edge.
   * - resets
     - 2
     - north, M7
     - cfg_rst_n (65.552, 185.185)
     - core_rst_n (105.232, 185.185)
     - cfg_rst_n just west of the cfg\_ pins, core_rst_n beside core_clk.
   * - supplies
     - 2
     - whole block, M9
     - VSS strap at x = 6.25
     - VDD strap at x = 218.75
     - 18 straps over the whole height (see Power).

That makes 173 signal pins on the west edge and 155 on the north edge, 330 pins with the two supplies. The port list and each port's meaning are in the interface specification, section "Ports".

Clocks
------

core_clk clocks everything except the register port's cfg_clk side. cfg_clk is asynchronous to it, and the block holds every crossing between them inside. Each clock pin drives a BUFx24 root buffer, and 319 clock gates divide the core_clk tree. cfg_clk has no gates.

We measured the figures of this section in OpenSTA sessions of our own on the routed netlist of release run r14 (8_vt.v) with its parasitics (8_vt.spef), one corner per session with only that corner's libraries loaded. Each session set ``::clock_tree_built`` to 1, read constraints/func.sdc and set every clock propagated, as the flow does after the clock tree. The netlist stands in for 8_vt.odb, which is written in a newer database schema than openroad reads. A register's arrival is taken midway between its early and late arrival of the rising edge, so the 5% derate of the constraints cancels out. Times count from the edge at the block's pin, driven by the BUFx2 that the constraints put on every input. That driver and the pin's wire take 8.3 ps at SS and 4.8 ps at FF up to core_clk's root buffer, and 8.8 ps and 5.0 ps on cfg_clk (release run r14).

.. list-table:: Insertion delay to the registers, ps (release run r14)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min
     - mean
     - max
   * - core_clk
     - SS
     - 14,635
     - 234.2
     - 253.8
     - 276.9
   * - core_clk
     - FF
     - 14,635
     - 139.6
     - 157.0
     - 167.0
   * - cfg_clk
     - SS
     - 101
     - 63.2
     - 63.8
     - 64.2
   * - cfg_clk
     - FF
     - 101
     - 38.0
     - 38.5
     - 39.0

The port registers of a group are the registers at the far end of the timed paths from its inputs and to its outputs. The skew is the spread between the earliest and the latest of them.

.. list-table:: Insertion delay at the port registers, ps (release run r14)
   :header-rows: 1

   * - ports
     - registers
     - SS min, mean, max
     - SS skew
     - FF min, mean, max
     - FF skew
   * - est\_ inputs
     - 140
     - 252.4, 254.7, 275.9
     - 23.5
     - 155.9, 157.9, 166.2
     - 10.3
   * - est_ready
     - 1
     - 276.0
     - 0
     - 166.2
     - 0
   * - rpt_ready
     - 67
     - 257.3, 257.9, 258.5
     - 1.2
     - 158.0, 158.5, 159.0
     - 1.0
   * - rpt\_ outputs
     - 66
     - 257.3, 257.9, 258.5
     - 1.2
     - 158.0, 158.5, 159.0
     - 1.0
   * - cfg\_ inputs
     - 51
     - 63.3, 63.8, 64.2
     - 0.9
     - 38.0, 38.5, 39.0
     - 1.0
   * - cfg\_ outputs
     - 34
     - 63.4, 63.7, 64.1
     - 0.7
     - 38.0, 38.5, 38.8
     - 0.9

The est_ready register takes the clock 22.2 ps after the mean at SS and 9.2 ps at FF (release run r14), within sign-off's port-register limit of 47 ps and less than 1 ps ahead of the latest register of the core_clk tree. est_valid ends at two registers of the stream input, u_front.u_stream.capture_valid behind the capture register's clock gate and u_front.u_stream.valid_seen on the ungated clock. It reaches no clock gate, because est_ready now waits for est_valid and the capture gate is enabled by est_ready alone (design review R24). No other est\_, rpt\_ or cfg\_ input ends at a clock gate either.

The six SRAM clock pins are not registers and are not in the tables. In release 1.1 each takes its clock through a clock gate (ICGx8DC) after the leaf buffer copy that clocked it in 1.0, and the gate passes an edge only in a cycle in which the macro has an access, or while the core reset or scan_en holds it open. The pins' late arrival, with the constraints' derate, is 320 to 353 ps after the pin at SS and 193 to 219 ps at FF, 21 to 28 ps and 12 to 16 ps later than in release 1.0, with a slew of at most 37.2 ps (``make eco-place-report`` in run r15, on the ECO database that release run r16 rebuilt byte for byte). The gates' enables have at least 70.4 ps of setup slack at SS and 79.1 ps of hold slack at FF.

.. list-table:: Clock and reset pin capacitance in the timing models, fF (release run r14)
   :header-rows: 1

   * - pin
     - SS
     - FF
   * - core_clk
     - 3.04
     - 3.50
   * - cfg_clk
     - 3.20
     - 3.66
   * - core_rst_n
     - 0.58
     - 0.65
   * - cfg_rst_n
     - 0.57
     - 0.64

Port budgets
~~~~~~~~~~~~

constraints/func.sdc gives the level above 425 ps on the est\_ inputs and on est_ready, 520 ps on the rpt\_ outputs and on rpt_ready, and 1.6 ns each way on cfg\_, with core_clk at 941 ps and cfg_clk at 4.0 ns. An input budget is the time after the launching edge by which the input must be at the pin. An output budget is the time before the capturing edge that the level above keeps for itself. The minimum port delays are 0.

Every port delay is tied to the clock pin of one register, the one nearest the mean arrival over all registers of its clock. The SDC views name it, u_hypothesis.g_engine[0].u_engine.u_factor.sum[9] for core_clk (253.8 ps at SS, 157.0 ps at FF in release run r14) and u_register_port.request_addr[3] for cfg_clk (63.8 ps and 38.5 ps). The port registers' means lie between 0.1 ps before and 22.2 ps after that mean, so the budgets count, to within those figures, from the mean clock arrival at the port registers.

.. list-table:: Port budgets and the block's slack (slack from release run r14)
   :header-rows: 1

   * - ports
     - budget of the level above
     - left to the block
     - worst setup slack, SS
     - worst hold slack, FF
   * - est\_ inputs
     - 425 ps after the edge
     - 516 ps
     - 157.0 ps
     - 40.1 ps
   * - est_ready
     - 425 ps before the edge
     - 516 ps
     - 204.3 ps
     - 104.5 ps
   * - rpt\_ outputs
     - 520 ps before the edge
     - 421 ps
     - 191.6 ps
     - 55.7 ps
   * - rpt_ready
     - 520 ps after the edge
     - 421 ps
     - 21.0 ps
     - 33.1 ps
   * - cfg\_ inputs
     - 1.6 ns after the edge
     - 2.4 ns
     - 2,105.6 ps
     - 23.3 ps
   * - cfg\_ outputs
     - 1.6 ns before the edge
     - 2.4 ns
     - 2,042.5 ps
     - 62.5 ps

The block's share carries its own setup uncertainty (28 ps on core_clk, 120 ps on cfg_clk) and the 5% derate. rpt_ready has the least slack, because it selects the output registers' next beat through a buffer tree and a mux without a register of its own.

What the top must balance:

- The modem's registers on the far side of each link (the estimator's, the CSI encoder's and the register master's) must be clocked at the block's mean register arrival. That is 254 ps after the block's core_clk pin at SS and 157 ps at FF, and 64 ps and 38.5 ps after its cfg_clk pin (release run r14). A top-level tree that takes the block's clock pin as a sink with that insertion delay does so.
- A launching register of the modem clocked later than that loses the difference from its input budget, and a capturing register clocked earlier loses it from its output budget. The opposite errors go against hold, where the block keeps only the FF slack of the table above.
- core_clk's insertion at FF is 0.62 of that at SS. A top-level branch that scales differently leaves a different error at each corner, so the balance must hold at both.
- The two copies have the same insertion, so the two branches of each clock are balanced alike.
- The models' clock-tree arcs are no target for this. At 20 ps input transition the SS model of release 1.1 gives 218 ps for min_clock_tree_path and 327 ps for max_clock_tree_path on core_clk (133 ps and 206 ps at FF). The max follows the SRAM clock pins, whose gates make them the block's latest clock sinks (320 to 353 ps of late arrival at SS), and lies about 29 ps beyond the latest register's late arrival (298 ps). A tool that balanced the pin to that arc would clock the modem's registers about 73 ps after the block's port registers, against about 45 ps with release 1.0's models (design review R26).

Resets
------

core_rst_n and cfg_rst_n are asynchronous and active low, and may be asserted and released in any order. Each enters a two-stage synchronizer in its own domain and is stretched there to at least 16 cycles, so the domain resets synchronously with every clock gate forced open. The clock must run while the pin is low. The constraints bound the wire from each pin to its synchronizer by one period of its clock, and the timing models carry that bound as a setup arc of the pin to its clock.

.. list-table::
   :header-rows: 1

   * - figure
     - core_rst_n
     - cfg_rst_n
   * - minimum low pulse, two cycles of the domain's clock
     - 1.9 ns
     - 8 ns
   * - stretch, at least 16 cycles
     - 15 ns
     - 64 ns
   * - domain in reset from
     - the 3rd core_clk edge after the pin falls (4th if it falls close to an edge)
     - the same on cfg_clk
   * - first edge at which the domain runs
     - the 20th after the pin rises (21st if it rises close to an edge)
     - the same on cfg_clk

A shorter pulse may be missed. Both resets together return the whole block to its reset state. The interface specification, section "Resets", is the reference for what follows.

A core reset alone:

- clears the input in progress, the beats in the skid buffer, the report in progress and the register file, and the next report has sequence number 0,
- holds est_ready and rpt_valid low from the first edge at which the registers see it until it ends, drops a beat that transfers at that edge, and cuts a report whose beat 1 has not transferred,
- is seen by the register port two or three cfg_clk edges after it starts and for as long after it ends. Every access then ends with cfg_error and no effect, and an access not acknowledged within 20 ns after core_rst_n falls ends with cfg_error.

A cfg reset alone:

- holds cfg_ack, cfg_error and cfg_rdata at 0 and takes no request,
- leaves the core domain working, with inputs, reports and the register file untouched except by the access in flight,
- may or may not perform an access in flight, and the requester cannot tell which, so a write must be read back or repeated.

After a reset ends:

- On est\_, the first input starts with the first beat that transfers. Nothing from before the reset is kept. est_ready stays low after a reset until est_valid has been seen (see Estimator link).
- An access that starts in the first cycles after a core reset may end with cfg_error and no effect for up to three cfg_clk cycles, or normally with its effect. It never returns stale data and never hangs.
- An access in the first cycle after a cfg reset is served normally, perhaps a few cfg_clk cycles late while an earlier acknowledge falls. A request held high through the reset is taken as a new access, and may be performed a second time.

Registers
---------

The register map, the four-phase access on cfg\_ and the outcome of every access that meets a report or a reset are given in the interface specification, sections "Register port", "Register map" and "Concurrent requests". They are not repeated here. Both copies have the same map and the same ID value, so the modem tells them apart by their place in its own address map.

Power
-----

The supply pins are the block's M9 straps, 9 of VDD and 9 of VSS, each 1.6 um wide and running the whole height of the block. Each net's straps repeat every 25 um, VSS at x = 6.25 + 25k um and VDD at x = 18.75 + 25k um (k = 0 to 8), so VDD and VSS alternate 12.5 um apart. Each strap is one pin over its whole length, so the modem's grid can connect along it and not only at the edge. Both copies have their straps at the same offsets from their origin.

.. list-table:: Power grid, from flow/pdn.tcl and 9_eco.def
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch of each net
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.540 um
   * - M5
     - straps, north to south
     - 0.216 um
     - 10.8 um
   * - M5 over each SRAM
     - straps joining the SRAM's M4 supply pins
     - 0.216 um
     - 4.32 um
   * - M6
     - straps, east to west
     - 0.288 um
     - 10.8 um
   * - M7
     - straps, north to south, 2 um short of the north and south edges
     - 0.544 um
     - 12.5 um
   * - M8
     - mesh, east to west
     - 1.6 um
     - 25 um
   * - M9
     - mesh, north to south, the supply pins
     - 1.6 um
     - 25 um

The block's static drop is 1.04% of the supply (6.6 mV) in release run r16 at SS, with the supply taken ideal at the 9 M9 pin shapes of each net, against the 3% that the block and the modem's grid share. The modem's grid then has the remaining 1.96% (12.4 mV at 0.63 V) up to the block's M9 pins, with both copies drawing current. Release 1.0 dropped 2.14% (13.5 mV, run r14), since its SRAMs drew their clock power in every cycle. The drop rests on the requirements' estimated SRAM power (see Estimates).

Power for the hand-off
~~~~~~~~~~~~~~~~~~~~~~

The power check of release run r16 (commit 10dd3fc) reads the ECO's routed netlist and its SPEF with the activity of the testbench's workload, simulated on that netlist without delays. The load window covers one report over 256 groups (167 to 44,793 ns), and the idle window the 20.1 us after it (44,887 to 64,987 ns). One report per 125 us slot weights the two windows by the report time of 44.58 us (47,373 cycles). Power of one copy, in mW:

.. list-table::
   :header-rows: 1

   * - corner and case
     - internal
     - switching
     - leakage
     - standard cells
     - against full load
     - SRAMs, estimate
   * - SS, full load
     - 9.118
     - 6.395
     - 1.118
     - 16.631
     -
     - 2.458
   * - SS, one report per slot
     - 3.631
     - 2.478
     - 1.387
     - 7.495
     - 45.1% (limit 50%)
     - 1.374
   * - SS, idle
     - 0.589
     - 0.306
     - 1.536
     - 2.431
     - 14.6% (limit 15%)
     - 0.773
   * - TT, full load
     - 10.714
     - 8.292
     - 0.144
     - 19.149
     -
     - 2.458
   * - TT, one report per slot
     - 4.265
     - 3.213
     - 0.179
     - 7.657
     - 40.0%
     - 1.374
   * - TT, idle
     - 0.691
     - 0.397
     - 0.198
     - 1.286
     - 6.7%
     - 0.773

The SRAM column is the power of the six macros from their typical-only Liberty views, the same at both corners, and is an estimate. In release 1.1 the macros' clocks are gated, so the view charges only the edges of an access, and at idle only the macros' leakage of 0.773 mW remains. Seen from the modem, one idle copy therefore draws 3.20 mW at SS, where release 1.0 drew 20.40 mW, and 17.93 mW of that was the SRAM estimate (run r14). Sign-off adds the requirements' SRAM estimates of 2.5 mW for each 256x128 and 1.5 mW for each 256x64 on top of the Liberty figure for its IR analysis.

.. list-table:: Threshold and gating shares, release run r14 (release 1.1 adds 11 LVT cells)
   :header-rows: 1

   * - figure
     - by cell count
     - by cell area
     - limit
   * - SLVT
     - 6.55% (7,754)
     - 6.08% (1,027 um2)
     - 35% of cells
   * - LVT
     - 28.38% (33,614)
     - 31.60% (5,339 um2)
     - none
   * - RVT
     - 65.07% (77,076)
     - 62.32% (10,528 um2)
     - none
   * - flops behind a clock gate
     - 99.08% (14,601 of 14,736)
     -
     - 92%

The shares by count are the project's Vt check on the routed netlist. The shares by area add the cells' LEF areas over the release DEF, without taps, fill and SRAMs (16,893 um2 in all).

Keep-out
--------

The south-east square of 46.32 um on a side, from (176.052, 0) to (222.372, 46.32), is left for the modem's process monitor and thermal sensor. It is a quarter of the east edge rounded up to the SRAM pins' 0.048 um grid. The DEF has a placement blockage and routing blockages on M1 to M4 over it and no rows in it. In release run r14 no block cell stands in the square, and no block wire or via lies in it on M1 to M4. The 11 cells that the ECO of release 1.1 adds stand 36.6 um or more north of the square, and none of its 28 rerouted nets has a wire on M1 to M4 inside the square, read from 9_eco.def.

What crosses the square, read from 8_vt.def:

- The block's power grid: M5, M6 and M7 straps, the M8 and M9 mesh (four M9 pins among them) and the vias between M5 and M9.
- Signal wires of 42 nets of the block in release run r14, 549 um on M5, 294 um on M6 and 108 um on M7 inside the square. All of them belong to the Gram store's read path. They start at the read registers and inverters in the channel between the two Gram macros, run east on M6 over the east macro into the square, and turn north on M5, or on M7 for five of them, to cells just north of the square. Thirteen carry read data from the read registers to inverters north of the square, together with scan links to the next flops of the chain. The other 29 feed the hypothesis dispatch's Gram bank registers north of the square or the hold buffers in front of them. Every wire stays within 17.8 um of the square's west side.

The LEF obstructs M1 to M4 and the device layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP) over the whole block except the square, and M5 to M9 over the whole block including the square. flow/abstract.tcl cuts the square out of the abstract's obstructions. The modem may therefore place its monitor and sensor cells in the square and route their sense lines on M1 to M4 into it across the block's south and east edges, which the square touches. It may not use M5 and above over the square, nor cross the rest of the block on any layer. The block offers no supply connection in the square, so the modem brings the cells' supply in on its own rails. The sense lines run under the block's straps and, within 18 um of the west side, under its M5 to M7 signal wires, so any shielding that the sensor needs is the modem's.

Scan
----

Full scan uses the ASAP7 SDFH flops, which have only QN, so every stage inverts. There are 16 chains, chain k from scan_in[k] to scan_out[k]. Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk, so no chain mixes clocks. Each clock's flops are cut into bands of equal count from west to east, one chain a band, stitched from south to north. scan_en drives the scan multiplexers and the clock gates' test enables through a buffer tree. Each scan_out is gated by scan_en and then buffered, so it stays low outside shift.

We traced the chains in 8_vt.v with tests/scan_chains.py, from each scan_out back through the gate, buffers, inverters and flops to its scan_in. Every chain starts at its own scan_in, and each of the 14,736 flops is on exactly one chain. The 14,635 core_clk flops make ten chains of 976 and five of 975. The ECO of release 1.1 adds no flop, and each of its six gates takes scan_en on its test enable from the nearest leaf of the scan enable tree, so the chains are those of 1.0. The scan shift simulation flushed every chain of the ECO's netlist as well (run r15).

.. list-table:: Chains (release run r14)
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - scan_out against scan_in
   * - 0, 3, 6, 9, 12
     - core_clk
     - 975
     - inverted
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - core_clk
     - 976
     - same polarity
   * - 15
     - cfg_clk
     - 101
     - inverted

The shift mode (constraints/shift.sdc) runs both clocks at 10 ns (100 MHz) from the tester, with scan_en held at 1 by case analysis, so every flop takes its scan input and every clock gate is open. Setup uncertainty is 120 ps and hold uncertainty 8 ps on both clocks, with the same 5% derate as the functional mode. Every data port gets 3.0 ns in and out, counted from the mean arrival of its clock. The est\_ and rpt\_ ports, scan_in[0] to [14] and scan_out[0] to [14] are on core_clk, and the cfg\_ ports, scan_in[15] and scan_out[15] on cfg_clk. scan_en is constrained on both clocks. The crossings keep their functional bound of 941 ps. In the functional mode scan_en is held at 0, and the scan ports get 30% of the period (282.3 ps on core_clk, 1.2 ns on cfg_clk).

Estimates
---------

The kit's SRAM macros (fakeram_256x128 and fakeram_256x64) have a typical-only Liberty view, which serves both corners. The constraints derate the SRAMs' cell delays by 10% (0.90 early, 1.10 late) instead of the 5% of the cells. The figures that rest on that view are estimates:

- The timing of paths into and out of the SRAMs, such as the 218 ps read into the store wrapper's register. These paths stay inside the block, since every port is registered at the edge, so no port arc or budget above passes an SRAM.
- The SRAM clock pins' arrival and the models' max_clock_tree_path arc (see Clocks).
- The SRAMs' power, which their view charges on every clock edge whether or not the macro is accessed. Release 1.1 gates their clocks (design review R25), so the view now charges only the edges of accesses, and their leakage.
- The static drop, computed with the requirements' estimates of 2.5 mW per 256x128 and 1.5 mW per 256x64 macro.

Estimator link
--------------

While no input is in progress, est_ready waits for est_valid. It rises only after est_valid has been high at a rising edge of core_clk, so the first beat of an input transfers at the third edge at which it is offered at the earliest. It goes on waiting until that beat has passed the skid buffer, so a gap in est_valid just after the first beat can hold est_ready low for one more cycle. Within an input est_ready does not wait for est_valid, and no beat is lost either way. The estimator must therefore raise est_valid without waiting for est_ready, or the link stops. The interface specification, section "Estimator stream", gives the exact cycles.

The release database is built from this RTL. Its est_valid pin ends only at the two registers named in Clocks, and the capture register's clock stands still while the block waits for input.
