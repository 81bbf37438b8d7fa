// ============================================================================
// zrop_crossing_tb.sv : resets swept across the AHB-Lite crossing
// ============================================================================

`timescale 1ns / 1ps

module zrop_crossing_tb;
  import zrop_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string sweep;
  real   clk_period       = 1.0;
  real   hclk_period      = 2.5;
  real   hclk_phase       = 0.0;
  real   req_delay        = 0.0;
  real   blocked_delay    = 0.0;
  real   ack_delay        = 0.0;
  real   data_delay       = 0.0;
  real   core_step        = 0.0;
  real   master_skew      = 0.0;
  int    core_reset_edges = 1;
  int    print_limit      = 20;

  initial begin
    if (!$value$plusargs("sweep=%s", sweep))
      sweep = "";
    void'($value$plusargs("clk_ns=%f", clk_period));
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase));
    void'($value$plusargs("req_delay_ns=%f", req_delay));
    void'($value$plusargs("blocked_delay_ns=%f", blocked_delay));
    void'($value$plusargs("ack_delay_ns=%f", ack_delay));
    void'($value$plusargs("data_delay_ns=%f", data_delay));
    void'($value$plusargs("core_step_ns=%f", core_step));
    void'($value$plusargs("master_skew_ns=%f", master_skew));
    void'($value$plusargs("core_reset_edges=%d", core_reset_edges));
    void'($value$plusargs("print_limit=%d", print_limit));
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk            = 1'b0;
  logic hclk           = 1'b0;
  logic rst_n          = 1'b1;
  logic hresetn        = 1'b1;
  logic master_reset_n = 1'b1;

  initial begin
    #0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        ahb_hsel   = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = '0;
  logic [2:0]  ahb_hsize  = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic core_rst_n;
  logic fabric_rst_n;

  zrop_top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n)
  );

  // Crossing paths
  // Each path gets a transport delay of its own, up to the SDC's bound of
  // 1.0 ns, so the far side may sample it one edge later.
  logic        cross_req;
  logic [11:2] cross_address;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        cross_error;
  logic        cross_blocked;

  logic        core_req;
  logic [11:2] core_address;
  logic        core_write;
  logic [31:0] core_wdata;
  logic        front_ack;
  logic [31:0] front_rdata;
  logic        front_error;
  logic        front_blocked;

  always @(cross_req)
    core_req <= #(req_delay) cross_req;

  always @(cross_address or cross_write or cross_wdata)
    {core_address, core_write, core_wdata} <= #(data_delay) {cross_address, cross_write, cross_wdata};

  always @(cross_ack)
    front_ack <= #(ack_delay) cross_ack;

  always @(cross_rdata or cross_error)
    {front_rdata, front_error} <= #(data_delay) {cross_rdata, cross_error};

  always @(cross_blocked)
    front_blocked <= #(blocked_delay) cross_blocked;

  zrop_top_ahb u_ahb (
    .hclk          (hclk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .cross_req     (cross_req),
    .cross_address (cross_address),
    .cross_write   (cross_write),
    .cross_wdata   (cross_wdata),
    .cross_ack     (front_ack),
    .cross_rdata   (front_rdata),
    .cross_error   (front_error),
    .cross_blocked (front_blocked)
  );

  logic        access_valid;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  zrop_top_crossing u_crossing (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .cross_req     (core_req),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .cross_error   (cross_error),
    .cross_blocked (cross_blocked),
    .access_valid  (access_valid),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .access_error  (access_error)
  );

  logic                  plane_request;
  logic                  plane_write;
  logic                  plane_done;
  logic                  plane_stop;
  logic [PRIM_BITS-1:0]  plane_entry;
  logic [2:0]            plane_word;
  logic [31:0]           plane_rdata;
  logic [6*PLANE_BITS-1:0] plane_data;
  logic [2:0]            cfg_compare;
  logic [31:0]           cfg_offset0;
  logic [31:0]           cfg_offset1;
  logic [31:0]           cfg_clear_value;
  logic [LAYER_BITS-1:0] cfg_layer0;
  logic [LAYER_BITS-1:0] cfg_layer1;
  logic                  command_start;
  logic [1:0]            command_code;

  zrop_top_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .access_valid    (access_valid),
    .access_address  (core_address),
    .access_write    (core_write),
    .access_wdata    (core_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .plane_request   (plane_request),
    .plane_write     (plane_write),
    .plane_entry     (plane_entry),
    .plane_word      (plane_word),
    .plane_done      (plane_done),
    .plane_rdata     (plane_rdata),
    .cfg_compare     (cfg_compare),
    .cfg_offset0     (cfg_offset0),
    .cfg_offset1     (cfg_offset1),
    .cfg_layer0      (cfg_layer0),
    .cfg_layer1      (cfg_layer1),
    .cfg_clear_value (cfg_clear_value),
    .command_start   (command_start),
    .command_code    (command_code),
    .command_current (2'b00),
    .layer_miss_set  (1'b0),
    .block_accepted  (1'b0)
  );

  zrop_top_plane_buffer u_plane_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .read_valid    (1'b0),
    .read_entry    ('0),
    .plane_data    (plane_data),
    .plane_request (plane_request),
    .plane_write   (plane_write),
    .plane_entry   (plane_entry),
    .plane_word    (plane_word),
    .plane_wdata   (core_wdata),
    .plane_done    (plane_done),
    .plane_rdata   (plane_rdata),
    .plane_stop    (plane_stop)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int  failures = 0;
  int  cases    = 0;

  // Transfer status
  localparam int STATUS_OKAY  = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_CUT   = 2;
  localparam int STATUS_HANG  = 3;

  // Outcomes of the swept accesses
  int  okay_count            = 0;
  int  error_count           = 0;
  int  error_performed_count = 0;
  int  cut_count             = 0;
  int  cut_performed_count   = 0;

  task automatic tally(input int status, input bit performed);
    okay_count            += (status == STATUS_OKAY);
    error_count           += (status == STATUS_ERROR);
    error_performed_count += (status == STATUS_ERROR) & performed;
    cut_count             += (status == STATUS_CUT);
    cut_performed_count   += (status == STATUS_CUT) & performed;
  endtask

  task automatic fail(input string message);
    failures++;
    if (failures <= print_limit)
      $display("FAIL %0.3f ns %s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  // Core writes and reset edges
  // Values are read before the edge updates them, as the design's flops
  // read them.
  int          core_writes     = 0;
  real         last_write_time = -1.0;
  real         reset_time      = -1.0;
  real         release_time    = -1.0;
  real         unblock_time    = -1.0;
  real         core_req_time   = -1.0;
  real         req_time        = -1.0;
  real         hresetn_time    = -1.0;
  logic        core_rst_n_before = 1'b1;

  always @(posedge clk) begin
    if (u_registers.register_write && core_rst_n) begin
      core_writes++;
      last_write_time = $realtime;
    end
    if (u_plane_buffer.write_fire) begin
      core_writes++;
      last_write_time = $realtime;
    end
    if (!core_rst_n && core_rst_n_before)
      reset_time = $realtime;
    if (core_rst_n && !core_rst_n_before)
      release_time = $realtime;
    core_rst_n_before = core_rst_n;
  end

  always @(negedge cross_blocked)
    unblock_time = $realtime;

  always @(posedge core_req)
    core_req_time = $realtime;

  always @(posedge cross_req)
    req_time = $realtime;

  always @(negedge hresetn)
    hresetn_time = $realtime;

  // Master's view of the bus, sampled at the falling edge
  logic        master_ready = 1'b1;
  logic        master_resp  = 1'b0;
  logic [31:0] master_rdata;

  always @(negedge hclk) begin
    master_ready = ahb_hreadyout;
    master_resp  = ahb_hresp;
    master_rdata = ahb_hrdata;
  end

  // Fabric reset rules at every hclk edge
  // Once the front end is in reset it passes no request and answers a
  // transfer with one wait state and anything else at once.
  always @(posedge hclk) begin : fabric_rules
    logic fabric_before;
    logic req_before;
    logic ready_before;
    logic transfer_before;

    fabric_before   = fabric_rst_n;
    req_before      = cross_req;
    ready_before    = ahb_hreadyout;
    transfer_before = ahb_hsel & ahb_hreadyout & ahb_htrans[1];
    if (!hresetn && fabric_before)
      fail("hresetn low at an hclk edge with fabric_rst_n high");
    #0.001;
    if (!fabric_before && !req_before && cross_req)
      fail("req rose at an hclk edge in fabric reset");
    if (!fabric_before && !$isunknown(ready_before) && ahb_hreadyout !== !transfer_before)
      fail($sformatf("ahb_hreadyout %b after an edge in fabric reset, transfer %b",
                     ahb_hreadyout, transfer_before));
  end

  // ==========================================================================
  // Master
  // ==========================================================================
  // The master drives this data as soon as it sees its own reset
  localparam logic [31:0] MASTER_RESET_DATA = 32'h0000_05A5;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output int status, output logic [31:0] rdata);
    status = STATUS_CUT;
    rdata  = 'x;
    fork
      begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr  = address;
        ahb_hsize  = 3'b010;
        do @(posedge hclk); while (!master_ready);
        #(0.1 * hclk_period);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = data;
        do @(posedge hclk); while (!master_ready);
        status = master_resp;
        rdata  = master_rdata;
        #(0.1 * hclk_period);
      end
      @(negedge master_reset_n);
      begin
        #(400.0 * (hclk_period + clk_period));
        status = STATUS_HANG;
      end
    join_any
    disable fork;

    if (status == STATUS_CUT) begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = MASTER_RESET_DATA;
    end
    if (status == STATUS_HANG) begin
      fail($sformatf("transfer to %03h hangs", address));
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
    end
  endtask

  task automatic align();
    @(posedge hclk);
    #(0.1 * hclk_period);
  endtask

  task automatic settle();
    hresetn        = 1'b1;
    master_reset_n = 1'b1;
    rst_n          = 1'b1;
    repeat (30) @(posedge hclk);
    repeat (40) @(posedge clk);
    while (cross_req || cross_ack || cross_blocked || u_ahb.ack_seen || u_ahb.blocked_seen || !core_rst_n)
      @(posedge hclk);
    repeat (4) @(posedge hclk);
    align();
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    int          status;
    logic [31:0] rdata;

    transfer(1'b1, address, data, status, rdata);
    check(status == STATUS_OKAY, $sformatf("setup write to %03h status %0d", address, status));
    align();
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    int          status;
    logic [31:0] rdata;

    transfer(1'b0, address, '0, status, rdata);
    check(status == STATUS_OKAY && rdata === expected,
          $sformatf("%s: read %03h status %0d data %h, expected %h", what, address, status, rdata, expected));
    align();
  endtask

  function automatic logic [31:0] register_value(input logic [11:0] address, input logic [31:0] data);
    if (address == ADDR_LAYER0 || address == ADDR_LAYER1)
      return data & 32'h0000_07FF;
    return data;
  endfunction

  // Old and new data differ within LAYER0's 11 bits, and from the reset
  // values and MASTER_RESET_DATA
  function automatic logic [31:0] old_data(input int index);
    return 32'h1000_0000 | (index % 512);
  endfunction

  function automatic logic [31:0] new_data(input int index);
    return 32'h2000_0200 | (index % 512);
  endfunction

  // Access kinds
  localparam int KIND_REGISTER_WRITE = 0;
  localparam int KIND_REGISTER_READ  = 1;
  localparam int KIND_PLANE_WRITE    = 2;

  function automatic string kind_name(input int kind);
    if (kind == KIND_PLANE_WRITE)
      return "plane write";
    if (kind == KIND_REGISTER_READ)
      return "register read";
    return "register write";
  endfunction

  function automatic logic [11:0] target(input int kind, input int index);
    if (kind == KIND_PLANE_WRITE)
      return 12'h800 + 12'(4 * (index % 8));
    return ADDR_LAYER0;
  endfunction

  // A working crossing after the case
  task automatic follow_up(input int index);
    write_word(ADDR_CLEAR_VALUE, 32'hC000_0000 + index);
    read_check(ADDR_CLEAR_VALUE, 32'hC000_0000 + index, $sformatf("case %0d follow-up", index));
  endtask

  // ==========================================================================
  // Fabric reset cases
  // ==========================================================================
  // Overwrite the flop groups named in mask with the values of their reset
  // branch, as if hresetn fell in the setup window of this edge and only
  // those groups saw it. hresetn then falls just after the edge.
  task automatic take_reset_branch(input int mask);
    logic transfer_now;
    logic blocked_now;
    logic ack_now;
    logic req_now;
    real  req_time_now;

    transfer_now = ahb_hsel & ahb_hreadyout & ahb_htrans[1];
    blocked_now  = u_ahb.blocked_seen;
    ack_now      = u_ahb.ack_seen;
    req_now      = cross_req;
    req_time_now = req_time;
    #0.001;
    if (mask[0])
      u_ahb.held = transfer_now;
    if (mask[1])
      u_ahb.state = u_ahb.STATE_IDLE;
    if (mask[2])
      u_ahb.ahb_hresp = 1'b0;
    if (mask[3])
      u_ahb.ahb_hreadyout = !transfer_now;
    // A req that rose at this edge and is taken back was never passed
    if (mask[4]) begin
      u_ahb.cross_req = (blocked_now | ack_now) ? 1'b0 : req_now;
      if (!u_ahb.cross_req)
        req_time = req_time_now;
    end
    if (mask[5])
      u_ahb.ahb_hrdata = '0;
    #0.001;
    hresetn        = 1'b0;
    master_reset_n = 1'b0;
  endtask

  // A register write, register read or plane write cut by hresetn, which
  // falls offset ns after the address phase starts or, with edge set, in
  // the setup window of that edge. The master sees it at the same time.
  task automatic fabric_case(input int kind, input real offset, input int low_edges,
                             input int edge_index, input int mask, input int index);
    logic [11:0] address;
    logic [11:0] other;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;
    logic [31:0] value;
    logic [31:0] rdata;
    int          status;
    int          next_status;
    int          writes_before;
    real         start_time;
    real         fall_time;
    real         pass_time;

    address     = target(kind, index);
    other       = ADDR_OFFSET1;
    old_value   = register_value(address, old_data(index));
    new_value   = register_value(address, new_data(index));
    other_value = 32'hB000_0000 + index;
    settle();
    if (kind == KIND_REGISTER_READ) begin
      write_word(ADDR_OFFSET0, 32'hA000_0000 + index);
      write_word(other, other_value);
    end else begin
      write_word(address, old_value);
    end

    writes_before = core_writes;
    req_time      = -1.0;
    hresetn_time  = -1.0;
    start_time    = $realtime;
    fork
      begin
        if (kind == KIND_REGISTER_READ)
          transfer(1'b0, ADDR_OFFSET0, '0, status, rdata);
        else
          transfer(1'b1, address, new_value, status, rdata);
      end
      begin
        if (edge_index < 0) begin
          #(offset);
          hresetn        = 1'b0;
          master_reset_n = 1'b0;
        end else begin
          repeat (edge_index + 1) @(posedge hclk);
          take_reset_branch(mask);
        end
        repeat (low_edges) @(posedge hclk);
        #(0.1 * hclk_period);
        hresetn        = 1'b1;
        master_reset_n = 1'b1;
        @(posedge hclk);
        #(0.1 * hclk_period);
      end
    join
    fall_time = hresetn_time;
    pass_time = req_time;

    // Transfer in the first cycle after hresetn rises
    if (kind == KIND_REGISTER_READ) begin
      transfer(1'b0, other, '0, next_status, rdata);
      check(next_status == STATUS_OKAY && rdata === other_value,
            $sformatf("case %0d first read after a cut read: status %0d data %h, expected %h",
                      index, next_status, rdata, other_value));
      align();
      read_check(ADDR_OFFSET0, 32'hA000_0000 + index, $sformatf("case %0d OFFSET0 after the reset", index));
      check(status != STATUS_ERROR, $sformatf("case %0d cut read answered ERROR", index));
    end else begin
      transfer(1'b0, address, '0, next_status, value);
      check(next_status == STATUS_OKAY, $sformatf("case %0d first read after the reset: status %0d", index, next_status));
      check(value === old_value || value === new_value,
            $sformatf("case %0d value %h is neither old %h nor new %h (write status %0d)",
                      index, value, old_value, new_value, status));
      if (status == STATUS_OKAY)
        check(value === new_value, $sformatf("case %0d write answered OKAY but value %h", index, value));
      check(status != STATUS_ERROR, $sformatf("case %0d write answered ERROR", index));
      check(core_writes - writes_before <= 1,
            $sformatf("case %0d performed %0d times", index, core_writes - writes_before));
      if (value === new_value)
        check(core_writes - writes_before == 1, $sformatf("case %0d new value without a core write", index));

      // Performed if and only if req rose before the reset
      if (pass_time >= start_time && (pass_time < fall_time || fall_time < start_time))
        check(value === new_value,
              $sformatf("case %0d req rose at %0.3f before hresetn fell at %0.3f but was not performed",
                        index, pass_time, fall_time));
      else if (pass_time < start_time)
        check(value === old_value, $sformatf("case %0d performed without req rising", index));
      align();
    end

    follow_up(index);
    tally(status, kind != KIND_REGISTER_READ && value === new_value && value !== old_value);
    cases++;
  endtask

  // The master sees hresetn skew ns before the front end does and drives
  // other write data at once.
  task automatic skew_case(input int kind, input real offset, input real skew, input int index);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] rdata;
    int          status;
    int          next_status;
    int          writes_before;

    address   = target(kind, index);
    old_value = register_value(address, old_data(index));
    new_value = register_value(address, new_data(index));
    settle();
    write_word(address, old_value);

    writes_before = core_writes;
    fork
      transfer(1'b1, address, new_value, status, rdata);
      begin
        #(offset);
        master_reset_n = 1'b0;
        #(skew);
        hresetn = 1'b0;
        repeat (2) @(posedge hclk);
        #(0.1 * hclk_period);
        hresetn        = 1'b1;
        master_reset_n = 1'b1;
        @(posedge hclk);
        #(0.1 * hclk_period);
      end
    join

    transfer(1'b0, address, '0, next_status, value);
    check(next_status == STATUS_OKAY, $sformatf("case %0d first read after the reset: status %0d", index, next_status));
    check(value === old_value || value === new_value,
          $sformatf("case %0d %s, master reset at %0.3f ns, skew %0.2f ns: value %h is neither old %h nor new %h",
                    index, kind_name(kind), offset, skew, value, old_value, new_value));
    if (status == STATUS_OKAY)
      check(value === new_value, $sformatf("case %0d write answered OKAY but value %h", index, value));
    check(core_writes - writes_before <= 1,
          $sformatf("case %0d performed %0d times", index, core_writes - writes_before));
    align();

    follow_up(index);
    tally(status, value === new_value);
    cases++;
  endtask

  // An address phase presented while hresetn is low, which the master should
  // not do, has no effect. In the last pass hresetn rises in its wait state.
  task automatic address_in_reset(input int index);
    int          status;
    logic [31:0] value;

    settle();
    write_word(ADDR_LAYER0, 32'h055);
    hresetn = 1'b0;
    repeat (2 + index) @(posedge hclk);
    #(0.1 * hclk_period);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr  = ADDR_LAYER0;
    @(posedge hclk);
    #0.001;
    check(ahb_hreadyout == 1'b0, "no wait state for a transfer in reset");
    #(0.1 * hclk_period - 0.001);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0AA;
    if (index == 3)
      hresetn = 1'b1;
    @(posedge hclk);
    #0.001;
    check(ahb_hreadyout == 1'b1 && ahb_hresp == 1'b0,
          $sformatf("transfer in reset: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    #(0.1 * hclk_period);
    hresetn = 1'b1;
    @(posedge hclk);
    #(0.1 * hclk_period);

    transfer(1'b0, ADDR_LAYER0, '0, status, value);
    check(status == STATUS_OKAY && value === 32'h055,
          $sformatf("transfer in reset had an effect: %h status %0d", value, status));
    align();
    cases++;
  endtask

  // ==========================================================================
  // Core reset case
  // ==========================================================================
  // rst_n falls offset ns after a write starts (before it when negative) and
  // stays low across core_reset_edges clk edges.
  task automatic core_case(input int kind, input real offset, input int index);
    logic [11:0] address;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    logic [31:0] value;
    logic [31:0] rdata;
    int          status;
    int          next_status;
    int          writes_before;
    real         lead;
    real         request_time;

    address     = target(kind, index);
    new_value   = register_value(address, new_data(index));
    reset_value = (kind == KIND_PLANE_WRITE) ? 32'h4000_0000 + index : 32'h0;
    lead        = $ceil((25.0 * clk_period + 3.0 * hclk_period) / hclk_period) * hclk_period;
    settle();
    write_word(address, (kind == KIND_PLANE_WRITE) ? reset_value : 32'h7);

    writes_before   = core_writes;
    reset_time      = -1.0;
    release_time    = -1.0;
    unblock_time    = -1.0;
    core_req_time   = -1.0;
    last_write_time = -1.0;
    fork
      begin
        #(lead);
        transfer(1'b1, address, new_value, status, rdata);
      end
      begin
        #(lead + offset);
        rst_n = 1'b0;
        repeat (core_reset_edges) @(posedge clk);
        #(0.3 * clk_period);
        rst_n = 1'b1;
      end
    join

    repeat (30) @(posedge clk);
    while (!core_rst_n || cross_blocked || u_ahb.blocked_seen || u_ahb.ack_seen || cross_req)
      @(posedge hclk);
    align();
    request_time = core_req_time;

    transfer(1'b0, address, '0, next_status, value);
    check(next_status == STATUS_OKAY, $sformatf("case %0d read after the core reset: status %0d", index, next_status));
    check(value === reset_value || value === new_value,
          $sformatf("case %0d value %h is neither %h nor %h", index, value, reset_value, new_value));
    check(core_writes - writes_before <= 1,
          $sformatf("case %0d performed %0d times", index, core_writes - writes_before));

    // An ERROR leaves no trace, except a plane write performed by R0
    if (status == STATUS_ERROR) begin
      if (value === new_value)
        check(kind == KIND_PLANE_WRITE && last_write_time <= reset_time,
              $sformatf("case %0d %s, rst_n at %0.3f ns: ERROR but performed at %0.3f (R0 %0.3f, R1 %0.3f, unblocked %0.3f, req at the core %0.3f)",
                        index, kind_name(kind), offset, last_write_time, reset_time, release_time, unblock_time,
                        request_time));
    end else if (status == STATUS_OKAY) begin
      if (kind == KIND_PLANE_WRITE)
        check(value === new_value, $sformatf("case %0d plane write answered OKAY but lost", index));
      else
        check(value === new_value || (last_write_time >= 0.0 && last_write_time <= reset_time),
              $sformatf("case %0d register write answered OKAY but not performed", index));
    end else begin
      fail($sformatf("case %0d write status %0d", index, status));
    end

    // A request that reaches the core between R0 and unblocking is refused
    if (request_time > reset_time && request_time < unblock_time)
      check(status == STATUS_ERROR && last_write_time < reset_time,
            $sformatf("case %0d req at the core at %0.3f between R0 %0.3f and unblocking %0.3f: status %0d, write at %0.3f",
                      index, request_time, reset_time, unblock_time, status, last_write_time));
    align();

    follow_up(index);
    tally(status, value === new_value);
    cases++;
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================
  // hresetn at every point of an access, low for one and for three edges
  task automatic sweep_fabric();
    int index;

    for (int kind = 0; kind < 3; kind++)
      for (int low_edges = 1; low_edges <= 3; low_edges += 2) begin
        index = 0;
        for (real offset = 0.0; offset < 16.0 * hclk_period + 30.0 * clk_period; offset += hclk_period / 7.0) begin
          fabric_case(kind, offset, low_edges, -1, 0, index);
          index++;
        end
      end
  endtask

  // Every subset of flop groups seeing hresetn at each edge of an access
  task automatic sweep_setup_window();
    for (int kind = 0; kind < 3; kind++)
      for (int edge_index = 0; edge_index < 16; edge_index++)
        for (int mask = 0; mask < 64; mask++)
          fabric_case(kind, 0.0, 1, edge_index, mask, edge_index * 64 + mask);
  endtask

  // Master ahead of the front end by 0.1 ns, 0.4 ns and 0.85 hclk periods,
  // or by master_skew_ns alone
  task automatic sweep_master_skew();
    real skews [3];
    int  count;
    int  index;

    skews[0] = 0.1;
    skews[1] = 0.4;
    skews[2] = 0.85 * hclk_period;
    count    = 3;
    if (master_skew > 0.0) begin
      skews[0] = master_skew;
      count    = 1;
    end
    index = 0;
    for (int kind = 0; kind < 3; kind += 2)
      for (int s = 0; s < count; s++)
        for (real offset = 0.0; offset < 10.0 * hclk_period + 12.0 * clk_period; offset += hclk_period / 8.0) begin
          skew_case(kind, offset, skews[s], index);
          index++;
        end
  endtask

  task automatic sweep_address_in_reset();
    for (int pass = 0; pass < 4; pass++)
      address_in_reset(pass);
  endtask

  // rst_n at every point of a register write and of a plane write
  task automatic sweep_core();
    real step;
    real first;
    real last;
    int  index;

    step  = (core_step > 0.0) ? core_step : ((clk_period < hclk_period ? clk_period : hclk_period) / 4.0);
    first = -(25.0 * clk_period + 3.0 * hclk_period);
    last  = 14.0 * hclk_period + 20.0 * clk_period;
    for (int kind = 0; kind < 3; kind += 2) begin
      index = 0;
      for (real offset = first; offset < last; offset += step) begin
        core_case(kind, offset, index);
        index++;
      end
    end
  endtask

  initial begin
    #0;
    hresetn        = 1'b0;
    master_reset_n = 1'b0;
    rst_n          = 1'b0;
    repeat (4) @(posedge hclk);
    repeat (4) @(posedge clk);
    #(0.1 * hclk_period);
    hresetn        = 1'b1;
    master_reset_n = 1'b1;
    rst_n          = 1'b1;

    if (sweep == "fabric")
      sweep_fabric();
    else if (sweep == "setup_window")
      sweep_setup_window();
    else if (sweep == "master_skew")
      sweep_master_skew();
    else if (sweep == "address_in_reset")
      sweep_address_in_reset();
    else if (sweep == "core")
      sweep_core();
    else
      fail($sformatf("unknown sweep '%s'", sweep));

    $display("CROSSING RESULT sweep %s clk %0.2f hclk %0.2f phase %0.2f delays req %0.2f blocked %0.2f ack %0.2f data %0.2f rst_n edges %0d okay %0d error %0d (%0d performed) cut %0d (%0d performed) cases %0d failures %0d",
             sweep, clk_period, hclk_period, hclk_phase, req_delay, blocked_delay, ack_delay, data_delay,
             core_reset_edges, okay_count, error_count, error_performed_count, cut_count, cut_performed_count,
             cases, failures);
    $finish;
  end

endmodule
