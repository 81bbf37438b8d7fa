// ============================================================================
// zrop_top_reset.sv : reset synchronizers and core reset stretcher
// ============================================================================

module zrop_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  output logic core_rst_n,
  output logic fabric_rst_n
);

  localparam int STRETCH_BITS = 5;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  logic                    core_sync_n;
  logic [STRETCH_BITS-1:0] stretch_count;
  logic                    core_rst_n_q;

  zrop_sync #(.RESET_VALUE(1'b0)) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_sync_n)
  );

  // Hold the core in reset for 16 edges after the synchronizer releases
  always_ff @(posedge clk) begin
    if (!core_sync_n)
      stretch_count <= '0;
    else if (!stretch_count[STRETCH_BITS-1])
      stretch_count <= stretch_count + 1'b1;
  end

  always_ff @(posedge clk)
    core_rst_n_q <= core_sync_n & stretch_count[STRETCH_BITS-1];

  assign core_rst_n = core_rst_n_q;

  // --------------------------------------------------------------------------
  // Fabric reset
  // --------------------------------------------------------------------------
  // fabric_rst_n falls as soon as hresetn falls, so the front end acts on a
  // fabric reset from the first hclk edge after hresetn falls, and rises two
  // hclk edges after hresetn rises (doc/interface.rst, 2.2).
  zrop_sync_reset u_fabric_sync (
    .clk    (hclk),
    .arst_n (hresetn),
    .rst_n  (fabric_rst_n)
  );

endmodule
