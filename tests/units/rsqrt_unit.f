tb/models/icg_cell.sv
rtl/clock_gate.sv
rtl/rsqrt_coefficients_pkg.sv
rtl/rsqrt_unit.sv
tests/units/rsqrt_unit_tb.sv
