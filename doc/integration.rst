csi_engine integration notes
============================

csi_engine is the interference-aware rank and CQI engine of the modem. It takes interference residuals and channel estimates on the estimator stream (est\_), returns one CSI report per input on the report link (rpt\_), and has a register port (cfg\_) on a clock of its own. It is a flat ASAP7 hard block of 222.372 x 185.220 um with six single-port SRAMs, closed with core_clk at 833 ps (1.2 GHz) and cfg_clk at 4.0 ns at SS, 0.63 V, 100 C. The same database runs core_clk at 941 ps (1.0625 GHz) in the base speed bin.

The modem instantiates the block twice, once per component-carrier group. Both copies are the same layout and use the same views. We deliver GDS, a LEF abstract, Liberty timing models at SS and FF, the final netlist, its SPEF and the SDC of each mode, with a functional SDC for each speed bin.

These notes cover release 1.6. It lays out release 1.5's RTL with one mend in the register port, which now reads cfg_req as sampled at the edge as well as its registered copy, so that a request withdrawn in the cycle before its acknowledge was due gets no cfg_ack (interface specification, "Resets"). The layout is new, in release 1.3's outline, with 57 clusters of spare cells placed by the flow (see Spare cells and metal-only ECOs). The hand-off views are written from the threshold swap (stage 8_vt) in build/csi_engine/, and ``make views`` builds them. The pins, the keep-out, the power grid, the scan architecture and both speed bins are those of release 1.3, and the LEF is the same byte for byte. What changes for the modem against release 1.3:

- An input whose est_last comes on the 4th beat of a channel group before N-1 ends with an error report of code 3, and the engine goes on with the next input (specification, "Stream order and errors").
- An access that the requester withdraws at a cfg reset never gets cfg_ack, and the next request gets its own response (interface specification, "Resets"). cfg_req now ends at the register port's handshake registers as well as at its own register, so its setup margin at the modem is 2,040.7 ps at SS.
- The port arcs, a little. The layout is new, so the paths between the pins and the registers moved, and ``make check-release-views`` lists every arc that moved by more than 2 ps against release 1.3's, 1,918 of them. The mean clock arrival of core_clk's registers moved by +6.7 ps at SS and +4.3 ps at FF against release 1.3's (release run r39), beyond the plan's aim of 5 ps at SS, and every modem margin stays positive (see Margins at the modem's register clocking).
- rpt_ready's path into the report registers, the fast bin's worst in release 1.3, no longer carries the 66 ps hold buffer that the flow's hold margin put there, so its setup margin at the modem grows to 100.5 ps at SS.
- The power of each copy, by the spare cells and the new layout (see Power and the release notes).
- The scan chains, which now hold the spare flops: 114 more flops, 4 of them in chain 15.

Release 1.3's notes follow in the sections below where nothing changed. Figures marked r23 or r27 are release 1.3's and hold for its database; release 1.6's figures are in the release notes and the README, from release run r39.

Speed bins
----------

Both bins use the same GDS, LEF, netlist, SPEF and timing models. Only the functional SDC differs. constraints/func.sdc sets the period once, as ``set core_period 833``, and draws from it the clock, the scan ports' budget of 30% of the period and the bound on the clock crossings and on core_rst_n. The port budgets are absolute delays and are the same in both bins, because the modem's own paths to the ports do not get faster with its clock. The base bin's SDC is the same file with core_period at 941 ps, and ``make check-period`` holds it equal to constraints/func.sdc in every other line. Scan shift is the same in both bins, and its SDC is that of release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - fast bin
     - base bin
   * - core_clk period
     - 833 ps (1.2 GHz)
     - 941 ps (1.0625 GHz)
   * - functional SDC view for the modem
     - csi_engine_func.sdc
     - csi_engine_func_base.sdc
   * - scan shift SDC view
     - csi_engine_shift.sdc
     - csi_engine_shift.sdc
   * - est\_ inputs and est_ready, budget of the level above
     - 425 ps
     - 425 ps
   * - rpt\_ outputs and rpt_ready, budget of the level above
     - 520 ps
     - 520 ps
   * - cfg\_ ports, budget of the level above, with cfg_clk at 4.0 ns
     - 1.6 ns
     - 1.6 ns
   * - scan ports in functional mode, 30% of the period
     - 249.9 ps
     - 282.3 ps
   * - bound on the clock crossings and on core_rst_n
     - 833 ps
     - 941 ps

The uncertainty (28 ps of setup on core_clk, 120 ps on cfg_clk, 8 ps of hold on both) and the 5% derate are the same in both bins. Sign-off times the fast bin, which covers the base bin, since the base bin has 108 ps more setup slack on every core_clk path between registers and at the est\_ and rpt\_ ports and the same hold slack. The requirements' power targets are measured at 941 ps on the same database, with the workload's activity at that period. The modem times a copy in the fast bin with csi_engine_func.sdc and in the base bin with csi_engine_func_base.sdc, and uses csi_engine_shift.sdc in shift mode in either bin.

Views
-----

The hand-off views of release 1.6 are written from the threshold swap (stage 8_vt) and lie in build/csi_engine/, which ``make views`` fills. Sign-off reads the routed DEF (8_vt.def) and the GDS, writes its own netlist, extracts its own parasitics and times the committed constraints of both modes. No sign-off check reads the abstract or the timing models, so each is held to the routed block by a comparison of our own. ``make check-views`` runs both, and ``make signoff`` runs it after the sign-off command.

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
   * - constraints, functional mode, fast bin
     - ``make sdc``
     - csi_engine_func.sdc
     - No corner. constraints/func.sdc (core_clk at 833 ps) as read on the routed block, with each port delay tied to the register clock pin nearest the mean clock arrival.
     - No check of the view. Sign-off and the model comparisons read constraints/func.sdc, from which it is written, and ``make check-period`` checks that file.
   * - constraints, functional mode, base bin
     - ``make sdc``
     - csi_engine_func_base.sdc
     - No corner. constraints/func.sdc with core_clk at 941 ps, as read on the routed block in the same way, with the same reference pins.
     - No check of the view. ``make check-period`` holds its source to constraints/func.sdc but for the period.
   * - constraints, scan shift
     - ``make sdc``
     - csi_engine_shift.sdc
     - No corner. constraints/shift.sdc as read on the routed block, in the same way.
     - No check. Sign-off reads constraints/shift.sdc, from which it is written.

flow/mode_sdc.tcl writes the three SDC views. The session that reads the constraints names the driving cell of every input in the library of the first corner it loaded, so the script removes the -library option from the set_driving_cell lines. Each view then loads at SS or FF with only that corner's libraries present. The two functional views differ in the period and in the figures drawn from it (the scan ports' budget and the bounds on the crossings and on core_rst_n), and nowhere else. constraints/shift.sdc is that of release 1.2, unchanged, and bounds the crossings by 941 ps.

