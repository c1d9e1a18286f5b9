Design review record
====================

The plan was read against the requirements in three passes before design work started: ordinary operation, then limits, errors and mode changes, then the area, timing and power budgets. A second reading of the plan added cases 12 to 15. The release 1.1 plan, which gates the SRAM clocks, was read twice by readers with no part in it. The first reading gave cases E1 to E5, which changed the plan before the ECO script was written, and the second gave case R26. The release 1.2 plan, which gates core_clk's tree at its root and moves the SRAM gates into the RTL, was read once in the same way and gave cases P1 to P4. Case E1 is read again for release 1.2, whose gates are placed by the clock tree stage. Each row gives the failing case, its severity, the fix now in the csi_engine specification, and the test or run that covers it. The status column says what has been run so far. "Closed" means that the covering test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Every residual carries r0 = 1+j and r1 = 0.5(1+j). The 12-term sum R00 = 24 saturates at 16, so the next pivot is 6 - 9 = -3 and the matrix is no longer positive definite.
     - high
     - Each group's 40-bit sums are normalized by an even power-of-two shift chosen from the largest diagonal (specification, "Covariance and normalization"). The shift is kept in the factor word and undone in whitening.
     - Bench cases full_scale, tiny and random against the model.
     - closed: the bench cases pass against the model
   * - R2
     - All-zero residuals give a pivot of 0, and a rank-1 covariance gives a negative second pivot when the line fit overestimates. The reciprocal square root is defined only for positive inputs.
     - high
     - Every pivot is clamped to at least one LSB before the reciprocal square root, and a clamp sets a status flag and the report's clamp bit. The model does the same.
     - Bench cases zero and rank1, with STATUS.factor_clamp and the report's clamp bit checked.
     - closed: the cases pass and the flag is checked
   * - R3
     - At 10 dB per layer a Q4.11 per-subband MI sum saturates after 5 groups, so hypotheses tie and the precoder falls to tie order.
     - high
     - Metric sums are unsigned 8.8, and the selector's totals are 24 bits.
     - Bench case high_mi, on which the model shows that clipped sums would pick another hypothesis.
     - closed: high_mi passes
   * - R4
     - With unit channels and noise-only residuals of 0.1 per antenna, G_ii = 40 saturates at 16 and caps SINR at 12 dB. Clipping entry by entry also breaks positive definiteness.
     - high
     - The Gram store holds G at a scale of 2^-6, with the regularization's identity term scaled to match.
     - Bench cases sinr30 and gram_max, and the model's check of every report.
     - closed: sinr30 and gram_max pass, see also R16
   * - R5
     - The rank-3 scale 1/12 is not a power of two or a power of two over sqrt(2). The nearest such value biases rank 3 by up to 1.76 dB.
     - medium
     - A fixed multiply by 683/2048 for 1/3, by shift and add, on the rank-3 path and in the model.
     - Bench case rank23, on which the model shows that another scale changes the choice between rank 2 and rank 3.
     - closed: rank23 passes
   * - R6
     - At 6 lanes the serial factor loop held the residual phase to 32 cycles a group, and engines waited at group boundaries: 29,696 cycles against 26,667.
     - high
     - The factor loop interleaves two groups with a third covariance set, engines take (group, hypothesis) pairs across group boundaries, and the metric read-modify-write compares addresses and forwards.
     - The workload run's report_cycles at the chosen lane count, a synthesis and bench run at 3 and 6 lanes, and back-to-back updates of one metric entry in the MI mapper's unit test.
     - closed: 47,373 cycles at 3 lanes (run r04), forwarding tested in the MI mapper's unit test
   * - R7
     - Resets are synchronous, so a closed clock gate keeps its registers out of reset. From an unknown start the gated clock stays shut, and beats held in the skid buffer survive a reset.
     - high
     - While a domain's synchronized reset is asserted, every clock gate of the domain is forced open, and the reset is stretched to at least 16 cycles.
     - The four-state reset simulation on the RTL and the netlist, and the bench's core_reset run with beats in the skid buffer.
     - closed: the reset check passes on the RTL and the synthesized and placed netlists
   * - R8
     - With rpt_ready held high, a registered copy of it arrives one edge late, so a beat repeats or the link runs at half rate.
     - high
     - rpt_ready drives the hold-or-advance select of the 66 output registers through a buffer tree and one mux level, and a registered copy feeds the selector.
     - Bench runs with rpt_ready held high and with random backpressure, every beat checked once and in order.
     - closed: the bench runs pass
   * - R9
     - A core reset alone erases a write that the cfg side has seen acknowledged, or the core repeats a write after reset. After a one-cycle cfg reset an access can take a stale acknowledge.
     - high
     - The core's reset state crosses to cfg_clk, the cfg side ends every access with cfg_error while it sees it, and each side waits for the other's level to be low after its own reset. A request sampled low before cfg_ack rises was withdrawn at a cfg reset that has not yet reached the port, and its access ends without cfg_ack, also when the withdrawal is first sampled at the edge at which cfg_ack was due.
     - Bench runs core_reset and cfg_reset with an access in flight and an access in the first cycle after each reset, and the register block's unit test. The short cfg reset bench (``make check-short-cfg-reset``, an extra bench of sign-off): cfg resets of exactly two cycles and 50 ps swept over the phase of a read of ID that the requester withdraws at the fall, with a read and, in another run, a write of SCRATCH raised in the first cycle with cfg_rst_n high and cfg_ack low, a run with the request raised while cfg_rst_n is low, and a run with core_rst_n low shortly before, all judged at the ports. The late withdrawal bench (``make check-late-withdraw``, an extra bench of sign-off): a cfg reset of exactly two cycles and 50 ps whose fall is swept over the cycle before the acknowledge of a read of ID, which the requester withdraws at the fall, with a read and, in another run, a write of SCRATCH raised in the first cycle after the edge that samples the withdrawal, with the core running and with the core held in its reset. The faults withdrawn_ack_passed, withdrawn_request_acked, withdrawal_sampled_late and idle_refusal_unsampled.
     - closed: core_reset, cfg_reset, the register unit test, the four runs of the short cfg reset bench and the four runs of the late withdrawal bench pass (release run r39); each fault fails its bench, and the late withdrawal bench fails in every phase on release 1.5's port
   * - R10
     - At SS 100 C leakage is about ten times that at TT, so an idle ratio judged at TT passes while SS fails.
     - medium
     - SS is the power and IR corner. The aim is 97% of flops gated and under 10% SLVT, and cells with slack go to RVT after routing.
     - Idle, full-load and one-report-per-slot power at SS and TT on the routed netlist, and sign-off's IR check at SS.
     - closed: idle 14.8% of full load at SS (limit 15%) and 7.0% at TT, one report a slot 45.2% (limit 50%), release run r14, after the stream input's gating (R24)
   * - R11
     - Utilization counted over the core less the keep-out reads 54.0% where the tools read 51.2%.
     - medium
     - Starting utilization is measured as the tools measure it, over the whole core.
     - The floorplan check in CI, which reads the utilization from the placed database.
     - closed: the floorplan was sized as the tools measure, and the frozen outline reads 54.03% (release run r14)
   * - R12
     - Twelve residuals of white noise of power 1 and a one-layer channel of power 10 should give 10 dB. Without the division by 12 the Gram entry is 10/12 and the engine reports -0.8 dB.
     - high
     - The covariance is defined as the mean. The whitening multiplies each Gram sum by 12 before the 2^-6 scale and rounding (specification, "Whitening and Gram").
     - The model's test against a floating-point reference, and every bench report against the model.
     - closed: the model's test and the bench pass
   * - R13
     - Two 256-group reports back to back at 4 lanes: the second report's Gram word k is written near cycle 12,032 + 18k, before the engines read the first report's word from group 130 on.
     - high
     - After est_last, est_ready stays low until the selector has read the last metric word of the report. The skid buffer keeps any beat already accepted.
     - Bench runs back_to_back and backpressure, which bound the beats accepted between est_last and the report.
     - closed: back_to_back and backpressure pass
   * - R14
     - A core reset pulse shorter than one cfg_clk period, stretched to four core cycles (3.76 ns), can fall between two cfg_clk edges. The cfg side never sees it, both sides then wait for each other, and the access hangs.
     - high
     - The core reset and the reset state sent to cfg_clk are stretched to at least 16 core_clk cycles (15 ns), so at least three cfg_clk edges sample it.
     - Bench run core_reset with a one-cycle core_rst_n pulse during a pending access, and the register block's unit test.
     - closed: the core_reset run's short pulse ends the access with cfg_error
   * - R15
     - Interference 36 dB above the noise on antenna 0 gives pivots of two LSBs on the other antennas, whose reciprocal square root of 32 overflows a Q4.11 reciprocal.
     - high
     - Reciprocal diagonals are unsigned with six integer bits: U6.10 in the factor loop and U6.8 in the factor word.
     - Bench case colored against the model.
     - closed: colored passes
   * - R16
     - The stored Gram matrix is clipped entry by entry at 16 once a whitened port gain passes about 30 dB, which makes it indefinite. In the workload case 20 of 256 groups saturated and 5.7% of layer results came out more than 0.5 bit low (sinr30, group 5, hypothesis 1 read U = 0 against 10.05 bits).
     - high
     - The Gram word carries a block exponent x in the top bits of its diagonals, chosen so that the largest diagonal fits, and the hypothesis engines scale the regularization and the layer SINR by it (specification, "Whitening and Gram").
     - The model's tests against a floating-point reference (results more than 0.5 bit low fall to 4 of 20,480), the front-end bench on every case, and the top-level bench.
     - fixed: results more than 0.5 bit low fall to 4 of 20,480 in the model, and the bench passes on every case (release run r14)
   * - R17
     - Under strong interference the reciprocal square root's error (up to 0.23%) is magnified in the Cholesky Schur complement by the interference-to-noise ratio. In the workload, group 240 (about 27 dB) reads up to 3.4 bits high on one layer.
     - medium
     - None in the arithmetic: the reference method is the required definition of the reciprocal square root, and the 7-cycle factor loop leaves no room for a refinement step. The limit is stated in the specification.
     - The model's error figures by interference-to-noise ratio.
     - open: up to 3.4 bits high on one layer at about 27 dB of interference, an accepted limit of the required reciprocal square root, stated in the specification
   * - R18
     - The log2 line fit and the truncation of its fraction overstate u by 0 to 0.10 bit (mean 0.065), which in the workload changes the chosen hypothesis from 20 to 22 against an exact log2.
     - low
     - The MI table's knots are evaluated at u less the fitted overstatement, 0.024 bit at even knots and 0.107 bit at odd ones, so only the table's contents change (specification, "MI table and metric store"). Against the exact log2 the MI now lies within -0.024 to +0.026 bit, 0.001 bit on average, where it was 0 to 0.10 bit high. In the workload case the chosen total falls from 2.6% to 0.3% above floating point, and two subband CQIs that read one step high now match floating point. The choice stays hypothesis 22. Under an exact log2, 20 and 22 lie within 0.07 bit of 2,013, and with the MI also exact it picks 22. Floating point picks 20 by 2.4 bits, for reasons outside the log2.
     - The model's tests of the MI table against the exact log2 and of the workload's MI sums and CQIs against floating point, which both fail with the former table, and the top-level bench on every case.
     - fixed: the model's tests and every top-level bench run pass
   * - R19
     - A rank-4 hypothesis needs 96 real multiplies, so an engine that averages 14 cycles a hypothesis needs about 2.7 multiplies a cycle. The plan's 4,750 cells an engine cannot hold that, and the block comes to about 102,000 cells at 3 lanes against the planned 52,000.
     - medium
     - MAC_LANES is set to 3, the value nearest the planned size. The engines share their Gram banks. The locked limit is now 200,000 cells, twice the corrected estimate at 3 lanes.
     - Run r02 (cells by unit at 3 and 4 lanes) and sign-off's size check.
     - closed: 99,371 cells against the locked 200,000 (release run r14), twice the planned 52,000
   * - R20
     - At 6 lanes each lane owns fixed covariance entries, so one residual takes at least 2 cycles and the residual phase does not scale as 116 / MAC_LANES. An estimate from the front end alone put the report at about 27,650 cycles against the limit of 26,667.
     - medium
     - None needed at the chosen 3 lanes. The whole workload at 6 lanes measured 26,244 cycles, within the limit by 1.6%.
     - Run r04 (the workload at 3, 4 and 6 lanes).
     - closed: 26,244 cycles at 6 lanes against 26,667 (run r04), a margin of 1.6%
   * - R21
     - The Gram block exponent keeps the largest Gram entry below 16, but a rank-1 beam gain can make Geff up to about four times the largest diagonal, so Geff saturates (14 of 8,192 workload hypotheses, down to -0.7 bit). At x of 6 or more one LSB of the stored Gram is worth 2^(x-5) in SINR, so weak layers read high.
     - low
     - None in the tables. The bound on Geff, the identity term and the Gram scale are logic of the whitening and hypothesis units. Saturated layers lose at most 0.10 bit of MI in the workload case and change neither the choice nor a CQI. Weak layers read about log2(2^(x-5) + g), up to 9 bits high at x = 15, only above about 45 dB of port gain. Both limits are stated in the specification ("Accuracy"). Removing them needs two more bits of Geff headroom or wider fractions in the engines' factor, on the 7-cycle loop.
     - The model's tests of Geff saturation in the workload case, of weak layers by block exponent, and of a weak layer at x = 7 to 15. Bench cases column_saturation (x of 6 and 7), gram_max and zero (x = 15).
     - open: weak layers up to 9 bits high at x = 15, above about 45 dB of port gain, and Geff saturation costing at most 0.10 bit of MI in the workload case, stated in the specification
   * - R22
     - A core_rst_n pulse shorter than about one core_clk period can be missed by the synchronizer, and a write acknowledged just before a core reset is erased by it. LAST_REPORT_0 to 3 are four reads, so a report sent between them mixes two reports.
     - low
     - The interface specification asks for reset pulses of at least two cycles of the domain's clock, states that a core reset erases every register, and tells software to read LAST_REPORT_1 again to check the sequence number.
     - The register block's unit test.
     - fixed: in the interface specification, and the register block's unit test passes on the RTL of commit ba25878
   * - R23
     - The factor word's clamp flag (bit 253) is written for every group but read by nothing: whitening reads bits 252 to 0, and the factor store has no other reader. A mutant that inverts the flag's set select changes no port.
     - low
     - The flag served no function, since a clamp reaches STATUS and the report through the factor unit's pulse. It is dropped from the specification, the model and the RTL, and bits 255 to 253 of the factor word are written as zero.
     - The front-end bench, which compares every factor word with the model's (random_1 fails with the former factor unit), and the model's zero and rank-1 tests, which check the report's clamp bit.
     - fixed: the front-end bench passes on every case on the RTL of commit ba25878
   * - R24
     - Idle power: while the block waits for input with est_ready high, the stream input's 138-bit capture register and its control flops take every clock edge, 0.35 mW of 2.68 mW of idle standard-cell power at SS (run r11). A first fix put est_valid on the capture gate's enable. Then est_valid no longer ends at a register, and the gate's clock reaches it 81 ps ahead of the est\_ registers' mean arrival, against the port-register skew limit of 47 ps (run r12).
     - high
     - The capture gate opens on est_ready again, and while no input is in progress est_ready waits for est_valid, read through a pin register of its own that is trusted from the first edge after reset (interface specification, "Estimator stream"). The control gate opens only on a captured or queued beat, a state other than IDLE or a pending pulse. Cases worked through the fix: a first beat offered while idle transfers once, at the third offered edge. An offer withdrawn after one cycle raises est_ready for a cycle and transfers nothing. A gap in est_valid just after the first beat holds est_ready low for one cycle and loses nothing. A sender holding est_valid through a report gets at most one beat after est_last and then every beat in order. A beat queued in IDLE with est_valid low starts the input. A reset with est_valid low, high or unknown leaves est_ready known, and low until est_valid is seen. A sender that waits for est_ready stops the link, which the interface specification forbids. Every est\_ pin ends at a register, and all 16 scan chains flush.
     - The top-level bench (14 runs) and the four-state reset check, which expect est_ready low after a reset with nothing offered and fail on the former RTL. Directed traces of both fixes, and a lockstep bench of the first fix against the former stream input over five seeds, were run outside the repository. The project's port-register skew check.
     - fixed: idle 14.8% of full load at SS with the second fix, and the port-register skew 27.4 ps for the est\_ group, release run r14
   * - R25
     - The six SRAM clock pins take the ungated clock in every cycle. The SRAMs' typical-only Liberty charges the clock pin's power on every edge, enabled or not, so their estimate is 17.9 mW at idle and at load alike (run r12), eight times the block's standard-cell idle power.
     - medium
     - Release 1.1 adds a clock gate for each macro in the store wrapper, opened by the macro's own enable and forced open by the reset and scan_en, by a functional ECO on the 1.0 database (specification, "SRAM clock gates"). The figures rest on the SRAMs' typical-only view and are estimates.
     - The power check's SRAM column, the SRAM clock check in the bench, and the power table of the integration notes.
     - fixed in release 1.1: 2.458 mW of estimated SRAM power at load and 0.773 mW at idle, all of it the macros' leakage (run r15)
   * - R26
     - Release 1.1's Liberty models are not those of release 1.0, although its LEF is the same byte for byte and no port arc moves by more than 0.03 ps. The gated SRAM clock pins are the block's latest clock sinks, so core_clk's max_clock_tree_path at 20 ps input transition rises from 300.0 to 327.1 ps at SS and from 190.1 to 205.5 ps at FF, and the FF min_pulse_width arc on core_clk moves by 3.7 ps. The ECO's view comparison reads only the LEF and the port arcs, so it passes. The integration notes still give the release 1.0 figures, with the SRAM clock pins at 299 to 325 ps at SS and an error of about 45 ps for a top-level tree balanced to the max arc. On the ECO database these are 320 to 353 ps and about 73 ps. A top-level timer that takes the block's latency from these arcs while its own clock is still ideal, as OpenSTA does, sees the block move although its ports have not.
     - low
     - The release 1.1 integration notes give the clock-tree and pulse-width arcs of the 1.1 models and the SRAM clock arrivals at both corners, and state that the port arcs are unchanged. The ECO's view comparison still reads only the LEF and the port arcs, which the notes say.
     - The integration notes, "Views" and "Clocks", with the arcs read from the models of the release run r16.
     - closed: the notes give r16's arcs
   * - E1
     - The wrapper's ICGx2 cannot drive a macro clock pin (25 fF) in place of its leaf buffer copy. By the kit's tables it gives a slew near 96 ps at TT against the 60 ps clock-pin limit, and about 21 ps more insertion at FF than the BUFx12f copy, which every SRAM input pin loses in hold margin.
     - high
     - The leaf buffer copies stay, and each gate stands between its copy and the macro's clock pin, sized to ICGx8DC in the layout (36 ps and 43 ps of delay and slew at SS into 25 fF). The RTL keeps the wrapper's ICGx2, since equivalence takes a gate's size as the same function. No SRAM input pin was under 28 ps of hold at FF in the first placement, so no hold repair was needed.
     - The SRAM clock report of the first placement and of the routed ECO (run r15), sign-off's clocks, electrical and slack checks.
     - closed: macro clock slew at most 37.2 ps at SS, insertion 12 to 16 ps later at FF, worst SRAM input hold 23.6 ps at FF (run r15). In release 1.2 the clock tree stage places each gate at its pin, and the tree puts a BUFx16f or BUFx24 after it: slew at most 23.0 ps at SS, worst SRAM input hold 32.1 ps at FF (release run r19, ``make sram-clock-report``)
   * - E2
     - The [frozen] exceptions left out removed and resized cells. Putting the gate where clkbuf_sram_N stands removes six start cells, and placement and clock_tree fail on a removed or changed cell.
     - medium
     - The ECO removes, resizes and moves no cell of the release, and adds 11. The exceptions name the six gates and the six macros, whose clock pins move from the buffer copies to the gates, each with its reason.
     - Sign-off's frozen check on the ECO configuration.
     - closed: frozen passes 7 of 7 items (run r15, --only frozen)
   * - E3
     - The first-placement table looked at the read path, which has several hundred ps of slack, and not at the gate enable, which samples its enable earlier than the macro sampled ce_in and passes an OR with the reset.
     - medium
     - The table gives r14's ce_in slack against the gate enable's setup slack at SS, and the enable's hold at FF, store by store. The enable is taken ahead of the hold buffers on ce_in, which gives the Gram store's gates 97 ps where its ce_in had 25.4 ps.
     - ``make eco-place-report`` and the table of run r15.
     - closed: gate enable setup at least 70.4 ps at SS after the route (run r15)
   * - E4
     - A test of "no macro clock edge while the enable is low" fails on correct RTL under reset, since the reset forces the gates open while the requesters are in reset.
     - low
     - The SRAM clock checker allows an edge with ce_in low only while the store's reset or scan_en holds the gate open, and counts those edges apart.
     - ``make check-sram-clocks`` over the ten bench runs, and the fault sram_gates_removed of the ECO configuration.
     - closed: the ten runs pass on the patched RTL with 42 reset-opened edges a macro, and all ten fail without the gates (run r15)
   * - E5
     - An ECO that reads sign-off's SPEF must wait for the release's sign-off run, because each sign-off run empties its output folder.
     - low
     - The ECO reads the threshold swap's own SPEF (8_vt.spef) beside the release database, and its stage key holds that file.
     - ``make eco-place`` from a clean checkout.
     - closed: the ECO of run r15 read 8_vt.spef
   * - P1
     - The stretched core reset holds the register file in WAIT_LOW with every gate forced open. When it ends no wake term is high, so a root gate that follows the wake terms alone stops the clock before WAIT_LOW reaches IDLE. The first register access then raises the request level, which WAIT_LOW waits to see low, and no acknowledge comes. The stream input's running flag also stays at 0.
     - high
     - The hold-over count is loaded while the core reset is asserted, awake is held at 1 through the reset, and the register file's WAIT_LOW and the stream input's start-up count as states off idle (specification, "Root clock gate").
     - The ten runs of the top-level bench, each with its first register access after reset, and the idle bench (``make check-idle-wake``), which counts 37 or 38 gated edges after every core reset and makes the first access after each reset at 0 to 20 cfg_clk cycles and after resets in mid-traffic. The planted fault root_wake_no_startup takes the fix out.
     - closed: every run passes on the RTL, and with the fault all four idle runs fail on 20 gated edges after the reset. The ten bench runs still pass with the fault, because awake is loaded by the reset and gives the first edge out of it, at which WAIT_LOW leaves for IDLE
   * - P2
     - The clock tree stage took every macro clock pin off its net and hung it on a copy of the nearest register leaf. With the gate in the RTL that net is the gate's output, which drives no register, so the stage stops, or a quick repair bypasses the gate and the SRAMs are clocked at idle again.
     - medium
     - The stage sizes each SRAM gate to ICGx8DC and places it at its macro's clock pin before the tree is built, so that the gate is a sink of the register tree and drives only its pin.
     - The SRAM gate checker over the ten bench runs (``make check-sram-gates``), the SRAM clock report (``make sram-clock-report``), and sign-off's clocks and electrical checks.
     - closed: every macro is clocked through its gate, the ten runs pass the SRAM gate checker and fail it with the gates held open (fault sram_gate_open), macro clock slew at most 23.0 ps at SS, and the gates' enables have at least 20.0 ps of setup at SS and 136.6 ps of hold at FF (release run r19). The tree left the gates at ICGx1 and ICGx2 with a buffer after each
   * - P3
     - cfg_clk has no gates, so its whole tree is among the 74 buffers ahead of the first gates, and 101 of the 133 ungated flops are cfg_clk's. About 0.6 mW of the root gate's 0.76 mW can go, which leaves about 1.8 mW at idle. Both factor loops are at 7 of 7 cycles, and a stage on a once-per-hypothesis path costs about 900 report cycles.
     - medium
     - The root gate is budgeted at 0.6 mW and leakage at 0.15 mW or more. Clock gates are kept off SLVT in every stage, and the paths that keep most SLVT cells after the threshold swap are taken in the RTL, with stages only off the latency-bound chains. The report-time target is 49,000 cycles.
     - The idle power breakdown before and after, by class and threshold, and the threshold swap's SLVT report by unit and path group.
     - open: idle standard-cell power 1.684 mW at SS against the target of 1.70 mW, met, with internal and switching power down from 0.895 to 0.172 mW. Leakage fell by 0.024 mW against the aim of 0.15 mW. Four RTL changes at the largest SLVT groups were measured and not taken (runs r17 to r19); release run r20 gave the same figures on the same database. The missed aim stands in the pending list.
   * - P4
     - The root gate adds a gate delay to every port register's clock, and the tree builder adds a leaf buffer ahead of the gate and a root buffer behind it. The modem clocks its side at the mean arrival of release 1.1 (253.8 ps at SS and 157.0 ps at FF), so its hold margins at FF shrink and its output budgets lose time, while the block's own port checks still pass.
     - medium
     - The clock tree stage feeds the root gate from the root buffer and lets it drive the first level of its tree, and the always-on branch gives up the balancing buffers that it no longer needs. The release compares its port arcs and the port registers' mean arrival with release 1.1's, and the integration notes give every arc that moved by more than 2 ps. A move of more than 10 ps makes the re-balance of the modem's clock branches a condition of the hand-off.
     - ``make check-release-views`` against release 1.1's views, and the integration notes' table of moved arcs.
     - open: the clock tree stage took 35 ps off every gated register, but the mean arrival at the est\_ and rpt\_ port registers is still 23.1 and 19.1 ps later at SS and 13.2 and 11.4 ps later at FF than in release 1.1, and 2,186 arcs moved by more than 2 ps (release run r19). The re-balance of the modem's clock branches is a condition of the hand-off. Release run r20 gave the same figures on the same database, and the missed aim stands in the pending list.

