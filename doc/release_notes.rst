csi_engine release notes
========================

Release 1.6
-----------

Release 1.6 is one new layout of release 1.5's RTL with one mend in the register port. It is the database of commit d4da969, built by ``make signoff`` from clean checkouts beside the locked files, release runs r38 and r39 (commit 67b288a, the same database byte for byte with six-fold time-outs). Both read SIGNOFF FAIL on the rtl check alone, with 28 checks passing, so release 1.6 is not signed off. The check left its first reading of the RTL and paired no register of an unpacked array in its second, while the equivalence checker proves the final netlist equal to the RTL, and the item stands as a tool row of the pending list. Every project check passed but the release comparison, on which make exits 1: core_clk's mean register arrival moved by +6.7 ps at SS against release 1.3, where the plan allows 5 ps, and by +4.3 ps at FF. That miss stands as a project row of the pending list.

What changed
~~~~~~~~~~~~

- RTL, register port: the withdrawn term of REQUEST and CONFIRM, and IDLE's refusal while the port sees the core's reset, read cfg_req as sampled at the edge as well as its registered copy. A request withdrawn in the cycle before its acknowledge was due still raised cfg_ack for one cycle in release 1.5, with the withdrawn access's response, and a request raised in the next cycle took it as its own. Now no branch raises cfg_ack at an edge that samples cfg_req low (interface specification, "Resets"; design review R9).
- Layout: release 1.5's flow on the new RTL. The placement stage now chooses the two spare clusters on the free core_clk again after detailed placement, nearest the wake logic's final cells, since the timing-driven placement carried the six wake flops 7 um away from where the spare stage had found them (specification, "Spare cells"; run record r37 and r38).
- Verification, outside the locked testbench: the late withdrawal bench, with a cfg reset of two cycles whose fall is swept over the cycle before the acknowledge of a read of ID, and a read or a write of SCRATCH raised just after the edge that samples the withdrawal, with the core running and held in its reset. It runs in ``make check-late-withdraw``, in CI and as an extra bench of sign-off, and it fails in every phase on release 1.5's port. Two faults put release 1.5's terms back, one each. The short cfg reset bench's monitor counts the edge that samples the withdrawal, since the mended port leaves CONFIRM at that edge.
- Documents: the interface specification drops the exception for a withdrawal in the last cycle, and states that cfg_req enters the handshake logic as well as its register.

For integration the pins, the floorplan, the keep-out and the LEF are those of release 1.3, and the hand-off views are written from stage 8_vt in build/csi_engine/. A request that the requester withdraws while cfg_ack is low never gets cfg_ack. cfg_req now also ends at the register port's handshake registers, so its setup margin at the modem falls to 2,040.7 ps at SS. core_clk's mean register arrival moved by +6.7 ps at SS and +4.3 ps at FF against release 1.3, and 1,918 port arcs of the two corners moved by more than 2 ps. Every margin of the modem stays positive at 833 ps at the clocking of release 1.2's hand-off, the least being rpt_ready's hold at FF (35.3 ps) and the rpt\_ outputs' setup at SS (73.2 ps).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 from its release run r36 and release 1.6 from run r39, which gave r38's figures. SRAM figures rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (r36)
     - 1.6 (r38)
   * - setup slack at SS, functional mode, 833 ps
     - +21.5 ps
     - +22.4 ps
   * - hold slack at FF
     - +13.1 ps
     - +13.7 ps
   * - standard cells at idle, SS, base bin (941 ps)
     - 1.911 mW (10.7%), limit 13.5%
     - 2.035 mW (11.3%)
   * - standard cells at full load, SS, base bin
     - 17.824 mW, limit 18.559 mW
     - 17.966 mW
   * - one report per slot, SS, fast and base bin
     - 38.2%, 42.6%
     - 38.5%, 42.9%
   * - SLVT share
     - 6.76%
     - 8.17%
   * - gated flops
     - 99.18% (15,162 of 15,288)
     - the same
   * - mean clock arrival of core_clk's registers
     - 294.2 ps at SS, 178.1 ps at FF
     - 288.8 ps at SS, 176.4 ps at FF
   * - synthesized cells
     - 103,321
     - 102,926
   * - placed cells
     - 122,795
     - 123,537
   * - static drop at SS
     - 1.14% (7.2 mV)
     - 1.07% (6.8 mV)
   * - LEF
     - release 1.3's byte for byte
     - the same

Open items of 1.6
~~~~~~~~~~~~~~~~~

- core_clk's mean register arrival misses the plan's 5 ps against release 1.3 at SS (+6.7 ps), with 13 levels in the tree as in release 1.5. check-release-views fails on it, and it stands as the project row port_arrival_aim of the pending list.
- Sign-off's rtl check fails on this database, in runs r38 and r39 and alone (r40): it leaves its first reading of the RTL after its proof step writes 4 counterexamples that it does not report, and its second reading names the registers of unpacked arrays apart from the netlist's. On the database of commit c20ed30, from the same RTL, it passes (r37, r42). It stands as the tool row csi_engine:rtl of the pending list, and the equivalence checker's proof of the final netlist stands in (make equivalence-final). Release 1.6 is therefore not signed off.
- The late withdrawal bench runs one phase of core_clk against cfg_clk, raises the next request at one point of the cycle, and never sees an acknowledge at the 9th edge or a core kept running by estimator traffic. With the core in its reset the withdrawn refusal and the next one look the same at the ports, and only the monitor tells them apart. No fault takes the cfg_req term out of REQUEST alone.
- The open items of 1.5 stand, but for the cfg_ack of a withdrawal in the last cycle: the limits of the short cfg reset and early est_last benches, the assertions that fire before the reset from a random start state in Verilator, the threshold swap's margins under 80 ps, the count of Gram answers owed for stores of up to six cycles, no metal-only ECO on this database, and survivor 23.