Each timing model is written in a session with only its own corner loaded, from the fast bin's functional constraints without the ports' driving cells. The block's clock-to-output at FF is then not replaced by the SS figure, and no driver delay is counted into the arcs. The models' port arcs do not depend on the period, so they serve both bins. The SRAM views are typical-only and carry a 10% derate, so figures that rest on them are estimates.

The models hold the 5% on-chip variation of the constraints inside their setup and hold arcs, and leave it off their clock-to-output arcs. The level above must therefore derate the block's instance as it derates its own cells (cell delays by 0.95 early and 1.05 late), and must not derate the block's timing checks. Without that derate, clock-to-output at the level above comes out 5% short late and 5% long early, which hides hold misses at the block's outputs.

The model comparison times the routed netlist with its parasitics and the functional constraints at one corner. From the worst paths it takes each port's setup and hold time and its early and late clock-to-output, counted from the first cell that the port drives, since the driving cell belongs to the level above. It reads the model's tables at the slews and load that the port sees, scales the clock-to-output tables by the cell derate of the constraints, and fails on a port or arc that either side lacks or on a difference beyond the tolerance given in the comparison script. Clocks and resets have no such arcs and are left out. The session that writes each model times the inputs of a gate that carry one signal one by one, as sign-off's timer does, where the layout tool's timer would by default time them as switching together.

On the views of release run r23 the model comparison passes at both corners. Every port arc of each model lies within 2 ps of the block, within 0.71 ps at SS and 0.65 ps at FF.

