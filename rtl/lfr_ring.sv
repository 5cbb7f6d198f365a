// Register ring segment

module lfr_ring (
  input  logic       ring_clk,
  input  logic       ring_reset_n,
  input  logic       ring_in,
  input  logic       ring_shift,
  input  logic       ring_update,
  output logic       ring_out,
  input  logic       clk,
  input  logic       core_reset_n,
  output logic [2:0] staged_step,
  output logic [3:0] staged_scale,
  output logic [1:0] staged_reserved
);

  localparam logic [8:0] FIELDS_RESET = 9'b00_0000_100;
  localparam logic [2:0] STEP_RESET = 3'd4;
  localparam logic [2:0] STEP_LIMIT = 3'd4;

  logic [8:0] fields;
  logic       pending;
  logic       req;
  logic [8:0] offer;
  logic       ack_seen;
  logic       reload_seen;
  logic       start;

  logic       req_seen;
  logic       ack;
  logic       reload;
  logic       take;
  logic [2:0] offered_step;
  logic [2:0] clamped_step;

  // Ring fields

  // Shift towards ring_out, least significant bit first
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      fields <= FIELDS_RESET;
    end else if (ring_shift) begin
      fields <= {ring_in, fields[8:1]};
    end
  end

  assign ring_out = fields[0];

  // Ring side of the handshake

  // Start when idle and the core has been seen to drop ack
  assign start = !req && !ack_seen && (pending || reload_seen);

  // Record an update request
  // A start clears pending even when an update comes in the same edge, because the
  // offer taken at that edge already holds the fields that the update names.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end else if (ring_update && !ring_shift) begin
      pending <= 1'b1;
    end
  end

  // Raise req with the offer, drop it once ack is seen
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  // The offer has no reset, so that a ring reset cannot change it while the core takes it.
  // It is loaded only where req is low and ack is seen low, so the core is not taking it then.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      offer <= fields;
    end
  end

  // Resets to 1 so that a ring reset alone waits for the core to drop ack
  lfr_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  lfr_sync #(
    .RESET_VALUE (1'b0)
  ) u_reload_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (reload),
    .data_out (reload_seen)
  );

  // Core side of the handshake

  lfr_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (req),
    .data_out (req_seen)
  );

  assign take = req_seen && !ack;

  // Follow req with ack
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen;
    end
  end

  // Request a reload until the first offer is taken
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reload <= 1'b1;
    end else if (take) begin
      reload <= 1'b0;
    end
  end

  // Clamp steps 5 to 7 to 4, the largest shift the stored margin holds
  assign offered_step = offer[2:0];
  assign clamped_step = (offered_step > STEP_LIMIT) ? STEP_LIMIT : offered_step;

  // Stage the offer
  // The offer is held from before req_seen rises until after ack is seen, so it
  // crosses without a synchronizer of its own.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      staged_step <= STEP_RESET;
      staged_scale <= 4'd0;
      staged_reserved <= 2'd0;
    end else if (take) begin
      staged_step <= clamped_step;
      staged_scale <= offer[6:3];
      staged_reserved <= offer[8:7];
    end
  end

  // The offer holds in every cycle in which the core may take it
  a_offer_held: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(req_seen || ack) || $stable(offer));

endmodule