Building earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is built and signed off from a clean checkout of commit 007be25 with ``make signoff SIGNOFF_ARGS=--record``, as run r36 did, and release 1.3 from commit c5547f6, as run r27 did. Release 1.4's base and ECO databases are built from commit 793d5b6 by the same command. Its release run r32, on commit ae2b31b, signed the base off and not the ECO. The older releases are built as the section of release 1.3 says.

Release 1.5
-----------

Release 1.5 is one new layout of the RTL in which the hypothesis dispatch counts the Gram answers owed for its grants, with two mends at the ports. It is the database of commit 007be25, built and judged by one ``make signoff`` run from a clean checkout of that commit, run r36, beside the locked files. Run r36 read SIGNOFF PASS with 29 checks passing, and every project check passed but the release comparison, on which make exits 1: core_clk's mean register arrival moved by +12.1 ps at SS and +6.0 ps at FF against release 1.3, where the plan allows 5 ps. That miss stands as a project row of the pending list. Run r35, on commit 92ae0f4, built the same database byte for byte and failed only sign-off's mutants check, which could not build the short cfg reset bench.

What changed
~~~~~~~~~~~~

- RTL, hypothesis dispatch: the count of Gram answers owed that release 1.4 made as a metal-only ECO is now in rtl/hypothesis_dispatch.sv, so an answer is taken only when it is the last grant's, whatever the store's latency (specification, "Gram answers after a stop"; design review K1).
- RTL, stream input: an est_last on the 4th beat of a channel group before N-1 breaks the order rule of code 3. Before, that beat passed as a good channel beat, the input ended as if it were complete, and the units waited for Gram words that never came, with est_ready low until a core reset. The reference model has the same rule (specification, "Stream order and errors").
- RTL, register port: a request sampled low in REQUEST or CONFIRM was withdrawn, since the four-phase rules keep cfg_req high until cfg_ack rises, and the access ends without cfg_ack. Before, a cfg reset of two cycles reached the port only after the pin had risen again, and an access withdrawn at the fall was acknowledged with its own response, which the next request took. Release 1.6 completes the mend for a withdrawal in the last cycle before the acknowledge (interface specification, "Resets"; design review R9).
- Layout: the flow of release 1.4's base, with its spare cells, threshold swap margin and rpt_ready hold margin, on the new RTL. A control unit smaller than a cluster takes its dense clusters by the mean of its cells and of the cells on their data pins, so that the Gram store's look-ahead flops keep theirs within 25 um (specification, "Spare cells"). Release 1.4's ECO flow stands outside the build and CI and runs at commit 793d5b6.
- Verification, outside the locked testbench and each run by sign-off as an extra bench: the early est_last bench (est_last on the 4th beat of every channel group before N-1 for N = 2 to 4, each followed by a valid input, against the model's reports), the short cfg reset bench (cfg resets of two cycles swept over an access's phase, with a read or a write of SCRATCH raised right after, and with a core reset just before) and the stray-answer bench. Each has faults that put the old RTL back, judged by ``make check-early-last``, ``make check-short-cfg-reset`` and ``make check-gram-stray`` on the project's simulator. CI runs all three.
- Documents: the specification and the interface specification state the stream's and the register port's rules as the design gives them (release 1.5's changes to "Stream order and errors", "Estimator stream", "Resets", the register map and "Floorplan").

For integration the pins, the floorplan, the keep-out and the LEF are those of release 1.3, and the hand-off views are written from stage 8_vt in build/csi_engine/. Two behaviours at the ports change: an input whose est_last comes early in this way ends with an error report, and an access that the requester withdraws at a cfg reset gets no cfg_ack unless the withdrawal falls in the cycle before it was due, which release 1.6 mends. The mean clock arrival of core_clk's registers moved by +12.1 ps at SS and +6.0 ps at FF against release 1.3, beyond the plan's 5 ps, and 2,010 port arcs of the two corners moved by more than 2 ps. Every margin of the modem stays positive at 833 ps at the clocking of release 1.2's hand-off, the least being the rpt\_ outputs' setup at SS (65.0 ps) and rpt_ready's hold at FF (42.8 ps), and rpt_ready's setup margin at SS is 84.5 ps, where release 1.3 had 54.8 ps (integration notes, "Estimator link" and "Resets").

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 from its release run r27, release 1.4's base from run r32, release 1.5 from run r36, which built the database of run r35 byte for byte. SRAM figures rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (r27)
     - 1.4 base (r32)
     - 1.5 (r36)
   * - setup slack at SS, functional mode, 833 ps
     - +8.8 ps
     - +19.5 ps
     - +21.5 ps
   * - hold slack at FF
     - +12.8 ps
     - +13.2 ps
     - +13.1 ps
   * - standard cells at idle, SS, base bin (941 ps)
     - 2.002 mW (11.4%), limit 13.5%
     - 1.995 mW (11.0%)
     - 1.911 mW (10.7%)
   * - standard cells at full load, SS, base bin
     - 17.539 mW
     - 18.088 mW, limit 18.559 mW
     - 17.824 mW
   * - one report per slot, SS, fast and base bin
     - 38.6%, 43.0%
     - 38.4%, 42.8%
     - 38.2%, 42.6%
   * - SLVT share
     - 8.42%
     - 7.86%
     - 6.76%
   * - gated flops
     - 99.22% (15,052 of 15,170)
     - 99.18% (15,158 of 15,284)
     - 99.18% (15,162 of 15,288)
   * - mean clock arrival of core_clk's registers
     - 282.1 ps at SS, 172.1 ps at FF
     - 280.4 ps at SS, 170.2 ps at FF
     - 294.2 ps at SS, 178.1 ps at FF
   * - synthesized cells
     - 103,447
     - 103,447
     - 103,321
   * - placed cells, cell area (sign-off)
     - 121,654, 17,305 um2
     - 122,950, 17,477 um2
     - 122,795, 17,453 um2
   * - static drop at SS
     - 1.15% (7.2 mV)
     - 1.17% (7.4 mV)
     - 1.14% (7.2 mV)
   * - spare cells
     - none
     - 1,026 in 57 clusters, 114 of them flops
     - the same
   * - LEF
     - release 1.2's byte for byte
     - release 1.3's byte for byte
     - release 1.3's byte for byte

Open items of 1.5
~~~~~~~~~~~~~~~~~

- core_clk's mean register arrival misses the plan's 5 ps against release 1.3 (+12.1 ps at SS, +6.0 ps at FF), since the tree builder gave this placement 13 levels where the layout before the spare rule had 12. check-release-views fails on it, and it stands as the project row port_arrival_aim of the pending list.
- The short cfg reset sweep never sees an acknowledge at the 7th edge, late resolution of a synchronizer, a request raised at other points of the cycle, estimator traffic or pulses longer than two cycles. The early est_last cases cover N = 2 to 4 and no early est_last together with another error.
- Assertions of mi_mapper and report_control fire before the reset in Verilator runs from a random start state, since they are guarded by the synchronized reset alone.
- The threshold swap keeps less than 80 ps on the report formatter's registers (21.0 ps), four SRAM look-ahead registers (60.2 ps) and one front sequencer register (58.3 ps), all under 80 ps before the swap.
- The count of Gram answers owed holds the drop for a store of up to six cycles.
- No metal-only ECO has been made on this database. Release 1.4's ECO scripts stay as they ran at commit 793d5b6.
- Mutant survivor 23 of the draw over all modules, hypothesis_scale's rounding bit, as in release 1.3.
- The open items of 1.3 stand: the rank-1 rounding constant and the SRAM look-ahead terms that no locked run catches, and survivors 22 and 23.

Release 1.4
-----------

Release 1.4 gives the block a spare-cell base and proves it with one metal-only ECO. It has two databases, as releases 1.0 and 1.1 had. The base is release 1.3's RTL laid out again in the same outline with 57 clusters of spare cells. The ECO database, the hand-off, is a script on the base's routed database that connects 20 of those spares by metal and vias alone, so that a Gram answer of a read that an abort, report_begin or a reset cut off is dropped by the dispatch's own state, whatever the store's latency. Both are built and judged by one ``make signoff`` run from a clean checkout of commit ae2b31b, run r32, beside the locked files. Run r32 read SIGNOFF PASS on the base and SIGNOFF FAIL on the ECO, whose coverage and mutants checks stopped in error because the ECO's stray-answer bench ended its runs on its checker's summary line and not on BENCH PASS. Every other check of both databases passed, and every project check of both. Release 1.4 is therefore not signed off, and it was not released: the work was set aside for the two defects that release 1.5 mends, and release 1.5 carries the ECO's change in its RTL.

What changed
~~~~~~~~~~~~

- Spare cells (design review K3): 57 clusters of 18 LVT cells, 1,026 in all, placed by query after the first global placement and before the chains are stitched and the tree is built. 47 stand on a 25 um grid and 10 on a 12.5 um grid by the control units. Their flops are scan flops in the chains of their own clock: 106 behind the root gate, 4 on the free core_clk by the wake logic and 4 on cfg_clk in chain 15. The floorplan check holds the placed design to the specification's spare-cell table and fails on a copy with a cluster missing.
- Threshold swap (K2): every spare stays LVT, and the swap keeps 80 ps of setup at 833 ps on the control units' endpoints where their logic allows, with a report of the margin by unit. Cells that drive an output port keep their threshold, since the swap reads slack and not slew.
- rpt_ready: the hold repair keeps 5 ps on rpt_ready instead of the flow's 15 ps. The check at FF needs about 42 ps through the select, which the path has without a buffer, and the 66 ps buffer (SS) that the flow's margin put into release 1.3's fan-out is gone (run r29).
- ECO (K1): the dispatch counts the Gram answers owed for its grants, registers the last cycle's grant and registers whether an answer now is the last grant's. Every use of gram_rvalid takes that qualified answer, through one spare OR2. The RTL change is eco/gram_stray_answers.patch, and flow/eco_metal.tcl makes it in metal on 16 spare gates and 4 spare flops (specification, "Gram answers after a stop").
- ECO sign-off: signoff/csi_engine_eco.toml, with the same limits, the ECO's stray-answer bench as an extra bench, four faults of the change and a [frozen] table on the base's routed DEF that keeps ports, pins, pin order, outline, placement, base layers and the clock tree.
- Verification: ``make check-gram-abort-eco`` runs check-gram-abort's runs and nine stray-answer runs on the patched RTL, each with the store as it is and with a planted store that answers two cycles late, on which release 1.3's dispatch loads the stray word. It runs in CI. The equivalence checker proves the base's placed and final netlists equal to release 1.3's RTL and the ECO's netlist equal to the patched RTL.
- Release comparison: the views are held to release 1.3's (tests/fixtures/release_1_3).

For integration the pins, the floorplan, the keep-out and the LEF are those of release 1.3, and the hand-off views are the ECO's (build/csi_engine_eco/). The mean clock arrival of core_clk's registers moved by -1.7 ps at SS and -1.9 ps at FF against release 1.3, 1,920 port arcs of the two corners moved by more than 2 ps, and every margin of the modem stays positive at 833 ps at the clocking of release 1.2's hand-off. rpt_ready's setup margin at SS grows from 54.8 to 80.9 ps, and the rpt\_ outputs' hold margin at FF falls from 41.0 to 35.3 ps. The scan chains carry 114 more flops (integration notes, "Spare cells and metal-only ECOs").

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 from its release run r27, release 1.4 from run r32. Where the base and the ECO differ, both are given. SRAM figures rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (r27)
     - 1.4 (r32)
   * - setup slack at SS, functional mode, 833 ps
     - +8.8 ps
     - +19.5 ps, base and ECO
   * - hold slack at FF
     - +12.8 ps
     - +13.2 ps
   * - standard cells at idle, SS, base bin (941 ps)
     - 2.002 mW (11.4%), limit 13.5%
     - 1.995 mW (11.0%)
   * - standard cells at full load, SS, base bin
     - 17.539 mW
     - 18.088 mW, limit 18.559 mW
   * - one report per slot, SS, fast and base bin
     - 38.6%, 43.0%
     - 38.4%, 42.8%
   * - cell leakage at SS after the swap, without the SRAMs
     - 1.202 mW
     - 1.212 mW
   * - SLVT share
     - 8.42%
     - 7.86%
   * - gated flops
     - 99.22% (15,052 of 15,170)
     - 99.18% (15,158 of 15,284)
   * - mean clock arrival of core_clk's registers
     - 282.1 ps at SS, 172.1 ps at FF
     - 280.4 ps at SS, 170.2 ps at FF
   * - placed cells, cell area (sign-off)
     - 121,654, 17,305 um2
     - 122,950, 17,477 um2
   * - static drop at SS
     - 1.15% (7.2 mV)
     - 1.17% (7.4 mV)
   * - spare cells
     - none
     - 1,026 in 57 clusters, 114 of them flops
   * - ECO
     - none
     - 16 spare gates and 4 spare flops, 25 nets rerouted, 12 layers changed, no cell added, removed, moved or resized
   * - LEF
     - release 1.2's byte for byte
     - release 1.3's byte for byte, base and ECO

The full-load power of the base bin rose by 0.549 mW. The 106 spare flops behind the root gate see every edge while the core runs (about 0.12 mW at SS), and the swap now leaves more cells of the control units at LVT to keep their 80 ps.

Open items of 1.4
~~~~~~~~~~~~~~~~~

- The ECO changes 12 mask layers, every signal layer from V1 to M7, where the plan aimed at the fewest. The router reroutes each touched net whole, and the reset copy that the ECO's two NOR2s join, with the read valid and grant nets, carries most of the shapes on M5 to M7. Routing only the new connections on M2 to M4, with the old wires kept, was not tried.
- Of the 15 DRC windows of 10 um that the ECO's shapes touch, 11 were judged by none of the DRC runs that ended. Sign-off's own run judged 4 and the run with seed 2 one of the same 4, and the run with seed 3 had not ended when the record was written (run r32).
- The count of Gram answers owed has two bits, so the drop holds for a store of up to six cycles, not for every latency. No run owes three answers at once, since the planted store is two cycles late.
- The swap keeps less than 80 ps on 133 report registers, which rpt_ready's select holds at 32.8 ps, and on two SRAM look-ahead registers, which the other requesters hold at 66.1 ps; both were under 80 ps before the swap.
- The base's port-register skew after the tree, with estimated wires, is 41.6 ps on the est\_ registers against the limit of 41.7 ps. Sign-off reads 12.3 ps on the routed block.
- The stray-answer runs with the late store run on the project's simulator alone, since they need a planted store.
- The open items of 1.3 stand: the rank-1 rounding constant and the SRAM look-ahead terms that no locked run catches, and survivors 22 and 23.

Release 1.3
-----------

Release 1.3 closes the block of release 1.2, in the same outline with the same pins and LEF, at core_clk 1.2 GHz (833 ps) at SS with 5% OCV, so that one database serves two speed bins. The fast bin runs core_clk at 833 ps, and the base bin at the requirements' 941 ps, where every target of the requirements is still met. It is the database of commit c5547f6, built and signed off by one ``make signoff`` run from a clean checkout of that commit, run r27, beside the locked files, which read SIGNOFF PASS with every project check passing. Runs r23 (commit b573e5d) and r26 (commit e7ac6e0) built the same database byte for byte and failed sign-off's rtl check alone, r23 on a second reading of the RTL that named the registers of unpacked arrays apart from the netlist's, and r26 on the pending row that r23's failure had left. Its figures stand in the README's table and in the run records of r21 to r27.

What changed
~~~~~~~~~~~~

- Constraints: the functional SDC sets core_clk's period once, at 833 ps. The port budgets stay absolute (est\_ 425 ps, rpt\_ 520 ps, cfg\_ 1.6 ns), and the scan ports' budget, the crossing bounds and the reset bound follow the period. The base bin's SDC is the same file with the period at 941 ps, written by make (specification, "Speed bins").
- Synthesis and layout aim at 833 ps, and the threshold swap runs against the 833 ps slack. Release 1.2's logic, built for 941 ps, missed 833 ps by 89.6 ps before its swap (run r21).
- RTL, report link: rpt_ready meets only a 2:1 multiplexer a bit, between the next beat and the held one, with the reset folded into both arms. Each rpt\_ port has a register of its own, and a copy of it takes the internal loads. rpt_ready stays unregistered (design review S1).
- RTL, SRAM gates: each SRAM clock gate takes its enable from a register loaded with its macro's access of the next cycle, which each requester gives from its next-state logic. The gates pass exactly the edges of release 1.2 (design review S2).
- RTL, hypothesis engines: the product and sum-of-squares units register their real products apart and add them in the accumulation, and the precoded Gram unit forms its mix in one sum. No stage was added, and every write-back leaves on the same cycle with the same value.
- Verification: a planted registered rpt_ready fails the locked bench's backpressure run, and a look-ahead checker over every bench run fails on a look-ahead one cycle late. The lane-count runs at 3 to 6 lanes, the period check of the functional SDC and the power check of both bins run in ``make signoff``.
- Verification: a generated case reaches lane 2's saturated numerator of the factor's second column, which no locked case reaches, and catches survivor 18 of the mutants check. Sign-off runs it as an extra bench, ``make check-survivors`` on the RTL, and a planted fault fails it.
- Sign-off configuration: every tool time-out tripled (patience = 3), under which the rtl check keeps to its first reading of the RTL.
- Release comparison: ``make check-release-views`` holds the LEF to release 1.2's byte for byte, holds each clock's mean register arrival within 5 ps of release 1.2's, lists the port arcs that moved and gives the modem's margins at the functional SDC's period.

For integration the pins, the floorplan, the keep-out and the LEF are those of release 1.2. The hand-off views carry the functional SDC of each bin. The mean clock arrival of core_clk's registers moved by +1.3 ps at SS and +0.5 ps at FF, and every margin of the modem stays positive at 833 ps at the clocking of release 1.2, so the fast bin adds no condition at the modem. One idle copy draws 2.78 mW at SS in the base bin as the modem sees it, standard cells and the SRAMs' Liberty power together, where release 1.2 drew 2.46 mW (integration notes, "Speed bins" and "Power").

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 from its release run r20, release 1.3 from run r27. SRAM figures rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r20), 941 ps
     - 1.3 (r27), fast bin, 833 ps
     - 1.3 (r27), base bin, 941 ps
   * - setup slack at SS, functional mode
     - +22.3 ps
     - +8.8 ps
     - met, the same paths with 108 ps more
   * - hold slack at FF
     - +12.7 ps
     - +12.8 ps
     - +12.8 ps
   * - standard cells at idle, SS
     - 1.684 mW (10.0% of full load)
     - 2.017 mW (10.3%), limit 15%
     - 2.002 mW (11.4%), limit 13.5%
   * - standard cells at full load, SS
     - 16.872 mW
     - 19.631 mW
     - 17.539 mW (3.9% more), limit 10% more
   * - one report per slot, SS
     - 42.1% of full load
     - 38.6%
     - 43.0%
   * - idle and one report per slot, TT
     - 2.1%, 37.0%
     - 2.0%, 33.0%
     - 2.2%, 37.1%
   * - idle leakage, SS
     - 1.512 mW
     - 1.845 mW
     - 1.845 mW
   * - SRAMs' Liberty power at idle
     - 0.773 mW, all leakage
     - 0.773 mW, all leakage
     - 0.773 mW, all leakage
   * - report time
     - 47,373 cycles
     - 47,373 cycles (39.5 us), limit 49,000
     - 47,373 cycles (44.6 us)
   * - SLVT share
     - 6.81% (7,954 cells)
     - 8.42% (10,246 cells)
     - the same database
   * - gated flops
     - 99.20% (14,623 of 14,741)
     - 99.22% (15,052 of 15,170)
     - the same database
   * - mean clock arrival of core_clk's registers
     - 280.8 ps at SS, 171.6 ps at FF
     - 282.1 ps at SS, 172.1 ps at FF
     - the same database
   * - SRAM gate enables, least gating setup at SS
     - +20.0 ps at 941 ps
     - +239.5 ps
     - more
   * - timing models' minimum period of core_clk
     - 921.1 ps at SS, 541.9 ps at FF
     - 814.5 ps at SS, 479.5 ps at FF
     - the same models
   * - synthesized cells and registers
     - 99,112 and 14,741
     - 103,453 and 15,170
     - the same database
   * - LEF
     - release 1.1's byte for byte
     - release 1.2's byte for byte
     - the same

