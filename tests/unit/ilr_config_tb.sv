// Configuration, handshake and reset unit bench

`timescale 1ps/1fs

module ilr_config_tb;
  import ilr_pkg::*;

  localparam int LANES = 4;
  localparam realtime CORE_PERIOD = 841.75;
  localparam realtime HCLK_PERIOD = 3367.0;
  localparam realtime DRIVE_DELAY = 1000.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int HRESET_CYCLES = 2;
  localparam int DRIFT_CYCLES = 120;
  localparam realtime DRIFT_STEP = 7.0;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_BASE_SIZE = 12'h004;
  localparam logic [11:0] ADDR_SCALE = 12'h008;
  localparam logic [11:0] ADDR_OFFSET = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_ID = 12'h018;
  localparam logic [11:0] UNMAPPED [6] = '{12'h01C, 12'h020, 12'h040, 12'h100, 12'h7FC, 12'hFFC};

  // clocks
  // hclk keeps its mean period but sweeps its phase against core_clk by a
  // little more than one core period every DRIFT_CYCLES cycles.
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  int   hclk_count = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    realtime period;
    forever begin
      period = HCLK_PERIOD + ((((hclk_count / DRIFT_CYCLES) % 2) == 0) ? DRIFT_STEP : -DRIFT_STEP);
      #(period / 2.0);
      hclk = 1'b1;
      #(period / 2.0);
      hclk = 1'b0;
      hclk_count++;
    end
  end

  // design under test
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_en = 1'b0;
  logic [0:0]  core_rst;
  logic        hrst;
  logic        hrst_delayed;
  logic        core_rst_hclk;
  logic        hrst_core;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  cfg_t        cfg;
  logic        commit_valid;
  logic [1:0]  commit_flags;
  logic        handshake_busy;
  logic        status_busy;
  logic [3:0]  status_errors;

  logic        cfg_pending_valid;
  cfg_t        cfg_pending;
  logic        cfg_take = 1'b0;
  logic        err_clear;
  logic [3:0]  err_flags = '0;

  ilr_rst #(.COPIES(1)) u_rst (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_rst      (core_rst),
    .hrst          (hrst),
    .hrst_delayed  (hrst_delayed),
    .core_rst_hclk (core_rst_hclk),
    .hrst_core     (hrst_core)
  );

  ilr_ahb #(.LANES(LANES)) u_ahb (
    .hclk           (hclk),
    .hrst           (hrst),
    .scan_en        (scan_en),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .cfg            (cfg),
    .commit_valid   (commit_valid),
    .commit_flags   (commit_flags),
    .handshake_busy (handshake_busy),
    .status_busy    (status_busy),
    .status_errors  (status_errors)
  );

  ilr_cdc u_cdc (
    .hclk              (hclk),
    .hrst              (hrst),
    .hrst_delayed      (hrst_delayed),
    .core_rst_hclk     (core_rst_hclk),
    .scan_en           (scan_en),
    .commit_valid      (commit_valid),
    .commit_flags      (commit_flags),
    .cfg               (cfg),
    .handshake_busy    (handshake_busy),
    .status_busy       (status_busy),
    .status_errors     (status_errors),
    .core_clk          (core_clk),
    .core_rst          (core_rst[0]),
    .hrst_core         (hrst_core),
    .cfg_pending_valid (cfg_pending_valid),
    .cfg_pending       (cfg_pending),
    .cfg_take          (cfg_take),
    .err_clear         (err_clear),
    .err_flags         (err_flags)
  );

  // run options
  bit sync_model;
  bit checking = 1'b0;
  int errors = 0;
  int take_percent = 50;
  int error_set_percent = 0;
  int idle_percent = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t ps: %s", $realtime, message);
  endtask

  // ------------------------------------------------------------------
  // AHB master
  // ------------------------------------------------------------------

  typedef struct {
    bit          write;
    bit          ours;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] data;
    int          tag;
  } transfer_t;

  transfer_t   issue_queue[$];
  bit          address_valid = 1'b0;
  transfer_t   address_slot;
  bit          data_valid = 1'b0;
  transfer_t   data_slot;
  int          data_waits;
  bit          data_error_first;
  bit          data_expect_stall;
  realtime     data_address_time;
  bit          data_ours = 1'b0;
  int          next_tag = 0;
  int          hreset_left = 0;
  logic [31:0] read_result [int];
  bit          finished [int];

  assign hready = data_ours ? hreadyout : 1'b1;

  // register model
  logic [31:0] model [4];
  localparam logic [31:0] MASKS [4] = '{32'h0000_0003, 32'h07FF_07FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

  function automatic cfg_t model_cfg();
    cfg_t value;
    value.el0_en = model[0][0];
    value.el1_en = model[0][1];
    value.width = model[1][10:0];
    value.height = model[1][26:16];
    value.scale_x = model[2][15:0];
    value.scale_y = model[2][31:16];
    value.off_lx = model[3][7:0];
    value.off_ly = model[3][15:8];
    value.off_cx = model[3][23:16];
    value.off_cy = model[3][31:24];
    return value;
  endfunction

  // ------------------------------------------------------------------
  // commit scoreboard
  // ------------------------------------------------------------------

  typedef struct {
    logic [1:0] flags;
    cfg_t       cfg;
    realtime    written;
    bit         launched;
    bit         lossable;
    bit         delivered;
    bit         lost;
    realtime    delivered_time;
  } record_t;

  record_t records[$];
  int      pending_record = -1;
  int      flight_record = -1;
  realtime fabric_reset_time = -1.0e9;
  bit      pending_held = 1'b0;
  realtime pending_end_time = -1.0e9;
  realtime last_delivery_time = -1.0e9;
  realtime shadow_change_time = -1.0e9;
  int      deliveries = 0;
  int      clears_seen = 0;

  typedef struct {
    realtime    time_stamp;
    logic [3:0] value;
  } error_change_t;

  error_change_t error_history[$];

  function automatic bit undelivered_required(input realtime earlier);
    foreach (records[index]) begin
      if (!records[index].delivered && !records[index].lost && !records[index].lossable && (records[index].written < earlier)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a pending configuration must show as COMMIT_BUSY, except in the cycles
  // after a fabric reset, which clears the handshake that covers the
  // synchronizer delay
  function automatic bit pending_requires_busy(input realtime at);
    if (!pending_held || pending_record < 0 || (at - fabric_reset_time < 4.0 * HCLK_PERIOD)) begin
      return 1'b0;
    end
    return !records[pending_record].lossable || (records[pending_record].delivered_time < at - 4.0 * HCLK_PERIOD);
  endfunction

  function automatic bit undelivered_any(input realtime since);
    foreach (records[index]) begin
      if (!records[index].delivered && !records[index].lost && (records[index].written > since)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Each error bit crosses on its own, so each read bit must have had its
  // value in the core domain within the window; the word as a whole need not.
  function automatic bit errors_seen_recently(input logic [3:0] value, input realtime window);
    for (int flag = 0; flag < 4; flag++) begin
      bit seen;
      seen = (err_flags[flag] == value[flag]);
      for (int index = error_history.size() - 1; index >= 0 && !seen; index--) begin
        if (error_history[index].value[flag] == value[flag]) begin
          seen = 1'b1;
        end
        if (error_history[index].time_stamp < $realtime - window) begin
          break;
        end
      end
      if (!seen) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // check one completed transfer against the model
  task automatic complete(input transfer_t item, input logic response, input logic [31:0] read_data,
                          input int waits, input bit error_first, input bit expect_stall,
                          input realtime address_time);
    logic [2:0] index;
    bit mapped;
    bit bad;
    index = item.addr[4:2];
    mapped = (item.addr[11:5] == 7'd0) && (index != 3'd7);
    bad = !mapped || (item.write && (item.size != 3'b010));
    read_result[item.tag] = read_data;
    finished[item.tag] = 1'b1;
    if (!item.ours) begin
      return;
    end
    if (bad) begin
      if (response !== 1'b1 || waits != 1 || !error_first) begin
        fail($sformatf("transfer %0h %s size %0d: expected a two-cycle ERROR, got resp %b after %0d waits (first cycle error %b)",
                       item.addr, item.write ? "write" : "read", item.size, response, waits, error_first));
      end
      return;
    end
    if (response !== 1'b0 || error_first) begin
      fail($sformatf("transfer %0h: unexpected ERROR", item.addr));
    end
    if (item.write) begin
      if (index <= 3'd4) begin
        if (expect_stall && waits == 0) begin
          fail($sformatf("write %0h during a commit was not stalled", item.addr));
        end
        if (!expect_stall && waits != 0) begin
          fail($sformatf("write %0h stalled %0d cycles with no commit in flight", item.addr, waits));
        end
        if (u_cdc.stored || u_cdc.sent) begin
          fail($sformatf("write %0h completed before the acknowledge of the commit in flight", item.addr));
        end
        if (undelivered_required($realtime)) begin
          fail($sformatf("write %0h completed before the core took the commit in flight", item.addr));
        end
      end else if (waits != 0) begin
        fail($sformatf("write %0h stalled", item.addr));
      end
      if (index <= 3'd3) begin
        model[index] = item.data & MASKS[index];
      end
      if (index == 3'd4 && item.data[1:0] != 2'b00) begin
        record_t entry;
        entry.flags = item.data[1:0];
        entry.cfg = model_cfg();
        entry.written = $realtime;
        entry.launched = 1'b0;
        entry.lossable = 1'b0;
        entry.delivered = 1'b0;
        entry.lost = 1'b0;
        entry.delivered_time = 0.0;
        records.push_back(entry);
      end
    end else begin
      if (waits != 0) begin
        fail($sformatf("read %0h stalled %0d cycles", item.addr, waits));
      end
      case (index)
        3'd0, 3'd1, 3'd2, 3'd3: begin
          if (read_data !== model[index]) begin
            fail($sformatf("read %0h: %h, expected %h", item.addr, read_data, model[index]));
          end
        end
        3'd4: begin
          if (read_data !== 32'd0) begin
            fail($sformatf("read COMMIT: %h, expected 0", read_data));
          end
        end
        3'd5: begin
          if ((read_data & 32'hFFFF_F0FE) !== 32'd0) begin
            fail($sformatf("read STATUS: %h has unused bits set", read_data));
          end
          if (read_data[0] !== 1'b1 && undelivered_required(address_time + 1.0)) begin
            fail("STATUS reads COMMIT_BUSY 0 while a commit is on its way");
          end
          if (read_data[0] !== 1'b1 && pending_requires_busy(address_time)) begin
            fail("STATUS reads COMMIT_BUSY 0 while a configuration is pending");
          end
          if (!errors_seen_recently(read_data[11:8], 5.0 * HCLK_PERIOD)) begin
            fail($sformatf("STATUS error bits %b were not set in the core domain recently", read_data[11:8]));
          end
        end
        3'd6: begin
          if (read_data !== {24'h494C52, 8'(LANES)}) begin
            fail($sformatf("read ID: %h", read_data));
          end
        end
        default: ;
      endcase
    end
  endtask

  // one process drives the bus and hresetn at every hclk edge
  always @(posedge hclk) begin
    bit in_reset;
    bit releasing;
    in_reset = (hresetn === 1'b0);
    releasing = 1'b0;

    if (hreset_left > 0) begin
      hresetn <= #(DRIVE_DELAY) 1'b0;
      hreset_left--;
    end else begin
      releasing = in_reset;
      hresetn <= #(DRIVE_DELAY) 1'b1;
    end

    if (in_reset) begin
      if (data_valid) begin
        finished[data_slot.tag] = 1'b1;
        read_result[data_slot.tag] = 'x;
      end
      data_valid = 1'b0;
      data_ours <= 1'b0;
      if (address_valid) begin
        finished[address_slot.tag] = 1'b1;
        read_result[address_slot.tag] = 'x;
      end
      address_valid = 1'b0;
      fabric_reset_time = $realtime;
      for (int index = 0; index < 4; index++) begin
        model[index] = '0;
      end
      // the fabric reset drops stored commits and may lose the one in flight
      foreach (records[index]) begin
        if (!records[index].delivered) begin
          records[index].lossable = 1'b1;
          records[index].launched = 1'b1;
        end
      end
      if (releasing && issue_queue.size() > 0) begin
        address_slot = issue_queue.pop_front();
        address_valid = 1'b1;
      end
    end else begin
      if (data_valid) begin
        if (hready) begin
          complete(data_slot, hresp, hrdata, data_waits, data_error_first, data_expect_stall, data_address_time);
          data_valid = 1'b0;
        end else begin
          data_waits++;
          if (data_ours && hresp) begin
            data_error_first = 1'b1;
          end
        end
      end
      if (hready) begin
        if (address_valid) begin
          data_slot = address_slot;
          data_valid = 1'b1;
          data_waits = 0;
          data_error_first = 1'b0;
          data_address_time = $realtime;
          data_expect_stall = address_slot.ours && address_slot.write && (address_slot.addr[11:2] <= 10'd4)
                              && (handshake_busy || commit_valid);
          data_ours <= address_slot.ours;
        end else begin
          data_ours <= 1'b0;
        end
        address_valid = 1'b0;
        if (issue_queue.size() > 0 && ($urandom_range(99, 0) >= idle_percent)) begin
          address_slot = issue_queue.pop_front();
          address_valid = 1'b1;
        end
      end
    end

    // drive the address phase and the write data
    if (address_valid) begin
      hsel <= #(DRIVE_DELAY) address_slot.ours;
      haddr <= #(DRIVE_DELAY) address_slot.addr;
      htrans <= #(DRIVE_DELAY) 2'b10;
      hwrite <= #(DRIVE_DELAY) address_slot.write;
      hsize <= #(DRIVE_DELAY) address_slot.size;
    end else begin
      hsel <= #(DRIVE_DELAY) 1'($urandom_range(1, 0));
      haddr <= #(DRIVE_DELAY) 12'($urandom);
      htrans <= #(DRIVE_DELAY) 2'b00;
      hwrite <= #(DRIVE_DELAY) 1'($urandom_range(1, 0));
      hsize <= #(DRIVE_DELAY) 3'b010;
    end
    if (data_valid && data_slot.write) begin
      hwdata <= #(DRIVE_DELAY) data_slot.data;
    end else begin
      hwdata <= #(DRIVE_DELAY) $urandom;
    end
  end

  function automatic int queue_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                        input logic [2:0] size = 3'b010, input bit ours = 1'b1);
    transfer_t item;
    item.write = write;
    item.ours = ours;
    item.addr = addr;
    item.size = size;
    item.data = data;
    item.tag = next_tag++;
    finished[item.tag] = 1'b0;
    issue_queue.push_back(item);
    return item.tag;
  endfunction

  task automatic wait_tag(input int tag);
    int guard;
    guard = 0;
    while (!finished[tag]) begin
      @(negedge hclk);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("transfer %0d never completed", tag));
        return;
      end
    end
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data);
    int tag;
    @(negedge hclk);
    tag = queue_transfer(1'b1, addr, data);
    wait_tag(tag);
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data);
    int tag;
    @(negedge hclk);
    tag = queue_transfer(1'b0, addr, '0);
    wait_tag(tag);
    data = read_result[tag];
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (issue_queue.size() > 0 || address_valid || data_valid) begin
      @(negedge hclk);
      guard++;
      if (guard > 4000) begin
        fail("AHB traffic did not drain");
        return;
      end
    end
  endtask

  int unique_count = 1;

  // write a configuration that differs from every earlier one
  task automatic queue_unique_config();
    void'(queue_transfer(1'b1, ADDR_CTRL, $urandom));
    void'(queue_transfer(1'b1, ADDR_BASE_SIZE, $urandom));
    void'(queue_transfer(1'b1, ADDR_SCALE, {16'($urandom), 16'(unique_count)}));
    void'(queue_transfer(1'b1, ADDR_OFFSET, $urandom));
    unique_count++;
  endtask

  // ------------------------------------------------------------------
  // core side: takes, error flags, deliveries
  // ------------------------------------------------------------------

  bit      capture_before = 1'b0;
  logic [1:0] capture_flags;
  cfg_t    capture_cfg;

  always @(u_cdc.shadow_cfg or u_cdc.shadow_flags) begin
    shadow_change_time = $realtime;
  end

  always @(err_flags) begin
    error_change_t change;
    change.time_stamp = $realtime;
    change.value = err_flags;
    error_history.push_back(change);
    if (error_history.size() > 64) begin
      void'(error_history.pop_front());
    end
  end

  always @(posedge core_clk) begin
    logic [3:0] next_errors;

    if (checking) begin
      if ($isunknown({cfg_pending_valid, err_clear})) begin
        fail("core side control output unknown");
      end

      // results of last edge's capture
      if (capture_before) begin
        if (capture_flags[0] && (cfg_pending_valid !== 1'b1 || cfg_pending !== capture_cfg)) begin
          fail("captured configuration not presented as pending");
        end
        if (err_clear !== capture_flags[1]) begin
          fail("error clear pulse does not follow the captured flags");
        end
      end else if (err_clear === 1'b1) begin
        fail("error clear pulse without a commit");
      end

      // a take ends the pending configuration
      if (core_rst[0]) begin
        if (pending_held) begin
          pending_end_time = $realtime;
        end
        pending_held = 1'b0;
      end else if (cfg_take && cfg_pending_valid && pending_held) begin
        pending_held = 1'b0;
        pending_end_time = $realtime;
      end

      // a reset in the core domain may drop commits already sent
      if (core_rst[0]) begin
        foreach (records[index]) begin
          if (records[index].launched && !records[index].delivered) begin
            records[index].lossable = 1'b1;
          end
        end
      end

      // deliveries, in order, never of an unknown configuration
      capture_before = u_cdc.capture;
      if (u_cdc.capture) begin
        int match;
        capture_flags = u_cdc.shadow_flags;
        capture_cfg = u_cdc.shadow_cfg;
        if ($realtime - shadow_change_time < CORE_PERIOD) begin
          fail("shadow configuration changed less than one core period before its capture");
        end
        match = flight_record;
        if (match < 0 || records[match].delivered) begin
          fail($sformatf("core captured a commit that was not sent (flags %b)", capture_flags));
        end else if (records[match].flags != capture_flags || (capture_flags[0] && records[match].cfg != capture_cfg)) begin
          fail($sformatf("core captured flags %b and a configuration that differ from the commit sent", capture_flags));
        end else begin
          for (int index = 0; index < match; index++) begin
            if (!records[index].delivered && !records[index].lost) begin
              if (!records[index].lossable) begin
                fail($sformatf("commit %0d was lost without a reset", index));
              end
              records[index].lost = 1'b1;
            end
          end
          records[match].delivered = 1'b1;
          records[match].delivered_time = $realtime;
          deliveries++;
          last_delivery_time = $realtime;
          if (capture_flags[0]) begin
            pending_record = match;
            pending_held = 1'b1;
            pending_end_time = -1.0;
          end
          if (capture_flags[1]) begin
            clears_seen++;
          end
        end
      end
    end

    // drive the picture-start take and the sticky error flags
    if (!core_rst[0] && cfg_pending_valid === 1'b1 && ($urandom_range(99, 0) < take_percent)) begin
      cfg_take <= 1'b1;
    end else begin
      cfg_take <= 1'b0;
    end

    next_errors = err_flags;
    if (core_rst[0] || err_clear === 1'b1) begin
      next_errors = '0;
    end
    if ($urandom_range(999, 0) < error_set_percent) begin
      next_errors[$urandom_range(3, 0)] = 1'b1;
    end
    err_flags <= next_errors;
  end

  // fabric side: launches, unknowns and COMMIT_BUSY
  always @(posedge hclk) begin
    if (checking) begin
      if ($isunknown({hreadyout, hresp, handshake_busy, status_busy, status_errors})) begin
        fail("fabric side output unknown");
      end
      // an acknowledge must follow the capture of the commit it ends
      if (u_cdc.sent && !hrst && !u_cdc.launch && (u_cdc.ack_sync == u_cdc.request) && flight_record >= 0
          && !records[flight_record].delivered && !records[flight_record].lossable) begin
        fail($sformatf("commit %0d acknowledged before the core captured it", flight_record));
      end
      if (u_cdc.launch) begin
        if (core_rst_hclk) begin
          fail("commit launched while the core reset is seen");
        end
        foreach (records[index]) begin
          if (!records[index].launched && !records[index].delivered) begin
            records[index].launched = 1'b1;
            flight_record = index;
            break;
          end
        end
      end
      if (!status_busy) begin
        if (undelivered_required($realtime - 1.0)) begin
          fail("COMMIT_BUSY low while a commit is on its way");
        end
        if (pending_requires_busy($realtime)) begin
          fail("COMMIT_BUSY low while a configuration is pending");
        end
      end else if (!undelivered_any($realtime - 60.0 * HCLK_PERIOD)
                   && !pending_held
                   && ($realtime - pending_end_time > 8.0 * HCLK_PERIOD)
                   && ($realtime - last_delivery_time > 10.0 * HCLK_PERIOD)
                   && core_rst_n && hresetn && !core_rst_hclk) begin
        fail("COMMIT_BUSY stays high with nothing in flight or pending");
      end
    end
  end

  // reset timing of the synchronizer chain
  realtime core_reset_port_time;
  bit      core_reset_port_low = 1'b0;

  always @(core_rst_n) begin
    core_reset_port_time = $realtime;
  end

  always @(core_rst[0]) begin
    realtime delay;
    int edges;
    if (checking && !$isunknown(core_rst[0])) begin
      delay = $realtime - core_reset_port_time;
      edges = int'($ceil(delay / CORE_PERIOD - 0.001));
      if (!sync_model && edges != 3) begin
        fail($sformatf("core reset changed %0.1f ps (%0d edges) after its port", delay, edges));
      end
      if (sync_model && (edges < 3 || edges > 5)) begin
        fail($sformatf("core reset changed %0d edges after its port", edges));
      end
    end
  end

  // ------------------------------------------------------------------
  // reset and wait helpers
  // ------------------------------------------------------------------

  // The port changes at a random point of the low clock phase, never at an
  // edge, where a zero-delay simulation would decide the race arbitrarily.
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    #(($urandom_range(950, 50) / 1000.0) * CORE_PERIOD / 2.0);
    core_rst_n = 1'b0;
    #(cycles * CORE_PERIOD);
    core_rst_n = 1'b1;
    #(4 * CORE_PERIOD);
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge hclk);
    hreset_left = cycles;
    @(negedge hclk);
    while (hreset_left > 0 || hresetn !== 1'b1) begin
      @(negedge hclk);
    end
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // wait until every commit that must arrive has arrived
  task automatic settle(input string step);
    int guard;
    drain();
    guard = 0;
    while (undelivered_required($realtime) && guard < 400) begin
      wait_hclk(1);
      guard++;
    end
    if (undelivered_required($realtime)) begin
      fail($sformatf("%s: a commit was never delivered", step));
    end
    wait_hclk(12);
  endtask

  // commit and check that it arrives
  task automatic commit_and_check(input logic [1:0] flags, input string step);
    int earlier;
    earlier = deliveries;
    @(negedge hclk);
    queue_unique_config();
    void'(queue_transfer(1'b1, ADDR_COMMIT, {30'd0, flags}));
    settle(step);
    if (deliveries == earlier) begin
      fail($sformatf("%s: commit not delivered", step));
    end
  endtask

  // ------------------------------------------------------------------
  // steps
  // ------------------------------------------------------------------

  task automatic step_reset_values();
    logic [31:0] value;
    $display("unit config: both resets at minimum length, then reset values");
    wait_hclk(5);
    fork
      core_reset(CORE_RESET_CYCLES);
      fabric_reset(HRESET_CYCLES);
    join
    wait_hclk(8);
    checking = 1'b1;
    read_word(ADDR_CTRL, value);
    read_word(ADDR_BASE_SIZE, value);
    read_word(ADDR_SCALE, value);
    read_word(ADDR_OFFSET, value);
    read_word(ADDR_COMMIT, value);
    read_word(ADDR_STATUS, value);
    if (value !== 32'd0) begin
      fail($sformatf("STATUS after reset: %h", value));
    end
    read_word(ADDR_ID, value);
  endtask

  task automatic step_registers();
    int tag;
    $display("unit config: register write and read-back, back to back");
    for (int round = 0; round < 8; round++) begin
      @(negedge hclk);
      for (int index = 0; index < 4; index++) begin
        void'(queue_transfer(1'b1, 12'(4 * index), $urandom));
        void'(queue_transfer(1'b0, 12'(4 * index), '0));
      end
      void'(queue_transfer(1'b0, ADDR_ID, '0));
      void'(queue_transfer(1'b0, ADDR_COMMIT, '0));
      tag = queue_transfer(1'b0, ADDR_STATUS, '0);
      wait_tag(tag);
    end
    // byte and halfword reads are served as words
    @(negedge hclk);
    void'(queue_transfer(1'b0, ADDR_SCALE, '0, 3'b000));
    void'(queue_transfer(1'b0, ADDR_SCALE + 12'd2, '0, 3'b001));
    // transfers to another slave are ignored
    for (int index = 0; index < 8; index++) begin
      void'(queue_transfer(1'($urandom_range(1, 0)), 12'($urandom_range(6, 0) * 4), $urandom, 3'b010, 1'b0));
    end
    void'(queue_transfer(1'b0, ADDR_SCALE, '0));
    drain();
  endtask

  task automatic step_errors();
    logic [31:0] value;
    $display("unit config: ERROR responses and ignored writes");
    @(negedge hclk);
    for (int index = 0; index < 7; index++) begin
      void'(queue_transfer(1'b1, 12'(4 * index), $urandom, 3'b000));
      void'(queue_transfer(1'b1, 12'(4 * index + 2), $urandom, 3'b001));
      void'(queue_transfer(1'b0, 12'(4 * index), '0));
    end
    foreach (UNMAPPED[index]) begin
      void'(queue_transfer(1'b1, UNMAPPED[index], $urandom));
      void'(queue_transfer(1'b0, UNMAPPED[index], '0));
      void'(queue_transfer(1'b0, ADDR_CTRL, '0));
    end
    void'(queue_transfer(1'b1, ADDR_STATUS, 32'hFFFF_FFFF));
    void'(queue_transfer(1'b1, ADDR_ID, 32'hFFFF_FFFF));
    void'(queue_transfer(1'b0, ADDR_STATUS, '0));
    void'(queue_transfer(1'b0, ADDR_ID, '0));
    // a bad-size COMMIT must not commit, which the scoreboard would see
    void'(queue_transfer(1'b1, ADDR_COMMIT, 32'd3, 3'b000));
    drain();
    wait_hclk(20);
    read_word(ADDR_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("bad-size COMMIT set COMMIT_BUSY");
    end
  endtask

  task automatic step_commit();
    int tag;
    logic [31:0] value;
    $display("unit config: commit, COMMIT_BUSY until the picture start takes it");
    take_percent = 0;
    @(negedge hclk);
    queue_unique_config();
    void'(queue_transfer(1'b1, ADDR_COMMIT, 32'd1));
    tag = queue_transfer(1'b0, ADDR_STATUS, '0);
    wait_tag(tag);
    if (read_result[tag][0] !== 1'b1) begin
      fail("STATUS right after COMMIT does not read COMMIT_BUSY");
    end
    settle("commit");
    read_word(ADDR_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail("COMMIT_BUSY cleared before the configuration was taken");
    end
    take_percent = 100;
    wait_hclk(10);
    read_word(ADDR_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("COMMIT_BUSY still set after the take");
    end
    // a commit that only clears errors
    commit_and_check(2'b10, "clear only");
    // a COMMIT write of zero does nothing
    write_word(ADDR_COMMIT, 32'd0);
    read_word(ADDR_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("COMMIT of zero set COMMIT_BUSY");
    end
  endtask

  task automatic step_back_to_back();
    $display("unit config: back-to-back commits and writes stalled behind them");
    for (int round = 0; round < 12; round++) begin
      take_percent = (round % 3 == 0) ? 0 : 50;
      @(negedge hclk);
      queue_unique_config();
      void'(queue_transfer(1'b1, ADDR_COMMIT, 32'd1));
      // stalled behind the handshake
      void'(queue_transfer(1'b1, ADDR_SCALE, {16'($urandom), 16'(unique_count)}));
      unique_count++;
      void'(queue_transfer(1'b0, ADDR_SCALE, '0));
      void'(queue_transfer(1'b1, ADDR_COMMIT, 32'($urandom_range(3, 1))));
      void'(queue_transfer(1'b1, ADDR_COMMIT, 32'($urandom_range(3, 1))));
      void'(queue_transfer(1'b0, ADDR_STATUS, '0));
      void'(queue_transfer(1'b1, ADDR_OFFSET, $urandom));
      void'(queue_transfer(1'b1, ADDR_COMMIT, 32'd1));
      void'(queue_transfer(1'b0, ADDR_OFFSET, '0));
      settle("back to back");
    end
    take_percent = 50;
  endtask

  task automatic step_error_clear();
    logic [31:0] value;
    $display("unit config: error bits through the synchronizer and CLEAR_ERRORS");
    for (int round = 0; round < 4; round++) begin
      error_set_percent = 1000;
      wait_core(4);
      error_set_percent = 0;
      wait_hclk(5);
      read_word(ADDR_STATUS, value);
      if (value[11:8] === 4'd0) begin
        fail("error bits not shown in STATUS");
      end
      commit_and_check((round % 2 == 0) ? 2'b10 : 2'b11, "clear errors");
      read_word(ADDR_STATUS, value);
      if (value[11:8] !== 4'd0) begin
        fail($sformatf("error bits %b not cleared", value[11:8]));
      end
    end
  endtask

  task automatic step_fabric_reset_sweep();
    int tag_write;
    int tag_read;
    $display("unit config: hresetn alone at minimum length in every cycle of a commit");
    for (int round = 0; round < 3; round++) begin
      for (int offset = 0; offset < 16; offset++) begin
        take_percent = $urandom_range(100, 0);
        @(negedge hclk);
        queue_unique_config();
        void'(queue_transfer(1'b1, ADDR_COMMIT, 32'($urandom_range(3, 1))));
        void'(queue_transfer(1'b1, ADDR_COMMIT, 32'($urandom_range(3, 1))));
        drain();
        wait_hclk(offset);
        fork
          fabric_reset(HRESET_CYCLES);
          begin
            // first transfers after the reset, queued while it is asserted:
            // a commit at once, then a write and read-back stalled behind it
            @(negedge hclk);
            @(negedge hclk);
            if (offset % 2 == 0) begin
              void'(queue_transfer(1'b1, ADDR_COMMIT, 32'($urandom_range(3, 1))));
            end
            tag_write = queue_transfer(1'b1, ADDR_SCALE, {16'hA5A5, 16'(unique_count)});
            unique_count++;
            tag_read = queue_transfer(1'b0, ADDR_SCALE, '0);
            void'(queue_transfer(1'b1, ADDR_COMMIT, 32'd1));
            void'(queue_transfer(1'b0, ADDR_STATUS, '0));
          end
        join
        wait_tag(tag_read);
        settle("hresetn sweep");
      end
    end
  endtask

  task automatic step_core_reset_sweep();
    logic [31:0] value;
    $display("unit config: core_rst_n alone at minimum length in every cycle of a commit");
    for (int round = 0; round < 2; round++) begin
      for (int offset = 0; offset < 48; offset++) begin
        take_percent = $urandom_range(100, 0);
        @(negedge hclk);
        queue_unique_config();
        void'(queue_transfer(1'b1, ADDR_COMMIT, 32'($urandom_range(3, 1))));
        drain();
        fork
          begin
            wait_core(offset);
            core_reset(CORE_RESET_CYCLES);
          end
          begin
            for (int index = 0; index < 10; index++) begin
              void'(queue_transfer(1'b0, ADDR_STATUS, '0));
              void'(queue_transfer(1'b1, ADDR_COMMIT, 32'($urandom_range(3, 1))));
            end
            drain();
          end
        join
        settle("core reset sweep");
        commit_and_check(2'b01, "after core reset");
      end
    end
  endtask

  task automatic step_commit_in_core_reset();
    logic [31:0] value;
    int earlier;
    $display("unit config: commits written during and just after a core reset");
    for (int round = 0; round < 12; round++) begin
      take_percent = 0;
      earlier = deliveries;
      @(negedge core_clk);
      #(($urandom_range(950, 50) / 1000.0) * CORE_PERIOD / 2.0);
      core_rst_n = 1'b0;
      wait_hclk(5);
      // the port stays usable
      queue_unique_config();
      void'(queue_transfer(1'b0, ADDR_SCALE, '0));
      if (round % 2 == 0) begin
        void'(queue_transfer(1'b1, ADDR_COMMIT, 32'd1));
        void'(queue_transfer(1'b0, ADDR_STATUS, '0));
      end
      drain();
      wait_hclk(3);
      if (round % 2 == 0) begin
        read_word(ADDR_STATUS, value);
        if (value[0] !== 1'b1) begin
          fail("COMMIT_BUSY not set for a commit held by the core reset");
        end
        if (deliveries != earlier) begin
          fail("commit delivered while the core domain was in reset");
        end
      end
      @(negedge core_clk);
      #(CORE_PERIOD / 4.0);
      core_rst_n = 1'b1;
      if (round % 2 == 1) begin
        // within the cycles in which the fabric still sees the reset
        wait_hclk(round / 4);
        @(negedge hclk);
        void'(queue_transfer(1'b1, ADDR_COMMIT, 32'd1));
      end
      settle("commit in core reset");
      if (deliveries == earlier) begin
        fail("commit held by the core reset was not delivered");
      end
      take_percent = 100;
      wait_hclk(10);
    end
    take_percent = 50;
  endtask

  task automatic step_both_resets();
    $display("unit config: both resets at minimum length, apart and together, during commits");
    for (int round = 0; round < 40; round++) begin
      int gap;
      take_percent = $urandom_range(100, 0);
      gap = $urandom_range(24, 0);
      @(negedge hclk);
      queue_unique_config();
      void'(queue_transfer(1'b1, ADDR_COMMIT, 32'($urandom_range(3, 1))));
      void'(queue_transfer(1'b1, ADDR_COMMIT, 32'($urandom_range(3, 1))));
      wait_hclk($urandom_range(8, 0));
      fork
        begin
          if (round % 2 == 0) begin
            wait_core(gap);
          end
          core_reset(CORE_RESET_CYCLES);
        end
        begin
          if (round % 2 == 1) begin
            wait_core(gap);
          end
          fabric_reset(HRESET_CYCLES);
        end
      join
      settle("both resets");
      commit_and_check(2'b01, "after both resets");
    end
  endtask

  bit core_reset_active = 1'b0;

  task automatic step_random(input int operations);
    $display("unit config: random traffic, takes, errors and resets (%0d operations)", operations);
    idle_percent = 20;
    for (int count = 0; count < operations; count++) begin
      int choice;
      choice = $urandom_range(99, 0);
      take_percent = $urandom_range(100, 0);
      error_set_percent = $urandom_range(5, 0);
      @(negedge hclk);
      if (choice < 30) begin
        void'(queue_transfer(1'b1, 12'($urandom_range(4, 0) * 4), $urandom));
      end else if (choice < 45) begin
        queue_unique_config();
        void'(queue_transfer(1'b1, ADDR_COMMIT, 32'($urandom_range(3, 0))));
      end else if (choice < 75) begin
        void'(queue_transfer(1'b0, 12'($urandom_range(6, 0) * 4), '0));
      end else if (choice < 80) begin
        void'(queue_transfer(1'($urandom_range(1, 0)), 12'($urandom), $urandom, 3'($urandom_range(2, 0))));
      end else if (choice < 85) begin
        void'(queue_transfer(1'($urandom_range(1, 0)), 12'($urandom), $urandom, 3'b010, 1'b0));
      end else if (choice < 87 && !core_reset_active) begin
        fork
          begin
            core_reset_active = 1'b1;
            core_reset(CORE_RESET_CYCLES + $urandom_range(8, 0));
            core_reset_active = 1'b0;
          end
        join_none
      end else if (choice < 88) begin
        fabric_reset(HRESET_CYCLES + $urandom_range(2, 0));
      end else begin
        wait_hclk($urandom_range(6, 0));
      end
      if (issue_queue.size() > 8) begin
        drain();
      end
    end
    idle_percent = 0;
    error_set_percent = 0;
    wait fork;
    settle("random");
  endtask

  // ------------------------------------------------------------------
  // main
  // ------------------------------------------------------------------

  initial begin
    int seed;
    int operations;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("operations=%d", operations)) begin
      operations = 3000;
    end
    sync_model = $test$plusargs("sync_model");
    void'($urandom(seed));
    $display("unit config: seed %0d, %s synchronizers", seed, sync_model ? "random-resolution" : "RTL");

    step_reset_values();
    step_registers();
    step_errors();
    step_commit();
    step_back_to_back();
    step_error_clear();
    step_fabric_reset_sweep();
    step_core_reset_sweep();
    step_commit_in_core_reset();
    step_both_resets();
    step_random(operations);

    take_percent = 100;
    wait_hclk(20);
    if (status_busy) begin
      fail("COMMIT_BUSY still set at the end");
    end
    $display("unit config: %0d commits written, %0d delivered, %0d error clears", records.size(), deliveries, clears_seen);
    if (errors == 0) begin
      $display("unit config: PASS");
    end else begin
      $display("unit config: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