Release 1.3 area plan, withdrawn
--------------------------------

An area recovery release in a smaller outline was planned first. Its plan was read once against the requirements and the release 1.2 files by a reader with no part in it, and gave cases Q1 to Q4. Q1 and Q2 took away the plan's main measures, so it was withdrawn and the speed grade below was planned in its place. The rows give what each case led to.

.. list-table::
   :header-rows: 1
   :widths: 4 52 8 36

   * - id
     - failing case
     - severity
     - outcome
   * - Q1
     - The plan dropped the imaginary halves of the diagonal entries from the working sets. The RTL holds eight entries a set, with S00 and S11 as the real and imaginary halves of entry 0 and S22 and S33 as those of entry 1, and the factor unit takes the pivots of columns 1 and 3 from the imaginary halves, so S11 and S33 are lost. Twelve residuals of 1.0 on antenna 1 alone give S11 = 50,331,648 (units of 2^-22), e = 0, D1 = 24,576 and R'1 = 74 in the model. Without the halves Dmax is 0, D1 is clamped to 1 and R'1 is 11,585.
     - high
     - The measure was struck. The specification's unit row, which gave ten entries a set, was corrected to eight with the diagonals paired.
   * - Q2
     - A hypothesis slot holds a pair for its schedule length plus two cycles (13, 25, 38 and 51 for ranks 1 to 4, 33.75 on average). With two slots an engine needs at least 16.9 cycles a hypothesis, or 46,080 cycles for its 2,731 hypotheses after a residual phase of at least 9,216 cycles: 55,296 against the limit of 53,333 at 3 lanes. Geff's Hermitian half and write gating by register, the plan's other engine measures, were already built.
     - high
     - The engines keep three slots, and no area target is set without a measured yield.
   * - Q3
     - The plan's report-time allowance looked at 3 lanes only. At 6 lanes the workload measured 26,244 cycles against 26,667 (run r04), 423 cycles to spare, about 0.31 cycle a hypothesis for each engine. A stage on a once-per-hypothesis path costs about 900 cycles at 3 lanes, where it passes, and fails at 6.
     - medium
     - Every later release holds 160,000 / MAC_LANES cycles at 4, 5 and 6 lanes by the lane-count runs, and the engines' schedules keep their lengths.
   * - Q4
     - The floorplan counts utilization over the rows, W x (H - 0.54 um). A 1.2:1 die of 37,000 um2 has 36,886 um2 of rows, which at 54% leave 12,896 um2 for cells and taps, 14.8% below release 1.2's 15,140 um2 and not the 14% that the plan took.
     - low
     - Not carried over, since the plan was withdrawn.

