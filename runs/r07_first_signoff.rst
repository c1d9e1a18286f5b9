r07: first full sign-off
========================

Commit ba10b70 was built from a clean checkout to GDS and the hand-off views with ``make gds views`` (5 minutes 34 seconds on 8 threads), and ``signoff run signoff/csi_engine.toml --record`` ran on it in full (about 71 minutes on 4 cores). The verdict was SIGNOFF FAIL, with 22 checks passed and six failed. The short report is in signoff/excerpts/r07_full_run.txt and the recorded figures in runs/signoff.csv.

What passed: lock, design, bench, coverage, mutants, size, equiv, structure, placement, macros, grid, routing, lvs, parasitics, corners, slack, clocks, sdc, constrained, exceptions, power and goals. Sign-off's timing gave +20.6 ps of setup slack at SS and +13.0 ps of hold at FF, in both modes, with 0 router violations. The report took 142,119 lane cycles against the goal of 160,000.

.. list-table::
   :header-rows: 1

   * - failed check
     - cause
     - fix
   * - gatesim, all 20 runs
     - The netlists start from random states, and the testbench's report monitor took a random rpt_valid in the first cycle as an unexpected beat.
     - The monitor waits for the first reset (commit 431bcd6). One run of the errors test on the synthesized netlist from a random start passed in the simulator afterwards.
   * - rtl
     - The hypothesis engine's per-slot arrays were read as memory cells that the check could not map.
     - Packed arrays (commit 3d9fe7b). A read of the RTL as the check reads it then left no memory cell.
   * - crossings
     - The register port's crossings had no [[crossing]] entries.
     - Entries for the two handshake levels and the core's reset state (synchronizer) and for the held request and response buses (qualified).
   * - electrical
     - The scan-output gates drove their pins with no buffer.
     - A buffer after each gate, in the scan stage.
   * - ir
     - VDD dropped 10.2% and VSS 31.4% (limit 3%), because the supply pins were only the ends of the M9 straps at the die's edge, so the block was fed from its edges alone.
     - The pins now cover every M9 strap over its whole length, as the block's supply pins are meant to.
   * - drc
     - M7.W.2 (3 markers): the M7 landing of the M6 to M8 via stacks was as wide as the 1.6 um M8 strap. V6.S.1-2-3 (720 markers): V6 cuts 0.078 um apart.
     - The M6 to M8 connection uses a cut pitch of 0.34 by 0.08 um and at most two columns.

The deck checked 88 of the die's 437 windows. Sign-off's power figure (46.1 mW over the whole workload window, SRAMs included) is not the standard-cell figure that the power targets use; the project's own check gives those.
