csi_engine integration notes
============================

csi_engine is the interference-aware rank and CQI engine of the modem. It takes interference residuals and channel estimates on the estimator stream (est\_), returns one CSI report per input on the report link (rpt\_), and has a register port (cfg\_) on a clock of its own. It is a flat ASAP7 hard block of 222.372 x 185.220 um with six single-port SRAMs, closed with core_clk at 941 ps and cfg_clk at 4.0 ns at SS, 0.63 V, 100 C.

The modem instantiates the block twice, once per component-carrier group. Both copies are the same layout and use the same views. We deliver GDS, a LEF abstract, Liberty timing models at SS and FF, the final netlist, its SPEF and the SDC of each mode.

These notes cover release 1.2. It is a new RTL and a new layout in the outline of release 1.1. A root clock gate by the core_clk pin stops the whole core tree while the engine is idle, and the SRAM clock gates that release 1.1 added by an ECO are now part of the RTL. The outline, the pins, the keep-out, the power grid and the scan architecture are those of release 1.1, and the LEF is the same byte for byte. What changes for the modem:

- The idle power of each copy, which falls from 3.20 mW to 2.46 mW at SS (see Power).
- The clock arrival at the est\_ and rpt\_ port registers, 11.4 to 23.1 ps later than in release 1.1, and with it most port arcs of the timing models. That is beyond the 10 ps within which the clock tree aimed to hold it, so the re-balance of those branches to release 1.2's arrival is a condition of the hand-off (see Port budgets).
- The models' clock-tree arcs and the SRAM clock pins' arrival.
- One more core_clk cycle before the first beat of an input when the core sleeps, and two more for a register access to a sleeping core (see Root clock gate).

Views
-----

Release 1.2 has no ECO stage. Every view is written from the threshold swap (stage 8_vt) and lies in build/csi_engine/, and ``make views`` builds them all. Sign-off reads the routed DEF (8_vt.def) and the GDS, writes its own netlist, extracts its own parasitics and times the committed constraints of both modes. No sign-off check reads the abstract or the timing models, so each is held to the routed block by a comparison of our own. ``make check-views`` runs both, and ``make signoff`` runs it after the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 32 26

   * - view
     - make target
     - file
     - corner and parasitics
     - checked by
   * - layout
     - ``make gds``
     - 8_vt.gds
     - Drawn layout, no corner. The six SRAM cells are empty, since the kit ships them as LEF and Liberty only.
     - sign-off drc and lvs
   * - abstract
     - ``make lef``
     - csi_engine.lef
     - No corner. The keep-out square is left open on the device layers and on M1 to M4, and M5 to M9 are obstructed over the whole block, the square included (see Keep-out).
     - ``make check-abstract``, against 8_vt.def
   * - timing model, SS
     - ``make lib``
     - csi_engine_ss.lib
     - SS, 0.63 V, 100 C, timed with 8_vt.spef and the SRAMs' typical view.
     - ``make check-model-ss``
   * - timing model, FF
     - ``make lib``
     - csi_engine_ff.lib
     - FF, 0.77 V, 0 C, timed with 8_vt.spef and the SRAMs' typical view.
     - ``make check-model-ff``
   * - netlist
     - ``make netlist``
     - 8_vt.v
     - No corner. Fill cells are left out and tap cells kept.
     - read by the model comparisons
   * - parasitics
     - ``make spef``
     - 8_vt.spef
     - One extraction with the kit's single set of RC rules, which serves both corners.
     - read by the model comparisons
   * - constraints, functional mode
     - ``make sdc``
     - csi_engine_func.sdc
     - No corner. constraints/func.sdc as read on the routed block, with each port delay tied to the register clock pin nearest the mean clock arrival.
     - No check. Sign-off and the model comparisons read constraints/func.sdc, from which it is written.
   * - constraints, scan shift
     - ``make sdc``
     - csi_engine_shift.sdc
     - No corner. constraints/shift.sdc as read on the routed block, in the same way.
     - No check. Sign-off reads constraints/shift.sdc, from which it is written.

flow/mode_sdc.tcl writes both SDC views. The session that reads the constraints names the driving cell of every input in the library of the first corner it loaded, so the script removes the -library option from the set_driving_cell lines. Each view then loads at SS or FF with only that corner's libraries present. constraints/func.sdc and constraints/shift.sdc are those of release 1.1, unchanged.

Each timing model is written in a session with only its own corner loaded, from the functional constraints without the ports' driving cells. The block's clock-to-output at FF is then not replaced by the SS figure, and no driver delay is counted into the arcs. The SRAM views are typical-only and carry a 10% derate, so figures that rest on them are estimates.

The models hold the 5% on-chip variation of the constraints inside their setup and hold arcs, and leave it off their clock-to-output arcs. The level above must therefore derate the block's instance as it derates its own cells (cell delays by 0.95 early and 1.05 late), and must not derate the block's timing checks. Without that derate, clock-to-output at the level above comes out 5% short late and 5% long early, which hides hold misses at the block's outputs.