Open items of 1.3
~~~~~~~~~~~~~~~~~

- The worst setup path of the fast bin is rpt_ready into the report registers, at +8.8 ps, with a hold buffer of 66 ps at SS in its tree that the flow's hold margin put there (run r22).
- The precoded Gram unit's rank-1 rounding constant is caught only by the hypothesis array's unit bench, and 21 of 34 single-term edits of the SRAM look-ahead logic pass every bench run, because other terms decide the result in every reachable state.
- Mutant survivors 22 and 23 change no output in any reachable state, by an argument made from the RTL and not proved by a tool, and stay listed by the mutants check.
- A Gram read granted in the cycle of an abort or of report_begin still raises gram_rvalid two cycles later. No word is taken from it, since no new grant can come within those cycles, but no check holds that timing.
- The modem is told a mean register arrival that counts from the ideal edge at the core_clk port, so it includes the SDC's driving cell on the clock pin's net, 5.3 to 7.6 ps at SS on this database (integration notes, "Clocks").

Building releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is built and signed off from a clean checkout of commit 9d40bd0 with ``make signoff SIGNOFF_ARGS=--record``, as run r20 did. Release 1.1, with release 1.0, is built and signed off from a clean checkout of commit 10dd3fc with the same command, and release 1.0 alone from commit ba25878.