Release 1.3 plan: the 1.2 GHz speed grade
-----------------------------------------

The plan for closing the same database at 833 ps as a fast bin, with every target of the requirements still measured at 941 ps for the base bin, was read once against the requirements, the locked limits and the release 1.2 files by a reader with no part in it. It gave cases S1 to S4, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A registered rpt_ready breaks the report link. With ready high at edges k and k+1, beat 0 is still on the pins at k+1 and is taken twice, and advancing on the registered value instead drops a beat that was never taken when ready falls. Left unregistered at 833 ps, rpt_ready has -50.8 ps and the rpt\_ outputs -12.9 ps (release 1.2's slack less 108 ps). The same 66 registers end one path and start the other, so skew only moves the 64 ps between them.
     - high
     - rpt_ready stays unregistered. Its select reduces to rpt_ready or not rpt_valid into one 2:1 multiplexer a bit, driven by a buffer tree of its own. The registers are placed under the rpt\_ pins, and each port gets a flop of its own so that the internal loads leave the port path.
     - The locked bench's backpressure runs, the planted fault registered_rpt_ready (tests/faults/registered_rpt_ready.patch) judged through the locked bench's backpressure run, and sign-off's port budgets at 833 ps.
     - closed: the fault fails the locked bench's backpressure run (sign-off faults, run r23), and rpt_ready's paths meet the port budget at 833 ps with +8.8 ps at SS, the block's worst setup slack (r23)
   * - S2
     - The plan's measurement left out the clock-gating checks. Release 1.2's worst check is the gating setup of the Gram store's first SRAM gate, +20.0 ps at 941 ps. The gate samples its enable at the register arrival with 60 to 100 ps of setup, so at 833 ps the check comes to about -88 ps.
     - medium
     - The measurement at 833 ps lists the gating checks by store. The store wrapper drives each SRAM gate from a registered look-ahead of its macro's access, which passes exactly the same clock edges.
     - The SRAM gate checker over every bench run with the look-ahead enables, a planted fault with the look-ahead one cycle late, gating setup in sign-off's slack check, and SRAM input hold at FF.
     - closed: the look-ahead checker passes every bench run and fails on sram_lookahead_late (r23); the SRAM gates' enables have 239.5 ps or more of gating setup at SS, where release 1.2 had 20.0 ps at 941 ps, and SRAM inputs keep 29.2 ps or more of hold at FF (sram-clock-report on r23's database)
   * - S3
     - The modem clocks its side of the ports at a stated arrival 27.0 ps ahead of release 1.2's mean at SS. At 941 ps the modem keeps 11.6 ps more than the block's rpt\_ output slack. With the block closed to zero slack at 833 ps it is left with -15.4 ps, while the block signs off, and a rebuilt tree with useful skew moves the mean further.
     - medium
     - The port registers' mean arrival is held within 5 ps of release 1.2's (280.8 ps at SS, 171.6 ps at FF), and useful skew stays off it. The release checks give the modem's margins at 833 ps at the clocking that the integration notes state, and a negative margin makes the re-balance of the modem's clock branches a stated condition of the fast bin.
     - The release comparison's port arcs and port-register arrivals against release 1.2, and the modem's margins at 833 ps.
     - closed: core_clk's mean register arrival moved +1.3 ps at SS and +0.5 ps at FF against release 1.2, and every modem margin is positive at 833 ps at the stated clocking, the least rpt_ready's setup at 54.8 ps at SS; the rpt\_ outputs keep 125.0 ps, where release 1.2's database timed at 833 ps gave -1.3 ps (r23)
   * - S4
     - Idle leaks 1.512 mW at SS and the load window 1.079 mW, so full load gains about 0.7 of an increase at idle. The plan's 0.69 mW of added leakage gives (1.684 + 0.69) / (16.872 + 0.49) = 13.67% at idle, over the base bin's 13.5%.
     - low
     - The leakage budget is 0.66 mW at SS, about 42,000 cells from RVT to LVT or 8,000 from LVT to SLVT.
     - The power check at 941 ps and the SLVT report.
     - closed: idle leakage rose by 0.333 mW at SS (1.845 against 1.512 mW), and the base bin's idle power is 11.4% of full load at 941 ps, full load 17.539 mW (3.9% above release 1.2); SLVT on 8.42% of the cells (r23)