The model comparison times the routed netlist with its parasitics and the functional constraints at one corner. From the worst paths it takes each port's setup and hold time and its early and late clock-to-output, counted from the first cell that the port drives, since the driving cell belongs to the level above. It reads the model's tables at the slews and load that the port sees, scales the clock-to-output tables by the cell derate of the constraints, and fails on a port or arc that either side lacks or on a difference beyond the tolerance given in the comparison script. Clocks and resets have no such arcs and are left out.

On the views of release run r20 the model comparison passes at both corners: every port arc of each model lies within 2 ps of the block, within 1.0 ps at SS and 0.91 ps at FF. The models of release run r19, written from the same database, failed on rpt_ready alone, whose setup and hold arcs lay 2.6 to 9.7 ps above the block's figures (pessimistic for the modem). The layout tool's timer by default times the inputs of a gate that carry one signal as switching together, and adds a delay to every arc of such a gate; sign-off's timer times them one by one. rpt_ready's worst path ends in an AO332x1 whose B2 and B3 share one net and A2 and A3 another, and that added 9.4 ps, 9.8 ps with the derate, to its falling arc from B1 at SS. Since r20 the session that writes each model times such inputs one by one, as sign-off does. Against r19's models, r20's move rpt_ready's setup and hold arcs by up to 9.9 ps at SS and 5.1 ps at FF, core_clk's minimum_period by 0.8 ps at SS and 3.2 ps at FF, cfg_clk's by 1.4 ps and 0.6 ps, and no other table by more than 0.8 ps.

.. list-table:: rpt_ready in the timing models against the block, ps
   :header-rows: 1

   * - arc
     - SS, r19 model
     - SS, r20 model
     - SS, block
     - FF, r19 model
     - FF, r20 model
     - FF, block
   * - setup, rise
     - 18.81
     - 13.28
     - 13.44
     - -12.66
     - -15.45
     - -15.24
   * - setup, fall
     - 44.04
     - 34.15
     - 34.32
     - -4.00
     - -9.10
     - -8.91
   * - hold, rise
     - 164.61
     - 159.62
     - 159.30
     - within 2 ps
     - 109.57
     - 109.19
   * - hold, fall
     - 157.34
     - 151.93
     - 151.63
     - 110.64
     - 108.28
     - 107.90

``make check-release-views`` holds release 1.2's LEF to release 1.1's, which it must equal byte for byte. It times the port arcs of the block at both corners as the model comparison does, compares them with release 1.1's, and writes every arc that moved by more than 2 ps to build/csi_engine/views_check/moved_arcs.txt (see Port budgets). It also compares the port registers' mean clock arrival with release 1.1's against an aim of 10 ps. On release run r19 the LEF is equal, 2,186 of the 2,328 port arcs of the two corners moved by more than 2 ps, and every core_clk port group missed the aim. The check reads no clock-tree or pulse-width arc. At 20 ps input transition these arcs of core_clk move as follows:

.. list-table:: core_clk's clock arcs in the timing models, ps
   :header-rows: 1

   * - arc
     - SS, 1.1 (r16)
     - SS, 1.2 (r20)
     - FF, 1.1 (r16)
     - FF, 1.2 (r20)
   * - min_clock_tree_path, rise
     - 217.8
     - 252.1
     - 133.4
     - 154.3
   * - min_clock_tree_path, fall
     - 225.0
     - 259.1
     - 138.8
     - 157.7
   * - max_clock_tree_path, rise
     - 327.1
     - 296.4
     - 205.5
     - 185.0
   * - max_clock_tree_path, fall
     - 344.5
     - 322.9
     - 215.5
     - 192.6
   * - min_pulse_width, high pulse (rise_constraint)
     - 105.9
     - 114.5
     - 56.2
     - 61.1
   * - min_pulse_width, low pulse (fall_constraint)
     - 143.8
     - 145.5
     - 74.0
     - 81.8
   * - minimum_period
     - 924.4
     - 921.1
     - 539.9
     - 541.9

The min arc moves with the root gate, which every gated register's clock now passes. The max arc falls, since the gated SRAM clock pins are no longer the latest clock sinks (see Clocks). cfg_clk's tree arcs move by 1.7 ps at the most. Its min_pulse_width for the high pulse grows from 59.2 to 95.9 ps at SS and from 29.7 to 46.0 ps at FF, far inside the 2 ns high phase, and its minimum_period from 763.0 to 775.2 ps at SS. The models' area falls from 23,777.8 to 23,634.6 um2.

The abstract comparison (scripts/abstract_check.py) holds the die size, every pin's name, direction, use, layer, edge and shapes, and the supply pins on M9 alone to the routed DEF. On each of M1 to M4 it takes the square from the DEF's routing blockage at the south-east corner and fails if the LEF obstructs any of it or leaves any of the rest of the die open. It does not compare the device layers or M5 to M9. On the views of release run r19 it passes.

Figures of this database
~~~~~~~~~~~~~~~~~~~~~~~~