Release 1.2
-----------

Release 1.2 takes the idle power of each copy down at its causes, by a new RTL and a new layout in the outline of release 1.1. It is the database of commit 9d40bd0, built and judged by one ``make signoff`` run from a clean checkout of that commit, run r20, beside the locked files. Run r20 rebuilt the database of the first release run of 1.2, run r19 on commit eb9d38c, byte for byte, and wrote its timing models anew, after r19's failed the view comparison on rpt_ready. Its figures stand in the README's table and in the run records of r19 and r20.

What changed
~~~~~~~~~~~~

- RTL: a root clock gate by the core_clk pin stops core_clk's whole tree while the engine is idle. Its enable is an always-on register, held high while a unit or interface is off its idle state, a report is not yet taken, est_valid is seen at the pin or a register access is in progress, and for 16 cycles after. The core reset and scan_en open the gate. The reset synchronizer, the request synchronizer, the est_valid sampling register and the wake logic stay on the free clock (specification, "Root clock gate").
- RTL: the SRAM clock gates of release 1.1 are in the store wrapper itself, so the ECO of release 1.1 is no longer needed.
- Layout: the clock tree stage places the root gate by the pin and the SRAM gates at their macros' clock pins, feeds the root gate from the root buffer, lets it drive the first level of its tree, and keeps every clock gate off SLVT. The pins are drawn from release 1.1's routed database.
- Verification: a root gate checker and an SRAM gate checker bound into the clock-gate cell, an idle bench with register accesses, inputs, resets and scan_en while the core sleeps, and the report gate checker counted on the free clock. Each has a planted fault that it fails on.
- Release comparison: ``make check-release-views`` holds the LEF to release 1.1's byte for byte and compares the port arcs and the port registers' clock arrival with release 1.1's.
- Build: ``make signoff`` builds and signs off release 1.2 alone. Release 1.1's ECO stages are gone from the head.
- Views: the session that writes each timing model times the inputs of a gate that carry one signal one by one, as sign-off's timer does, where the layout tool's default times them as switching together. rpt_ready's setup and hold arcs move by up to 9.9 ps and now lie within 2 ps of the block, like every other arc (run r20).