``make check-release-views`` holds release 1.3's LEF to release 1.2's, which it must equal byte for byte. It times the port arcs of the block at both corners as the model comparison does, compares them with release 1.2's, and writes every arc that moved by more than 2 ps to build/csi_engine/views_check/moved_arcs.txt (see Port arcs that moved). It also compares the mean clock arrival over each clock's registers with release 1.2's against an aim of 5 ps, gives the port groups' means beside it, and gives the modem's margins at the fast bin's period (see Margins at the modem's register clocking). On release run r23 the LEF is equal, 2,098 of the 2,328 port arcs of the two corners moved by more than 2 ps, and the mean arrival moved by +1.3 ps at SS and +0.5 ps at FF on core_clk and by -0.8 ps and -0.3 ps on cfg_clk, so the check passes. None of the modem's margins is negative. The check reads no clock-tree or pulse-width arc. At 20 ps input transition these arcs of core_clk move as follows:

.. list-table:: core_clk's clock arcs in the timing models, ps
   :header-rows: 1

   * - arc
     - SS, 1.2 (r20)
     - SS, 1.3 (r23)
     - FF, 1.2 (r20)
     - FF, 1.3 (r23)
   * - min_clock_tree_path, rise
     - 252.1
     - 245.6
     - 154.3
     - 149.9
   * - min_clock_tree_path, fall
     - 259.1
     - 249.7
     - 157.7
     - 155.8
   * - max_clock_tree_path, rise
     - 296.4
     - 299.7
     - 185.0
     - 185.7
   * - max_clock_tree_path, fall
     - 322.9
     - 331.1
     - 192.6
     - 195.0
   * - min_pulse_width, high pulse (rise_constraint)
     - 114.5
     - 127.3
     - 61.1
     - 64.8
   * - min_pulse_width, low pulse (fall_constraint)
     - 145.5
     - 143.9
     - 81.8
     - 78.8
   * - minimum_period
     - 921.1
     - 814.5
     - 541.9
     - 479.5

The minimum_period attribute is the block's own limit on core_clk. At SS it lies 18.5 ps below the fast bin's 833 ps and 126.5 ps below the base bin's 941 ps. The high pulse of 127.3 ps and the low pulse of 143.9 ps fit well inside the 416.5 ps half period of the fast bin. cfg_clk's tree arcs move by 0.3 ps at the most. Its min_pulse_width for the high pulse falls from 95.9 to 59.5 ps at SS and from 46.0 to 29.9 ps at FF, and its minimum_period is 776.5 ps at SS and 436.8 ps at FF (release 1.2: 775.2 ps and 439.8 ps), far inside its 4.0 ns. The models' area grows from 23,634.6 to 24,184.4 um2.

The abstract comparison (scripts/abstract_check.py) holds the die size, every pin's name, direction, use, layer, edge and shapes, and the supply pins on M9 alone to the routed DEF. On each of M1 to M4 it takes the square from the DEF's routing blockage at the south-east corner and fails if the LEF obstructs any of it or leaves any of the rest of the die open. It does not compare the device layers or M5 to M9. On the views of release run r23 it passes.

Figures of this database
~~~~~~~~~~~~~~~~~~~~~~~~

We measured the figures of release 1.3 on the routed database of release run r23, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit b573e5d, and marked each with the run's name. That database is the layout L4 of commit a2cb779, which r23 rebuilt byte for byte (8_vt.def with the SHA-256 0de3249f678b3e9095deeef162656a960a4897020a83a2dea21e344d0282b85f in both). Release 1.2's figures, in the comparisons, are those of its release run r20 on commit 9d40bd0, whose database is that of run r19 byte for byte. Where we read them again from a database, we read r20's.

Release 1.3 is signed off by release run r27, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit c5547f6, which rebuilt r23's database byte for byte (the same SHA-256 of 8_vt.def), wrote the same views and printed the same figures in every project check. The figures marked r23 hold for r27's database as they stand. The sign-off figures of r27 are in signoff/excerpts/r27_release_run.txt.

Pin map
-------

Pins stand on the west and north edges only. West pins are on M4, 0.084 um deep and 0.024 um wide, at a pitch of at least 0.096 um. North pins are on M7, 0.069 um deep and 0.032 um wide, at a pitch of at least 0.128 um. The coordinates below are pin centres in um from the block's origin at its south-west corner, as read from 8_vt.def. The floorplan draws the signal pins from a pin file generated from release 1.1's routed database, and the PINS section of r23's DEF is the same text as release 1.2's. The LEF has the same shapes, and it is the reference for every pin.

.. list-table:: Pin groups (release run r23, the same as r20)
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

We measured the figures of this section in OpenSTA sessions of our own on the routed netlist of release run r23 (8_vt.v) with its parasitics (8_vt.spef), one corner per session with only that corner's libraries loaded. Each session set ``::clock_tree_built`` to 1, read constraints/func.sdc and set every clock propagated, as the flow does after the clock tree. The netlist stands in for 8_vt.odb, which is written in a newer database schema than openroad reads. A register's arrival is taken midway between its early and late arrival of the rising edge, so the 5% derate of the constraints cancels out. Times count from the ideal edge at the block's clock port, which the constraints drive through a BUFx2 as they drive every input. That driver and the pin's wire take 6.5 ps at SS and 3.8 ps at FF up to core_clk's root buffer, and 8.4 ps and 4.8 ps on cfg_clk (release run r23). The clock tree is timed the same in both bins, so these figures hold for both.

.. list-table:: Insertion delay to the registers, ps (release run r23)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min
     - mean
     - max
     - mean in release 1.2 (r20)
   * - core_clk
     - SS
     - 15,069
     - 269.0
     - 282.1
     - 296.1
     - 280.8
   * - core_clk
     - FF
     - 15,069
     - 161.9
     - 172.1
     - 182.0
     - 171.6
   * - cfg_clk
     - SS
     - 101
     - 64.0
     - 64.5
     - 65.0
     - 65.3
   * - cfg_clk
     - FF
     - 101
     - 39.0
     - 39.4
     - 40.1
     - 39.7

The mean of core_clk's registers is 1.3 ps later than in release 1.2 at SS and 0.5 ps later at FF, within the aim of 5 ps. The root gate's clock pin sees the edge 43.7 ps after the block's pin at SS (30.1 ps at FF), and the gate's output 76.3 ps after it (46.0 ps at FF). The clock tree stage feeds the gate from the root buffer, so the gate drives the first level of the gated tree itself.

The mean of the tree counts from the ideal edge at the core_clk port, so it holds the SDC's driving cell on the clock pin's net. That BUFx2 and the pin's wire take 5.3 to 7.6 ps at SS and 3.2 to 4.4 ps at FF up to the root buffer's input (release run r23), and 5.6 to 8.0 ps and 3.4 to 4.6 ps on release 1.2's database. In the modem the clock pin is driven by the modem's own tree, and the driver's delay belongs to that tree. Measured from the pin, the block's mean register arrival is therefore earlier by the driver's delay, midway 6.5 ps at SS and 3.8 ps at FF:

.. list-table:: Mean register arrival, counted two ways, ps
   :header-rows: 1

   * - clock
     - corner
     - 1.2 (r20), from the ideal edge
     - 1.2 (r20), from the pin
     - 1.3 (r23), from the ideal edge
     - 1.3 (r23), from the pin
   * - core_clk
     - SS
     - 280.8
     - 274.0
     - 282.1
     - 275.6
   * - core_clk
     - FF
     - 171.6
     - 167.6
     - 172.1
     - 168.3
   * - cfg_clk
     - SS
     - 65.3
     - 56.3
     - 64.5
     - 56.1
   * - cfg_clk
     - FF
     - 39.7
     - 34.6
     - 39.4
     - 34.6

The figure that release 1.2's notes gave as "the mean register arrival after the block's core_clk pin", 280.8 ps at SS and 171.6 ps at FF, is of the first kind. Measured from the pin, the registers of release 1.2 took the edge 6.8 ps and 4.0 ps earlier (274.0 ps and 167.6 ps). A modem that put its registers 280.8 ps and 171.6 ps after the block's pin therefore clocked them 6.8 ps and 4.0 ps after the block's mean register arrival on release 1.2, and clocks them 5.2 ps and 3.3 ps after it on release 1.3. The block's own port timing (the model comparison's files, and with them the timing models and the margins below) already counts from the root buffer's input, so it needs no correction. What the modem should do is under "What the top must balance".

The port registers of a group are the registers at the far end of the timed paths from its inputs and to its outputs. The skew is the spread between the earliest and the latest of them.

.. list-table:: Insertion delay at the port registers, ps (release run r23)
   :header-rows: 1

   * - ports
     - registers
     - SS min, mean, max
     - SS skew
     - FF min, mean, max
     - FF skew
   * - est\_ inputs
     - 140
     - 279.6, 281.5, 290.3
     - 10.7
     - 171.7, 173.8, 177.1
     - 5.5
   * - est_ready
     - 1
     - 271.3
     - 0
     - 167.8
     - 0
   * - rpt_ready
     - 133
     - 276.3, 277.0, 277.4
     - 1.1
     - 170.6, 171.3, 172.0
     - 1.4
   * - rpt\_ outputs
     - 66
     - 276.4, 276.9, 277.4
     - 1.0
     - 170.6, 171.3, 171.8
     - 1.3
   * - cfg\_ inputs
     - 50
     - 64.1, 64.5, 64.9
     - 0.8
     - 39.0, 39.4, 40.0
     - 1.0
   * - cfg\_ outputs
     - 34
     - 64.0, 64.4, 64.9
     - 0.9
     - 39.0, 39.4, 39.9
     - 0.8

rpt_ready now ends at 133 registers, where release 1.2 had 67, since each rpt\_ port has a register of its own beside the register that feeds the internal loads. ``make check-release-views`` compares each clock's mean with release 1.2's and gives each port group's mean beside it. The est\_ port registers, est_ready's included, moved 3.5 ps later at SS and 2.7 ps at FF, the rpt\_ port registers, now 133 of them, 0.0 ps and 1.4 ps, and the cfg\_ port registers 0.8 ps and 0.3 ps earlier (release run r23). The est_ready register takes the clock 10.8 ps before the mean at SS and 4.3 ps at FF, within sign-off's port-register limit of 41.7 ps at 833 ps. est_valid ends at two registers of the stream input, u_front.u_stream.capture_valid behind the capture register's clock gate and u_front.u_stream.valid_seen on the free clock ahead of the root gate, which wakes the core. est_valid reaches no other register, and none of the 341 endpoints of the block's inputs is a clock gate (release run r23).

The six SRAM clock pins are not registers and are not in the tables. Each takes its clock through a clock gate of the store wrapper, which passes an edge only in a cycle in which the macro has an access, or while the core reset or scan_en holds it open. Since release 1.3 the gate's enable is a register of the wrapper loaded with the macro's access of the next cycle, so the gate passes exactly the edges that it passed in release 1.2 (the specification, section "SRAM clock gates"). The clock tree stage places each gate at its macro's clock pin as a sink of the register tree, and the tree builder puts one BUFx16f after it, which drives the pin. All six gates are ICGx1 in the release database, and only the root gate stays an ICGx8DC. The pins' late arrival, with the constraints' derate, is 282.8 to 289.9 ps after the pin at SS and 169.4 to 177.9 ps at FF, with a slew of at most 23.4 ps at SS (release run r23). In release 1.2 it was 295.9 to 306.2 ps and 177.9 to 182.2 ps, with a slew of up to 23.0 ps. The latest register's late arrival is 321.8 ps at SS. The gates' enables have at least 239.5 ps of setup slack at SS at 833 ps (u_metric_store.u_macro_gate_0) and 70.7 ps of hold slack at FF (u_factor_store.u_macro_gate_0), where release 1.2 had 20.0 ps at 941 ps and 136.6 ps. The worst setup path into each gate's enable now starts at the core reset stretcher, through the OR that opens the gate during a reset, and the worst hold path at the look-ahead register.

.. list-table:: Clock and reset pin capacitance in the timing models, fF
   :header-rows: 1

   * - pin
     - SS, 1.2 (r20)
     - SS, 1.3 (r23)
     - FF, 1.2 (r20)
     - FF, 1.3 (r23)
   * - core_clk
     - 2.54
     - 2.43
     - 3.00
     - 2.89
   * - cfg_clk
     - 3.23
     - 3.06
     - 3.69
     - 3.52
   * - core_rst_n
     - 0.65
     - 0.60
     - 0.72
     - 0.67
   * - cfg_rst_n
     - 0.57
     - 0.57
     - 0.64
     - 0.64

Root clock gate
~~~~~~~~~~~~~~~

While the engine has no work, the root gate stops core_clk below it, so an idle copy clocks only the root buffer, the always-on branch and cfg_clk's side. The always-on flops stay on the free core_clk:

.. list-table:: Always-on flops on the free core_clk (release run r23)
   :header-rows: 1

   * - registers
     - flops
     - purpose
     - SS arrival, ps
     - FF arrival, ps
   * - u_reset_core
     - 8
     - core reset synchronizer and stretcher, so that a core reset reaches the gate and opens it
     - 283.6 to 290.3
     - 173.4 to 176.6
   * - u_core_wake
     - 6
     - wake logic, which holds the gate's enable (awake) and the hold-over count
     - 289.4 to 289.6
     - 176.2 to 176.5
   * - u_register_file.u_request_sync
     - 2
     - request synchronizer, so that a register access wakes the core
     - 284.2 to 284.6
     - 174.0 to 174.2
   * - u_front.u_stream.valid_seen
     - 1
     - samples est_valid, so that an offered beat wakes the core
     - 290.3
     - 177.1

They take the clock 1.5 to 8.2 ps after the mean of all registers at SS and 1.3 to 5.0 ps after it at FF, within the spread of the gated registers, since the clock tree stage balances the always-on branch to the gated tree. The gate's enable is the always-on register u_core_wake.awake, ORed with the core reset. It has 100.7 ps of setup slack at SS at 833 ps and 200.8 ps of hold slack at FF (release run r23), where release 1.2 had 234.8 ps at 941 ps and 204.7 ps. The worst setup path starts at the core reset stretcher (u_reset_core.reset), the worst hold path at awake.

As the modem sees it, the core sleeps 16 core_clk edges after the last wake term falls. The wake terms are a unit or the stream input off its idle state, a report not yet taken on the link, a register access in progress, and est_valid high at the pin. The interface specification, sections "Estimator stream" and "Register port", gives the exact cycles.

- Input. est_valid is sampled on the free clock at edge 1, the core is awake at edge 2, and edge 3 is the first gated edge, at which est_ready is set. The first beat of an input therefore transfers at the 4th edge at which it is offered at the earliest when the core sleeps, against the 3rd when it is awake. Within an input the core does not sleep, and est_ready behaves as in release 1.1.
- Register access. The request wakes the core after its synchronizer, and the access takes two core_clk cycles more than when the core is awake. That stays inside the interface specification's bound. In the power check's workload on the netlist of release run r23 each of its 6 accesses was acknowledged after 8 cfg_clk edges, in both bins. The core sleeps again 16 edges after the acknowledge falls.
- Core reset. The stretched core reset opens the root gate, as it opens every other gate, and holds the core awake for the 16 edges after it ends, so every unit reaches its idle state on a running clock. The reset cycles under Resets are unchanged.
- Scan. scan_en opens the root gate through its test enable, so every flop shifts on the tester's clock.

The modem needs no action to wake the core, and the idle power under Power is that of a sleeping core. These cycles are the same in both bins.

Port budgets
~~~~~~~~~~~~

constraints/func.sdc gives the level above 425 ps on the est\_ inputs and on est_ready, 520 ps on the rpt\_ outputs and on rpt_ready, and 1.6 ns each way on cfg\_, with core_clk at 833 ps and cfg_clk at 4.0 ns. An input budget is the time after the launching edge by which the input must be at the pin. An output budget is the time before the capturing edge that the level above keeps for itself. The minimum port delays are 0. The budgets are the same absolute delays in both bins, so the block's share of each core_clk port is 108 ps smaller in the fast bin.

Every port delay is tied to the clock pin of one register, the one nearest the mean arrival over all registers of its clock. The SDC views of release run r23 name u_hypothesis.g_engine[2].u_engine.entry[556]$_DFF_P_/CLK for core_clk (282.0 ps at SS, 172.1 ps at FF) and u_register_port.request_wdata[13]$_DFFE_PP_/CLK for cfg_clk (64.5 ps and 39.4 ps), in both functional views. The port registers' means lie from 10.8 ps before that mean to 1.7 ps after it, so the budgets count, to within those figures, from the mean clock arrival at the port registers.

.. list-table:: Port budgets and the block's slack in the fast bin (slack from release run r23)
   :header-rows: 1

   * - ports
     - budget of the level above
     - left to the block at 833 ps
     - worst setup slack, SS
     - worst hold slack, FF
   * - est\_ inputs
     - 425 ps after the edge
     - 408 ps
     - 31.0 ps
     - 44.8 ps
   * - est_ready
     - 425 ps before the edge
     - 408 ps
     - 121.4 ps
     - 99.5 ps
   * - rpt\_ outputs
     - 520 ps before the edge
     - 313 ps
     - 116.1 ps
     - 49.6 ps
   * - rpt_ready
     - 520 ps after the edge
     - 313 ps
     - 3.6 ps
     - 26.2 ps
   * - cfg\_ inputs
     - 1.6 ns after the edge
     - 2.4 ns
     - 2,114.7 ps
     - 24.1 ps
   * - cfg\_ outputs
     - 1.6 ns before the edge
     - 2.4 ns
     - 2,055.2 ps
     - 62.4 ps

The block's share carries its own setup uncertainty (28 ps on core_clk, 120 ps on cfg_clk) and the 5% derate. In the base bin every core_clk setup slack of the table is 108 ps larger and every hold slack the same. These slacks count from this release's mean arrival, so they hold for the modem only once its clock branches are balanced to it. rpt_ready has the least setup slack, because it selects the next beat of the 133 report registers through a 2:1 multiplexer a bit without a register of its own, as the interface specifies. The rpt\_ outputs, each now driven by a register of its own, have 116.1 ps at 833 ps, where release 1.2 had 95.1 ps at 941 ps. The est\_ inputs keep 31.0 ps at 833 ps (release 1.2: 172.5 ps at 941 ps), on est_valid into the capture register's valid flag.

Port arcs that moved
~~~~~~~~~~~~~~~~~~~~

Of the 1,164 port arcs that each corner times, 1,081 moved by more than 2 ps at SS and 1,017 at FF against release 1.2. ``make check-release-views`` lists each of them, with its figures before and after, in build/csi_engine/views_check/moved_arcs.txt. By group, in ps (release run r23 against release 1.2's views of run r20):

.. list-table:: Port arcs moved by more than 2 ps, release 1.3 against release 1.2
   :header-rows: 1

   * - ports
     - arc
     - arcs at SS
     - moved at SS
     - arcs at FF
     - moved at FF
   * - est\_ inputs
     - setup
     - 277
     - -24.3 to +69.7
     - 278
     - -4.2 to +29.7
   * - est\_ inputs
     - hold
     - 276
     - -61.3 to +22.1
     - 276
     - -25.3 to +5.4
   * - est_ready
     - early clock-to-output
     - 2
     - +50.1 to +56.5
     - 2
     - +27.3 to +27.7
   * - est_ready
     - late clock-to-output
     - 2
     - +64.6 to +74.4
     - 2
     - +36.6 to +37.1
   * - rpt\_ outputs
     - early clock-to-output
     - 132
     - -129.7 to -43.9
     - 132
     - -49.6 to -16.1
   * - rpt\_ outputs
     - late clock-to-output
     - 132
     - -143.1 to -50.8
     - 132
     - -54.3 to -18.1
   * - rpt_ready
     - setup
     - 2
     - -57.0 to -46.4
     - 2
     - -18.8 to -13.2
   * - rpt_ready
     - hold
     - 2
     - +11.7 to +23.7
     - 1
     - +11.3
   * - cfg\_ inputs
     - setup
     - 70
     - -17.1 to +6.1
     - 40
     - -7.9 to +2.5
   * - cfg\_ inputs
     - hold
     - 60
     - -3.8 to +14.1
     - 33
     - +2.1 to +7.1
   * - cfg\_ outputs
     - early clock-to-output
     - 63
     - -16.7 to +32.5
     - 59
     - -6.9 to +13.6
   * - cfg\_ outputs
     - late clock-to-output
     - 63
     - -18.1 to +34.0
     - 60
     - -7.2 to +14.5

The clock moved by little, so nearly all of each move comes from the new layout's paths between the pins and the registers. The largest moves are on the rpt\_ outputs, whose clock-to-output fell, since each port now has a register of its own. On rpt_data[52], the worst at SS in release 1.2, the output register is now an SLVT flop that drives 2.9 fF on two loads, where release 1.2's RVT flop drove 7.6 fF, and its clock-to-output takes 60.2 ps against 133.8 ps. Its path from the register's clock pin to the port takes 157.8 ps against 302.8 ps (SS, late, release run r23 against r20). est_ready moved the other way. Its register drives 7.5 fF on four loads where it drove 1.8 fF on two, and the path from its clock pin to the port takes 271.8 ps against 209.3 ps. On the est\_ inputs the hold repair left longer buffer chains ahead of some capture registers. est_data[55] passes six buffers of 216.2 ps at SS on its way to u_front.u_stream.capture[55], where release 1.2 had five of 143.4 ps, which moves its setup arc by +69.7 ps and its hold arc by -61.3 ps. rpt_ready's setup arcs fell by 46.4 to 57.0 ps at SS, since rpt_ready now meets one 2:1 multiplexer (an AO32) a bit.

Margins at the modem's register clocking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modem clocks its side of the ports at the clocking that release 1.2's hand-off set: 280.8 ps after the block's core_clk pin at SS and 171.6 ps at FF, and 65.3 ps and 39.7 ps after its cfg_clk pin. We took each port's figures from the block's own port timing at each corner (the files that the model comparison writes, counted from the root buffer's input), put the modem's registers exactly at those arrivals and the modem's own delays at the bounds of the budgets (the whole budget late, nothing early), and left out every uncertainty. The margin is the time that then remains for the modem's own skew, uncertainty and hold delay. scripts/modem_margins.py computes it from the period in constraints/func.sdc, and ``make check-release-views`` runs it for the fast bin. We ran it again with the period at 941 ps for the base bin. Setup is worst at SS and hold at FF for every group, and hold does not depend on the period.

.. list-table:: The modem's margins, ps
   :header-rows: 1

   * - ports
     - setup at SS, 1.2 (r20), 941 ps
     - setup at SS, 1.3 (r23), fast bin, 833 ps
     - setup at SS, 1.3 (r23), base bin, 941 ps
     - hold at FF, 1.2 (r20)
     - hold at FF, 1.3 (r23), both bins
     - 1.3 fast bin at the block's mean from the pin, setup at SS, hold at FF
   * - est\_ inputs
     - 220.9
     - 82.3
     - 190.3
     - 54.0
     - 69.9
     - 87.5, 66.6
   * - est_ready
     - 302.9
     - 130.3
     - 238.3
     - 63.4
     - 91.0
     - 125.1, 94.3
   * - rpt\_ outputs
     - 106.7
     - 125.0
     - 233.0
     - 64.4
     - 41.0
     - 119.8, 44.3
   * - rpt_ready
     - 105.9
     - 54.8
     - 162.8
     - 62.4
     - 51.1
     - 60.0, 47.8
   * - cfg\_ inputs
     - 2,221.7
     - 2,234.5
     - 2,234.5
     - 41.1
     - 40.4
     - 2,243.7, 35.3
   * - cfg\_ outputs
     - 2,186.2
     - 2,179.6
     - 2,179.6
     - 59.6
     - 62.6
     - 2,170.4, 67.7

No margin is negative in either bin, so the fast bin adds no condition on the modem's clocking to release 1.2's. The fast bin takes 108 ps from every core_clk setup margin. rpt_ready keeps the least (54.8 ps), est\_ inputs 82.3 ps on est_valid. The rpt\_ outputs gain 18.3 ps of setup against release 1.2 despite the shorter period, since each port now has a register of its own, and lose 23.4 ps of hold at FF, where 41.0 ps remain on rpt_data[14]. The worst hold margin of all is 40.4 ps on cfg_wdata[12]. The last column puts the modem's registers at the block's mean register arrival counted from the pin (275.6 ps and 168.3 ps on core_clk, 56.1 ps and 34.6 ps on cfg_clk, see Clocks). Each input then gains setup and loses hold by the difference, each output the opposite, and every margin stays positive.

What the top must balance:

- The modem's registers on the far side of each link (the estimator's, the CSI encoder's and the register master's) stay at the clocking of release 1.2's hand-off, 280.8 ps after the block's core_clk pin at SS and 171.6 ps at FF, and 65.3 ps and 39.7 ps after its cfg_clk pin, in both bins. The margins above are given there. A top-level tree that takes the block's clock pin as a sink with that insertion delay does so, as for release 1.2, and needs no change for release 1.3.
- Those figures are not the block's own insertion from the pin. They count from the ideal edge ahead of the SDC's driving cell, so the block's registers take the edge 5.2 ps (SS) and 3.3 ps (FF) before the modem's on core_clk, and 9.2 ps and 5.1 ps before them on cfg_clk. Where the modem needs the block's insertion itself, for a skew budget or for a tree that balances to the block's registers, it must use the figures from the pin: 275.6 ps and 168.3 ps on core_clk, 56.1 ps and 34.6 ps on cfg_clk (release run r23). Balancing to those moves every margin as the last column shows.
- A launching register of the modem clocked later than the stated clocking loses the difference from its input budget, and a capturing register clocked earlier loses it from its output budget. The opposite errors go against hold, where the block keeps only the FF slack of the table under Port budgets.
- core_clk's insertion at FF is 0.61 of that at SS. A top-level branch that scales differently leaves a different error at each corner, so the balance must hold at both.
- The two copies have the same insertion, so the two branches of each clock are balanced alike.
- The models' clock-tree arcs are no target for this. At 20 ps input transition the SS model gives 246 ps for min_clock_tree_path and 300 ps for max_clock_tree_path on core_clk (150 ps and 186 ps at FF). A tool that balanced the pin to the max arc would clock the modem's registers about 19 ps after the stated clocking at SS, and to the min arc about 35 ps before it.

