-f tests/units/csi_front.f
tests/units/csi_front_tb.sv
