// Reset synchronizer

module lfr_reset_sync #(
  // 1: assert at once and release after two rising edges
  // 0: assert and release after two rising edges, so that the reset follows the clock both ways
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  if (ASYNC_ASSERT) begin : g_async_assert

    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end

  end else begin : g_sync_assert

    always_ff @(posedge clk) begin
      first_stage <= reset_in_n;
      second_stage <= first_stage;
    end

  end

  // Bypass in scan so that the pin controls every register reset
  assign reset_out_n = scan_mode ? reset_in_n : second_stage;

endmodule