We measured the figures of release 1.2 on the routed database of release run r19 in build/csi_engine/, which was built from the RTL of commit eb9d38c, and marked each with the run's name. Release 1.2 is signed off by release run r20 on commit 9d40bd0, which rebuilt that database byte for byte (8_vt.def with the SHA-256 24b2c289d4af50e89a4e8edd16d9e28819b0c46026d93be20cd56ea36097bbff in both) and wrote every view again. Its netlist, SPEF, LEF and SDC views equal r19's, and only the timing models differ (see Views), so the figures marked r19 are those of r20. Release 1.1's figures, in the comparisons, are those of its release run r16, built from commit 10dd3fc. Where we read them again from a database, we read the rebuild of r16 from commit 10dd3fc (run r17), which reproduced its figures. Figures marked r14 come from release 1.0's routed database, which r16 rebuilt byte for byte ahead of its ECO.

Pin map
-------

Pins stand on the west and north edges only. West pins are on M4, 0.084 um deep and 0.024 um wide, at a pitch of at least 0.096 um. North pins are on M7, 0.069 um deep and 0.032 um wide, at a pitch of at least 0.128 um. The coordinates below are pin centres in um from the block's origin at its south-west corner, as read from 8_vt.def. The floorplan draws the signal pins from a pin file generated from release 1.1's routed database, and the PINS section of r19's DEF is the same text as release 1.1's. The LEF has the same shapes, and it is the reference for every pin.

.. list-table:: Pin groups (release run r19, the same as r14)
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

core_clk clocks everything except the register port's cfg_clk side. cfg_clk is asynchronous to it, and the block holds every crossing between them inside. Each clock pin drives a BUFx24 root buffer. On core_clk the root buffer feeds the root clock gate (u_root_gate.u_icg, an ICGx8DC), which stands by the pin and clocks every core_clk sink except 17 always-on flops (see Root clock gate). Below it, 325 clock gates divide the tree: 319 of the units and one at each SRAM's clock pin. cfg_clk has no gates.

We measured the figures of this section in OpenSTA sessions of our own on the routed netlist of release run r19 (8_vt.v) with its parasitics (8_vt.spef), one corner per session with only that corner's libraries loaded. Each session set ``::clock_tree_built`` to 1, read constraints/func.sdc and set every clock propagated, as the flow does after the clock tree. The netlist stands in for 8_vt.odb, which is written in a newer database schema than openroad reads. A register's arrival is taken midway between its early and late arrival of the rising edge, so the 5% derate of the constraints cancels out. Times count from the edge at the block's pin, driven by the BUFx2 that the constraints put on every input. That driver and the pin's wire take 6.8 ps at SS and 4.0 ps at FF up to core_clk's root buffer, and 9.0 ps and 5.1 ps on cfg_clk (release run r19).

.. list-table:: Insertion delay to the registers, ps (release run r19)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min
     - mean
     - max
     - mean in release 1.1 (r14)
   * - core_clk
     - SS
     - 14,640
     - 268.0
     - 280.8
     - 294.9
     - 253.8
   * - core_clk
     - FF
     - 14,640
     - 161.4
     - 171.6
     - 181.4
     - 157.0
   * - cfg_clk
     - SS
     - 101
     - 64.6
     - 65.3
     - 65.9
     - 63.8
   * - cfg_clk
     - FF
     - 101
     - 38.9
     - 39.7
     - 40.3
     - 38.5

The mean of core_clk's registers is 27.0 ps later than in release 1.1 at SS and 14.6 ps later at FF. The root gate's clock pin sees the edge 44.6 ps after the block's pin at SS (30.6 ps at FF), and the gate's output 74.7 ps after it (46.3 ps at FF). The clock tree stage feeds the gate from the root buffer and takes out the root buffer that the tree builder had put behind it, so the gate drives the first level of the gated tree itself.

The port registers of a group are the registers at the far end of the timed paths from its inputs and to its outputs. The skew is the spread between the earliest and the latest of them.

.. list-table:: Insertion delay at the port registers, ps (release run r19)
   :header-rows: 1

   * - ports
     - registers
     - SS min, mean, max
     - SS skew
     - FF min, mean, max
     - FF skew
   * - est\_ inputs
     - 140
     - 275.6, 278.1, 287.0
     - 11.4
     - 169.1, 171.1, 177.5
     - 8.4
   * - est_ready
     - 1
     - 270.9
     - 0
     - 165.3
     - 0
   * - rpt_ready
     - 67
     - 276.4, 277.0, 277.7
     - 1.4
     - 169.4, 169.9, 170.7
     - 1.3
   * - rpt\_ outputs
     - 66
     - 276.4, 277.0, 277.7
     - 1.4
     - 169.4, 169.9, 170.7
     - 1.3
   * - cfg\_ inputs
     - 50
     - 64.6, 65.3, 65.9
     - 1.3
     - 38.9, 39.7, 40.3
     - 1.3
   * - cfg\_ outputs
     - 34
     - 64.9, 65.3, 65.9
     - 1.1
     - 39.2, 39.7, 40.3
     - 1.1