Resets
------

core_rst_n and cfg_rst_n are asynchronous and active low, and may be asserted and released in any order. Each enters a two-stage synchronizer in its own domain and is stretched there to at least 16 cycles, so the domain resets synchronously with every clock gate forced open. The clock must run while the pin is low. The constraints bound the wire from each pin to its synchronizer by one period of its clock, 833 ps on core_rst_n in the fast bin and 941 ps in the base bin, and the timing models give each reset pin a setup arc to its clock.

.. list-table::
   :header-rows: 1

   * - figure
     - core_rst_n, fast bin
     - core_rst_n, base bin
     - cfg_rst_n
   * - minimum low pulse, two cycles of the domain's clock
     - 1.7 ns
     - 1.9 ns
     - 8 ns
   * - stretch, at least 16 cycles
     - 13.3 ns
     - 15 ns
     - 64 ns
   * - domain in reset from
     - the 3rd core_clk edge after the pin falls (4th if it falls close to an edge)
     - the same
     - the same on cfg_clk
   * - first edge at which the domain runs
     - the 20th after the pin rises (21st if it rises close to an edge)
     - the same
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

The power grid of release run r23 is that of releases 1.1 and 1.2. The special nets of its DEF are the same text as release 1.2's, and so are the SRAMs' placements.

