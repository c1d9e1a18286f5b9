rtl/synchronizer.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
tb/models/icg_cell.sv
rtl/register_port.sv
rtl/register_file.sv
tests/units/registers_tb.sv
