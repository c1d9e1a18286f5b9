tb/models/icg_cell.sv
rtl/clock_gate.sv
rtl/csi_front_pkg.sv
rtl/mac_lane.sv
tests/units/mac_lane_tb.sv
