// Watch on the register port for the short-reset bench's tally of withdrawn requests.
module withdrawn_monitor (
  input logic       clk,
  input logic       reset,
  input logic       core_in_reset,
  input logic       request_pin,
  input logic       cfg_req,
  input logic [1:0] state
);

  initial short_cfg_reset_probe::present = 1'b1;

  always @(posedge clk) begin
    if (!reset && core_in_reset && !(request_pin && cfg_req)) begin
      if (state == 2'd1) short_cfg_reset_probe::in_request = 1'b1;
      if (state == 2'd2) short_cfg_reset_probe::in_confirm = 1'b1;
    end
  end

endmodule

bind register_port withdrawn_monitor u_withdrawn_monitor (
  .clk          (clk),
  .reset        (reset),
  .core_in_reset(core_in_reset),
  .request_pin  (request_pin),
  .cfg_req      (cfg_req),
  .state        (state)
);
