// Tree partition testbench

module fdb_tree_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int SWEEP_LIMIT = 300;
  localparam int RESPONSE_LIMIT = 64;
  localparam int SERVICE_TO_FORWARD = 7;
  localparam int FORWARD_TO_RESULT = 3;
  localparam int SRAM_RESPONSE = 3;
  localparam int FLOOD_RESPONSE = 2;
  localparam int DRAIN_CYCLES = 16;

  localparam logic [1:0] TABLE_SERVICE = 2'd0;
  localparam logic [1:0] TABLE_NEXT_HOP = 2'd1;
  localparam logic [1:0] TABLE_BRIDGE = 2'd2;
  localparam logic [1:0] TABLE_FLOOD = 2'd3;

  // Clock and reset
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit reset_request = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Design ports
  logic         svc_valid = 1'b0;
  logic [11:0]  svc_index = '0;
  logic         fwd_valid = 1'b0;
  logic         fwd_remote = 1'b0;
  logic [9:0]   fwd_bridge = '0;
  logic         fres_valid;
  logic         fres_svc_valid;
  logic [23:0]  fres_isid;
  logic [11:0]  fres_bvid;
  logic [27:0]  fres_flood_mask;
  logic         fres_nh_valid;
  logic [4:0]   fres_nh_port;
  logic         fres_bmac_valid;
  logic [47:0]  fres_bmac;
  logic         mnt_req_valid = 1'b0;
  logic         mnt_req_ready;
  logic         mnt_req_write = 1'b0;
  logic [1:0]   mnt_req_table = '0;
  logic [9:0]   mnt_req_index = '0;
  logic [127:0] mnt_req_wdata = '0;
  logic         mnt_rsp_valid;
  logic [127:0] mnt_rsp_rdata;
  logic [3:0]   scan_out;

  fdb_tree dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .svc_valid       (svc_valid),
    .svc_index       (svc_index),
    .fwd_valid       (fwd_valid),
    .fwd_remote      (fwd_remote),
    .fwd_bridge      (fwd_bridge),
    .fres_valid      (fres_valid),
    .fres_svc_valid  (fres_svc_valid),
    .fres_isid       (fres_isid),
    .fres_bvid       (fres_bvid),
    .fres_flood_mask (fres_flood_mask),
    .fres_nh_valid   (fres_nh_valid),
    .fres_nh_port    (fres_nh_port),
    .fres_bmac_valid (fres_bmac_valid),
    .fres_bmac       (fres_bmac),
    .mnt_req_valid   (mnt_req_valid),
    .mnt_req_ready   (mnt_req_ready),
    .mnt_req_write   (mnt_req_write),
    .mnt_req_table   (mnt_req_table),
    .mnt_req_index   (mnt_req_index),
    .mnt_req_wdata   (mnt_req_wdata),
    .mnt_rsp_valid   (mnt_rsp_valid),
    .mnt_rsp_rdata   (mnt_rsp_rdata)
  );

  // Errors
  string test_name = "tree";
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%0d] %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  // Table contents as software wrote them, indexed as in CMD_ADDR
  logic [127:0] service_rows [1024];
  logic [127:0] next_hop_rows [1024];
  logic [63:0]  bridge_rows [1024];
  logic [39:0]  flood_rows [16];

  // Clear the tables as the sweep does
  function automatic void clear_tables();
    for (int i = 0; i < 1024; i++) begin
      service_rows[i] = '0;
      next_hop_rows[i] = '0;
      bridge_rows[i] = '0;
    end
    for (int t = 0; t < 16; t++) begin
      flood_rows[t] = '0;
    end
  endfunction

  // Place entries as CMD_ADDR indexes them
  function automatic logic [9:0] service_place(logic [11:0] service);
    return {service[3:2], service[11:4]};
  endfunction

  function automatic logic [31:0] service_lane(logic [11:0] service);
    return service_rows[service_place(service)][32 * service[1:0] +: 32];
  endfunction

  function automatic logic [9:0] next_hop_place(logic [3:0] tree, logic [9:0] bridge);
    return {bridge[5:4], tree, bridge[9:6]};
  endfunction

  function automatic logic [9:0] bridge_place(logic [9:0] bridge);
    return {bridge[1:0], bridge[9:2]};
  endfunction

  function automatic logic [127:0] table_row(logic [1:0] table_id, logic [9:0] index);
    case (table_id)
      TABLE_SERVICE:  return service_rows[index];
      TABLE_NEXT_HOP: return next_hop_rows[index];
      TABLE_BRIDGE:   return 128'(bridge_rows[index]);
      default:        return 128'(flood_rows[index[3:0]]);
    endcase
  endfunction

  function automatic void write_row(logic [1:0] table_id, logic [9:0] index, logic [127:0] data);
    case (table_id)
      TABLE_SERVICE:  service_rows[index] = data;
      TABLE_NEXT_HOP: next_hop_rows[index] = data;
      TABLE_BRIDGE:   bridge_rows[index] = data[63:0];
      default:        flood_rows[index[3:0]] = data[39:0];
    endcase
  endfunction

  // Expected forwarding results
  typedef struct packed {
    logic        svc_valid;
    logic [23:0] isid;
    logic [11:0] bvid;
    logic [27:0] flood_mask;
    logic        nh_valid;
    logic [4:0]  nh_port;
    logic        bmac_valid;
    logic [47:0] bmac;
  } result_t;

  result_t results [longint];
  logic [31:0] looked_up_lanes [longint];
  longint results_due = 0;
  longint results_seen = 0;
  longint remote_seen = 0;

  // Lookup traffic
  typedef enum int {
    LOOKUPS_OFF,
    LOOKUPS_RANDOM,
    LOOKUPS_HOLD
  } lookup_mode_e;

  lookup_mode_e lookup_mode = LOOKUPS_OFF;
  int lookup_percent = 75;
  logic [1:0] hold_table = TABLE_SERVICE;
  logic [1:0] hold_sram = '0;
  logic [11:0] service_pool[$];
  logic [9:0] bridge_pool[$];
  longint last_lookup = -100;

  // Maintenance requests
  typedef struct packed {
    logic         write;
    logic [1:0]   table_id;
    logic [9:0]   index;
    logic [127:0] wdata;
  } request_t;

  request_t requests[$];
  request_t presented;
  request_t accepted;
  bit presenting = 1'b0;
  bit outstanding = 1'b0;
  longint accept_cycle = 0;
  bit accept_quiet = 1'b0;
  int max_wait = 0;
  longint responses_seen = 0;
  bit initialized = 1'b0;
  longint release_cycle = 0;

  // Find whether a write request holds a row
  function automatic bit request_touches(logic [1:0] table_id, logic [9:0] index);
    if (presenting && presented.write && presented.table_id == table_id && presented.index == index) begin
      return 1'b1;
    end
    return outstanding && accepted.write && accepted.table_id == table_id && accepted.index == index;
  endfunction

  function automatic logic [127:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Check the forwarding result of this cycle
  function automatic void check_result();
    result_t expected;
    result_t seen;
    bit valid;

    valid = results.exists(cycle);
    expected = valid ? results[cycle] : '0;
    seen = {fres_svc_valid, fres_isid, fres_bvid, fres_flood_mask,
            fres_nh_valid, fres_nh_port, fres_bmac_valid, fres_bmac};
    if (fres_valid !== valid) begin
      fail($sformatf("fres_valid %b, expected %b", fres_valid, valid));
    end
    if (seen !== expected) begin
      fail($sformatf("forwarding result %h, expected %h (valid %b)", seen, expected, valid));
    end
    if (valid) begin
      results.delete(cycle);
      results_seen++;
    end
  endfunction

  // Check the maintenance port in this cycle
  function automatic void check_maintenance();
    logic [127:0] expected;
    int wait_cycles;

    if (!rst_n) begin
      if (mnt_req_ready !== 1'b0 || mnt_rsp_valid !== 1'b0) begin
        fail($sformatf("maintenance handshake ready %b, response %b in reset", mnt_req_ready, mnt_rsp_valid));
      end
      return;
    end

    if (!initialized) begin
      if (mnt_rsp_valid !== 1'b0) begin
        fail("maintenance response during the sweep");
      end
      if (mnt_req_ready === 1'b1) begin
        initialized = 1'b1;
        note($sformatf("tables swept, ready %0d cycles after reset", cycle - release_cycle));
      end else if (cycle - release_cycle > SWEEP_LIMIT) begin
        fail("mnt_req_ready not high after the sweep");
        release_cycle = cycle;
      end
      return;
    end

    if (mnt_rsp_valid === 1'b1) begin
      if (!outstanding) begin
        fail("maintenance response without a request");
        return;
      end
      wait_cycles = int'(cycle - accept_cycle);
      if (accepted.table_id == TABLE_FLOOD || accept_quiet) begin
        if (wait_cycles != (accepted.table_id == TABLE_FLOOD ? FLOOD_RESPONSE : SRAM_RESPONSE)) begin
          fail($sformatf("table %0d response after %0d cycles", accepted.table_id, wait_cycles));
        end
      end else if (wait_cycles < SRAM_RESPONSE) begin
        fail($sformatf("table %0d response after %0d cycles", accepted.table_id, wait_cycles));
      end
      if (wait_cycles > max_wait) begin
        max_wait = wait_cycles;
      end
      expected = accepted.write ? '0 : table_row(accepted.table_id, accepted.index);
      if (mnt_rsp_rdata !== expected) begin
        fail($sformatf("table %0d index %h read %h, expected %h", accepted.table_id, accepted.index,
                       mnt_rsp_rdata, expected));
      end
      if (mnt_req_ready !== 1'b1) begin
        fail("mnt_req_ready low in the cycle of the response");
      end
      if (accepted.write) begin
        write_row(accepted.table_id, accepted.index, accepted.wdata);
      end
      outstanding = 1'b0;
      responses_seen++;
    end else if (outstanding) begin
      if (mnt_req_ready !== 1'b0) begin
        fail("mnt_req_ready high with a request outstanding");
      end
      if (cycle - accept_cycle > RESPONSE_LIMIT) begin
        fail($sformatf("no response to table %0d index %h", accepted.table_id, accepted.index));
        outstanding = 1'b0;
      end
    end else if (mnt_req_ready !== 1'b1) begin
      fail("mnt_req_ready low with no request outstanding");
    end
  endfunction

  // Drive the maintenance request of this cycle
  function automatic void drive_maintenance();
    if (!presenting && !outstanding && requests.size() > 0 && rst_n) begin
      presented = requests.pop_front();
      presenting = 1'b1;
    end

    // Scramble the fields outside a request, because the tree must hold what it accepted
    if (presenting) begin
      mnt_req_valid = 1'b1;
      {mnt_req_write, mnt_req_table, mnt_req_index, mnt_req_wdata} = presented;
    end else begin
      mnt_req_valid = 1'b0;
      mnt_req_write = 1'($urandom);
      mnt_req_table = 2'($urandom);
      mnt_req_index = 10'($urandom);
      mnt_req_wdata = random_row();
    end

    if (presenting && initialized && mnt_req_ready === 1'b1) begin
      accepted = presented;
      presenting = 1'b0;
      outstanding = 1'b1;
      accept_cycle = cycle;
    end
  endfunction

  // Pick a service for a lookup that avoids a row being written
  function automatic logic [11:0] pick_service();
    logic [11:0] service;

    for (int attempt = 0; attempt < 16; attempt++) begin
      if (service_pool.size() > 0 && $urandom_range(0, 7) != 0) begin
        service = service_pool[$urandom_range(0, service_pool.size() - 1)];
      end else begin
        service = 12'($urandom);
      end
      if (lookup_mode == LOOKUPS_HOLD && hold_table == TABLE_SERVICE) begin
        service[3:2] = hold_sram;
      end
      if (!request_touches(TABLE_SERVICE, service_place(service))) begin
        return service;
      end
    end
    return service ^ 12'h010;
  endfunction

  // Drive the lookups of this cycle
  function automatic void drive_lookups();
    bit start;
    bit remote;
    logic [9:0] bridge;
    logic [31:0] lane;
    logic [39:0] flood;
    logic [7:0] next_hop;
    logic [63:0] bridge_entry;
    result_t expected;

    // Forwarding lookup of the service lookup 7 cycles earlier
    if (looked_up_lanes.exists(cycle)) begin
      lane = looked_up_lanes[cycle];
      looked_up_lanes.delete(cycle);
      if (bridge_pool.size() > 0 && $urandom_range(0, 7) != 0) begin
        bridge = bridge_pool[$urandom_range(0, bridge_pool.size() - 1)];
      end else begin
        bridge = 10'($urandom);
      end
      remote = $urandom_range(0, 1);
      if (lookup_mode == LOOKUPS_HOLD && hold_table == TABLE_NEXT_HOP) begin
        bridge[5:4] = hold_sram;
        remote = 1'b1;
      end
      if (lookup_mode == LOOKUPS_HOLD && hold_table == TABLE_BRIDGE) begin
        bridge[1:0] = hold_sram;
        remote = 1'b1;
      end
      if (request_touches(TABLE_NEXT_HOP, next_hop_place(lane[27:24], bridge))
          || request_touches(TABLE_BRIDGE, bridge_place(bridge))) begin
        remote = 1'b0;
      end

      flood = flood_rows[lane[27:24]];
      next_hop = remote ? next_hop_rows[next_hop_place(lane[27:24], bridge)][8 * bridge[3:0] +: 8] : '0;
      bridge_entry = remote ? bridge_rows[bridge_place(bridge)] : '0;
      expected.svc_valid = lane[31];
      expected.isid = lane[23:0];
      expected.bvid = flood[39:28];
      expected.flood_mask = flood[27:0];
      expected.nh_valid = next_hop[7];
      expected.nh_port = next_hop[4:0];
      expected.bmac_valid = bridge_entry[63];
      expected.bmac = bridge_entry[47:0];
      results[cycle + FORWARD_TO_RESULT] = expected;
      results_due++;
      if (remote) begin
        remote_seen++;
      end

      fwd_valid = 1'b1;
      fwd_remote = remote;
      fwd_bridge = bridge;
      last_lookup = cycle;
    end else begin
      fwd_valid = 1'b0;
      fwd_remote = 1'($urandom);
      fwd_bridge = 10'($urandom);
    end

    // Service lookup
    case (lookup_mode)
      LOOKUPS_RANDOM: start = $urandom_range(0, 99) < lookup_percent;
      LOOKUPS_HOLD:   start = 1'b1;
      default:        start = 1'b0;
    endcase
    if (start && initialized && rst_n) begin
      svc_valid = 1'b1;
      svc_index = pick_service();
      looked_up_lanes[cycle + SERVICE_TO_FORWARD] = service_lane(svc_index);
      last_lookup = cycle;
    end else begin
      svc_valid = 1'b0;
      svc_index = 12'($urandom);
    end
  endfunction

  // Check the outputs and drive the inputs once a cycle, at the falling edge
  event stepped;

  always @(negedge clk) begin
    cycle++;
    check_result();
    check_maintenance();
    rst_n = !reset_request;
    if (!rst_n) begin
      presenting = 1'b0;
      outstanding = 1'b0;
      initialized = 1'b0;
      release_cycle = cycle;
    end
    drive_maintenance();
    drive_lookups();

    // Expect the exact answer time only with no lookup near the handshake
    if (outstanding && accept_cycle == cycle) begin
      accept_quiet = cycle - last_lookup > 2;
    end

    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
      $finish;
    end
    -> stepped;
  end

  // Wait for cycles to be checked and driven
  task automatic step(int count = 1);
    for (int i = 0; i < count; i++) begin
      @(stepped);
    end
  endtask

  // Wait for every queued request to be answered
  task automatic wait_idle();
    int limit;

    limit = RESPONSE_LIMIT * (requests.size() + 2);
    while ((requests.size() > 0 || presenting || outstanding) && limit > 0) begin
      step();
      limit--;
    end
    if (limit == 0) begin
      fail("maintenance requests did not drain");
    end
  endtask

  // Stop the lookups and let the results drain
  task automatic stop_lookups();
    lookup_mode = LOOKUPS_OFF;
    step(DRAIN_CYCLES);
    if (results_seen != results_due) begin
      fail($sformatf("%0d results still in flight", results_due - results_seen));
    end
  endtask

  // Queue a maintenance request
  function automatic void request(logic write, logic [1:0] table_id, logic [9:0] index, logic [127:0] wdata);
    request_t entry;

    entry.write = write;
    entry.table_id = table_id;
    entry.index = index;
    entry.wdata = write ? wdata : random_row();
    requests.push_back(entry);
  endfunction

  // Reset the tree from the next cycle on
  task automatic reset_tree(int low_cycles);
    results.delete();
    looked_up_lanes.delete();
    clear_tables();
    reset_request = 1'b1;
    step(low_cycles);
    reset_request = 1'b0;
  endtask

  // Wait for the sweep to finish
  task automatic wait_initialized();
    while (!initialized && errors == 0) begin
      step();
    end
  endtask

  // Queue a read of every row that software has written
  function automatic void queue_read_back();
    for (int i = 0; i < 1024; i++) begin
      if (service_rows[i] != '0) request(1'b0, TABLE_SERVICE, 10'(i), '0);
      if (next_hop_rows[i] != '0) request(1'b0, TABLE_NEXT_HOP, 10'(i), '0);
      if (bridge_rows[i] != '0) request(1'b0, TABLE_BRIDGE, 10'(i), '0);
    end
    for (int t = 0; t < 16; t++) begin
      request(1'b0, TABLE_FLOOD, {6'($urandom), 4'(t)}, '0);
    end
  endfunction

  // Program services, bridges, next hops and flood rows
  task automatic program_tables();
    logic [9:0] place;
    logic [9:0] bridge;

    service_pool.delete();
    bridge_pool.delete();
    for (int r = 0; r < 32; r++) begin
      place = 10'($urandom);
      request(1'b1, TABLE_SERVICE, place, random_row());
      for (int l = 0; l < 4; l++) begin
        service_pool.push_back({place[7:0], place[9:8], 2'(l)});
      end
    end
    for (int b = 0; b < 8; b++) begin
      bridge = 10'($urandom);
      bridge_pool.push_back(bridge);
      request(1'b1, TABLE_BRIDGE, bridge_place(bridge), random_row());
      for (int t = 0; t < 16; t++) begin
        request(1'b1, TABLE_NEXT_HOP, next_hop_place(4'(t), bridge), random_row());
      end
    end
    for (int t = 0; t < 16; t++) begin
      request(1'b1, TABLE_FLOOD, {6'($urandom), 4'(t)}, random_row());
    end
    wait_idle();
  endtask

  // Write and read one SRAM while lookups enable it in every cycle
  task automatic hold_sram_access(logic [1:0] table_id, logic [1:0] sram, int hold_cycles);
    logic [9:0] index;
    longint start;
    longint answered;

    index = {sram, 8'($urandom)};
    hold_table = table_id;
    hold_sram = sram;
    lookup_mode = LOOKUPS_HOLD;
    step(SERVICE_TO_FORWARD + 2);
    start = cycle;
    answered = responses_seen;
    request(1'b1, table_id, index, random_row());
    while (cycle - start < hold_cycles) begin
      step();
    end
    if (responses_seen != answered) begin
      fail($sformatf("table %0d SRAM %0d written while lookups enabled it", table_id, sram));
    end
    request(1'b0, table_id, index, '0);
    lookup_mode = LOOKUPS_OFF;
    wait_idle();
    step(DRAIN_CYCLES);
    request(1'b0, table_id, index, '0);
    wait_idle();
  endtask

  // Test sequence
  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = $sformatf("tree seed %0d", seed);
    void'($urandom(seed));
    clear_tables();

    // Reset, with a request waiting through the sweep
    note("reset and sweep");
    reset_tree(4);
    request(1'b0, TABLE_SERVICE, 10'($urandom), '0);
    wait_initialized();
    wait_idle();

    // Empty tables after the sweep
    note("sweep cleared the tables");
    for (int i = 0; i < 24; i++) begin
      request(1'b0, 2'($urandom), 10'($urandom), '0);
    end
    wait_idle();

    note("program the tables");
    program_tables();
    queue_read_back();
    wait_idle();

    note("lookups alone");
    lookup_mode = LOOKUPS_RANDOM;
    lookup_percent = 100;
    step(400);
    lookup_percent = 60;
    step(400);
    stop_lookups();

    // Accesses that wait for a free SRAM, with the request fields changing after the handshake
    note("accesses held off by lookups");
    for (int table_id = 0; table_id < 3; table_id++) begin
      for (int sram = 0; sram < 4; sram++) begin
        hold_sram_access(2'(table_id), 2'(sram), $urandom_range(4, 24));
      end
    end
    if (max_wait <= SRAM_RESPONSE) begin
      fail("no maintenance access waited for a lookup");
    end

    note("lookups with maintenance traffic");
    lookup_mode = LOOKUPS_RANDOM;
    lookup_percent = 80;
    for (int i = 0; i < 300; i++) begin
      if ($urandom_range(0, 2) == 0) begin
        request(1'b1, 2'($urandom_range(0, 2)), 10'($urandom), random_row());
      end else begin
        request(1'b0, 2'($urandom), 10'($urandom), '0);
      end
      wait_idle();
      step($urandom_range(0, 3));
    end
    stop_lookups();
    queue_read_back();
    wait_idle();

    // Reset with tables written, then read them back swept
    note("reset in service");
    queue_read_back();
    reset_tree(3);
    wait_initialized();
    wait_idle();
    lookup_mode = LOOKUPS_RANDOM;
    lookup_percent = 90;
    step(200);
    stop_lookups();
    for (int i = 0; i < 24; i++) begin
      request(1'b0, 2'($urandom), 10'($urandom), '0);
    end
    wait_idle();

    note($sformatf("%0d results (%0d remote), %0d maintenance responses, longest wait %0d cycles",
                   results_seen, remote_seen, responses_seen, max_wait));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
