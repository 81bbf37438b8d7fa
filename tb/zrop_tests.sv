// ============================================================================
// zrop_tests.sv : test sequences of the zrop_top testbench
// ============================================================================

`timescale 1ns / 1ps

package zrop_tests;

  import zrop_pkg::*;
  import zrop_model::*;
  import zrop_stimulus::*;

  // ==========================================================================
  // Timing constants
  // ==========================================================================
  // Latest edge, counted from the first edge that samples rst_n low, at which
  // the core reset has taken effect (two synchronizer stages, stretch stage)
  localparam int  RESET_TAKE_EDGES    = 5;
  localparam int  RESET_STRETCH_EDGES = 16;
  localparam int  REOPEN_LIMIT_EDGES  = 120;
  localparam int  FABRIC_SETTLE_EDGES = 4;
  localparam int  AHB_WAIT_LIMIT      = 400;
  localparam int  CLEAR_CLOSE_EDGES   = 8;
  localparam real HCLK_PERIOD_NS      = 2.5;
  localparam real HCLK_PHASE_NS       = 0.3;

  // hresetn is driven this fraction of an hclk period after a rising edge,
  // and an address phase met by hresetn is cut this fraction before one
  localparam real HRESETN_DELAY       = 0.16;
  localparam real HRESETN_LEAD        = 0.16;

  class test_sequencer;

    virtual zrop_bench_if io;

    function new(virtual zrop_bench_if bench);
      io = bench;
    endfunction

    // Interconnect ready, as the bench drives it into zrop_top
    function bit bus_ready();
      if (io.other_slave_active)
        return io.other_slave_ready;
      return io.bus_data_phase ? io.ahb_hreadyout : 1'b1;
    endfunction

    // One process runs every queued transfer, so that a test step waits for
    // its own transfer only
    task bus_master();
      bus_request_t request;
      forever begin
        wait (io.bus_issued > io.bus_completed);
        request = io.bus_requests.pop_front();
        ahb_transfer(request.write, request.address, request.data, request.size,
                     io.bus_read_data, io.bus_error);
        io.bus_completed++;
      end
    endtask

    // ========================================================================
    // Basic waits
    // ========================================================================
    task automatic core_cycles(int count);
      repeat (count) @(negedge io.clk);
    endtask

    task automatic fabric_cycles(int count);
      repeat (count) @(negedge io.hclk);
    endtask

    task automatic wait_stimulus_empty(int limit);
      int waited;
      waited = 0;
      while (io.stream.entries.size() > 0) begin
        @(negedge io.clk);
        waited++;
        if (waited > limit) begin
          io.model.fail($sformatf("%0d blocks still not accepted after %0d cycles",
                                  io.stream.entries.size(), limit));
          io.stream.entries.delete();
        end
      end
    endtask

    // Waits until every accepted block has returned its four masks
    task automatic drain();
      int waited;
      wait_stimulus_empty(20000);
      waited = 0;
      while (io.model.outstanding() > 0) begin
        @(negedge io.clk);
        waited++;
        if (waited > 2000) begin
          io.model.fail($sformatf("%0d masks missing after %0d cycles", io.model.outstanding(),
                                  waited));
          return;
        end
      end
      core_cycles(4);
    endtask


    function int rate_per_kcycle();
      return io.measure_valid > 0 ? (1000 * io.measure_accepted) / io.measure_valid : 0;
    endfunction

    // Opens a throughput window once the stream has started
    task automatic measure(int warm_up, int length);
      int start_blocks;
      int waited;
      start_blocks = io.blocks_accepted;
      waited       = 0;
      while (io.blocks_accepted == start_blocks && waited < 1000) begin
        @(negedge io.clk);
        waited++;
      end
      io.measure_valid    = 0;
      io.measure_accepted = 0;
      io.measure_stalls   = 0;
      io.measure_from     = io.core_edge + 1 + warm_up;
      io.measure_to       = io.measure_from + length;
      while (io.core_edge + 1 < io.measure_to)
        @(negedge io.clk);
    endtask

    // ========================================================================
    // AHB-Lite master
    // ========================================================================
    task automatic ahb_idle_bus();
      io.ahb_hsel   = 1'b0;
      io.ahb_htrans = 2'b00;
      io.ahb_hwrite = 1'b0;
      io.ahb_hsize  = 3'b010;
      io.ahb_haddr  = 12'(io.rng.next32());
    endtask

    // One transfer with an idle address phase after it. Returns at the falling
    // edge before the rising edge that completes the transfer, plus a little.
    task automatic ahb_transfer(input bit write, input logic [11:0] address,
                                input logic [31:0] data, input logic [2:0] size,
                                output logic [31:0] read_data, output bit error);
      int waits;
      @(negedge io.hclk);
      io.ahb_hsel   = 1'b1;
      io.ahb_haddr  = address;
      io.ahb_htrans = 2'b10;
      io.ahb_hwrite = write;
      io.ahb_hsize  = size;
      while (!bus_ready())
        @(negedge io.hclk);
      @(negedge io.hclk);
      ahb_idle_bus();
      io.ahb_hwdata = write ? data : io.rng.next32();
      waits         = 0;
      while (!io.ahb_hreadyout) begin
        @(negedge io.hclk);
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          io.model.fail($sformatf("AHB-Lite transfer to %03h not finished after %0d wait states",
                                  address, waits));
          break;
        end
      end
      read_data = io.ahb_hrdata;
      error     = io.ahb_hresp;
      @(posedge io.hclk);
      #0.1;
    endtask
    task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data,
                              output bit error);
      int ticket;
      io.bus_requests.push_back('{write, address, data, size});
      io.bus_issued++;
      ticket = io.bus_issued;
      wait (io.bus_completed >= ticket);
      read_data = io.bus_read_data;
      error     = io.bus_error;
    endtask

    // Write with the model told when the new value may first be used
    task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
      logic [31:0] unused;
      bit          error;
      io.model.begin_write(address, data);
      bus_access(1'b1, address, data, 3'b010, unused, error);
      io.model.complete_write(!error);
      if (error != expect_error)
        io.model.fail($sformatf("write %08h to %03h: response %s, expected %s", data, address,
                                error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                            input bit expect_error = 1'b0);
      bit error;
      bus_access(1'b0, address, '0, 3'b010, data, error);
      if (error != expect_error)
        io.model.fail($sformatf("read of %03h: response %s, expected %s", address,
                                error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    endtask

    task automatic reg_check(logic [11:0] address);
      logic [31:0] data;
      logic [31:0] expected;
      expected = io.model.read_register(address);
      reg_read(address, data);
      if (!io.model.register_known(address))
        io.model.write_register(address, data);
      else if (data !== expected)
        io.model.fail($sformatf("read of %03h: %08h, expected %08h", address, data, expected));
    endtask

    task automatic check_blocks_register();
      logic [31:0] data;
      int          old_value;
      old_value = io.model.blocks_since_reset;
      reg_read(ADDR_BLOCKS, data);
      if (int'(data) < old_value || int'(data) > io.model.blocks_since_reset)
        io.model.fail($sformatf("BLOCKS reads %0d, expected %0d to %0d", data, old_value,
                                io.model.blocks_since_reset));
    endtask

    task automatic write_plane(int prim, logic [31:0] c0, logic [31:0] a0, logic [31:0] b0,
                               logic [31:0] c1, logic [31:0] a1, logic [31:0] b1);
      logic [11:0] base;
      base = 12'h800 + 12'(32 * prim);
      reg_write(base + 12'h00, c0);
      reg_write(base + 12'h04, a0);
      reg_write(base + 12'h08, b0);
      reg_write(base + 12'h0C, c1);
      reg_write(base + 12'h10, a1);
      reg_write(base + 12'h14, b1);
    endtask

    // Plane with depth about `depth` at the bin centre and slopes in depth steps per pixel
    task automatic write_tilted_plane(int prim, int depth0, int slope0, int depth1, int slope1);
      int c0;
      int c1;
      c0 = 16 * depth0 - 16 * slope0 * 64 - 16 * slope0 * 32 + io.rng.below(16);
      c1 = 16 * depth1 + 16 * slope1 * 64 - 16 * slope1 * 32 + io.rng.below(16);
      write_plane(prim, c0, 16 * slope0 + io.rng.below(16), 16 * slope0 + io.rng.below(16),
                  c1, -16 * slope1 + io.rng.below(16), 16 * slope1 - io.rng.below(16));
    endtask

    task automatic write_flat_plane(int prim, int depth0, int depth1);
      write_plane(prim, 16 * depth0, 0, 0, 16 * depth1, 0, 0);
    endtask

    // ========================================================================
    // Bin commands
    // ========================================================================
    task automatic issue_command(logic [1:0] code, bit expect_error = 1'b0);
      bit error;
      bit watch;
      logic [31:0] unused;
      watch = code == COMMAND_CLEAR && !expect_error && !io.command_open;
      if (watch)
        io.clear_watch_arm();
      io.model.begin_write(ADDR_COMMAND, code);
      bus_access(1'b1, ADDR_COMMAND, {30'd0, code}, 3'b010, unused, error);
      io.model.complete_write(1'b0);
      if (watch && error)
        io.clear_watch_cancel();
      if (error != expect_error)
        io.model.fail($sformatf("COMMAND %0d: response %s, expected %s", code,
                                error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      if (!error && code != COMMAND_NONE) begin
        io.model.start_command(code);
        io.command_open              = 1'b1;
        io.first_block_after_command = -1.0;
      end
    endtask

    // Polls STATUS until busy falls
    task automatic wait_command_end(int limit_reads = 3000);
      logic [31:0] data;
      realtime     started;
      for (int r = 0; r < limit_reads; r++) begin
        started = $realtime;
        reg_read(ADDR_STATUS, data);
        if (data[0]) begin
          if (io.first_block_after_command >= 0.0 && io.first_block_after_command < started)
            io.model.fail("block accepted while STATUS.busy was 1");
          if (io.model.command == COMMAND_NONE)
            io.model.fail("STATUS.busy is 1 with no command");
        end else begin
          if ((io.model.command == COMMAND_LOAD || io.model.command == COMMAND_STORE)
              && io.model.beats_done < 4096)
            io.model.fail($sformatf("command %0d ended after %0d beats", io.model.command,
                                    io.model.beats_done));
          io.model.end_command();
          io.command_open = 1'b0;
          io.clear_watch_close();
          reg_check(ADDR_COMMAND);
          return;
        end
      end
      io.model.fail("bin command did not end");
    endtask

    task automatic clear_bin(logic [31:0] value);
      reg_write(ADDR_CLEAR_VALUE, value);
      issue_command(COMMAND_CLEAR);
      wait_command_end();
    endtask

    // Full store, checked beat by beat against the model
    task automatic store_bin(int ready_percent);
      io.store_ready_percent = ready_percent;
      io.store_beats_taken   = 0;
      issue_command(COMMAND_STORE);
      wait_store_beats();
      wait_command_end();
      io.store_ready_percent = 100;
      if (io.store_beats_taken != 4096)
        io.model.fail($sformatf("store gave %0d beats, expected 4096", io.store_beats_taken));
    endtask

    task automatic wait_store_beats();
      int waited;
      waited = 0;
      while (io.model.beats_done < 4096 && io.model.command == COMMAND_STORE
             && waited < 40000) begin
        core_cycles(64);
        waited += 64;
      end
      if (io.model.beats_done < 4096)
        io.model.fail($sformatf("store stopped after %0d beats", io.model.beats_done));
    endtask

    task automatic push_load_beat(logic [10:0] layer, int index, logic [255:0] data);
      load_beat_t beat;
      beat.layer = layer;
      beat.index = index[10:0];
      beat.data  = data;
      io.load_queue.push_back(beat);
    endtask

    // 4,096 beats covering both views in a random order
    task automatic push_full_load(logic [10:0] layer0, logic [10:0] layer1);
      int order [4096];
      int swap;
      int pick;
      for (int i = 0; i < 4096; i++)
        order[i] = i;
      for (int i = 4095; i > 0; i--) begin
        pick        = io.rng.below(i + 1);
        swap        = order[i];
        order[i]    = order[pick];
        order[pick] = swap;
      end
      for (int i = 0; i < 4096; i++)
        push_load_beat(order[i] >= 2048 ? layer1 : layer0, order[i] % 2048, io.rng.bits256());
    endtask

    // 4,096 beats in index order, view 0 first
    task automatic push_ordered_load(logic [10:0] layer0, logic [10:0] layer1);
      for (int i = 0; i < 4096; i++)
        push_load_beat(i < 2048 ? layer0 : layer1, i % 2048, io.rng.bits256());
    endtask

    // Offers one more beat once 4,096 were taken; it must not be accepted
    task automatic load_finish(int limit);
      int waited;
      waited = 0;
      while (io.load_queue.size() > 0 && waited < limit) begin
        @(negedge io.clk);
        waited++;
      end
      if (io.load_queue.size() > 0) begin
        io.model.fail($sformatf("%0d load beats not accepted", io.load_queue.size()));
        io.load_queue.delete();
      end
      push_load_beat(11'd0, 0, io.rng.bits256());
      core_cycles(40);
      io.load_queue.delete();
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    // Drives rst_n low for `low_cycles` clk cycles, away from either clock edge
    task automatic core_reset_pulse(int low_cycles);
      longint first_low;
      @(posedge io.clk);
      #(io.clk_period_ns * 0.4);
      io.rst_n            = 1'b0;
      first_low        = io.core_edge + 1;
      io.reset_entry_from = first_low;
      io.quiet_from       = first_low + RESET_TAKE_EDGES;
      io.model_reset_edge = io.quiet_from;
      io.quiet_to         = first_low + low_cycles + RESET_STRETCH_EDGES;
      repeat (low_cycles) @(posedge io.clk);
      #(io.clk_period_ns * 0.4);
      io.rst_n = 1'b1;
    endtask

    task automatic wait_reopen();
      int waited;
      waited = 0;
      while (!io.rast_ready || io.core_edge + 1 <= io.quiet_to) begin
        @(negedge io.clk);
        waited++;
        if (waited > REOPEN_LIMIT_EDGES + RESET_STRETCH_EDGES + 64) begin
          io.model.fail("rast_ready did not rise after core reset");
          return;
        end
      end
    endtask

    task automatic fabric_reset_pulse(int low_cycles);
      @(posedge io.hclk);
      #(io.hclk_period_ns * HRESETN_DELAY);
      io.hresetn = 1'b0;
      ahb_idle_bus();
      repeat (low_cycles) @(posedge io.hclk);
      #(io.hclk_period_ns * HRESETN_DELAY);
      io.hresetn = 1'b1;
    endtask

    // Both resets from time zero, then the registers' reset values
    task automatic start_run();
      io.rst_n   = 1'b0;
      io.hresetn = 1'b0;
      io.quiet_from       = 1 + RESET_TAKE_EDGES;
      io.model_reset_edge = io.quiet_from;
      io.quiet_to         = 12 + RESET_STRETCH_EDGES;
      repeat (6) @(posedge io.hclk);
      #(io.hclk_period_ns * HRESETN_DELAY);
      io.hresetn = 1'b1;
      io.fabric_armed = 1'b1;
      while (io.core_edge < 11)
        @(posedge io.clk);
      #(io.clk_period_ns * 0.4);
      io.rst_n = 1'b1;
      while (io.core_edge + 1 < io.quiet_from)
        @(negedge io.clk);
      io.core_armed = 1'b1;
      wait_reopen();
    endtask

    task automatic check_registers();
      reg_check(ADDR_COMPARE);
      reg_check(ADDR_OFFSET0);
      reg_check(ADDR_OFFSET1);
      reg_check(ADDR_LAYER0);
      reg_check(ADDR_LAYER1);
      reg_check(ADDR_CLEAR_VALUE);
      reg_check(ADDR_COMMAND);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_BLOCKS);
    endtask

    // ========================================================================
    // End of run
    // ========================================================================
    task automatic finish_run();
      drain();
      io.clear_watch_close();
      if (io.model.window_last_old.size() > 0)
        $display("configuration writes under traffic: %0d, quads decided from masks %0d, switch-over seen in %0d",
                 io.model.window_last_old.size(), io.model.windows_decided,
                 io.model.windows_switched());
      $display("blocks %0d, masks checked %0d, samples passed %0d, store beats checked %0d",
               io.model.blocks_total, io.model.masks_checked, io.model.samples_passed,
               io.model.beats_checked);
      $display("largest latency to the mask launch edge %0d, uncontended %0d over %0d quads (%0d at the blend unit's sampling edge)",
               io.model.latency_max, io.model.latency_max_uncontended,
               io.model.latency_uncontended_count, io.model.latency_max_uncontended + 1);
      $display("clears checked for %0d enables in each of %0d SRAMs: %0d", CLEAR_ENABLES,
               zrop_sram_activity::name.size(), io.clears_checked);
      $display("FIGURE cycles %0d", io.core_edge);
      if (io.model.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", io.model.errors);
      $finish;
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================
    task automatic run_workload();
      reg_write(ADDR_COMPARE, CMP_LESS_EQUAL);
      write_tilted_plane(0, 24'hC0_0000, 300, 24'hB0_0000, 200);
      write_tilted_plane(1, 24'h90_0000, -500, 24'h98_0000, 700);
      write_tilted_plane(2, 24'h60_0000, 900, 24'h70_0000, -100);
      write_tilted_plane(3, 24'h30_0000, -50, 24'h38_0000, 50);
      clear_bin(32'h5AFF_FFFF);

      // Latency of isolated quads
      for (int i = 0; i < 40; i++) begin
        io.stream.push_block(io.rng.below(32), io.rng.below(16), i % 4, '1, 1'b1);
        io.stream.push_gap(26);
      end
      drain();

      // Alternating bank pairs
      for (int i = 0; i < 1400; i++)
        io.stream.push_raster(i, (i / 128) % 4, '1, 1'b1);
      measure(200, 1000);
      io.figure_alternating = io.measure_accepted;
      $display("alternating stream: %0d blocks in %0d cycles, %0d stalls", io.measure_accepted,
               io.measure_to - io.measure_from, io.measure_stalls);
      drain();

      // Colliding bank pairs
      for (int i = 0; i < 700; i++)
        io.stream.push_colliding(i, 3 - (i / 64) % 4, '1);
      measure(200, 1000);
      io.figure_colliding = io.measure_accepted;
      $display("colliding stream: %0d blocks in %0d cycles", io.measure_accepted,
               io.measure_to - io.measure_from);
      drain();

      store_bin(100);
      check_blocks_register();

      $display("FIGURE blocks_per_kcycle_alternating %0d", io.figure_alternating);
      $display("FIGURE blocks_per_kcycle_colliding %0d", io.figure_colliding);
      $display("FIGURE quad_latency_cycles %0d", io.model.latency_max_uncontended);
      if (io.figure_alternating < 1000)
        io.model.fail($sformatf("alternating rate %0d per kcycle, 1000 required",
                                io.figure_alternating));
      if (io.figure_colliding < 500)
        io.model.fail($sformatf("colliding rate %0d per kcycle, 500 required",
                                io.figure_colliding));
      if (io.model.latency_uncontended_count == 0)
        io.model.fail("no uncontended quad measured");
    endtask

    // ========================================================================
    // Run: review_rate (idle cycles, overdraw, strips, one bank pair)
    // ========================================================================
    task automatic run_review_rate();
      logic [31:0] data;
      int          reads;
      int          base;
      int          one_location;

      reg_write(ADDR_COMPARE, CMP_LESS);
      for (int p = 0; p < 8; p++)
        write_tilted_plane(p, 24'hF0_0000 - p * 24'h1C_0000, io.rng.below(600) - 300,
                           24'hE8_0000 - p * 24'h1C_0000, io.rng.below(600) - 300);
      clear_bin(32'h00FF_FFFF);

      // Single idle cycles in an alternating stream
      for (int i = 0; i < 1300; i++) begin
        io.stream.push_raster(i, (i / 256) % 8, '1, 1'b1);
        if (io.rng.below(8) == 0)
          io.stream.push_gap(1);
      end
      measure(100, 1000);
      io.figure_idle_gaps = rate_per_kcycle();
      $display("idle-cycle stream: %0d blocks in %0d offered cycles, %0d stalls",
               io.measure_accepted, io.measure_valid, io.measure_stalls);
      if (io.measure_stalls != 0)
        io.model.fail($sformatf("alternating stream with idle cycles stalled %0d cycles",
                                io.measure_stalls));
      drain();

      // Plane reads within an alternating stream take one cycle each
      for (int i = 0; i < 700; i++)
        io.stream.push_raster(i + 300, 4 + (i / 200) % 4, io.rng.coverage(), 1'b1);
      wait_stimulus_empty_below(600);
      io.measure_valid    = 0;
      io.measure_accepted = 0;
      io.measure_stalls   = 0;
      io.measure_from     = io.core_edge + 1;
      io.measure_to       = io.measure_from + 100000;
      reads               = 0;
      for (int r = 0; r < 3; r++) begin
        reg_read(12'h800 + 12'(32 * (r + 5)) + 12'h4, data);
        if (data !== io.model.plane[r + 5][1])
          io.model.fail($sformatf("plane read %0d: %08h, expected %08h", r, data,
                                  io.model.plane[r + 5][1]));
        reads++;
        fabric_cycles(5);
      end
      wait_stimulus_empty(2000);
      io.measure_to = io.core_edge + 1;
      $display("plane reads in stream: %0d reads, %0d stalls", reads, io.measure_stalls);
      if (io.measure_stalls > reads)
        io.model.fail($sformatf("%0d plane reads stalled the stream %0d cycles", reads,
                                io.measure_stalls));
      drain();

      // Overdraw of two blocks (L0 L1 L0 L1), in different and in one bank pair
      reg_write(ADDR_COMPARE, CMP_LESS_EQUAL);
      for (int r = 0; r < 120; r++) begin
        io.stream.push_block(4, 3, r % 8, io.rng.below(4) == 0 ? io.rng.coverage() : '1);
        io.stream.push_block(5, 3, (r + 3) % 8, io.rng.below(4) == 0 ? io.rng.coverage() : '1);
      end
      measure(60, 300);
      io.figure_overdraw = rate_per_kcycle();
      $display("overdraw L0 L1 L0 L1: %0d blocks in %0d offered cycles", io.measure_accepted,
               io.measure_valid);
      drain();
      for (int r = 0; r < 60; r++) begin
        io.stream.push_block(6, 9, (r + 1) % 8, '1);
        io.stream.push_block(8, 9, (r + 5) % 8, io.rng.coverage());
      end
      drain();

      // One location repeated
      for (int r = 0; r < 160; r++)
        io.stream.push_block(11, 6, r % 8, '1);
      measure(60, 400);
      one_location = rate_per_kcycle();
      $display("one location repeated: %0d blocks in %0d offered cycles", io.measure_accepted,
               io.measure_valid);
      drain();

      // Strip of primitives sharing blocks, each covering two quads of a block
      reg_write(ADDR_COMPARE, CMP_ALWAYS);
      for (int i = 0; i < 600; i++)
        io.stream.push_block((i / 2) % 32, 10 + (i / 64) % 6, (i + 1) / 2 % 8,
                             i % 2 == 0 ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000, 1'b1);
      measure(50, 400);
      io.figure_strip = rate_per_kcycle();
      $display("strip: %0d blocks in %0d offered cycles, %0d stalls", io.measure_accepted,
               io.measure_valid, io.measure_stalls);
      if (io.measure_stalls != 0)
        io.model.fail($sformatf("strip stream stalled %0d cycles", io.measure_stalls));
      drain();

      // One bank pair read in consecutive cycles at four locations, then again
      reg_write(ADDR_COMPARE, CMP_LESS);
      for (int g = 0; g < 24; g++) begin
        base = io.rng.below(4);
        for (int j = 0; j < 4; j++)
          io.stream.push_block(2 * (4 * base + j) + g % 2, g % 16, g % 8, '1);
        for (int j = 0; j < 4; j++)
          io.stream.push_block(2 * (4 * base + j) + g % 2, g % 16, (g + 1) % 8, io.rng.coverage());
        io.stream.push_gap(12 + io.rng.below(8));
      end
      drain();

      store_bin(70);
      $display("FIGURE blocks_per_kcycle_idle_gaps %0d", io.figure_idle_gaps);
      $display("FIGURE blocks_per_kcycle_overdraw %0d", io.figure_overdraw);
      $display("FIGURE blocks_per_kcycle_strip %0d", io.figure_strip);
      $display("FIGURE blocks_per_kcycle_one_location %0d", one_location);
      if (io.figure_idle_gaps < 1000)
        io.model.fail($sformatf("rate with idle cycles %0d per kcycle, 1000 required",
                                io.figure_idle_gaps));
    endtask

    task automatic wait_stimulus_empty_below(int size);
      while (io.stream.entries.size() > size)
        @(negedge io.clk);
    endtask

    // ========================================================================
    // Run: ahb (registers and responses)
    // ========================================================================
    task automatic ahb_expect(bit write, logic [11:0] address, logic [31:0] data,
                              logic [2:0] size, bit expect_error);
      logic [31:0] read_data;
      bit          error;
      bus_access(write, address, data, size, read_data, error);
      if (error != expect_error)
        io.model.fail($sformatf("%s of %03h size %0d: response %s, expected %s",
                                write ? "write" : "read", address, size, error ? "ERROR" : "OKAY",
                                expect_error ? "ERROR" : "OKAY"));
    endtask

    task automatic run_ahb();
      logic [11:0] registers [6];
      logic [31:0] patterns [4];
      logic [31:0] data;
      logic [11:0] unmapped [5];
      logic [11:0] address;
      bit          error;

      check_registers();

      // Read and write
      registers = '{ADDR_COMPARE, ADDR_OFFSET0, ADDR_OFFSET1, ADDR_LAYER0, ADDR_LAYER1,
                    ADDR_CLEAR_VALUE};
      patterns  = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
      foreach (patterns[p])
        foreach (registers[r]) begin
          reg_write(registers[r], patterns[p] ^ 32'(r));
          check_registers();
        end
      reg_write(ADDR_BLOCKS, 32'hFFFF_FFFF);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_COMMAND, 32'h0000_0000);
      reg_write(ADDR_COMMAND, 32'hFFFF_FFFC);
      check_registers();

      // Unmapped offsets read 0 and ignore writes
      unmapped = '{12'h024, 12'h028, 12'h100, 12'h400, 12'h7FC};
      foreach (unmapped[u]) begin
        reg_write(unmapped[u], 32'hFFFF_FFFF);
        reg_check(unmapped[u]);
      end
      check_registers();

      // Plane window, reserved words included
      for (int p = 0; p < 64; p += 21)
        for (int w = 0; w < 8; w++)
          reg_write(12'h800 + 12'(32 * p + 4 * w), io.rng.next32());
      for (int p = 0; p < 64; p += 21)
        for (int w = 0; w < 8; w++)
          reg_check(12'h800 + 12'(32 * p + 4 * w));

      // Back-to-back transfers with the next address phase in the data phase
      pipelined_pair(ADDR_OFFSET0, 32'h1357_9BDF, ADDR_OFFSET0);
      pipelined_pair(ADDR_LAYER1, 32'h0000_0555, ADDR_CLEAR_VALUE);
      pipelined_pair(12'h800 + 12'd92, 32'hCAFE_F00D, 12'h800 + 12'd92);

      // An address phase held by another slave's wait states
      held_address_phase(ADDR_OFFSET1, 32'h2468_ACE0);
      held_address_phase(12'h800 + 12'd100, 32'h0F0F_3C3C);

      // IDLE and BUSY get zero-wait OKAY
      idle_and_busy();

      // ERROR: size other than 32 bits, misaligned address
      for (int s = 0; s < 8; s++)
        if (s != 2) begin
          ahb_expect(1'b1, ADDR_OFFSET0, 32'hDEAD_0000 + s, 3'(s), 1'b1);
          ahb_expect(1'b0, ADDR_LAYER0, '0, 3'(s), 1'b1);
          ahb_expect(1'b1, 12'h800 + 12'd8, 32'hDEAD_1000 + s, 3'(s), 1'b1);
        end
      for (int a = 1; a < 4; a++) begin
        ahb_expect(1'b1, ADDR_OFFSET1 + 12'(a), 32'hBEEF_0000, 3'b010, 1'b1);
        ahb_expect(1'b0, ADDR_COMPARE + 12'(a), '0, 3'b010, 1'b1);
        ahb_expect(1'b1, 12'h100 + 12'(a), 32'hBEEF_0001, 3'b010, 1'b1);
        ahb_expect(1'b1, 12'h800 + 12'(a), 32'hBEEF_0002, 3'b010, 1'b1);
        ahb_expect(1'b1, ADDR_COMMAND + 12'(a), 32'h0000_0001, 3'b010, 1'b1);
      end
      ahb_expect(1'b1, ADDR_COMMAND, 32'h0000_0001, 3'b000, 1'b1);
      check_registers();
      reg_check(12'h800);
      reg_check(12'h808);

      // COMMAND while a clear is pending or running
      reg_write(ADDR_CLEAR_VALUE, 32'h1234_5678);
      issue_command(COMMAND_CLEAR);
      issue_command(COMMAND_LOAD, 1'b1);
      issue_command(COMMAND_STORE, 1'b1);
      issue_command(COMMAND_CLEAR, 1'b1);
      reg_write(ADDR_COMMAND, 32'h0000_0000);
      reg_read(ADDR_COMMAND, data);
      if (data !== 32'h1 && data !== 32'h0)
        io.model.fail($sformatf("COMMAND reads %08h during a clear", data));
      wait_command_end();
      reg_check(ADDR_STATUS);

      // Access during core reset
      reg_write(12'h800 + 12'd36, 32'h7777_1111);
      fork
        core_reset_pulse(150);
        begin
          core_cycles(14);
          ahb_expect(1'b1, 12'h800 + 12'd36, 32'h0BAD_0BAD, 3'b010, 1'b1);
          ahb_expect(1'b0, ADDR_COMPARE, '0, 3'b010, 1'b1);
          ahb_expect(1'b1, ADDR_COMMAND, 32'h0000_0001, 3'b010, 1'b1);
          ahb_expect(1'b0, 12'h800 + 12'd36, '0, 3'b010, 1'b1);
        end
      join
      first_access_after_core_reset(ADDR_OFFSET0, 32'h0000_4321);
      wait_reopen();
      reg_check(12'h800 + 12'd36);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_COMMAND);
      reg_check(ADDR_OFFSET0);

      // Blocks counted and BLOCKS read-only
      write_flat_plane(1, 24'h10_0000, 24'h10_0000);
      for (int i = 0; i < 37; i++)
        io.stream.push_raster(i, 1, '0);
      drain();
      check_blocks_register();
      reg_write(ADDR_BLOCKS, 32'h0);
      check_blocks_register();
    endtask

    // Write followed at once by a transfer whose address phase overlaps its data phase
    task automatic pipelined_pair(logic [11:0] write_address, logic [31:0] data,
                                  logic [11:0] read_address);
      logic [31:0] expected;
      int          waits;
      io.model.begin_write(write_address, data);
      @(negedge io.hclk);
      io.ahb_hsel   = 1'b1;
      io.ahb_haddr  = write_address;
      io.ahb_htrans = 2'b10;
      io.ahb_hwrite = 1'b1;
      io.ahb_hsize  = 3'b010;
      while (!bus_ready())
        @(negedge io.hclk);
      @(negedge io.hclk);
      io.ahb_hwdata = data;
      io.ahb_haddr  = read_address;
      io.ahb_hwrite = 1'b0;
      waits         = 0;
      while (!io.ahb_hreadyout && waits < AHB_WAIT_LIMIT) begin
        @(negedge io.hclk);
        waits++;
      end
      if (io.ahb_hresp)
        io.model.fail($sformatf("pipelined write to %03h got ERROR", write_address));
      @(negedge io.hclk);
      io.model.complete_write(1'b1);
      expected = io.model.read_register(read_address);
      ahb_idle_bus();
      io.ahb_hwdata = io.rng.next32();
      waits         = 0;
      while (!io.ahb_hreadyout && waits < AHB_WAIT_LIMIT) begin
        @(negedge io.hclk);
        waits++;
      end
      if (io.ahb_hresp || io.ahb_hrdata !== expected)
        io.model.fail($sformatf("pipelined read of %03h: %08h resp %b, expected %08h", read_address,
                                io.ahb_hrdata, io.ahb_hresp, expected));
      @(posedge io.hclk);
      #0.1;
    endtask

    // The address phase waits while another slave holds hready low, and the
    // bus meanwhile carries the other slave's write data
    task automatic held_address_phase(logic [11:0] address, logic [31:0] data);
      int waits;
      io.model.begin_write(address, data);
      @(negedge io.hclk);
      io.ahb_hsel           = 1'b0;
      io.ahb_haddr          = 12'h5A4;
      io.ahb_htrans         = 2'b10;
      io.ahb_hwrite         = 1'b1;
      io.other_slave_active = 1'b1;
      io.other_slave_ready  = 1'b1;
      @(negedge io.hclk);
      io.other_slave_ready  = 1'b0;
      io.ahb_hwdata         = ~data;
      io.ahb_hsel           = 1'b1;
      io.ahb_haddr          = address;
      io.ahb_hwrite         = 1'b1;
      fabric_cycles(3);
      io.other_slave_ready  = 1'b1;
      @(negedge io.hclk);
      io.other_slave_active = 1'b0;
      ahb_idle_bus();
      io.ahb_hwdata = data;
      waits         = 0;
      while (!io.ahb_hreadyout && waits < AHB_WAIT_LIMIT) begin
        @(negedge io.hclk);
        waits++;
      end
      if (io.ahb_hresp)
        io.model.fail($sformatf("write to %03h after another slave's wait states got ERROR",
                                address));
      @(posedge io.hclk);
      #0.1;
      io.model.complete_write(1'b1);
      reg_check(address);
    endtask

    task automatic idle_and_busy();
      for (int i = 0; i < 4; i++) begin
        @(negedge io.hclk);
        io.ahb_hsel   = 1'b1;
        io.ahb_haddr  = ADDR_OFFSET0;
        io.ahb_htrans = i % 2 == 0 ? 2'b00 : 2'b01;
        io.ahb_hwrite = 1'b1;
        io.ahb_hwdata = 32'hFFFF_0000;
        @(negedge io.hclk);
        if (!io.ahb_hreadyout || io.ahb_hresp)
          io.model.fail($sformatf("%s transfer not answered with zero-wait OKAY",
                                  i % 2 == 0 ? "IDLE" : "BUSY"));
      end
      ahb_idle_bus();
      reg_check(ADDR_OFFSET0);
    endtask

    // A write in the first hclk cycle after rst_n rises reaches the core while
    // it is still in reset: ERROR with no effect, or held until served.
    task automatic first_access_after_core_reset(logic [11:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit          error;
      longint      done_edge;
      io.model.begin_write(address, data);
      bus_access(1'b1, address, data, 3'b010, unused, error);
      done_edge = io.core_edge;
      io.model.complete_write(!error);
      if (!error && done_edge <= io.quiet_to)
        io.model.fail($sformatf("write to %03h served at edge %0d while the core is in reset",
                                address, done_edge));
      $display("write in the first cycle after rst_n rose: %s", error ? "ERROR" : "OKAY");
    endtask

    // ========================================================================
    // Run: core_reset
    // ========================================================================
    task automatic transfer_cut_by_core_reset(int delay);
      logic [11:0] address;
      logic [31:0] old_data;
      logic [31:0] new_data;
      logic [31:0] data;
      bit          error;
      address  = 12'h800 + 12'(32 * (40 + delay) + 28);
      reg_write(address, 32'h1111_0000 + delay);
      old_data = io.model.plane[40 + delay][7];
      new_data = 32'h2222_0000 + delay;
      fork
        bus_access(1'b1, address, new_data, 3'b010, data, error);
        begin
          fabric_cycles(1);
          core_cycles(delay);
          core_reset_pulse(4);
        end
      join
      if (!error)
        io.model.plane[40 + delay][7] = new_data;
      wait_reopen();
      reg_read(address, data);

      // A plane write cut by a core reset answers ERROR and may or may not have landed
      if (error && data === new_data)
        io.model.plane[40 + delay][7] = new_data;
      else if (data !== (error ? old_data : new_data))
        io.model.fail($sformatf("plane write cut by rst_n after %0d cycles: %s, word reads %08h",
                                delay, error ? "ERROR" : "OKAY", data));

      reg_write(ADDR_LAYER1, 32'h0000_0300 + delay);
      fork
        bus_access(1'b0, ADDR_LAYER1, '0, 3'b010, data, error);
        begin
          fabric_cycles(1);
          core_cycles(delay);
          core_reset_pulse(4);
        end
      join
      if (!error && data !== 32'h0000_0300 + delay)
        io.model.fail($sformatf("read cut by rst_n after %0d cycles returned %08h", delay, data));
      wait_reopen();
      reg_check(ADDR_LAYER1);
    endtask

    // Holds bin_store_ready low once `beats` beats were taken, lets the store
    // stop, then cuts it with rst_n
    task automatic store_cut_by_core_reset(int beats);
      int waited;
      io.store_ready_percent = 100;
      issue_command(COMMAND_STORE);
      waited = 0;
      while (io.store_beats_taken < beats && waited < 4 * beats) begin
        @(negedge io.clk);
        waited++;
      end
      io.store_ready_percent = 0;
      if (io.store_beats_taken < beats)
        io.model.fail($sformatf("store gave %0d beats, %0d expected before the cut",
                                io.store_beats_taken, beats));
      core_cycles(40);
      core_reset_pulse(2);
      wait_reopen();
      io.store_ready_percent = 100;
      reg_check(ADDR_STATUS);
      reg_check(ADDR_COMMAND);
    endtask

    // Reads STATUS from the first cycle after rst_n rises until one is served.
    // The core stays in reset for at least 16 edges after its synchronizer
    // releases, so no read may complete with OKAY before then.
    task automatic probe_reset_end();
      logic [31:0] data;
      bit          error;
      int          errors_seen;
      errors_seen = 0;
      for (int attempt = 0; attempt < 100; attempt++) begin
        bus_access(1'b0, ADDR_STATUS, '0, 3'b010, data, error);
        if (!error) begin
          if (io.core_edge <= io.quiet_to)
            io.model.fail($sformatf("STATUS read served at edge %0d, core reset lasts to %0d",
                                    io.core_edge, io.quiet_to));
          $display("core reset: %0d reads answered ERROR before the first OKAY", errors_seen);
          return;
        end
        errors_seen++;
      end
      io.model.fail("no STATUS read served after core reset");
    endtask

    // Slice of an SRAM model from its instance path, -1 when none is named
    function int slice_of(string path);
      for (int i = 0; i + 7 < path.len(); i++)
        if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "3")
          return path[i + 7] - "0";
      return -1;
    endfunction

    // A core reset in an alternating stream with full coverage. Every slice
    // works on its quad of the same blocks at the same edges, and all four
    // take the reset at one edge through the same number of stages, so the
    // last enable of any SRAM must fall on one edge in every slice.
    task automatic reset_in_lockstep_stream(int low_cycles);
      realtime last [4];
      longint  first_low;
      int      slice;
      for (int i = 0; i < 300; i++)
        io.stream.push_raster(7 * low_cycles + i, i % 6, '1);
      core_cycles(80);
      core_reset_pulse(low_cycles);
      first_low = io.reset_entry_from;
      io.stream.keep_first();
      while (io.core_edge + 1 <= io.quiet_to)
        @(negedge io.clk);
      last = '{0.0, 0.0, 0.0, 0.0};
      foreach (zrop_sram_activity::name[i]) begin
        slice = slice_of(zrop_sram_activity::name[i]);
        if (slice < 0)
          io.model.fail($sformatf("SRAM %s belongs to no slice", zrop_sram_activity::name[i]));
        else if (zrop_sram_activity::last_enable[i] > last[slice])
          last[slice] = zrop_sram_activity::last_enable[i];
      end
      $display("core reset in a full stream: SRAMs last enabled %0d, %0d, %0d and %0d edges after rst_n was first sampled low",
               reset_edges(last[0], first_low), reset_edges(last[1], first_low),
               reset_edges(last[2], first_low), reset_edges(last[3], first_low));
      for (int s = 1; s < 4; s++)
        if (last[s] != last[0])
          io.model.fail($sformatf("core reset in a full stream: SRAMs of slice %0d last enabled at edge %0d of the reset, slice 0 at edge %0d",
                                  s, reset_edges(last[s], first_low), reset_edges(last[0], first_low)));
      wait_reopen();
      drain();
    endtask

    // Edges from the one that first samples rst_n low to the edge at `at`.
    // Edge k rises at k - 1/2 clk periods.
    function int reset_edges(realtime at, longint first_low);
      return int'($floor(at / io.clk_period_ns + 1.0)) - int'(first_low);
    endfunction

    task automatic run_core_reset();
      logic [31:0] data;

      for (int p = 0; p < 6; p++)
        write_tilted_plane(p, 24'hA0_0000 - p * 24'h10_0000, io.rng.below(400) - 200,
                           24'hA8_0000 - p * 24'h10_0000, io.rng.below(400) - 200);
      clear_bin(32'h33FF_FFFF);

      // One-cycle pulse in mid-traffic, upper rows before and lower rows after
      for (int i = 0; i < 300; i++)
        io.stream.push_raster(i, i % 6, io.rng.coverage());
      core_cycles(150);
      core_reset_pulse(1);
      io.stream.keep_first();
      io.stream.push_block(3, 12, 1, '1);
      for (int i = 0; i < 60; i++)
        io.stream.push_block(5, 12, i % 6, io.rng.coverage());
      for (int i = 0; i < 200; i++)
        io.stream.push_raster(384 + i % 128, i % 6, '1);
      probe_reset_end();
      wait_reopen();
      drain();
      check_registers();

      // Resets that every slice must take at one edge
      reset_in_lockstep_stream(1);
      reset_in_lockstep_stream(20);

      // Reset after idle with every credit back
      core_cycles(50);
      core_reset_pulse(6);
      probe_reset_end();
      wait_reopen();
      for (int i = 0; i < 80; i++)
        io.stream.push_block(9, 13, i % 6, '1);
      for (int i = 0; i < 80; i++)
        io.stream.push_block(2 * (i % 8), 14, i % 6, io.rng.coverage());
      drain();
      check_blocks_register();

      // Long pulse in mid-traffic, bus access during reset and right after
      reg_write(ADDR_COMPARE, CMP_LESS_EQUAL);
      reg_write(ADDR_LAYER1, 32'h0000_0444);
      for (int i = 0; i < 400; i++)
        io.stream.push_raster(i % 256, i % 6, io.rng.coverage());
      core_cycles(120);
      fork
        core_reset_pulse(70);
        begin
          core_cycles(12);
          ahb_expect(1'b0, ADDR_LAYER1, '0, 3'b010, 1'b1);
          ahb_expect(1'b1, ADDR_OFFSET0, 32'h0000_0100, 3'b010, 1'b1);
        end
      join
      io.stream.keep_first();
      io.stream.push_block(7, 15, 2, '1);
      for (int i = 0; i < 100; i++)
        io.stream.push_raster(448 + i % 64, i % 6, io.rng.coverage());
      first_access_after_core_reset(ADDR_LAYER0, 32'h0000_0010);
      wait_reopen();
      drain();
      reg_check(ADDR_LAYER1);
      reg_check(ADDR_LAYER0);
      reg_check(ADDR_OFFSET0);
      check_blocks_register();

      // Transfers cut by rst_n while they cross: done in full with OKAY, or
      // ERROR with no effect. Plane words survive the reset either way.
      for (int delay = 0; delay < 12; delay += 2)
        transfer_cut_by_core_reset(delay);

      // Stores cut while a beat is held, at beats one block apart, each
      // followed by a load. In view 0 rows of odd block_y, the last request
      // that reached a slice then points at bank 1 in one cut and bank 3 in
      // the other, and no bank may take a load beat meant for another.
      store_cut_by_core_reset(160);

      // Reset during a load
      issue_command(COMMAND_LOAD);
      push_full_load(11'd0, 11'd1);
      while (io.model.beats_done < 1500)
        core_cycles(16);
      core_reset_pulse(3);
      io.load_queue.delete();
      wait_reopen();
      reg_check(ADDR_STATUS);
      reg_check(ADDR_COMMAND);
      for (int i = 0; i < 128; i++)
        io.stream.push_raster(i, i % 6, io.rng.coverage());
      drain();

      // Reset during a store
      io.store_ready_percent = 60;
      issue_command(COMMAND_STORE);
      while (io.model.beats_done < 700)
        core_cycles(16);
      core_reset_pulse(2);
      wait_reopen();
      io.store_ready_percent = 100;
      reg_check(ADDR_STATUS);

      // Second cut store, then a whole load in index order
      store_cut_by_core_reset(164);
      issue_command(COMMAND_LOAD);
      push_ordered_load(io.model.layer0, io.model.layer1);
      load_finish(6000);
      wait_command_end();

      for (int i = 0; i < 64; i++)
        io.stream.push_raster(i, i % 6, io.rng.coverage());
      drain();
      $display("bin samples still known after the resets: %0d of 32768", io.model.known_samples());
      store_bin(80);
    endtask

    // ========================================================================
    // Run: fabric_reset
    // ========================================================================
    // Pulses hresetn for one hclk cycle `delay` cycles into a transfer's data
    // phase. The transfer is abandoned, like any master does at reset.
    task automatic fabric_pulse_in_transfer(bit write, logic [11:0] address, logic [31:0] data,
                                            int delay, int low_cycles = 1);
      @(negedge io.hclk);
      io.ahb_hsel   = 1'b1;
      io.ahb_haddr  = address;
      io.ahb_htrans = 2'b10;
      io.ahb_hwrite = write;
      io.ahb_hsize  = 3'b010;
      while (!bus_ready())
        @(negedge io.hclk);
      @(negedge io.hclk);
      ahb_idle_bus();
      io.ahb_hwdata = write ? data : io.rng.next32();
      fabric_cycles(delay);
      fabric_reset_pulse(low_cycles);
    endtask

    // hresetn falls just before the edge that samples an address phase and
    // stays low across `low_edges` edges, so the reset meets the transfer as
    // it enters the crossing, and a plane access may still wait for its slot.
    task automatic fabric_reset_meets_address(bit write, logic [11:0] address,
                                              logic [31:0] data, int low_edges);
      @(negedge io.hclk);
      io.ahb_hsel   = 1'b1;
      io.ahb_haddr  = address;
      io.ahb_htrans = 2'b10;
      io.ahb_hwrite = write;
      io.ahb_hsize  = 3'b010;
      #(io.hclk_period_ns * (0.5 - HRESETN_LEAD));
      io.hresetn = 1'b0;
      @(posedge io.hclk);
      #0.1;
      ahb_idle_bus();
      io.ahb_hwdata = write ? data : io.rng.next32();
      repeat (low_edges - 1) @(posedge io.hclk);
      @(negedge io.hclk);
      #(io.hclk_period_ns * 0.12);
      io.hresetn = 1'b1;
    endtask

    // First transfer after hresetn rises, its address sampled at the second edge
    task automatic first_transfer_after_fabric_reset(input bit write, input logic [11:0] address,
                                                     input logic [31:0] data,
                                                     input int extra_cycles,
                                                     output logic [31:0] read_data);
      bit error;
      @(posedge io.hclk);
      repeat (extra_cycles) @(posedge io.hclk);
      #0.1;
      io.ahb_hsel   = 1'b1;
      io.ahb_haddr  = address;
      io.ahb_htrans = 2'b10;
      io.ahb_hwrite = write;
      io.ahb_hsize  = 3'b010;
      @(posedge io.hclk);
      #0.1;
      ahb_idle_bus();
      io.ahb_hwdata = write ? data : io.rng.next32();
      for (int waits = 0; waits < AHB_WAIT_LIMIT; waits++) begin
        @(negedge io.hclk);
        if (io.ahb_hreadyout)
          break;
      end
      if (!io.ahb_hreadyout || io.ahb_hresp)
        io.model.fail($sformatf("first transfer after hresetn to %03h: hreadyout %b hresp %b",
                                address, io.ahb_hreadyout, io.ahb_hresp));
      read_data = io.ahb_hrdata;
      @(posedge io.hclk);
      #0.1;
    endtask

    // Bus data during hresetn, on the edge `count` after it fell
    function logic [31:0] reset_data(logic [31:0] first, int count);
      return first + 32'(count % 3);
    endfunction

    // A LAYER0 write, then a write to `address` whose address phase follows
    // `gap` idle cycles after it, at once when gap is 0. hresetn falls `fall`
    // of a period into the second write's first data-phase cycle and stays
    // low across `low_edges` edges while the bus carries other data, which
    // must never be written. The fall stays ahead of the falling edge, where
    // the bench's interconnect samples hresetn.
    task automatic write_cut_in_first_data_cycle(logic [11:0] address, logic [31:0] data,
                                                 logic [31:0] reset_first, int gap,
                                                 int low_edges, real fall);
      logic [31:0] old_value;
      logic [31:0] layer_value;
      logic [31:0] read_data;
      int          waits;

      old_value   = io.model.read_register(address);
      layer_value = 32'h0000_0100 + 32'(io.rng.below(256));
      io.model.begin_write(ADDR_LAYER0, layer_value);

      // LAYER0 address phase
      @(negedge io.hclk);
      io.ahb_hsel   = 1'b1;
      io.ahb_haddr  = ADDR_LAYER0;
      io.ahb_htrans = 2'b10;
      io.ahb_hwrite = 1'b1;
      io.ahb_hsize  = 3'b010;
      while (!bus_ready())
        @(negedge io.hclk);

      // LAYER0 data phase, under the second address phase when no gap
      @(negedge io.hclk);
      io.ahb_hwdata = layer_value;
      if (gap == 0)
        io.ahb_haddr = address;
      else
        ahb_idle_bus();
      waits = 0;
      while (!io.ahb_hreadyout && waits < AHB_WAIT_LIMIT) begin
        @(negedge io.hclk);
        waits++;
      end
      if (!io.ahb_hreadyout || io.ahb_hresp)
        io.model.fail($sformatf("LAYER0 write ahead of %03h: hreadyout %b hresp %b", address,
                                io.ahb_hreadyout, io.ahb_hresp));
      @(posedge io.hclk);
      #0.1;
      io.model.complete_write(1'b1);

      // Second address phase after the gap
      if (gap > 0) begin
        fabric_cycles(gap);
        io.ahb_hsel   = 1'b1;
        io.ahb_haddr  = address;
        io.ahb_htrans = 2'b10;
        io.ahb_hwrite = 1'b1;
        io.ahb_hsize  = 3'b010;
        @(posedge io.hclk);
        #0.1;
      end
      io.model.begin_write(address, data);
      ahb_idle_bus();
      io.ahb_hwdata = data;

      // hresetn falls while the second write waits
      #(io.hclk_period_ns * fall - 0.1);
      if (io.ahb_hreadyout)
        io.model.fail($sformatf("write to %03h answered without a wait state", address));
      io.hresetn    = 1'b0;
      io.ahb_hwdata = reset_data(reset_first, 0);
      for (int count = 1; count <= low_edges; count++) begin
        @(posedge io.hclk);
        #0.1;
        io.ahb_hwdata = reset_data(reset_first, count);
      end
      #(io.hclk_period_ns * HRESETN_DELAY - 0.1);
      io.hresetn = 1'b1;

      // Old value or the written one, never the bus data during reset
      first_transfer_after_fabric_reset(1'b0, address, '0, 0, read_data);
      if (read_data !== old_value)
        io.model.fail($sformatf("write of %08h to %03h, %0d idle cycles after LAYER0, cut by hresetn low across %0d edges: reads %08h, expected %08h",
                                data, address, gap, low_edges, read_data, old_value));
      io.model.complete_write(read_data === data);
      if (read_data !== data)
        io.model.write_register(address, read_data);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_COMMAND);
    endtask

    // hresetn low across exactly one edge in a write's first data-phase
    // cycle. The decoder is reset as well and offers hready high while the
    // master drives IDLE, and the IDLE taken at the first edge with hresetn
    // high must get a zero-wait OKAY.
    task automatic idle_after_one_edge_reset(logic [11:0] address, logic [31:0] data, real fall,
                                             real rise);
      logic [31:0] old_value;
      logic [31:0] read_data;

      old_value = io.model.read_register(address);
      @(negedge io.hclk);
      io.ahb_hsel   = 1'b1;
      io.ahb_haddr  = address;
      io.ahb_htrans = 2'b10;
      io.ahb_hwrite = 1'b1;
      io.ahb_hsize  = 3'b010;
      while (!bus_ready())
        @(negedge io.hclk);

      // Write's address phase taken, IDLE behind it
      @(posedge io.hclk);
      #0.1;
      io.ahb_htrans = 2'b00;
      io.ahb_hwrite = 1'b0;
      io.ahb_hwdata = data;
      #(io.hclk_period_ns * fall - 0.1);
      io.hresetn            = 1'b0;
      io.ahb_hwdata         = 32'hBAD0_0006;
      io.other_slave_active = 1'b1;
      io.other_slave_ready  = 1'b1;

      // Low across one edge only
      @(posedge io.hclk);
      #(io.hclk_period_ns * rise);
      io.hresetn = 1'b1;

      // IDLE's data phase
      @(posedge io.hclk);
      #0.1;
      io.other_slave_active = 1'b0;
      for (int probe = 0; probe < 2; probe++) begin
        #(io.hclk_period_ns * 0.4);
        if (!io.ahb_hreadyout || io.ahb_hresp)
          io.model.fail($sformatf("IDLE after a one-edge hresetn: hreadyout %b hresp %b at %0t",
                                  io.ahb_hreadyout, io.ahb_hresp, $time));
      end
      @(posedge io.hclk);
      #0.1;
      ahb_idle_bus();

      reg_read(address, read_data);
      if (read_data !== old_value && read_data !== data)
        io.model.fail($sformatf("write of %08h to %03h cut by a one-edge hresetn left %08h",
                                data, address, read_data));
      io.model.write_register(address, read_data);
    endtask

    task automatic run_fabric_reset();
      localparam logic [11:0] PLANE_NINE = 12'h800 + 12'd288;
      logic [31:0] data;
      logic [31:0] old_value;
      logic [31:0] value;
      logic [11:0] address;
      logic [11:0] registers [3];
      int          gaps [3];
      int          step;
      real         fall;

      reg_write(ADDR_COMPARE, CMP_LESS_EQUAL);
      for (int p = 0; p < 4; p++)
        write_tilted_plane(p, 24'h80_0000 + p * 24'h08_0000, io.rng.below(200) - 100,
                           24'h80_0000 - p * 24'h08_0000, io.rng.below(200) - 100);
      clear_bin(32'h00A0_0000);
      reg_write(ADDR_LAYER0, 32'h0000_0111);
      reg_write(ADDR_LAYER1, 32'h0000_0222);
      reg_write(ADDR_CLEAR_VALUE, 32'h0000_0000);

      // Block traffic runs through every fabric reset below
      for (int i = 0; i < 6000; i++)
        io.stream.push_raster(i % 512, i % 4, i % 3 == 0 ? '1 : io.rng.coverage(), 1'b1);
      core_cycles(50);
      io.measure_valid    = 0;
      io.measure_accepted = 0;
      io.measure_stalls   = 0;
      io.measure_from     = io.core_edge + 1;
      io.measure_to       = io.measure_from + 1000000;

      for (int delay = 0; delay < 7; delay++) begin
        // Pulse during a write: performed in full or not at all
        old_value = io.model.clear_value;
        value  = 32'h0C00_0000 + delay;
        fabric_pulse_in_transfer(1'b1, ADDR_CLEAR_VALUE, value, delay);
        first_transfer_after_fabric_reset(1'b0, ADDR_CLEAR_VALUE, '0, 0, data);
        if (data !== old_value && data !== value)
          io.model.fail($sformatf("write cut by hresetn after %0d cycles left CLEAR_VALUE %08h",
                                  delay, data));
        io.model.clear_value = data;
        reg_check(ADDR_CLEAR_VALUE);

        // Pulse during a read: the next read returns its own register
        fabric_pulse_in_transfer(1'b0, ADDR_LAYER0, '0, delay);
        first_transfer_after_fabric_reset(1'b0, ADDR_LAYER1, '0, 0, data);
        if (data !== 32'h0000_0222)
          io.model.fail($sformatf("LAYER1 read after a read cut by hresetn after %0d cycles: %08h",
                                  delay, data));

        // Pulse during a read, then a write in the first cycle
        fabric_pulse_in_transfer(1'b0, ADDR_LAYER1, '0, delay);
        first_transfer_after_fabric_reset(1'b1, ADDR_LAYER0, 32'h0000_0100 + delay, delay % 3,
                                          data);
        io.model.write_register(ADDR_LAYER0, 32'h0000_0100 + delay);
        reg_check(ADDR_LAYER0);
      end

      // Pulses during plane accesses, which wait for a setup read slot
      reg_write(12'h800 + 12'd88, 32'h0D00_00FF);
      for (int delay = 0; delay < 7; delay++) begin
        old_value = io.model.plane[2][6];
        value     = 32'h0D00_0000 + delay;
        fabric_pulse_in_transfer(1'b1, 12'h800 + 12'd88, value, delay);
        first_transfer_after_fabric_reset(1'b0, 12'h800 + 12'd88, '0, 0, data);
        if (data !== old_value && data !== value)
          io.model.fail($sformatf("plane write cut by hresetn after %0d cycles left %08h", delay,
                                  data));
        io.model.plane[2][6] = data;
        fabric_pulse_in_transfer(1'b0, 12'h800 + 12'd92, '0, delay);
        first_transfer_after_fabric_reset(1'b0, 12'h800 + 12'd88, '0, 0, data);
        if (data !== io.model.plane[2][6])
          io.model.fail($sformatf("plane read after a read cut by hresetn after %0d cycles: %08h",
                                  delay, data));

        // A register read needs no plane slot, so it follows the cut read at once
        fabric_pulse_in_transfer(1'b0, 12'h800 + 12'd92, '0, delay);
        first_transfer_after_fabric_reset(1'b0, ADDR_LAYER1, '0, 0, data);
        if (data !== io.model.read_register(ADDR_LAYER1))
          io.model.fail($sformatf("LAYER1 read after a plane read cut by hresetn after %0d cycles: %08h",
                                  delay, data));
      end

      // Long pulse with a write crossing; registers keep their values
      reg_write(ADDR_LAYER1, 32'h0000_0333);
      old_value = io.model.clear_value;
      fabric_pulse_in_transfer(1'b1, ADDR_CLEAR_VALUE, 32'h0000_00EE, 2, 20);
      first_transfer_after_fabric_reset(1'b0, ADDR_CLEAR_VALUE, '0, 0, data);
      if (data !== old_value && data !== 32'h0000_00EE)
        io.model.fail($sformatf("CLEAR_VALUE %08h after a long fabric reset", data));
      io.model.clear_value = data;
      reg_check(ADDR_LAYER1);
      reg_check(ADDR_LAYER0);
      reg_check(ADDR_COMPARE);

      // A transfer offered while hresetn is low is not taken
      @(posedge io.hclk);
      #(io.hclk_period_ns * HRESETN_DELAY);
      io.hresetn = 1'b0;
      fabric_cycles(2);
      io.ahb_hsel   = 1'b1;
      io.ahb_haddr  = ADDR_LAYER0;
      io.ahb_htrans = 2'b10;
      io.ahb_hwrite = 1'b1;
      io.ahb_hsize  = 3'b010;
      fabric_cycles(1);
      io.ahb_hwdata = 32'h0000_07FF;
      fabric_cycles(1);
      ahb_idle_bus();
      fabric_cycles(1);
      @(posedge io.hclk);
      #(io.hclk_period_ns * HRESETN_DELAY);
      io.hresetn = 1'b1;
      first_transfer_after_fabric_reset(1'b0, ADDR_LAYER0, '0, 1, data);
      if (data !== io.model.read_register(ADDR_LAYER0))
        io.model.fail($sformatf("LAYER0 %08h after a transfer offered during hresetn", data));

      // Second and third edge after the rise, with a plane write
      fabric_reset_pulse(3);
      first_transfer_after_fabric_reset(1'b1, 12'h800 + 12'd56, 32'h5555_AAAA, 0, data);
      io.model.write_register(12'h800 + 12'd56, 32'h5555_AAAA);
      fabric_reset_pulse(1);
      first_transfer_after_fabric_reset(1'b0, 12'h800 + 12'd56, '0, 1, data);
      if (data !== 32'h5555_AAAA)
        io.model.fail($sformatf("plane word read %08h after fabric reset", data));

      // Each plane access above may take one cycle
      wait_stimulus_empty(8000);
      io.measure_to = io.core_edge + 1;
      $display("traffic through fabric resets: %0d blocks, %0d stalls", io.measure_accepted,
               io.measure_stalls);
      if (io.measure_stalls > 30)
        io.model.fail($sformatf("block traffic stalled %0d cycles during fabric resets",
                                io.measure_stalls));
      drain();

      // Address phases met by hresetn, at both phases of hclk against clk.
      // Blocks of primitive 2 hold plane writes to entry 2 while they last.
      for (int i = 0; i < 600; i++)
        io.stream.push_raster(i, 2, io.rng.coverage());
      for (int attempt = 0; attempt < 8; attempt++) begin
        fabric_cycles(4 + attempt % 2);
        address = attempt % 2 == 0 ? 12'h800 + 12'd88 : ADDR_LAYER1;
        fabric_reset_meets_address(1'b0, 12'h800 + 12'd92, '0, 1 + attempt / 4);
        first_transfer_after_fabric_reset(1'b0, address, '0, attempt / 4, data);
        if (data !== io.model.read_register(address))
          io.model.fail($sformatf("read of %03h after a plane read met by hresetn: %08h", address,
                                  data));

        old_value = io.model.plane[2][6];
        value     = 32'h0E00_0000 + attempt;
        fabric_cycles(4);
        fabric_reset_meets_address(1'b1, 12'h800 + 12'd88, value, 2 - attempt / 4);
        first_transfer_after_fabric_reset(1'b0, 12'h800 + 12'd88, '0, attempt % 3, data);
        if (data !== old_value && data !== value)
          io.model.fail($sformatf("plane write met by hresetn left %08h", data));
        io.model.plane[2][6] = data;

        old_value = io.model.clear_value;
        value     = 32'h0E10_0000 + attempt;
        fabric_cycles(4 + attempt % 2);
        fabric_reset_meets_address(1'b1, ADDR_CLEAR_VALUE, value, 1 + attempt % 2);
        first_transfer_after_fabric_reset(1'b0, ADDR_CLEAR_VALUE, '0, 0, data);
        if (data !== old_value && data !== value)
          io.model.fail($sformatf("write met by hresetn left CLEAR_VALUE %08h", data));
        io.model.clear_value = data;
      end
      reg_check(12'h800 + 12'd88);
      reg_check(ADDR_CLEAR_VALUE);
      drain();

      // Known contents for the plane words below
      for (int word = 0; word < 8; word++)
        reg_write(PLANE_NINE + 12'(4 * word), 32'h0A00_0000 + word);

      // IDLE after a one-edge fabric reset
      for (step = 0; step < 4; step++) begin
        idle_after_one_edge_reset(ADDR_LAYER1, 32'h0000_0400 + step, 0.16 + 0.24 * (step % 2),
                                  0.16 + 0.54 * (step / 2));
        idle_after_one_edge_reset(PLANE_NINE + 12'd24, 32'h0B00_0000 + step,
                                  0.16 + 0.24 * (step / 2), 0.16 + 0.54 * (step % 2));
      end

      // Writes cut in their first data-phase cycle, with filler blocks
      // running. The filler has no coverage, because masks cannot tell an
      // offset written under traffic from the old one.
      registers      = '{ADDR_OFFSET0, ADDR_OFFSET1, ADDR_CLEAR_VALUE};
      io.filler_prim = 6'd1;
      io.filler_cov  = '0;
      io.filler_on   = 1'b1;
      gaps = '{0, 2, 12};
      foreach (gaps[g])
        for (int low_edges = 1; low_edges <= 4; low_edges++)
          for (int late = 0; late < 2; late++) begin
            step = 8 * g + 2 * low_edges + late;
            fall = 0.2 + 0.2 * late;
            write_cut_in_first_data_cycle(registers[step % 3], 32'h0000_0040 - 32'(step),
                                          32'hBAD0_0006 + 32'(16 * step), gaps[g], low_edges, fall);
            write_cut_in_first_data_cycle(PLANE_NINE + 12'(4 * (step % 8)), 32'h0F00_0000 + step,
                                          32'hBAD0_0006 + 32'(16 * step), gaps[g], low_edges, fall);
            write_cut_in_first_data_cycle(ADDR_COMMAND, 32'h0000_0000, 32'(COMMAND_CLEAR), gaps[g],
                                          low_edges, fall);
          end
      io.filler_on = 1'b0;

      drain();
      store_bin(90);
    endtask

    // ========================================================================
    // Run: bin (clear, load, store under traffic)
    // ========================================================================
    task automatic run_bin();
      logic [31:0] data;
      int          index;

      reg_write(ADDR_COMPARE, CMP_LESS);
      for (int p = 0; p < 4; p++)
        write_tilted_plane(p, 24'h40_0000 + p * 24'h20_0000, io.rng.below(300) - 150,
                           24'h50_0000 + p * 24'h20_0000, io.rng.below(300) - 150);
      clear_bin(32'h11FF_FFFF);

      // Clear under full traffic, then its value and a second command rewritten
      for (int i = 0; i < 3000; i++)
        io.stream.push_raster(i % 512, i % 4, io.rng.coverage());
      core_cycles(200);
      reg_write(ADDR_CLEAR_VALUE, 32'h2260_0000);
      issue_command(COMMAND_CLEAR);
      reg_write(ADDR_CLEAR_VALUE, 32'h4400_0001);
      issue_command(COMMAND_LOAD, 1'b1);
      reg_read(ADDR_COMMAND, data);
      if (data !== 32'h1 && data !== 32'h0)
        io.model.fail($sformatf("COMMAND reads %08h during a clear", data));
      wait_command_end();
      core_cycles(300);

      // Load under full traffic, with layer bases rewritten while it runs
      reg_write(ADDR_LAYER0, 32'h0000_0010);
      reg_write(ADDR_LAYER1, 32'h0000_0011);
      issue_command(COMMAND_LOAD);
      reg_write(ADDR_LAYER0, 32'h0000_0020);
      issue_command(COMMAND_CLEAR, 1'b1);
      reg_check(ADDR_COMMAND);
      reg_read(ADDR_STATUS, data);
      if (data[0] !== 1'b1)
        io.model.fail("STATUS.busy 0 during a load");
      io.load_valid_percent = 80;
      push_full_load(11'h010, 11'h011);
      // Misses (neither base, or the base written after the command) and
      // repeated beats, earlier and later than the beat they repeat
      for (int i = 40; i < 4050; i += 97) begin
        index = io.rng.below(2048);
        case (i % 4)
          0: io.load_queue[i] = '{layer: 11'h7FF, index: index[10:0], data: io.rng.bits256()};
          1: io.load_queue[i] = '{layer: 11'h020, index: index[10:0], data: io.rng.bits256()};
          2: io.load_queue[i] = '{layer: io.load_queue[i + 40].layer,
                                  index: io.load_queue[i + 40].index, data: io.rng.bits256()};
          default: io.load_queue[i] = '{layer: io.load_queue[i - 40].layer,
                                     index: io.load_queue[i - 40].index, data: io.rng.bits256()};
        endcase
      end
      load_finish(12000);
      wait_command_end();
      io.load_valid_percent = 100;
      reg_check(ADDR_STATUS);
      reg_write(ADDR_STATUS, 32'h0000_0001);
      reg_check(ADDR_STATUS);
      reg_write(ADDR_STATUS, 32'h0000_0002);
      reg_check(ADDR_STATUS);
      drain();

      // Load with both bases equal: every matching beat goes to view 0
      reg_write(ADDR_LAYER0, 32'h0000_0055);
      reg_write(ADDR_LAYER1, 32'h0000_0055);
      issue_command(COMMAND_LOAD);
      for (int i = 0; i < 4096; i++)
        push_load_beat(i % 16 == 0 ? 11'h056 : 11'h055, (i * 7) % 2048, io.rng.bits256());
      load_finish(6000);
      wait_command_end();
      reg_check(ADDR_STATUS);
      reg_write(ADDR_STATUS, 32'h0000_0002);
      reg_write(ADDR_LAYER1, 32'h0000_0066);

      // Store under full traffic with back-pressure, layer base rewritten meanwhile
      for (int i = 0; i < 2000; i++)
        io.stream.push_raster(i % 512, (i + 1) % 4, io.rng.coverage());
      core_cycles(150);
      io.store_ready_percent = 65;
      io.store_beats_taken   = 0;
      issue_command(COMMAND_STORE);
      reg_write(ADDR_LAYER1, 32'h0000_0077);
      issue_command(COMMAND_STORE, 1'b1);
      reg_check(ADDR_COMMAND);
      wait_store_beats();
      wait_command_end();
      io.store_ready_percent = 100;
      if (io.store_beats_taken != 4096)
        io.model.fail($sformatf("store gave %0d beats", io.store_beats_taken));
      drain();

      // Command right after blocks, no pause, then the final store
      for (int i = 0; i < 40; i++)
        io.stream.push_block(i % 2, 0, i % 4, '1);
      wait_stimulus_empty(200);
      issue_command(COMMAND_CLEAR);
      wait_command_end();
      for (int i = 0; i < 600; i++)
        io.stream.push_raster(i, i % 4, io.rng.coverage());
      drain();
      clear_meets_lone_block();
      load_ending_on_late_beats(8);
      store_bin(50);
    endtask

    // A clear written to an idle top while one block is offered. A block
    // taken at the edge at which the COMMAND write takes effect is still in
    // setup while every slice reads idle, and the clear must wait for its
    // masks. The first write finds that edge from the fall of rast_ready, and
    // the block is then offered so that it is taken around it. The clear
    // value alternates between the two ends of the depth range, so a block
    // tested against a half-cleared bin fails its mask.
    task automatic clear_meets_lone_block();
      longint issued;
      longint target;
      int     effect;
      string  taken;
      reg_write(ADDR_COMPARE, CMP_LESS);
      write_flat_plane(6, 24'h80_0000, 24'h80_0000);
      effect = -1;
      for (int attempt = 0; attempt < 6; attempt++) begin
        reg_write(ADDR_CLEAR_VALUE, attempt % 2 == 0 ? 32'h0000_0000 : 32'h00FF_FFFF);
        drain();
        core_cycles(12);

        // Same phase of hclk against clk at every attempt
        @(negedge io.hclk);
        if (io.fabric_edge % 2 != 0)
          @(negedge io.hclk);
        issued = io.core_edge;
        fork
          issue_command(COMMAND_CLEAR);
          if (attempt == 0) begin
            while (io.rast_ready && io.core_edge < issued + 200)
              @(negedge io.clk);
            effect = int'(io.core_edge - issued);
          end else begin
            target = issued + effect + attempt - 3;
            while (io.core_edge + 2 < target)
              @(negedge io.clk);
            #(io.clk_period_ns * 0.1);
            io.stream.push_block(io.rng.below(32), io.rng.below(16), 6, '1);
          end
        join
        wait_command_end();
        if (attempt > 0)
          taken = {taken, $sformatf(" %0d", io.model.blocks[$].accept_edge - issued)};
      end
      drain();
      $display("clear against a lone block: COMMAND write took effect %0d edges after it was issued, blocks taken at%s",
               effect, taken);
    endtask

    // The last four beats, view 0 of one block, each follow a pause in which
    // every slice goes idle, so the load can end while the last beat is still
    // on its way to its slice. A block at that location waits on the port and
    // is taken as acceptance reopens. Its plane lies above every depth the
    // bin held before, so only the loaded beats let its samples pass.
    task automatic load_ending_on_late_beats(int pause);
      int          block_x;
      int          block_y;
      int          first;
      int          waited;
      logic [10:0] layer0;
      logic [10:0] layer1;

      block_x = io.rng.below(32);
      block_y = io.rng.below(16);
      first   = 4 * (32 * block_y + block_x);
      layer0  = 11'h030;
      layer1  = 11'h031;
      write_flat_plane(5, 24'hF0_0000, 24'hF0_0000);
      reg_write(ADDR_LAYER0, {21'd0, layer0});
      reg_write(ADDR_LAYER1, {21'd0, layer1});
      io.load_valid_percent = 100;
      issue_command(COMMAND_LOAD);
      io.stream.push_block(block_x, block_y, 5, '1);

      // All other beats first
      push_full_load(layer0, layer1);
      for (int i = io.load_queue.size() - 1; i >= 0; i--)
        if (io.load_queue[i].layer == layer0 && io.load_queue[i].index >= first
            && io.load_queue[i].index <= first + 3)
          io.load_queue.delete(i);

      // Late beats, each after its own pause
      for (int q = 0; q < 4; q++) begin
        waited = 0;
        while (io.load_queue.size() > 0 && waited < 6000) begin
          @(negedge io.clk);
          waited++;
        end
        core_cycles(pause);
        push_load_beat(layer0, first + q, {8{32'h5AFF_FFFF}});
      end
      load_finish(200);
      wait_command_end();
      drain();
    endtask

    // ========================================================================
    // Run: config (compare functions, offsets, changes with blocks in flight)
    // ========================================================================
    // Writes a register while filler blocks keep the stream going. The filler
    // either has no coverage or lets the masks tell old from new.
    task automatic write_under_traffic(logic [11:0] address, logic [31:0] data, int prim,
                                       logic [63:0] cov);
      io.filler_prim  = prim[5:0];
      io.filler_cov   = cov;
      io.filler_on    = 1'b1;
      reg_write(address, data);
      io.filler_on    = 1'b0;
    endtask

    task automatic run_config();
      reg_write(ADDR_COMPARE, CMP_ALWAYS);
      write_flat_plane(0, 24'h80_0000, 24'h80_0000);
      write_tilted_plane(1, 24'h80_0000, 40, 24'h80_0000, -40);
      write_tilted_plane(2, 24'h80_0000, -300, 24'h7F_0000, 300);
      write_flat_plane(3, 24'h80_0004, 24'h7F_FFFC);
      write_plane(4, 32'h0800_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h0800_0008, 32'h0000_0010,
                  32'h0000_0007);
      clear_bin(32'hC380_0000);

      // Every compare function against stored depths near the new ones
      for (int op = 0; op < 8; op++) begin
        reg_write(ADDR_COMPARE, op);
        for (int i = 0; i < 64; i++)
          io.stream.push_raster(io.rng.below(512), io.rng.below(5), io.rng.coverage());
        drain();
      end

      // Offsets of both signs
      reg_write(ADDR_COMPARE, CMP_LESS_EQUAL);
      reg_write(ADDR_OFFSET0, 32'h0000_1234);
      reg_write(ADDR_OFFSET1, -32'sd4660);
      for (int i = 0; i < 64; i++)
        io.stream.push_raster(io.rng.below(512), io.rng.below(5), io.rng.coverage());
      wait_stimulus_empty(500);
      reg_write(ADDR_OFFSET0, -32'sd70000);
      reg_write(ADDR_OFFSET1, 32'd65000);
      for (int i = 0; i < 64; i++)
        io.stream.push_raster(io.rng.below(512), io.rng.below(5), io.rng.coverage());
      drain();

      // Compare function and offsets changed between draws with blocks in flight
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 40; i++)
          io.stream.push_raster(64 * round + i, io.rng.below(5), '1);
        wait_stimulus_empty(200);
        write_under_traffic(ADDR_COMPARE, io.rng.below(8), 0, '0);
        write_under_traffic(ADDR_OFFSET0, io.rng.below(4000) - 2000, 0, '0);
        write_under_traffic(ADDR_OFFSET1, io.rng.below(4000) - 2000, 0, '0);
        for (int i = 0; i < 40; i++)
          io.stream.push_raster(64 * round + i + 20, io.rng.below(5), '1);
      end
      drain();

      // Switch-over decided from the masks: NEVER to ALWAYS with covered blocks
      reg_write(ADDR_OFFSET0, 0);
      reg_write(ADDR_OFFSET1, 0);
      reg_write(ADDR_COMPARE, CMP_NEVER);
      for (int round = 0; round < 4; round++) begin
        io.filler_index = 128 * round;
        write_under_traffic(ADDR_COMPARE, CMP_ALWAYS, 1 + round % 3, '1);
        write_under_traffic(ADDR_COMPARE, CMP_NEVER, 1 + round % 3, '1);
      end
      drain();

      // Offset switch-over with EQUAL against depths just written
      reg_write(ADDR_COMPARE, CMP_ALWAYS);
      for (int i = 0; i < 64; i++)
        io.stream.push_raster(256 + i, 2, '1);
      drain();
      reg_write(ADDR_COMPARE, CMP_EQUAL);
      io.filler_index = 256;
      write_under_traffic(ADDR_OFFSET0, 32'h0000_0100, 2, '1);
      write_under_traffic(ADDR_OFFSET1, 32'hFFFF_FF00, 2, '1);
      drain();

      store_bin(85);
    endtask

    // ========================================================================
    // Run: overflow (clamp and rounding of depth)
    // ========================================================================
    task automatic run_overflow();
      logic [31:0] offsets [6];

      // Extreme planes, exact D24 boundaries, rounding at half a step
      write_plane(0, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF,
                  32'h8000_0000, 32'h8000_0000, 32'h8000_0000);
      write_plane(1, 16 * 32'h00FF_FFFF + 7, 0, 0, 16 * 32'h00FF_FFFF + 8, 0, 0);
      write_plane(2, 32'h1000_0050, 0, 0, -32'sd9, 0, 0);
      write_plane(3, 32'd7, 0, 0, 32'd8, 0, 0);
      write_plane(4, 32'h0FFF_F000, 32'h0000_0100, 32'h0000_0200,
                  32'h0000_1000, 32'hFFFF_FF00, 32'hFFFF_FE00);
      write_plane(5, 0, 32'h0000_0001, 32'h0000_0003, 0, 32'h0000_0005, 32'h0000_0007);
      write_plane(6, 32'h8000_0000, 32'h7FFF_FFFF, 32'h8000_0000,
                  32'h7FFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF);
      clear_bin(32'hA5_80_0000);

      offsets = '{32'h0000_0000, 32'h7FFF_FFFF, 32'h8000_0000, 32'h00FF_FFFF, 32'h0100_0000,
                  32'hFFFF_FFFF};
      reg_write(ADDR_COMPARE, CMP_ALWAYS);
      for (int o = 0; o < 6; o++) begin
        reg_write(ADDR_OFFSET0, offsets[o]);
        reg_write(ADDR_OFFSET1, offsets[5 - o]);
        for (int p = 0; p < 7; p++) begin
          io.stream.push_block(31, 15, p, '1);
          io.stream.push_block(0, 0, p, '1);
          io.stream.push_block(30, 14, p, io.rng.bits64());
          io.stream.push_block(1 + 4 * o, 1 + 2 * p, p, '1);
        end
        io.stream.push_block(16 + o, 8, 5, '1);
        drain();
      end

      // Clamped depths tested again
      reg_write(ADDR_OFFSET0, 0);
      reg_write(ADDR_OFFSET1, 0);
      for (int op = 1; op < 7; op++) begin
        reg_write(ADDR_COMPARE, op);
        for (int p = 0; p < 7; p++) begin
          io.stream.push_block(31, 15, p, io.rng.bits64());
          io.stream.push_block(0, 0, p, io.rng.bits64());
          io.stream.push_block(1 + 4 * (op - 1), 1 + 2 * p, (p + op) % 7, io.rng.bits64());
        end
        drain();
      end

      // Small offsets around the range ends
      reg_write(ADDR_COMPARE, CMP_ALWAYS);
      reg_write(ADDR_OFFSET0, -32'sd1);
      reg_write(ADDR_OFFSET1, 32'sd1);
      for (int p = 1; p < 4; p++)
        io.stream.push_block(20 + p, 3, p, '1);
      drain();
      store_bin(100);
    endtask

    // ========================================================================
    // Run: plane (window and writes to the entry in use)
    // ========================================================================
    // A write under the one-primitive stream of run_plane: the stream must
    // still be running when the write ends, and rast_ready must have been 0
    // for the expected number of cycles while the write was in the crossing
    task automatic check_held_write(int entry, int word, int stalls, int expected);
      if (io.stream.entries.size() == 0)
        io.model.fail($sformatf("plane write to entry %0d word %0d ended after the stream",
                                entry, word));
      if (stalls != expected)
        io.model.fail($sformatf("plane write to entry %0d word %0d: %0d stall cycles, expected %0d",
                                entry, word, stalls, expected));
    endtask

    task automatic run_plane();
      logic [31:0] data;
      logic [31:0] pass_values [6];
      logic [31:0] fail_values [6];
      int          stalls_before;

      // Window contents, reserved words included
      for (int p = 0; p < 64; p++)
        if (p < 2 || p > 61 || p % 13 == 0)
          for (int w = 0; w < 8; w++)
            reg_write(12'h800 + 12'(32 * p + 4 * w), io.rng.next32());
      for (int p = 0; p < 64; p++)
        if (p < 2 || p > 61 || p % 13 == 0)
          for (int w = 0; w < 8; w++)
            reg_check(12'h800 + 12'(32 * p + 4 * w));

      // Entry 9 under a one-primitive stream; each write flips the masks
      pass_values = '{32'h0020_0000, 32'h0000_0000, 32'h0000_0000, 32'h0030_0000,
                      32'h0000_0000, 32'h0000_0000};
      fail_values = '{32'h0F00_0000, 32'h1000_0000, 32'h1000_0000, 32'h0E00_0000,
                      32'h1000_0000, 32'h1000_0000};
      write_plane(9, pass_values[0], pass_values[1], pass_values[2], pass_values[3],
                  pass_values[4], pass_values[5]);
      write_flat_plane(10, 24'h00_1000, 24'h00_1000);
      reg_write(ADDR_COMPARE, CMP_LESS);
      clear_bin(32'h0080_0000);

      // The stream outlasts the writes, so that every block reads entry 9 at
      // the edge after its acceptance and each write to entry 9 meets a read
      // in every cycle: it is held, rast_ready is 0 for exactly one cycle and
      // the write takes that cycle (5.3). Entry 10 is read by no block, and a
      // write to it holds nothing.
      for (int i = 0; i < 1600; i++)
        io.stream.push_raster(i, 9, '1, 1'b1);
      core_cycles(20);
      io.measure_valid    = 0;
      io.measure_accepted = 0;
      io.measure_stalls   = 0;
      io.measure_from     = io.core_edge + 1;
      io.measure_to       = io.measure_from + 1000000;
      for (int w = 0; w < 6; w++) begin
        stalls_before = io.measure_stalls;
        reg_write(12'h800 + 12'(32 * 9 + 4 * w), fail_values[w]);
        check_held_write(9, w, io.measure_stalls - stalls_before, 1);
        core_cycles(8);
        stalls_before = io.measure_stalls;
        reg_write(12'h800 + 12'(32 * 9 + 4 * w), pass_values[w]);
        check_held_write(9, w, io.measure_stalls - stalls_before, 1);
        core_cycles(8);
        stalls_before = io.measure_stalls;
        reg_write(12'h800 + 12'(32 * 10 + 4 * w), io.rng.next32() & 32'h0000_FFFF);
        check_held_write(10, w, io.measure_stalls - stalls_before, 0);
      end
      io.measure_to = io.core_edge + 1;
      drain();

      // Reads of the entry in use, and plane contents across a core reset
      for (int i = 0; i < 300; i++)
        io.stream.push_raster(i + 100, i % 2 == 0 ? 9 : 10, io.rng.coverage(), 1'b1);
      core_cycles(30);
      for (int w = 0; w < 8; w++)
        reg_check(12'h800 + 12'(32 * 9 + 4 * w));
      drain();

      // Single idle cycles leave a row in both write buffers of every slice.
      // A clear then rewrites those rows, and an idle reset must not bring
      // the buffered rows back.
      for (int i = 0; i < 48; i++) begin
        io.stream.push_raster(384 + i, 10, '1);
        if (i % 2 == 1)
          io.stream.push_gap(1);
      end
      drain();
      clear_bin(32'h0080_0000);
      core_reset_pulse(10);
      wait_reopen();
      for (int w = 0; w < 8; w++)
        reg_check(12'h800 + 12'(32 * 9 + 4 * w));
      reg_check(12'h800 + 12'(32 * 63 + 28));
      for (int i = 0; i < 200; i++)
        io.stream.push_raster(i, i % 3 == 0 ? 9 : 10, io.rng.coverage());
      drain();
      store_bin(100);
    endtask

    // ========================================================================
    // Run: random
    // ========================================================================
    task automatic random_stream(int count);
      int pattern;
      int start;
      int prim;
      pattern = io.rng.below(5);
      start   = io.rng.below(512);
      for (int i = 0; i < count; i++) begin
        prim = io.rng.below(8);
        case (pattern)
          0: io.stream.push_raster(start + i, prim, io.rng.coverage());
          1: io.stream.push_colliding(start + i, prim, io.rng.coverage());
          2: io.stream.push_block(start % 32, (start / 32) % 16, prim, io.rng.coverage());
          3: io.stream.push_raster(start + i / 2, prim, io.rng.coverage());
          default: io.stream.push_block(io.rng.below(32), io.rng.below(16), prim,
                                        io.rng.coverage());
        endcase
        if (io.rng.below(10) == 0)
          io.stream.push_gap(1 + io.rng.below(4));
      end
    endtask

    task automatic run_random();
      logic [31:0] data;
      int          prim;
      int          steps;

      for (int p = 0; p < 8; p++)
        write_tilted_plane(p, 24'h20_0000 + io.rng.below(24'hC0_0000), io.rng.below(2000) - 1000,
                           24'h20_0000 + io.rng.below(24'hC0_0000), io.rng.below(2000) - 1000);
      reg_write(ADDR_COMPARE, io.rng.below(8));
      clear_bin({8'(io.rng.next32()), 24'h80_0000 + 24'(io.rng.below(24'h40_0000))});

      steps = 0;
      while (io.core_edge < 14000 && steps < 200) begin
        steps++;
        case (io.rng.below(12))
          0, 1, 2, 3: random_stream(20 + io.rng.below(200));
          4: begin
            wait_stimulus_empty(4000);
            write_under_traffic(ADDR_COMPARE, io.rng.below(8), io.rng.below(8), '0);
          end
          5: begin
            wait_stimulus_empty(4000);
            write_under_traffic(io.rng.below(2) == 0 ? ADDR_OFFSET0 : ADDR_OFFSET1,
                                io.rng.below(1 << 16) - (1 << 15), io.rng.below(8), '0);
          end
          6: begin
            prim = io.rng.below(8);
            wait_stimulus_empty(4000);
            write_under_traffic(12'h800 + 12'(32 * prim + 4 * io.rng.below(6)),
                                io.rng.below(2) == 0
                                  ? io.rng.next32() & 32'h00FF_FFFF
                                  : 32'h0400_0000 + io.rng.below(32'h0800_0000),
                                   (prim + 1) % 8, io.rng.coverage());
          end
          7: begin
            random_stream(50);
            reg_check(12'h800 + 12'(32 * io.rng.below(8) + 4 * io.rng.below(8)));
            reg_check(ADDR_OFFSET0);
            check_blocks_register();
          end
          8: begin
            random_stream(100);
            core_cycles(io.rng.below(60));
            reg_write(ADDR_CLEAR_VALUE, io.rng.next32());
            issue_command(COMMAND_CLEAR);
            wait_command_end();
          end
          9: begin
            random_stream(200);
            io.store_ready_percent = 20 + io.rng.below(80);
            core_cycles(io.rng.below(100));
          end
          10: begin
            drain();
            core_cycles(io.rng.below(30));
          end
          default: begin
            random_stream(30);
            fabric_cycles(io.rng.below(10));
            reg_check(ADDR_LAYER0);
          end
        endcase
      end
      drain();
      store_bin(40 + io.rng.below(60));
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================
    // +test takes one name or several joined by commas, run in that order
    // from one reset, each on the state that the one before left
    function void split_tests(string list, ref string names [$]);
      int start;
      names.delete();
      start = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          names.push_back(list.substr(start, i - 1));
          start = i + 1;
        end
    endfunction

    function longint watchdog_for(string list);
      string  names [$];
      longint edges;
      split_tests(list, names);
      edges = 0;
      foreach (names[n])
        case (names[n])
          "workload", "ahb", "overflow", "plane": edges += 40000;
          default:                                edges += 80000;
        endcase
      return edges;
    endfunction

    task run();
      string names [$];
      split_tests(io.test_name, names);
      start_run();
      foreach (names[n]) begin
        $display("test %s from edge %0d", names[n], io.core_edge);
        case (names[n])
          "workload":     run_workload();
          "review_rate":  run_review_rate();
          "ahb":          run_ahb();
          "core_reset":   run_core_reset();
          "fabric_reset": run_fabric_reset();
          "bin":          run_bin();
          "config":       run_config();
          "overflow":     run_overflow();
          "plane":        run_plane();
          "random":       run_random();
          default:        io.model.fail($sformatf("unknown test %s", names[n]));
        endcase
        drain();
      end
      finish_run();
    endtask

  endclass

endpackage