``make check-release-views`` compares each group's mean with release 1.1's. The est\_ port registers, est_ready's included, moved 23.1 ps later at SS and 13.2 ps at FF, and the rpt\_ port registers 19.1 ps and 11.4 ps (release run r19). The cfg\_ port registers moved 1.5 ps and 1.2 ps. The est_ready register now takes the clock 9.9 ps before the mean at SS and 6.3 ps at FF (release run r19), within sign-off's port-register limit of 47 ps. est_valid ends at two registers of the stream input, u_front.u_stream.capture_valid behind the capture register's clock gate and u_front.u_stream.valid_seen on the free clock ahead of the root gate, which wakes the core. est_valid reaches no other register, and none of the 275 endpoints of the block's inputs is a clock gate (release run r19).

The six SRAM clock pins are not registers and are not in the tables. Each takes its clock through a clock gate of the store wrapper, which passes an edge only in a cycle in which the macro has an access, or while the core reset or scan_en holds it open. The clock tree stage places each gate at its macro's clock pin as a sink of the register tree, and the tree builder puts one buffer (BUFx24 or BUFx16f) after it, which drives the pin. The gates themselves are ICGx1 and ICGx2 in the release database. The stage sizes them to ICGx8DC before the tree is built, but they leave the stage at ICGx1 and ICGx2 after its timing repair, and only the root gate stays an ICGx8DC. The pins' late arrival, with the constraints' derate, is 295.9 to 306.2 ps after the pin at SS and 177.9 to 182.2 ps at FF, with a slew of at most 23.0 ps at SS (SRAM clock report, ``make sram-clock-report``, release run r19). In release 1.1 it was 320 to 353 ps and 193 to 219 ps, with a slew of up to 37.2 ps (run r15, on the ECO database that r16 rebuilt byte for byte), so the SRAM clock pins are no longer the block's latest clock sinks. The latest register's late arrival is 318.9 ps at SS. The gates' enables have at least 20.0 ps of setup slack at SS (u_gram_store.u_macro_gate_0) and 136.6 ps of hold slack at FF (release run r19), where release 1.1 had 70.4 ps and 79.1 ps (run r15).

.. list-table:: Clock and reset pin capacitance in the timing models, fF
   :header-rows: 1

   * - pin
     - SS, 1.1 (r16)
     - SS, 1.2 (r19)
     - FF, 1.1 (r16)
     - FF, 1.2 (r19)
   * - core_clk
     - 3.04
     - 2.54
     - 3.50
     - 3.00
   * - cfg_clk
     - 3.20
     - 3.23
     - 3.66
     - 3.69
   * - core_rst_n
     - 0.58
     - 0.65
     - 0.65
     - 0.72
   * - cfg_rst_n
     - 0.57
     - 0.57
     - 0.64
     - 0.64

Root clock gate
~~~~~~~~~~~~~~~

While the engine has no work, the root gate stops core_clk below it, so an idle copy clocks only the root buffer, the always-on branch and cfg_clk's side. The always-on flops stay on the free core_clk:

.. list-table:: Always-on flops on the free core_clk (release run r19)
   :header-rows: 1

   * - registers
     - flops
     - purpose
     - SS arrival, ps
     - FF arrival, ps
   * - u_reset_core
     - 8
     - core reset synchronizer and stretcher, so that a core reset reaches the gate and opens it
     - 281.3 to 287.4
     - 172.5 to 175.7
   * - u_core_wake
     - 6
     - wake logic, which holds the gate's enable (awake) and the hold-over count
     - 286.8 to 287.2
     - 175.4 to 175.6
   * - u_register_file.u_request_sync
     - 2
     - request synchronizer, so that a register access wakes the core
     - 285.8
     - 174.9
   * - u_front.u_stream.valid_seen
     - 1
     - samples est_valid, so that an offered beat wakes the core
     - 287.0
     - 175.6

They take the clock 0.5 to 6.6 ps after the mean of all registers at SS and 0.9 to 4.1 ps after it at FF, within the spread of the gated registers, since the clock tree stage balances the always-on branch to the gated tree. The gate's enable is the always-on register u_core_wake.awake, ORed with the core reset. It has 234.8 ps of setup slack at SS and 204.7 ps of hold slack at FF (release run r19). The worst setup path starts at the core reset stretcher (u_reset_core.reset), the worst hold path at awake.

As the modem sees it, the core sleeps 16 core_clk edges after the last wake term falls. The wake terms are a unit or the stream input off its idle state, a report not yet taken on the link, a register access in progress, and est_valid high at the pin. The interface specification, sections "Estimator stream" and "Register port", gives the exact cycles.

