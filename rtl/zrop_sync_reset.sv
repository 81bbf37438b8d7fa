// ============================================================================
// zrop_sync_reset.sv : reset synchronizer, asserted at once, released in step
// ============================================================================

module zrop_sync_reset (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  // Both stages are cleared as soon as arst_n falls, so rst_n falls without
  // waiting for an edge of clk. They refill with ones from the second and
  // first edges after arst_n rises, so rst_n rises two edges after release.
  // The first stage drives the second stage alone. These are the design's
  // only flip-flops with an asynchronous clear, and are not scanned.
  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  assign rst_n = sync;

endmodule