Sign-off's IR analysis of release run r23, with core_clk at the fast bin's 833 ps, reads a worst static drop of 1.15% (7.23 mV) on VDD and 1.07% (6.73 mV) on VSS at SS, with the supply taken ideal at the 9 M9 pin shapes of each net, against the 3% that the block and the modem's grid share. Release 1.2 dropped 0.93% (5.83 mV) on VDD and 1.05% (6.59 mV) on VSS (run r20). The modem's grid keeps about 1.85% of the 3%. The drop rests on the requirements' estimated SRAM power (see Estimates).

Power for the hand-off
~~~~~~~~~~~~~~~~~~~~~~

The power check of release run r23 reads the threshold swap's routed netlist and its SPEF with the activity of the testbench's workload, simulated on that netlist without delays, once for each bin with core_clk at that bin's period. The load window covers one report over 256 groups, and the idle window the 20.1 us after it. One report per 125 us slot weights the two windows by the report time of 47,373 cycles, 39.46 us in the fast bin and 44.58 us in the base bin (as in release 1.2). Power of one copy, in mW:

.. list-table:: Fast bin, core_clk at 833 ps (load 159 to 39,669 ns, idle 39,753 to 59,852 ns)
   :header-rows: 1

   * - corner and case
     - internal
     - switching
     - leakage
     - standard cells
     - against full load
     - SRAMs, estimate
   * - SS, full load
     - 10.891
     - 7.410
     - 1.331
     - 19.631
     -
     - 2.676
   * - SS, one report per slot
     - 3.529
     - 2.366
     - 1.683
     - 7.578
     - 38.6% (limit 50%)
     - 1.374
   * - SS, idle
     - 0.133
     - 0.039
     - 1.845
     - 2.017
     - 10.3% (limit 15%)
     - 0.773
   * - TT, full load
     - 12.716
     - 9.610
     - 0.176
     - 22.502
     -
     - 2.676
   * - TT, one report per slot
     - 4.126
     - 3.068
     - 0.224
     - 7.417
     - 33.0%
     - 1.374
   * - TT, idle
     - 0.163
     - 0.050
     - 0.246
     - 0.458
     - 2.0%
     - 0.773

