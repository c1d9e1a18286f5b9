// Sets the lane count of the testbench's design for the lane-count runs.
module lane_override;
  defparam csi_engine_tb.dut.MAC_LANES = `LANES;
endmodule
