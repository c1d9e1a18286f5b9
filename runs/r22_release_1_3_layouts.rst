r22: release 1.3 layouts at 833 ps
===================================

Release 1.3 reached its layout in full runs of the flow, each ``make vt`` on 8 threads from synthesis to the threshold swap, with the functional SDC at 833 ps. Each took about 8 minutes. The layouts differ only in their RTL, and each judges one measure of the plan.

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - change
     - cells from synthesis
     - setup, SS, before and after the swap
     - hold, FF
     - SLVT after the swap
     - cell leakage, SS
   * - L1
     - 7d9782a
     - synthesis and layout at 833 ps, RTL of release 1.2
     - 103,564
     - +1.2, +1.1 ps
     - +13.8 ps
     - 14,264 (11.7%)
     - 1.439 mW
   * - L2
     - e03a87e
     - the report link's select and port registers (S1)
     - 103,343
     - +9.1, +6.3 ps
     - +13.3 ps
     - 13,083 (10.8%)
     - 1.370 mW
   * - L3
     - ff733b5
     - the hypothesis engines' products, squares and G_eff sums split across their stages
     - 102,107
     - +11.6, +13.0 ps
     - +12.8 ps
     - 12,124 (10.1%)
     - 1.300 mW
   * - L4
     - a2cb779
     - the SRAM gates' registered look-ahead enables (S2)
     - 103,453
     - +3.4, +2.9 ps
     - +13.1 ps
     - 10,246 (8.4%)
     - 1.202 mW

Slack is the layout tool's own at the threshold swap, and cell leakage is the swap's figure by the libraries' default states. Release 1.2's database of run r20 read 0.967 mW and 7,954 SLVT cells (6.8%) on the same measures.

L1: the synthesis aimed at 833 ps
---------------------------------

Run r21 found release 1.2's logic built for 941 ps. Synthesized against the SDC at 833 ps, the same RTL came out with 4.5% more cells and SLVT on 25.7% of them before the swap (release 1.2: 16.2%), and the synthesis estimate missed the clock by 9 ps on rpt_data[52]. Placement met 833 ps with +11.1 ps, the tree left +7.4 ps, and the routed block +1.2 ps. The threshold swap, run against 833 ps, then moved 57% of the cells to RVT and kept the slack.

Sign-off's slack, clocks, electrical, sdc and constrained checks passed on L1's database (``signoff run --only slack,clocks,electrical,sdc,constrained``, 58 minutes with four jobs):

.. code-block:: text

   setup/func/SS   0.002685 ns, rpt_ready to u_back.u_formatter.rpt_data[63]$_DFFE_PP_/D
   output_setup/func/SS   0.056583 ns, u_back.u_formatter.rpt_valid$_DFF_P_/QN to rpt_valid
   hold/func/FF    0.013533 ns, u_front.u_mac_array.g_lane[1].u_lane.product[3][7]$_DFF_P_/QN to ...product[3][29]$_DFF_P_/SI
   min_period/func/SS   0.676 ns, u_factor_store.g_wide.u_macro_0/clk

The worst path was rpt_ready into the report registers, as the plan's S1 foresaw, and the mean clock arrival at SS was 287.2 ps against release 1.2's 280.8 ps, beyond the aim of 5 ps.

L2: the report link
-------------------

rpt_ready now meets one AO32 a bit, the 2:1 select between the next beat and the held one, with the reset folded into both arms, and each rpt\_ port has a register of its own whose copy takes the internal loads. The synthesis estimate's latest path left the report link for est_ready's output. The routed block gained 7.9 ps before the swap.

L3: depth in the hypothesis engines
-----------------------------------

The product unit registers its four real products apart and adds them in the accumulation, the sum-of-squares unit does the same with its two squares, and the precoded Gram unit forms its mix in one sum and adds the rounding constant in the scale stage. No stage was added, the write-back leaves on the same cycle with the same value (ten bench runs, line for line the same logs, 47,373 report cycles at three lanes and 26,244 at six), and the engines gain 356 registers. Before the swap u_hypothesis held 376 endpoints below zero by the synthesis estimate, against 886. The swap then left 959 fewer SLVT cells, and the cell leakage fell by 0.070 mW.

The mean clock arrival of L3 at the port registers' tree is 279.4 ps at SS and 170.6 ps at FF (scripts/port_skew.tcl on 8_vt.def with 8_vt.spef), within 1.4 ps of release 1.2's.

The SLVT cells left after L3's swap are mostly in the MAC lanes (4,167 cells, 275 uW), the precoded Gram units (2,900, 163 uW), the product units (1,462, 91 uW) and the scale units (591, 43 uW), by the swap's report (reports/8_vt_slvt.txt).

L4: the SRAM gates' look-ahead
------------------------------

Each SRAM gate now takes its enable from a register loaded with its macro's access of the next cycle, which every requester gives from its next-state logic. In the synthesis at 833 ps the Gram gate's enable went from +119.4 ps to +549.2 ps (ideal clocks), and the tightest new path is the factor store's look-ahead register at +8.2 ps. The swap left 1,878 fewer SLVT cells than on L3.

L4's worst paths run from rpt_ready into the report registers (+3.4 ps at the routed block), where L3 had +13.0 ps after the swap on the same structure. On L4 the rpt_ready net carries a hold buffer of 66 ps at SS, which the repair put in for the FF hold check at the flow's 15 ps margin, and the port registers are clocked about 55 ps before the port budget's reference at SS because the link gate and two buffers stand in their branch and the OCV derates take 5% from each side. Release run r23 rebuilt L4 byte for byte (8_vt.def with the SHA-256 0de3249f678b3e9095deeef162656a960a4897020a83a2dea21e344d0282b85f in both).

Not run on L2 and L3: sign-off. Power at either bin was not measured on these layouts.