- Input. est_valid is sampled on the free clock at edge 1, the core is awake at edge 2, and edge 3 is the first gated edge, at which est_ready is set. The first beat of an input therefore transfers at the 4th edge at which it is offered at the earliest when the core sleeps, against the 3rd when it is awake. Within an input the core does not sleep, and est_ready behaves as in release 1.1.
- Register access. The request wakes the core after its synchronizer, and the access takes two core_clk cycles more than when the core is awake. That stays inside the interface specification's bound. In the testbench's register runs on the release 1.2 RTL cfg_ack still rose at the 7th or 8th cfg_clk edge after the one that first sampled cfg_req high, and in the power check's workload on the netlist of release run r19 each of its 6 accesses was acknowledged after 8 edges. The core sleeps again 16 edges after the acknowledge falls.
- Core reset. The stretched core reset opens the root gate, as it opens every other gate, and holds the core awake for the 16 edges after it ends, so every unit reaches its idle state on a running clock. The reset figures under Resets are unchanged.
- Scan. scan_en opens the root gate through its test enable, so every flop shifts on the tester's clock.

The modem needs no action to wake the core, and the idle power under Power is that of a sleeping core.

Port budgets
~~~~~~~~~~~~

constraints/func.sdc gives the level above 425 ps on the est\_ inputs and on est_ready, 520 ps on the rpt\_ outputs and on rpt_ready, and 1.6 ns each way on cfg\_, with core_clk at 941 ps and cfg_clk at 4.0 ns. An input budget is the time after the launching edge by which the input must be at the pin. An output budget is the time before the capturing edge that the level above keeps for itself. The minimum port delays are 0.

Every port delay is tied to the clock pin of one register, the one nearest the mean arrival over all registers of its clock. The SDC views of release run r19 name u_hypothesis.g_engine[0].u_engine.result_group[7]$_DFFE_PP_/CLK for core_clk (280.8 ps at SS, 171.6 ps at FF) and u_register_port.request_wdata[5]$_DFFE_PP_/CLK for cfg_clk (65.3 ps and 39.7 ps). The port registers' means lie up to 9.9 ps before that mean, so the budgets count, to within those figures, from the mean clock arrival at the port registers.

.. list-table:: Port budgets and the block's slack (slack from release run r19)
   :header-rows: 1

   * - ports
     - budget of the level above
     - left to the block
     - worst setup slack, SS
     - worst hold slack, FF
   * - est\_ inputs
     - 425 ps after the edge
     - 516 ps
     - 172.5 ps
     - 27.9 ps
   * - est_ready
     - 425 ps before the edge
     - 516 ps
     - 291.3 ps
     - 72.9 ps
   * - rpt\_ outputs
     - 520 ps before the edge
     - 421 ps
     - 95.1 ps
     - 74.0 ps
   * - rpt_ready
     - 520 ps after the edge
     - 421 ps
     - 57.2 ps
     - 36.6 ps
   * - cfg\_ inputs
     - 1.6 ns after the edge
     - 2.4 ns
     - 2,101.7 ps
     - 24.8 ps
   * - cfg\_ outputs
     - 1.6 ns before the edge
     - 2.4 ns
     - 2,062.0 ps
     - 59.5 ps

The block's share carries its own setup uncertainty (28 ps on core_clk, 120 ps on cfg_clk) and the 5% derate. These slacks count from this release's mean arrival, so they hold for the modem only once its clock branches are balanced to it. Against release run r14 the rpt\_ outputs lost 96.5 ps of setup slack (from 191.6 ps), since their clock-to-output grew by far more than their registers' clock, and the est\_ inputs lost 12.2 ps of hold slack at FF (from 40.1 ps). rpt_ready gained 36.2 ps of setup slack and still has the least, because it selects the output registers' next beat through a buffer tree and a mux without a register of its own.

Port arcs that moved
~~~~~~~~~~~~~~~~~~~~