Release run r27 rebuilt r23's database byte for byte, gave each figure of the table again and read SIGNOFF PASS, so the release closes S1 to S4 with those figures.

Release 1.4 plan: spare cells and a metal-only ECO
--------------------------------------------------

The plan for a spare-cell base and one metal-only ECO on it was read once against the requirements, the locked limits, release 1.3's files and the sign-off command's pages on frozen designs and spares, by a reader with no part in it. It gave cases K1 to K4, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - K1
     - The Gram store answers a grant at g two cycles later. An abort at g or g+1 clears read_waiting, and report_begin sets count_known again one cycle later at the earliest, so read_waiting is set again no earlier than r+3 and the stray answer at g+2 always finds it low. Release 1.3 then behaves as the patched dispatch would, and a run that must fail on 1.3 cannot. The store's reset also clears its answer pipeline, so a state that waits for the answer of a read granted in a reset cycle would swallow the next real answer and hang the report.
     - high
     - The change makes the drop independent of the store's latency: the dispatch counts the answers owed for its grants and takes an answer only when it belongs to the last grant. The proving runs use a planted copy of release 1.3 whose store answers two cycles later. A reset clears the count with the rest, and a run cuts a read off with a reset.
     - ``make check-gram-stray``: check-gram-abort's runs and ten runs of the stray-answer bench on the RTL, each on the store as it is and on the store that answers late, among them resets that cut a read off and two aborts with two answers owed at once. The fault gram_answers_left_out and three faults of the count. Sign-off runs the bench as an extra bench on the store as it is.
     - closed: every run passes on release 1.5's RTL, and release 1.3's dispatch on the late store loads the stray word in four runs; the four faults fail the check (runs/gram_stray_answers_tests.rst, runs/r33_r36_release_1_5.rst)
   * - K2
     - The threshold swap moves cells to RVT until each path nears its margin. On release 1.2 at 941 ps the dispatch's load_group[6] kept +30.2 ps with 9 of 12 cells RVT, and the Gram gate enable +20.0 ps. A qualifier on every use of gram_rvalid adds an RVT gate of 38 to 48 ps at SS and about 10 ps of detour, 50 to 60 ps against 20 to 30, and sizing, threshold and buffering all change base layers.
     - high
     - Spare cells are LVT, and the swap leaves them so. The swap keeps about 80 ps at 833 ps on the control units' endpoints where the logic allows, and reports that margin by unit. The ECO registers its qualifier, so that gram_rvalid meets one spare OR gate more.
     - The swap's margin report by unit, the ECO stage's timing of the touched paths before and after, and sign-off's slack on the ECO database.
     - closed: the swap keeps 80.4 ps or more on every control unit but the report formatter (32.8 ps before the swap, held by rpt_ready's select) and two SRAM look-ahead registers (66.1 ps before); the ECO's touched paths keep +96.3 ps of setup and +39.0 ps of hold, and sign-off reads +19.5 ps of setup on the ECO database, as on the base (runs r30 and r32). On release 1.5's layout the swap keeps 80 ps or more on every control unit but the report formatter (21.0 ps), four SRAM look-ahead registers (60.2 ps) and one front sequencer register (58.3 ps), each under 80 ps before the swap (run r36)
   * - K3
     - The register port runs on cfg_clk with chain 15 to itself, and the register file's synchronizers and the wake path run on core_clk ahead of the root gate. A fix there with a spare flop behind the root gate forms an unlisted crossing or gets no edge at idle, and moving its clock pin in metal leaves it on a chain of another clock.
     - medium
     - Clusters by the register port have cfg_clk flops in chain 15, and clusters by the wake logic flops on the ungated core_clk.
     - The floorplan check's spare table by clock and chain, and the scan shift check on both netlists.
     - closed: 106 spare flops behind the root gate, 4 on the ungated core_clk and 4 on cfg_clk in chain 15, held by the floorplan check, which fails on a copy with a cluster missing; every chain of both netlists flushes
   * - K4
     - The command's ASAP7 DRC judged 88 of the die's 437 windows in release run r27, and the ECO's new shapes lie in a few windows around its clusters and along the rerouted nets. A fifth of the windows drawn at random would need about fourteen seeds to judge ten given windows.
     - medium
     - The ECO's record lists the windows that its shapes touch. The release runs the DRC check with two further seeds of the command, and the record says which of those windows were judged and which never were. The ECO stage stops on any router or antenna violation.
     - The DRC runs listed in the ECO's record.
     - open: the ECO's shapes touch 15 windows. The DRC check of release run r32 judged 4 of them and its run with seed 2 one of the same 4, with no marker in a judged rule. The run with seed 3 had not ended when the record was written, so 11 windows stand unjudged (runs/r31_r32_release_1_4.rst). Release 1.5 carries the change in its RTL and has no ECO, so nothing of it is left to judge there