.. list-table:: Base bin, core_clk at 941 ps (load 168 to 44,794 ns, idle 44,888 to 64,988 ns)
   :header-rows: 1

   * - corner and case
     - internal
     - switching
     - leakage
     - standard cells
     - against full load
     - SRAMs, estimate
   * - SS, full load
     - 9.646
     - 6.561
     - 1.331
     - 17.539 (limit 18.559)
     -
     - 2.458
   * - SS, one report per slot
     - 3.518
     - 2.363
     - 1.662
     - 7.543
     - 43.0% (limit 50%)
     - 1.374
   * - SS, idle
     - 0.122
     - 0.036
     - 1.845
     - 2.002
     - 11.4% (limit 13.5%)
     - 0.773
   * - TT, full load
     - 11.263
     - 8.509
     - 0.176
     - 19.949
     -
     - 2.458
   * - TT, one report per slot
     - 4.113
     - 3.064
     - 0.221
     - 7.397
     - 37.1%
     - 1.374
   * - TT, idle
     - 0.149
     - 0.046
     - 0.246
     - 0.440
     - 2.2%
     - 0.773

The base bin is held to the power targets of release 1.3, idle at most 13.5% of full load and full load at most 10% above release 1.2's 16.872 mW, and to the requirements' 50% for one report per slot. The fast bin is held to the requirements' 15% and 50%. Both bins pass (``make check-power-fast`` and ``make check-power-base``, release run r23).

