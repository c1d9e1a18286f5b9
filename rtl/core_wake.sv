// Enable of the core's root clock gate, on the free-running clock.
module core_wake #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic clk,            // core_clk ahead of the root gate
  input  logic reset,
  input  logic units_busy,     // a unit or the report link off its idle state
  input  logic stream_active,  // the stream input off its idle state, its start-up included
  input  logic registers_active,
  input  logic valid_seen,     // est_valid as sampled at the pin
  output logic awake
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

  logic                  wake_term;
  logic [COUNT_BITS-1:0] remaining;

  assign wake_term = units_busy | stream_active | registers_active | valid_seen;

  // HOLD-OVER
  // The count is loaded while the reset is asserted, so every unit reaches its idle state on a
  // running clock after the reset ends, before any wake term is needed.
  always_ff @(posedge clk) begin
    if (reset || wake_term) begin
      remaining <= COUNT_BITS'(HOLD_CYCLES);
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      awake <= 1'b1;
    end else begin
      awake <= wake_term | (remaining != '0);
    end
  end

endmodule
