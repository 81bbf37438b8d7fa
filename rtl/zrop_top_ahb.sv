// ============================================================================
// zrop_top_ahb.sv : AHB-Lite front end and fabric side of the crossing
// ============================================================================

module zrop_top_ahb (
  input  logic        hclk,
  input  logic        fabric_rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        cross_req,
  output logic [11:2] cross_address,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error,
  input  logic        cross_blocked
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_REQUEST,
    STATE_ERROR
  } state_t;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  // The handshake runs on through a fabric reset, so these take no reset
  logic ack_seen;
  logic blocked_seen;

  zrop_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (cross_ack),
    .q     (ack_seen)
  );

  zrop_sync u_blocked_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (cross_blocked),
    .q     (blocked_seen)
  );

  // --------------------------------------------------------------------------
  // Address phase capture
  // --------------------------------------------------------------------------
  logic        transfer;
  logic        held;
  logic [11:2] capture_address;
  logic        capture_write;
  logic [2:0]  capture_size;
  logic [1:0]  capture_offset;
  logic        capture_bad;
  logic        capture_clk;

  state_t      state;
  logic        handshake_free;
  logic        start_error;
  logic        start_ready;
  logic        start_load;
  logic        load_error;
  logic        start_request;
  logic        request_error;
  logic        request_done;

  // NONSEQ and SEQ are served alike, IDLE and BUSY get a zero-wait OKAY
  logic htrans_sequential_unused;

  assign htrans_sequential_unused = ahb_htrans[0];
  assign transfer                 = ahb_hsel & ahb_hready & ahb_htrans[1];

  // A transfer is captured at every edge, in reset as well. It is served
  // only if the synchronizer has left reset in the cycle after it, which
  // shows hresetn high at the edge before the address phase. A master may
  // therefore start in the first cycle after hresetn rises, and a transfer
  // offered while hresetn is low is dropped.
  always_ff @(posedge hclk) begin
    if (transfer)
      held <= 1'b1;
    else if (!fabric_rst_n | start_error | start_load)
      held <= 1'b0;
  end

  zrop_clock_gate u_capture_gate (
    .clk       (hclk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_address <= ahb_haddr[11:2];
    capture_offset  <= ahb_haddr[1:0];
    capture_write   <= ahb_hwrite;
    capture_size    <= ahb_hsize;
  end

  assign capture_bad = (capture_size != 3'b010) | (capture_offset != 2'b00);

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------
  // A new request waits until the core side has seen the last one end.
  // fabric_rst_n falls as soon as hresetn falls (zrop_sync_reset), so from
  // the first hclk edge after that no request or error is started. The held
  // request is loaded at one edge and req rises at the next only if the
  // front end is still out of reset. A master that sees hresetn before the
  // front end does may already drive other data at the loading edge, and
  // the front end then sees the reset by the next one.
  assign handshake_free = !cross_req & !ack_seen & !blocked_seen;
  assign start_error    = fabric_rst_n & (state == STATE_IDLE) & held & (capture_bad | blocked_seen);
  assign start_ready    = (state == STATE_IDLE) & held & !capture_bad & handshake_free;
  assign start_load     = fabric_rst_n & start_ready;
  assign load_error     = (state == STATE_LOAD) & blocked_seen;
  assign start_request  = fabric_rst_n & (state == STATE_LOAD) & !blocked_seen;
  assign request_error  = (state == STATE_REQUEST) & blocked_seen;
  assign request_done   = (state == STATE_REQUEST) & !blocked_seen & ack_seen;

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      state         <= STATE_IDLE;
      ahb_hresp     <= 1'b0;
      ahb_hreadyout <= !transfer;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (!held) begin
            ahb_hreadyout <= !transfer;
            ahb_hresp     <= 1'b0;
          end else if (start_error) begin
            state         <= STATE_ERROR;
            ahb_hresp     <= 1'b1;
          end else if (start_load) begin
            state         <= STATE_LOAD;
          end
        end

        STATE_LOAD: begin
          if (load_error) begin
            state         <= STATE_ERROR;
            ahb_hresp     <= 1'b1;
          end else begin
            state         <= STATE_REQUEST;
          end
        end

        STATE_REQUEST: begin
          if (request_error) begin
            state         <= STATE_ERROR;
            ahb_hresp     <= 1'b1;
          end else if (request_done) begin
            ahb_hresp     <= cross_error;
            ahb_hreadyout <= !cross_error;
            if (cross_error)
              state <= STATE_ERROR;
            else
              state <= STATE_IDLE;
          end
        end

        default: begin
          state         <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------
  // req falls once ack is seen, or at once when the core side is blocked by
  // its reset. A fabric reset leaves it alone, so a request in the crossing
  // always completes and the next one starts only after the core side has
  // seen it fall.
  always_ff @(posedge hclk) begin
    if (blocked_seen)
      cross_req <= 1'b0;
    else if (start_request)
      cross_req <= 1'b1;
    else if (ack_seen)
      cross_req <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Held request and read data
  // --------------------------------------------------------------------------
  logic request_clk;
  logic rdata_clk;

  // No reset: the core reads these only while req is high. They load
  // whenever a request could start, without regard to the fabric reset,
  // since the core never reads them while the handshake is free, and req
  // rises at the next edge with them in place.
  zrop_clock_gate u_request_gate (
    .clk       (hclk),
    .enable    (start_ready),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cross_address <= capture_address;
    cross_write   <= capture_write;
    cross_wdata   <= ahb_hwdata;
  end

  zrop_clock_gate u_rdata_gate (
    .clk       (hclk),
    .enable    (request_done | !fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!fabric_rst_n)
      ahb_hrdata <= '0;
    else
      ahb_hrdata <= cross_rdata;
  end

endmodule