The SRAM column is the power of the six macros from their typical-only Liberty views, the same at both corners, and is an estimate. The macros' clocks are gated, so the view charges only the edges of an access, and at idle only the macros' leakage of 0.773 mW remains. Seen from the modem, one idle copy therefore draws 2.79 mW at SS in the fast bin and 2.78 mW in the base bin, where release 1.2 drew 2.46 mW (run r20). The SRAMs draw the same energy for a report in both bins, so their share for one report per slot is the same. Sign-off adds the requirements' SRAM estimates of 2.5 mW for each 256x128 and 1.5 mW for each 256x64 on top of the Liberty figure for its IR analysis.

.. list-table:: Standard-cell power of one copy at SS, mW
   :header-rows: 1

   * - case
     - release 1.2 (r20), 941 ps
     - release 1.3 (r23), base bin, 941 ps
     - release 1.3 (r23), fast bin, 833 ps
   * - full load
     - 16.872
     - 17.539
     - 19.631
   * - one report per slot
     - 7.100
     - 7.543
     - 7.578
   * - idle
     - 1.684
     - 2.002
     - 2.017

At 941 ps, idle power grows by 0.318 mW at SS against release 1.2. Leakage grows by 0.333 mW (1.845 mW against 1.512 mW), since the threshold swap against 833 ps leaves more of a larger netlist on LVT and SLVT, and the clocked power at idle falls a little. Full load grows by 4.0% at SS. The fast bin draws 11.9% more than the base bin at full load, from the faster clock, and almost the same at idle, where the core clock is stopped.

.. list-table:: Threshold and gating shares (release run r23)
   :header-rows: 1

   * - figure
     - by cell count
     - by cell area
     - limit
   * - SLVT
     - 8.42% (10,246)
     - 7.72% (1,336 um2)
     - 35% of cells
   * - LVT
     - 30.50% (37,110)
     - 34.15% (5,910 um2)
     - none
   * - RVT
     - 61.07% (74,298)
     - 58.12% (10,058 um2)
     - none
   * - flops behind a clock gate
     - 99.22% (15,052 of 15,170)
     -
     - 92%

The shares by count are the project's Vt check on the routed netlist. The shares by area add the cells' LEF areas over the release DEF, without taps, fill and SRAMs (17,305 um2 in all). Release 1.2 had 7,954 SLVT cells (6.81%) over 16,755 um2 (run r19). The 118 flops outside every gate are cfg_clk's 101 and the 17 always-on flops of core_clk.

Keep-out
--------

The south-east square of 46.32 um on a side, from (176.052, 0) to (222.372, 46.32), is left for the modem's process monitor and thermal sensor. It is a quarter of the east edge rounded up to the SRAM pins' 0.048 um grid. The DEF has a placement blockage and routing blockages on M1 to M4 over it and no rows in it. In release run r23 no block cell stands in the square, and no block wire or via lies in it on M1 to M4, read from 8_vt.def.

What crosses the square, read from 8_vt.def:

- The block's power grid: M5, M6 and M7 straps, the M8 and M9 mesh (four M9 pins among them) and the vias between M5 and M9.
- Signal wires of 57 nets of the block in release run r23, 812 um on M5, 236 um on M6 and 247 um on M7 inside the square. Every one stays within 11.5 um of the square's west side. Release 1.2 had 7 nets there, within 1.5 um of the west side (run r19).

The LEF obstructs M1 to M4 and the device layers (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP) over the whole block except the square, and M5 to M9 over the whole block including the square. flow/abstract.tcl cuts the square out of the abstract's obstructions. The modem may therefore place its monitor and sensor cells in the square and route their sense lines on M1 to M4 into it across the block's south and east edges, which the square touches. It may not use M5 and above over the square, nor cross the rest of the block on any layer. The block offers no supply connection in the square, so the modem brings the cells' supply in on its own rails. The sense lines run under the block's straps and, within 11.5 um of the west side, under its M5 to M7 signal wires, so any shielding that the sensor needs is the modem's.

Scan
----

Full scan uses the ASAP7 SDFH flops, which have only QN, so every stage inverts. There are 16 chains, chain k from scan_in[k] to scan_out[k]. Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk, so no chain mixes clocks. Each clock's flops are cut into bands of equal count from west to east, one chain a band, stitched from south to north. scan_en drives the scan multiplexers and the clock gates' test enables through a buffer tree, the root gate's included. Each scan_out is gated by scan_en and then buffered, so it stays low outside shift. scan_en also opens every SRAM clock gate, so the macros see the shift clock and their contents are not kept across a shift.

