tb/models/icg_cell.sv
tb/models/fakeram_256x128.sv
rtl/clock_gate.sv
rtl/sram_pair.sv
rtl/rsqrt_coefficients_pkg.sv
rtl/rsqrt_unit.sv
rtl/hypothesis_schedule_pkg.sv
rtl/hypothesis_geff.sv
rtl/hypothesis_scale.sv
rtl/hypothesis_product.sv
rtl/hypothesis_magnitude.sv
rtl/hypothesis_engine.sv
rtl/hypothesis_dispatch.sv
rtl/hypothesis_array.sv
tests/units/hypothesis_array_tb.sv
