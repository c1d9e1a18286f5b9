tb/models/icg_cell.sv
tb/models/fakeram_256x128.sv
rtl/clock_gate.sv
rtl/sram_pair.sv
rtl/rsqrt_coefficients_pkg.sv
rtl/csi_front_pkg.sv
rtl/rsqrt_unit.sv
rtl/round_shift_saturate.sv
rtl/mac_lane.sv
rtl/mac_array.sv
rtl/covariance_set.sv
rtl/front_sequencer.sv
rtl/factor_unit.sv
rtl/whiten_unit.sv
rtl/stream_input.sv
rtl/csi_front.sv