``make scan-check`` of release run r23 traced the chains in the netlist of 8_vt.odb with tests/scan_chains.py, from each scan_out back through the gate, buffers, inverters and flops to its scan_in. Every chain starts at its own scan_in, and each of the 15,170 flops is on exactly one chain. The 15,069 core_clk flops, the 17 always-on flops among them, make six chains of 1,004 and nine of 1,005. The scan shift simulation on that netlist then shifted 96 bits through every chain with none wrong.

.. list-table:: Chains (release run r23)
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - scan_out against scan_in
   * - 0, 2, 5, 7, 10, 12
     - core_clk
     - 1,004
     - same polarity
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - core_clk
     - 1,005
     - inverted
   * - 15
     - cfg_clk
     - 101
     - inverted

The shift mode (constraints/shift.sdc) runs both clocks at 10 ns (100 MHz) from the tester, with scan_en held at 1 by case analysis, so every flop takes its scan input and every clock gate, the root gate included, is open. Setup uncertainty is 120 ps and hold uncertainty 8 ps on both clocks, with the same 5% derate as the functional mode. Every data port gets 3.0 ns in and out, counted from the mean arrival of its clock. The est\_ and rpt\_ ports, scan_in[0] to [14] and scan_out[0] to [14] are on core_clk, and the cfg\_ ports, scan_in[15] and scan_out[15] on cfg_clk. scan_en is constrained on both clocks. The crossings are bounded by 941 ps in shift mode, in both bins. In the functional mode scan_en is held at 0, and the scan ports get 30% of the period (249.9 ps on core_clk in the fast bin and 282.3 ps in the base bin, 1.2 ns on cfg_clk).

Estimates
---------

The kit's SRAM macros (fakeram_256x128 and fakeram_256x64) have a typical-only Liberty view, which serves both corners. The constraints derate the SRAMs' cell delays by 10% (0.90 early, 1.10 late) instead of the 5% of the cells. The figures that rest on that view are estimates:

- The timing of paths into and out of the SRAMs. These paths stay inside the block, since every port is registered at the edge or, for rpt_ready and cfg_req, ends at the report registers or at the register port's handshake registers, so no port arc or budget above passes an SRAM.
- The SRAM clock pins' arrival and slew, which depend on the macros' clock pin load in that view (see Clocks).
- The SRAMs' power, which their view charges on every clock edge that reaches the macro. The gates pass only the edges of accesses, so the view charges those edges and the macros' leakage.
- The static drop, computed with the requirements' estimates of 2.5 mW per 256x128 and 1.5 mW per 256x64 macro.

Spare cells and metal-only ECOs
-------------------------------

The block carries 1,026 spare cells in 57 clusters of 18 for changes made in metal alone. The specification's section "Spare cells" gives the mix, the grids and the naming rule, and the floorplan check holds the placed design to it.

.. list-table:: Spare cells of release 1.6
   :header-rows: 1

   * - clusters
     - clock of the spare flops
     - flops
     - chains
   * - 53, on the 25 um grid and by the control units on the 12.5 um grid
     - core_clk behind the root gate
     - 106
     - 0 to 14
   * - 2, by the wake logic at the final placement
     - core_clk ahead of the root gate
     - 4
     - 0 to 14
   * - 2, by the register port
     - cfg_clk
     - 4
     - 15

Every spare is LVT and stays so through the threshold swap. Its inputs sit on the cluster's own tie net (spare_cNN_low, from TIELOx1 spare_cNN_tie), its outputs are open, and the gates, ties and tie nets are dont_touch. A spare flop shifts in its chain and loads its tied D in capture. At idle the spares cost about 13 uW at SS, mostly the 8 flops on the free clocks.

A metal-only ECO on this block is made as flow/eco_metal.tcl made release 1.4's on its spare-cell base. Those scripts run at commit 793d5b6 and stand outside the build from release 1.5 on, whose RTL carries that change. No ECO has been made on release 1.6's database:

- The RTL change is a patch in eco/, which make applies to a copy of rtl/. Synthesis of the copy gives sign-off's reference netlist, and the ECO's gates are written by hand from the change, in the cell types of a cluster. A flop of the change takes a spare flop of the same clock as the logic it joins, since a spare flop's clock cannot be moved without changing the tree.
- The script reads the base's routed database after the threshold swap (8_vt), finds the nets of the change by query, takes the free spares nearest to them, clears dont_touch on them and on their tie nets, and connects their pins inside an incremental global route. Every touched net loses its wires and is routed again by the detailed router. The script stops on any router or antenna violation, and on any cell added, removed, moved or changed.
- The equivalence checker needs a map from each spare flop taken to the register of the patched RTL that it holds. The script writes it into reports/9_eco_changes.txt.
- signoff/csi_engine_eco.toml signs the ECO off with the same limits and a [frozen] table on the base's routed DEF that keeps ports, pins, pin order, outline, placement, base layers and the clock tree. ``make eco-record`` lists the spares used, the nets rerouted, the shapes changed on each metal and via layer, and the 10 um DRC windows that those shapes touch, with the windows that each DRC run of sign-off judged.

The router reroutes each touched net whole, so the change reaches every layer that the touched nets used: release 1.4's ECO changes 12 layers from V1 to M7 (run r30). A mask count below that needs the old wires of the touched nets kept and only the new connections routed.

Estimator link
--------------

While no input is in progress, est_ready waits for est_valid. It rises only after est_valid has been high at a rising edge of core_clk, so the first beat of an input transfers at the third edge at which it is offered at the earliest, or the fourth when the core sleeps (see Root clock gate). It goes on waiting until that beat has passed the skid buffer, so a gap in est_valid just after the first beat can hold est_ready low for one more cycle. Within an input est_ready does not wait for est_valid, and after an input of one or two beats it can rise for one or two cycles without a new est_valid. No beat is lost either way. The estimator must therefore raise est_valid without waiting for est_ready, or the link stops. The interface specification, section "Estimator stream", gives the exact cycles.

The release database is built from this RTL. Its est_valid pin ends only at the two registers named in Clocks, and once the block has waited for input for 16 cycles the whole gated tree stands still.