For integration the pins, the floorplan, the keep-out and the LEF are those of release 1.1. One idle copy draws 2.46 mW at SS as the modem sees it, standard cells and the SRAMs' Liberty power together, where release 1.1 drew 3.20 mW. The port registers take the clock 11 to 23 ps later than in release 1.1, so the modem re-balances its clock branches to them as a condition of the hand-off, and the first beat of an input and a register access to a sleeping core take one and two more core_clk cycles (integration notes, "Port budgets" and "Root clock gate").

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 from its release run r16 (run r17 rebuilt it with the same figures), release 1.2 from run r19, whose database run r20 rebuilt byte for byte with the same figures. SRAM figures rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r16)
     - 1.2 (r19)
   * - standard cells at idle, SS
     - 2.431 mW (14.6% of full load)
     - 1.684 mW (10.0%), target at most 1.70 mW
   * - standard cells at full load, SS
     - 16.631 mW
     - 16.872 mW (1.4% more), target at most 2% more
   * - one report per slot, SS
     - 45.1% of full load
     - 42.1%
   * - idle and one report per slot, TT
     - 6.7%, 40.0%
     - 2.1%, 37.0%
   * - idle power by kind, SS
     - 0.589 mW internal, 0.306 switching, 1.536 leakage
     - 0.131 mW internal, 0.041 switching, 1.512 leakage
   * - SRAMs' Liberty power at idle
     - 0.773 mW, all leakage
     - 0.773 mW, all leakage
   * - one idle copy as the modem sees it, SS
     - 3.20 mW
     - 2.46 mW
   * - report time
     - 47,373 cycles
     - 47,373 cycles, target at most 49,000
   * - SLVT share
     - 6.55% (7,754 cells)
     - 6.81% (7,954 cells)
   * - gated flops
     - 99.08% (14,601 of 14,736)
     - 99.20% (14,623 of 14,741)
   * - mean clock arrival at the est\_ and rpt\_ port registers
     - 254.9 and 257.9 ps at SS, 157.9 and 158.5 ps at FF
     - 278.0 and 277.0 ps at SS, 171.1 and 169.9 ps at FF
   * - static drop at SS
     - 1.04%
     - 1.05%
   * - synthesized cells and registers
     - 99,377 and 14,736 (1.0's netlist, 11 cells added by the ECO)
     - 99,112 and 14,741
   * - LEF
     - release 1.0's byte for byte
     - release 1.1's byte for byte

Open items of 1.2
~~~~~~~~~~~~~~~~~

- The port registers' mean clock arrival moved by 19 to 23 ps at SS and 11 to 13 ps at FF, beyond the clock tree's aim of 10 ps. The root gate adds its own delay on top of the tree of release 1.1, and the specification keeps it after the root buffer. The modem's re-balance of its clock branches is a condition of the hand-off, and the integration notes give every moved arc by group with the modem's margins. It stands in the pending list.
- Leakage at idle fell by 0.024 mW, against the plan's aim of 0.15 mW. Clock gates are off SLVT, and four RTL changes at the paths that keep most SLVT cells were tried and measured but not taken (run r18), since the flow's scatter between layouts hides their gain. It stands in the pending list.
- The SRAM gates' enables have 20.0 ps of setup slack at SS at the least (Gram store), where release 1.1 had 70.4 ps, since the tree left the gates at ICGx1 and ICGx2 with a buffer after each.

Building releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is built and signed off from a clean checkout of commit 10dd3fc with ``make signoff SIGNOFF_ARGS=--record``, which also rebuilds and signs off release 1.0. Release 1.0 alone is built from commit ba25878 with the same command. Run r17 last rebuilt both from commit 10dd3fc, with ``make gds views`` and ``make eco-views``, and gave release 1.1's power and clock figures of run r16 again.

Release 1.1
-----------

Release 1.1 stops the clock of each of the six SRAM macros in every cycle in which that macro has no access. It is the layout of release 1.0 with a functional ECO on its routed database, built and judged by one ``make signoff`` run from a clean checkout of commit 10dd3fc, run r16. That run rebuilt the release 1.0 database byte for byte, applied the ECO, ran the sign-off command on both configurations and the project's checks on both databases. Its figures stand in the README's table and in the run record of r16.

What changed
~~~~~~~~~~~~

- RTL: each store wrapper gets one clock gate for each of its two macros, through the project's clock-gate wrapper, opened by the macro's own enable and forced open by the core reset and by scan_en (specification, "SRAM clock gates"). The frozen RTL stays as it is, and the change is a patch in eco/ that make applies to a copy.
- Layout: the ECO adds 11 cells to the routed 1.0 database, the six gates between the leaf buffer copies and the macros' clock pins and five cells of their enables, places them with every cell of the release held, routes their 28 nets and puts the release's fill back. No cell of 1.0 moves, is resized or is removed.
- Verification: a checker in the testbench, added by the same patches, fails a run on a macro clock edge in a cycle without an access unless the reset or scan_en holds the gate open, and on any macro clock edge in the workload's idle window. The report controller's unit gate gets a checker too, which catches mutant 107 of run r05.
- Views: the LEF is the same byte for byte, and no port arc of the Liberty models moves by more than 0.04 ps. core_clk's max_clock_tree_path arc moves by 27 ps at SS and 15 ps at FF (integration notes, "Views").
- Build: ``make signoff`` builds both releases and signs off both, and the layout runs on 8 threads by default, the count that built both databases.

For integration, one idle copy now draws 3.20 mW at SS as the modem sees it, standard cells and the SRAMs' estimated power together, where release 1.0 drew 20.40 mW. The pins, the port budgets, the floorplan and the keep-out are those of 1.0.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 from its release run r14, release 1.1 from run r16. SRAM figures rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r14)
     - 1.1 (r16)
   * - setup slack at SS, functional mode
     - +21.5 ps
     - +21.5 ps
   * - hold slack at FF
     - +12.6 ps
     - +12.6 ps
   * - sign-off power over the workload window, at SS
     - 43.0 mW
     - 26.98 mW (goal at most 37.5 mW)
   * - SRAMs' Liberty power, load window
     - 17.94 mW
     - 2.458 mW
   * - SRAMs' Liberty power, idle window
     - 17.93 mW
     - 0.773 mW (all leakage)
   * - standard cells at idle, SS
     - 2.473 mW (14.8% of full load)
     - 2.431 mW (14.6%)
   * - one report per slot, SS
     - 45.2% of full load
     - 45.1%
   * - one idle copy as the modem sees it, SS
     - 20.40 mW
     - 3.20 mW
   * - static drop at SS
     - 2.14%
     - 1.04%
   * - cells placed, with taps and without fill
     - 118,444
     - 118,455 (11 added)

Open items of 1.1
~~~~~~~~~~~~~~~~~

- The ECO's figure of 0.1 mW for the SRAMs at idle is not met. 0.773 mW remain, all of it the macros' Liberty leakage, which no clock gate reaches (signoff/pending).
- Run r16's mutants checks still listed survivor 107, because the report gate checker was bound into report_control, which the check's flattened netlist lacks. The checker now binds into the clock-gate cell (commit f0a8c24), and ``signoff run --only mutants`` on it caught 107, with 20 of 20 control mutants caught (run record of r16).
- The SRAM clock checker binds into the store wrapper, so sign-off's mutant runs do not see it either. Its own check, ``make check-sram-clocks``, and the fault sram_gates_removed show it failing on ungated macros.
- The idle ratio at SS, 14.6%, has 0.4 points of margin to its limit.
- The limits of 1.0 below stand.

Release 1.0
-----------

Release 1.0 is the hard block of the interference-aware rank and CQI engine, with three MAC lanes, as the csi_engine specification describes it. It is the layout of commit ba25878, built and judged by one ``make signoff`` run from a clean checkout of that commit, run r14, which read SIGNOFF PASS with every project check passing. Its figures stand below and in the run record of r14.

Contents
~~~~~~~~

- RTL of the engine (rtl/), frozen at commit 3d9fe7b with three later changes: the MI table's correction of the log2 line (design review R18), the factor word's unread clamp flag removed (R23), and est_ready waiting for est_valid while no input is in progress, which stops the estimator pins' capture register at idle (R24).
- The bit-exact reference model, its table and case generators, the unit benches, the top-level testbench, the scan shift simulation and the four-state reset check.
- Constraints of the functional and scan shift modes, and the flow from synthesis to the routed database, the threshold swap, GDS and the views.
- Views for integration: GDS, LEF abstract, Liberty models at SS and FF, the routed netlist, its SPEF, and the SDC of both modes (integration notes, "Views").
- The specification, the interface specification, the integration notes and the design review record.

Changes since the last recorded sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline is frozen at 222.372 x 185.220 um, and the floorplan stage takes it as given.
- Idle power at SS falls from 16.4% (run r09) to 14.8% of full load (run r14), by est_ready waiting for est_valid at idle (R24).
- The interface changes at the estimator link: while no input is in progress, est_ready stays low until est_valid has been seen, and a sender must raise est_valid without waiting for est_ready (interface specification, "Estimator stream").
- The LEF leaves the keep-out open on the device layers and M1 to M4 for the modem's monitor and sensor.

Figures of 1.0
~~~~~~~~~~~~~~

Every figure comes from run r14, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ba25878, which read SIGNOFF PASS with every project check passing. Run r16 rebuilt the same database byte for byte and read SIGNOFF PASS on it again, with the same figures.

.. list-table::
   :header-rows: 1

   * - target (specification)
     - limit
     - r14
     - checked by
   * - setup at SS, 0.63 V, 100 C, 5% OCV
     - 941 ps, 28 ps uncertainty (cfg_clk 4.0 ns, 120 ps)
     - +21.5 ps functional, +735.7 ps scan shift
     - sign-off slack
   * - hold at FF and SS
     - 8 ps uncertainty
     - +12.6 ps at FF, +31.7 ps at SS
     - sign-off slack
   * - port budgets
     - est\_ 425 ps, rpt\_ 520 ps, cfg\_ 1.6 ns, shift 3 ns
     - met in both modes
     - sign-off slack, constrained
   * - skew at port registers
     - 47 ps on core_clk
     - est\_ 27.4 ps, rpt\_ 5.1 ps, scan 18.6 ps; sign-off 22.9 ps
     - check-port-skew, sign-off clocks
   * - report time, 256 groups, 32 hypotheses
     - 160,000 / MAC_LANES cycles (53,333 at 3)
     - 47,373 cycles, 142,119 lane cycles
     - sign-off bench, goals
   * - size
     - 200,000 cells (locked)
     - 99,371 cells, 14,736 registers
     - sign-off size
   * - outline
     - 1.2:1 at 54% starting utilization, frozen at 41,188 um2
     - 222.372 x 185.220 um, 54.03%
     - check-utilization, floorplan check
   * - keep-out
     - south-east square, a quarter of the east edge, no cells, no M1 to M4
     - 46.32 um, no cell, blocked on M1 to M4, open in the LEF
     - floorplan check, check-abstract
   * - pins and layers
     - est\_ west, rpt\_ and cfg\_ north; signals M1 to M7, power M8 and M9
     - as required, signals on M2 to M7
     - floorplan check, sign-off routing
   * - static IR drop
     - 3% per rail
     - 2.14% (13.5 mV) at SS
     - sign-off ir
   * - SLVT share
     - 35% of cells
     - 6.55%
     - check-vt
   * - gated flops
     - 92%
     - 99.08% (14,601 of 14,736)
     - check-gating
   * - idle power, standard cells
     - 15% of full load
     - 14.8% at SS (2.473 of 16.662 mW), 7.0% at TT
     - check-power
   * - one report per 125 us slot
     - 50% of full load
     - 45.2% at SS, 40.2% at TT
     - check-power
   * - factor recurrence
     - 7 cycles
     - 7 cycles
     - check-recurrence
   * - DRC and LVS
     - no class of error beyond a stock block's
     - no marker in a judged rule (the deck ran on 88 of 437 windows); LVS passes, with the GDS's metal traced to the cells' pins, since the kit has no device-level deck
     - sign-off drc, lvs
   * - scan
     - full scan, shift at 100 MHz
     - 16 chains, 14,736 flops, every chain flushed
     - scan-check, sign-off slack
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - r14

Limits
~~~~~~

These limits of 1.0 are stated in the specification and the design review record:

- Accuracy: the reciprocal square root's error is magnified by strong interference, up to 3.4 bits high on one layer of a group about 27 dB above the noise (R17). Geff can saturate on rank-1 beams, costing at most 0.10 bit of MI in the workload case, and weak layers read high at Gram block exponents of 6 and more, above about 45 dB of port gain (R21).
- Size: the block has about 99,000 cells at three lanes, about twice the planned 52,000 (R19).
- Estimates: the timing of paths through the SRAMs, their power and the IR analysis rest on the SRAMs' typical-only views and on the estimated SRAM power of the requirements.

Open items of 1.0
~~~~~~~~~~~~~~~~~

- The six SRAM clock pins take the ungated clock, so the SRAMs' power estimate stays at about 17.9 mW at idle (R25). Release 1.1 gates them.
- The idle ratio at SS has 0.2 points of margin to its limit. A new netlist moved it by about a point through the threshold swap and the clock tree.
- The block is twice its planned size (R19), within the locked limit.
