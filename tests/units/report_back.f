tb/models/icg_cell.sv
tb/models/fakeram_256x64.sv
rtl/clock_gate.sv
rtl/sram_pair.sv
rtl/mi_table_pkg.sv
rtl/mi_mapper.sv
rtl/cqi_search.sv
rtl/selector.sv
rtl/report_control.sv
rtl/report_formatter.sv
rtl/report_back.sv
tests/units/report_back_tb.sv