Of the 1,164 port arcs that each corner times, 1,118 moved by more than 2 ps at SS and 1,068 at FF against release 1.1. ``make check-release-views`` lists each of them, with its figures before and after, in build/csi_engine/views_check/moved_arcs.txt. By group, in ps (release run r19 against release 1.1's views):

.. list-table:: Port arcs moved by more than 2 ps, release 1.2 against release 1.1
   :header-rows: 1

   * - ports
     - arc
     - arcs at SS
     - moved at SS
     - arcs at FF
     - moved at FF
   * - est\_ inputs
     - setup
     - 278
     - -87.3 to -4.3
     - 278
     - -40.7 to -6.1
   * - est\_ inputs
     - hold
     - 278
     - +9.9 to +84.7
     - 278
     - +8.8 to +42.0
   * - est_ready
     - early clock-to-output
     - 2
     - -48.9 to -46.7
     - 2
     - -18.5 to -17.6
   * - est_ready
     - late clock-to-output
     - 2
     - -54.0 to -51.9
     - 2
     - -19.4 to -18.5
   * - rpt\_ outputs
     - early clock-to-output
     - 132
     - +42.3 to +149.4
     - 132
     - +22.4 to +62.6
   * - rpt\_ outputs
     - late clock-to-output
     - 132
     - +48.1 to +166.2
     - 132
     - +26.0 to +70.2
   * - rpt_ready
     - setup
     - 2
     - -68.8 to -49.6
     - 2
     - -38.3 to -34.6
   * - rpt_ready
     - hold
     - 2
     - +17.5 to +25.4
     - 2
     - +9.2 to +20.2
   * - cfg\_ inputs
     - setup
     - 83
     - -16.3 to +15.0
     - 71
     - -8.3 to +6.8
   * - cfg\_ inputs
     - hold
     - 85
     - -12.4 to +14.5
     - 64
     - -6.5 to +7.2
   * - cfg\_ outputs
     - early clock-to-output
     - 61
     - -22.9 to +36.4
     - 53
     - -9.3 to +16.2
   * - cfg\_ outputs
     - late clock-to-output
     - 61
     - -24.3 to +39.9
     - 52
     - -10.0 to +17.9

Every est\_ input and every rpt\_ output moved, at both corners. The later clock at the port registers accounts for 11 to 23 ps of each core_clk move, and the rest comes from the new layout's paths between the pins and the registers. The largest moves are on the rpt\_ outputs. On rpt_data[52], the worst at SS, the output register is now an RVT flop that drives 7.6 fF on two loads, where release 1.1's LVT flop drove 0.6 fF, and its clock-to-output takes 133.8 ps against 60.3 ps. Its path from the register's clock pin to the port takes 302.8 ps against 164.9 ps (SS, late, release run r19 against r17).

Margins at the modem's register clocking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modem clocks its side of the ports at release 1.1's mean arrival, 253.8 ps after the block's core_clk pin at SS and 157.0 ps at FF, and 63.8 ps and 38.5 ps after its cfg_clk pin. We took each port's figures from the block's own port timing at each corner (the files that the model comparison and ``make check-release-views`` write), put the modem's registers exactly at those arrivals and the modem's own delays at the bounds of the budgets (the whole budget late, nothing early), and left out every uncertainty. The margin is the time that then remains for the modem's own skew, uncertainty and hold delay. Setup is worst at SS and hold at FF for every group.

.. list-table:: The modem's margins, ps
   :header-rows: 1

   * - ports
     - setup at SS, 1.1 (r16)
     - setup at SS, 1.2 (r19)
     - hold at FF, 1.1 (r16)
     - hold at FF, 1.2 (r19)
     - 1.2 after re-balance, setup at SS, hold at FF
   * - est\_ inputs
     - 199.5
     - 247.9
     - 65.5
     - 39.4
     - 220.9, 54.0
   * - est_ready
     - 221.9
     - 275.9
     - 95.5
     - 78.0
     - 302.9, 63.4
   * - rpt\_ outputs
     - 209.1
     - 79.7
     - 46.8
     - 79.0
     - 106.7, 64.4
   * - rpt_ready
     - 64.1
     - 132.9
     - 58.3
     - 47.8
     - 105.9, 62.4
   * - cfg\_ inputs
     - 2,225.7
     - 2,223.2
     - 39.3
     - 39.9
     - 2,221.7, 41.1
   * - cfg\_ outputs
     - 2,166.6
     - 2,184.7
     - 62.9
     - 60.8
     - 2,186.2, 59.6

At release 1.1's clocking every margin stays positive, but the modem's registers then launch 27.0 ps early at SS and 14.6 ps early at FF against the block's mean, the est\_ inputs lose 26.1 ps of hold margin at FF and the rpt\_ outputs 129.4 ps of setup margin at SS. The last column puts the modem's registers at release 1.2's mean (280.8 ps and 171.6 ps on core_clk, 65.3 ps and 39.7 ps on cfg_clk), the clocking that the SDC views and the block's slack assume. rpt_ready's margins are those of the block, and its model arcs take up to 9.7 ps more of them (see Views).

What the top must balance:

- The re-balance of the modem's clock branches is a condition of the hand-off of release 1.2. The modem's registers on the far side of each link (the estimator's, the CSI encoder's and the register master's) must be clocked at the block's mean register arrival, 280.8 ps after the block's core_clk pin at SS and 171.6 ps at FF, and 65.3 ps and 39.7 ps after its cfg_clk pin (release run r19). A top-level tree that takes the block's clock pin as a sink with that insertion delay does so.
- A launching register of the modem clocked later than that loses the difference from its input budget, and a capturing register clocked earlier loses it from its output budget. The opposite errors go against hold, where the block keeps only the FF slack of the table above.
- core_clk's insertion at FF is 0.61 of that at SS. A top-level branch that scales differently leaves a different error at each corner, so the balance must hold at both.
- The two copies have the same insertion, so the two branches of each clock are balanced alike.
- The models' clock-tree arcs are no target for this. At 20 ps input transition the SS model gives 252 ps for min_clock_tree_path and 296 ps for max_clock_tree_path on core_clk (154 ps and 185 ps at FF). A tool that balanced the pin to the max arc would clock the modem's registers about 19 ps after the block's port registers at SS, and to the min arc about 25 ps before them.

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

Registers
---------

The register map, the four-phase access on cfg\_ and the outcome of every access that meets a report or a reset are given in the interface specification, sections "Register port", "Register map" and "Concurrent requests". They are not repeated here. Both copies have the same map and the same ID value, so the modem tells them apart by their place in its own address map. An access to a sleeping core wakes it for that access alone (see Root clock gate).

Power
-----

The supply pins are the block's M9 straps, 9 of VDD and 9 of VSS, each 1.6 um wide and running the whole height of the block. Each net's straps repeat every 25 um, VSS at x = 6.25 + 25k um and VDD at x = 18.75 + 25k um (k = 0 to 8), so VDD and VSS alternate 12.5 um apart. Each strap is one pin over its whole length, so the modem's grid can connect along it and not only at the edge. Both copies have their straps at the same offsets from their origin.

.. list-table:: Power grid, from flow/pdn.tcl and 8_vt.def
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

The power grid of release run r19 is release 1.1's. The special nets of its DEF are the same text as release 1.1's, and so are the SRAMs' placements.

Sign-off's IR analysis of release run r19 reads a worst static drop of 0.93% (5.83 mV) on VDD and 1.05% (6.59 mV) on VSS at SS, with the supply taken ideal at the 9 M9 pin shapes of each net, against the 3% that the block and the modem's grid share. Release 1.1 dropped 1.04% (6.6 mV, run r16). The modem's grid keeps about 1.95% of the 3%. The drop rests on the requirements' estimated SRAM power (see Estimates).

Power for the hand-off
~~~~~~~~~~~~~~~~~~~~~~

The power check of release run r19 (commit eb9d38c) reads the threshold swap's routed netlist and its SPEF with the activity of the testbench's workload, simulated on that netlist without delays. The load window covers one report over 256 groups (168 to 44,794 ns), and the idle window the 20.1 us after it (44,888 to 64,988 ns). One report per 125 us slot weights the two windows by the report time of 44.58 us (47,373 cycles, as in release 1.1). Power of one copy, in mW:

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
     - 9.355
     - 6.437
     - 1.079
     - 16.872
     -
     - 2.458
   * - SS, one report per slot
     - 3.421
     - 2.322
     - 1.358
     - 7.100
     - 42.1% (limit 50%)
     - 1.374
   * - SS, idle
     - 0.131
     - 0.041
     - 1.512
     - 1.684
     - 10.0% (limit 15%)
     - 0.773
   * - TT, full load
     - 11.007
     - 8.350
     - 0.137
     - 19.494
     -
     - 2.458
   * - TT, one report per slot
     - 4.029
     - 3.011
     - 0.174
     - 7.214
     - 37.0%
     - 1.374
   * - TT, idle
     - 0.161
     - 0.052
     - 0.194
     - 0.407
     - 2.1%
     - 0.773

The SRAM column is the power of the six macros from their typical-only Liberty views, the same at both corners, and is an estimate. The macros' clocks are gated, so the view charges only the edges of an access, and at idle only the macros' leakage of 0.773 mW remains. Seen from the modem, one idle copy therefore draws 2.46 mW at SS, where release 1.1 drew 3.20 mW (run r16). Sign-off adds the requirements' SRAM estimates of 2.5 mW for each 256x128 and 1.5 mW for each 256x64 on top of the Liberty figure for its IR analysis.

.. list-table:: Standard-cell power of one copy at SS, mW
   :header-rows: 1

   * - case
     - release 1.1 (r16)
     - release 1.2 (r19)
   * - full load
     - 16.631
     - 16.872
   * - one report per slot
     - 7.495
     - 7.100
   * - idle
     - 2.431
     - 1.684

Idle power falls by 0.747 mW at SS, and at TT from 1.286 mW to 0.407 mW (run r16 against r19). At SS, internal and switching power at idle fall from 0.895 mW to 0.172 mW with core_clk's tree stopped, and leakage falls by 0.024 mW. Full load rises by 1.4% at SS and 1.8% at TT (from 19.149 mW).

.. list-table:: Threshold and gating shares (release run r19)
   :header-rows: 1

   * - figure
     - by cell count
     - by cell area
     - limit
   * - SLVT
     - 6.81% (7,954)
     - 5.97% (1,001 um2)
     - 35% of cells
   * - LVT
     - 28.98% (33,853)
     - 32.71% (5,481 um2)
     - none
   * - RVT
     - 64.22% (75,026)
     - 61.31% (10,273 um2)
     - none
   * - flops behind a clock gate
     - 99.20% (14,623 of 14,741)
     -
     - 92%

The shares by count are the project's Vt check on the routed netlist. The shares by area add the cells' LEF areas over the release DEF, without taps, fill and SRAMs (16,755 um2 in all). Release run r14 had 7,754 SLVT cells (6.55%) over 16,893 um2. The 118 flops outside every gate are cfg_clk's 101 and the 17 always-on flops of core_clk.

Keep-out
--------

The south-east square of 46.32 um on a side, from (176.052, 0) to (222.372, 46.32), is left for the modem's process monitor and thermal sensor. It is a quarter of the east edge rounded up to the SRAM pins' 0.048 um grid. The DEF has a placement blockage and routing blockages on M1 to M4 over it and no rows in it. In release run r19 no block cell stands in the square, and no block wire or via lies in it on M1 to M4, read from 8_vt.def.

What crosses the square, read from 8_vt.def:

- The block's power grid: M5, M6 and M7 straps, the M8 and M9 mesh (four M9 pins among them) and the vias between M5 and M9.
- Signal wires of 7 nets of the block in release run r19, 38 um on M5, 7 um on M6 and 90 um on M7 inside the square. Every one stays within 1.5 um of the square's west side. Release 1.0 and 1.1 had 42 nets there, up to 17.8 um into the square (run r14), which the new placement no longer routes across it.

The LEF obstructs M1 to M4 and the device layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP) over the whole block except the square, and M5 to M9 over the whole block including the square. flow/abstract.tcl cuts the square out of the abstract's obstructions. The modem may therefore place its monitor and sensor cells in the square and route their sense lines on M1 to M4 into it across the block's south and east edges, which the square touches. It may not use M5 and above over the square, nor cross the rest of the block on any layer. The block offers no supply connection in the square, so the modem brings the cells' supply in on its own rails. The sense lines run under the block's straps and, within 1.5 um of the west side, under its M5 to M7 signal wires, so any shielding that the sensor needs is the modem's.

Scan
----

Full scan uses the ASAP7 SDFH flops, which have only QN, so every stage inverts. There are 16 chains, chain k from scan_in[k] to scan_out[k]. Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk, so no chain mixes clocks. Each clock's flops are cut into bands of equal count from west to east, one chain a band, stitched from south to north. scan_en drives the scan multiplexers and the clock gates' test enables through a buffer tree, the root gate's included. Each scan_out is gated by scan_en and then buffered, so it stays low outside shift.

We traced the chains in 8_vt.v of release run r19 with tests/scan_chains.py, from each scan_out back through the gate, buffers, inverters and flops to its scan_in. Every chain starts at its own scan_in, and each of the 14,741 flops is on exactly one chain. The 14,640 core_clk flops, the 17 always-on flops among them, make fifteen chains of 976. We did not run the scan shift simulation on this netlist.

.. list-table:: Chains (release run r19)
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - scan_out against scan_in
   * - 0 to 14
     - core_clk
     - 976
     - same polarity
   * - 15
     - cfg_clk
     - 101
     - inverted

The shift mode (constraints/shift.sdc) runs both clocks at 10 ns (100 MHz) from the tester, with scan_en held at 1 by case analysis, so every flop takes its scan input and every clock gate, the root gate included, is open. Setup uncertainty is 120 ps and hold uncertainty 8 ps on both clocks, with the same 5% derate as the functional mode. Every data port gets 3.0 ns in and out, counted from the mean arrival of its clock. The est\_ and rpt\_ ports, scan_in[0] to [14] and scan_out[0] to [14] are on core_clk, and the cfg\_ ports, scan_in[15] and scan_out[15] on cfg_clk. scan_en is constrained on both clocks. The crossings keep their functional bound of 941 ps. In the functional mode scan_en is held at 0, and the scan ports get 30% of the period (282.3 ps on core_clk, 1.2 ns on cfg_clk).

Estimates
---------

The kit's SRAM macros (fakeram_256x128 and fakeram_256x64) have a typical-only Liberty view, which serves both corners. The constraints derate the SRAMs' cell delays by 10% (0.90 early, 1.10 late) instead of the 5% of the cells. The figures that rest on that view are estimates:

- The timing of paths into and out of the SRAMs. These paths stay inside the block, since every port is registered at the edge, so no port arc or budget above passes an SRAM.
- The SRAM clock pins' arrival and slew, which depend on the macros' clock pin load in that view (see Clocks).
- The SRAMs' power, which their view charges on every clock edge that reaches the macro. The gates pass only the edges of accesses, so the view charges those edges and the macros' leakage.
- The static drop, computed with the requirements' estimates of 2.5 mW per 256x128 and 1.5 mW per 256x64 macro.

Estimator link
--------------

While no input is in progress, est_ready waits for est_valid. It rises only after est_valid has been high at a rising edge of core_clk, so the first beat of an input transfers at the third edge at which it is offered at the earliest, or the fourth when the core sleeps (see Root clock gate). It goes on waiting until that beat has passed the skid buffer, so a gap in est_valid just after the first beat can hold est_ready low for one more cycle. Within an input est_ready does not wait for est_valid, and no beat is lost either way. The estimator must therefore raise est_valid without waiting for est_ready, or the link stops. The interface specification, section "Estimator stream", gives the exact cycles.

The release database is built from this RTL. Its est_valid pin ends only at the two registers named in Clocks, and once the block has waited for input for 16 cycles the whole gated tree stands still.
