# KIT
set site asap7sc7p5t
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_L
# RVT cells enter only by the swap after routing, never by repair. Clock gates stay off SLVT, whose
# leakage runs through the idle window, since their enables have slack to spare.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *_ASAP7_75t_R ICG*_ASAP7_75t_SL}
set wide_macro fakeram_256x128
set narrow_macro fakeram_256x64

# FLOORPLAN
# The outline was sized at RTL freeze for 54% starting utilization at 1.2:1.
set die_width 222.372
set die_height 185.220
set utilization 0.54
set aspect_ratio 1.2
# Keep-out and macro edges fall on the SRAM pins' M4 track pitch.
set floorplan_grid 0.048
set keepout_share 0.25
set keepout_layers {M1 M2 M3 M4}
set macro_channel 12.0
set macro_halo 1.0
set tap_distance 25

# POWER GRID
set rail_width 0.018
set strap_width_m5 0.216
set strap_pitch_m5 10.8
set strap_width_m6 0.288
set strap_pitch_m6 10.8
set strap_width_m7 0.544
set strap_pitch_m7 12.5
set m7_edge_clearance 2.0
set mesh_width 1.6
set mesh_pitch 25.0
set sram_strap_width 0.216
set sram_strap_pitch 4.32

# SCAN
# Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk.
set scan_chains {core_clk 15 cfg_clk 1}
set asynchronous_inputs {core_rst_n cfg_rst_n}
set scan_leaf_fanout 24
set scan_trunk_fanout 16
set scan_buffer BUFx4_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L

# SPARE CELLS
# Every cluster holds this mix of LVT cells and one tie cell for all its inputs. The kit has no 2:1
# multiplexer, so an AO22 with one of the cluster's inverters on its select makes one.
set spare_mix {
    flop  {SDFHx1_ASAP7_75t_L 2}
    nand2 {NAND2x1_ASAP7_75t_L 2}
    nor2  {NOR2x1_ASAP7_75t_L 2}
    and2  {AND2x2_ASAP7_75t_L 1}
    or2   {OR2x2_ASAP7_75t_L 1}
    inv   {INVx1_ASAP7_75t_L 3}
    buf   {BUFx2_ASAP7_75t_L 2}
    xor2  {XOR2x1_ASAP7_75t_L 1}
    mux   {AO22x1_ASAP7_75t_L 1}
    aoi22 {AOI22x1_ASAP7_75t_L 1}
    oai22 {OAI22x1_ASAP7_75t_L 1}
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_rows 2
# Grids in um. The base grid covers the rows, and each control unit below gets as many clusters
# again on the finer grid, nearest its cells.
set spare_pitch 25.0
set spare_dense_pitch 12.5
set spare_reach 5.0
set spare_dense_units {
    u_hypothesis.u_dispatch.*   2
    u_back.u_control.*          1
    u_back.u_formatter.*        1
    u_register_file.*           1
    u_register_port.*           1
    u_front.u_sequencer.*       1
    u_factor_store.gate_enable* 1
    u_gram_store.gate_enable*   1
    u_metric_store.gate_enable* 1
}
set spare_clusters 57
# The clusters nearest the register port shift on cfg_clk and those nearest the wake logic on the
# free core_clk, so that a fix there needs no crossing.
set spare_clock_clusters {
    cfg_clk  {u_register_port.* 2}
    core_clk {u_core_wake.* 2}
}

# PLACEMENT
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
# Times are in ps, the libraries' unit.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_sink_slew 60
set root_gate_name u_root_gate.u_icg
set macro_gate_cell ICGx8DC_ASAP7_75t_L

# REPAIR
set hold_margin 15
# rpt_ready meets the report registers' select without a register, so hold repair on it comes off
# the fast bin's worst setup path. Sign-off asks 0 ps there beyond the SDC's hold uncertainty, and
# 5 ps are kept for the drift from the repair's estimate to the routed block.
set ready_hold_margin 5

# ROUTING AND FILL
set route_adjustment 0.25
# Each threshold's rows take fillers of their own implant.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
