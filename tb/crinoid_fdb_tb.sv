// Crinoid-FDB top-level testbench

`include "fdb_ref_model.sv"

module crinoid_fdb_tb;
  import fdb_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HCLK_PERIOD = 2.5;

  // Start hclk off the clk grid so that edges of the two clocks never meet
  localparam real HCLK_PHASE = 0.37;

  // Cycles a descriptor may still be in the pipeline after its handshake
  localparam int IN_FLIGHT = LATENCY + 2;

  localparam int MAX_ERRORS = 20;
  localparam int COMMAND_POLLS = 400;
  localparam int SETTLE_CYCLES = 64;
  localparam int SWEEP_SLACK = 64;
  localparam int READ_OFFSETS = 32;

  // Clocks and resets
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design ports
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [4:0]   scan_out;
  logic         test_mode = 1'b0;

  // The bus has this one slave, so its ready is fed back
  assign ahb_hready = ahb_hreadyout;

  crinoid_fdb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (5'd0),
    .scan_out      (scan_out)
  );

  fdb_tb_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  fdb_tb_port_checks checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .desc_ready    (desc_ready),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // Reference model
  fdb_customer_table customers = new();
  fdb_tree_tables trees = new();

  // Error count
  string test_name = "";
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

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Descriptors in flight
  typedef struct {
    bit [127:0] data;
    longint accepted;
  } flight_t;

  typedef struct {
    bit [127:0] data;
    bit model_learn;
  } directed_t;

  flight_t outstanding[$];
  directed_t directed[$];
  bit [127:0] offer = '0;
  bit offer_valid = 1'b0;
  bit offer_model_learn = 1'b1;
  bit offer_directed = 1'b0;
  int directed_waiting = 0;
  longint directed_accept_cycle = 0;
  bit traffic_on = 1'b0;

  // Result port behaviour
  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_BURSTS
  } ready_mode_e;

  ready_mode_e ready_mode = READY_HIGH;
  int ready_percent = 50;
  int burst_left = 0;
  bit burst_high = 1'b0;
  bit ready_ever_low = 1'b0;

  // Counts since the last core reset
  longint accepted_count = 0;
  longint delivered_count = 0;
  longint kind_count[4] = '{0, 0, 0, 0};
  longint ready_low_cycles = 0;
  int max_outstanding = 0;
  int latency_max = 0;
  int latency_min = 1000;
  longint result_first_valid = -1;
  bit core_ready_seen = 1'b0;
  longint release_cycle = 0;
  int sweep_cycles = 0;

  // Stations the traffic draws its addresses from
  typedef struct {
    bit [11:0] service;
    bit [47:0] mac;
    bit [10:0] source;
  } station_t;

  station_t stations[$];
  int station_index[bit [59:0]];
  int stations_by_group[bit [13:0]][$];

  // Tree configuration the traffic may use
  bit [11:0] services[$];
  bit [11:0] invalid_services[$];
  bit [9:0] bridges[$];

  // Sets that random traffic must not learn into while software works on them
  bit reserved[int];

  // Traffic knobs
  typedef enum int {
    PROFILE_RANDOM,
    PROFILE_KEPT
  } profile_e;

  profile_e profile = PROFILE_RANDOM;
  int learn_per_mille = 125;
  int move_percent = 25;
  int group_sa_per_mille = 10;
  int da_known_percent = 60;
  int da_group_percent = 15;
  int invalid_service_percent = 3;
  int only_bank = -1;
  int only_service = -1;
  bit storm = 1'b0;
  bit [47:0] storm_mac = '0;
  int da_list[$];
  int kept_list[$];
  int safe_list[$];
  int kept_next = 0;
  bit [8:0] tag_next = '0;

  function automatic bit [59:0] station_key(int index);
    return make_key(stations[index].service, stations[index].mac);
  endfunction

  function automatic int key_slot(bit [59:0] key);
    return key_bank(key) * SETS + key_set(key);
  endfunction

  function automatic bit slot_reserved(bit [59:0] key);
    return reserved.exists(key_slot(key));
  endfunction

  function automatic bit [10:0] random_source();
    if ($urandom_range(0, 99) < 55 || bridges.size() == 0) begin
      return {1'b0, 10'($urandom_range(0, LOCAL_PORTS - 1))};
    end
    return {1'b1, bridges[$urandom_range(0, bridges.size() - 1)]};
  endfunction

  function automatic bit [10:0] other_source(bit [10:0] source);
    bit [10:0] next;
    do begin
      next = random_source();
    end while (next == source);
    return next;
  endfunction

  // Choose a service for the next descriptor
  function automatic bit [11:0] random_service();
    if (only_service >= 0) return 12'(only_service);
    if (invalid_services.size() > 0 && $urandom_range(0, 99) < invalid_service_percent) begin
      return invalid_services[$urandom_range(0, invalid_services.size() - 1)];
    end
    return services[$urandom_range(0, services.size() - 1)];
  endfunction

  function automatic int random_bank();
    return (only_bank >= 0) ? only_bank : $urandom_range(0, BANKS - 1);
  endfunction

  // Make a MAC that lands in one bank and set
  function automatic bit [47:0] slot_mac(bit [11:0] service, int bank, int set, bit group);
    bit [47:0] mac;
    mac = {$urandom, $urandom};
    mac[40] = group;
    return mac_for_slot(service, mac, bank, set);
  endfunction

  // Add a station with a MAC not used before, or return -1
  function automatic int add_station(bit [11:0] service, int bank, int set, bit [10:0] source, bit honour_reserved);
    station_t s;
    bit [59:0] key;
    for (int attempt = 0; attempt < 16; attempt++) begin
      s.service = service;
      s.mac = slot_mac(service, bank, (set >= 0) ? set : $urandom_range(0, SETS - 1), 1'b0);
      s.source = source;
      key = make_key(s.service, s.mac);
      if (station_index.exists(key)) continue;
      if (honour_reserved && slot_reserved(key)) continue;
      stations.push_back(s);
      station_index[key] = stations.size() - 1;
      stations_by_group[{service, 2'(bank)}].push_back(stations.size() - 1);
      return stations.size() - 1;
    end
    return -1;
  endfunction

  // Pick a known station of one service and bank, or return -1
  function automatic int pick_station(bit [11:0] service, int bank, bit honour_reserved);
    int index;
    bit [13:0] slot;
    slot = {service, 2'(bank)};
    if (!stations_by_group.exists(slot) || stations_by_group[slot].size() == 0) return -1;
    for (int attempt = 0; attempt < 4; attempt++) begin
      index = stations_by_group[slot][$urandom_range(0, stations_by_group[slot].size() - 1)];
      if (!honour_reserved || !slot_reserved(station_key(index))) return index;
    end
    return -1;
  endfunction

  // Source the table holds for a station, so that a refresh writes nothing
  function automatic bit [10:0] current_source(int index);
    lookup_t found;
    found = customers.lookup(station_key(index));
    return found.hit ? found.source : stations[index].source;
  endfunction

  function automatic bit [127:0] random_descriptor();
    bit [11:0] service;
    bit [47:0] sa;
    bit [47:0] da;
    bit [10:0] source;
    int bank;
    int index;
    int roll;
    bit unnumbered;

    // Choose the source address
    service = random_service();
    bank = random_bank();
    roll = $urandom_range(0, 999);
    index = -1;
    unnumbered = 1'b0;
    if (roll < group_sa_per_mille) begin
      sa = slot_mac(service, bank, $urandom_range(0, SETS - 1), 1'b1);
      source = random_source();

      // Send now and then from a local index above the ports, which keeps
      // every bit of the flood mask. Its C-DA is a group one, because no
      // entry may match such an index.
      unnumbered = $urandom_range(0, 3) == 0;
      if (unnumbered) source = {1'b0, 10'($urandom_range(LOCAL_PORTS, 1023))};
    end else begin
      if (roll < group_sa_per_mille + learn_per_mille) begin
        if ($urandom_range(0, 99) < move_percent) index = pick_station(service, bank, 1'b1);
        if (index >= 0) begin
          stations[index].source = other_source(current_source(index));
        end else begin
          index = add_station(service, bank, -1, random_source(), 1'b1);
        end
      end else begin
        index = pick_station(service, bank, 1'b1);
        if (index < 0) index = add_station(service, bank, -1, random_source(), 1'b1);
        if (index >= 0) stations[index].source = current_source(index);
      end
      if (index >= 0) begin
        sa = stations[index].mac;
        source = stations[index].source;
      end else begin
        sa = slot_mac(service, bank, $urandom_range(0, SETS - 1), 1'b1);
        source = random_source();
      end
    end

    // Choose the destination address
    roll = $urandom_range(0, 99);
    bank = random_bank();
    if (storm) begin
      da = storm_mac;
    end else if (unnumbered) begin
      da = slot_mac(service, bank, $urandom_range(0, SETS - 1), 1'b1);
    end else if (roll < da_known_percent) begin
      index = -1;
      if (da_list.size() > 0) begin
        index = da_list[$urandom_range(0, da_list.size() - 1)];
        if (stations[index].service != service) index = -1;
      end else begin
        index = pick_station(service, bank, 1'b0);
      end
      da = (index >= 0) ? stations[index].mac : slot_mac(service, bank, $urandom_range(0, SETS - 1), 1'b0);
    end else if (roll < da_known_percent + da_group_percent) begin
      da = slot_mac(service, bank, $urandom_range(0, SETS - 1), 1'b1);
    end else begin
      da = slot_mac(service, bank, $urandom_range(0, SETS - 1), 1'b0);
    end

    tag_next++;
    return make_descriptor(da, sa, service, source[10], source[9:0], tag_next);
  endfunction

  // Refresh kept stations in turn and send only destinations that cannot age
  function automatic bit [127:0] kept_descriptor();
    int index;
    int target;
    bit [47:0] da;
    index = kept_list[kept_next];
    kept_next = (kept_next + 1) % kept_list.size();
    if ($urandom_range(0, 15) == 0) begin
      stations[index].source = other_source(current_source(index));
    end else begin
      stations[index].source = current_source(index);
    end
    target = safe_list[$urandom_range(0, safe_list.size() - 1)];
    if ($urandom_range(0, 3) == 0 || stations[target].service != stations[index].service) begin
      da = slot_mac(stations[index].service, random_bank(), $urandom_range(0, SETS - 1), 1'b1);
    end else begin
      da = stations[target].mac;
    end
    tag_next++;
    return make_descriptor(da, stations[index].mac, stations[index].service, stations[index].source[10],
                           stations[index].source[9:0], tag_next);
  endfunction

  // Queue a descriptor ahead of the random traffic
  function automatic void push_directed(bit [127:0] data, bit model_learn = 1'b1);
    directed_t item;
    item.data = data;
    item.model_learn = model_learn;
    directed.push_back(item);
    directed_waiting++;
  endfunction

  function automatic bit [127:0] directed_descriptor(bit [47:0] da, bit [59:0] sa_key, bit [10:0] source);
    tag_next++;
    return make_descriptor(da, sa_key[47:0], sa_key[59:48], source[10], source[9:0], tag_next);
  endfunction

  function automatic bit [47:0] group_mac(bit [11:0] service);
    return slot_mac(service, $urandom_range(0, BANKS - 1), $urandom_range(0, SETS - 1), 1'b1);
  endfunction

  // Accept a descriptor into the model in handshake order
  function automatic void accept(bit [127:0] data, longint t, bit model_learn);
    flight_t item;
    bit [59:0] key;
    int way;
    item.data = data;
    item.accepted = t;
    outstanding.push_back(item);
    accepted_count++;
    if (model_learn && !is_group(desc_sa(data))) begin
      key = make_key(desc_service(data), desc_sa(data));
      void'(customers.sa_learn(key, desc_source(data), t, way));
    end
  endfunction

  // Compare a result with what its descriptor may give
  function automatic void take_result(bit [127:0] result);
    flight_t item;
    bit [127:0] list[$];
    bit matched;
    int latency;
    string text;

    if (outstanding.size() == 0) begin
      fail($sformatf("result with no descriptor in flight: %s", result_text(result)));
      return;
    end
    item = outstanding.pop_front();
    expected_results(item.data, item.accepted, customers, trees, list);
    matched = 1'b0;
    foreach (list[i]) if (list[i] == result) matched = 1'b1;
    if (!matched) begin
      text = $sformatf("result mismatch for the descriptor accepted in cycle %0d (%s)\n  got      %s",
                       item.accepted, descriptor_text(item.data), result_text(result));
      foreach (list[i]) text = {text, $sformatf("\n  expected %s", result_text(list[i]))};
      fail(text);
    end

    delivered_count++;
    kind_count[result[1:0]]++;
    latency = int'(result_first_valid - item.accepted);
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    if (!ready_ever_low && latency != LATENCY) begin
      fail($sformatf("latency %0d of the descriptor accepted in cycle %0d, expected %0d", latency, item.accepted, LATENCY));
    end
    result_first_valid = -1;
  endfunction

  function automatic bit choose_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return $urandom_range(0, 99) < ready_percent;
      default: begin
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = $urandom_range(1, 40);
        end
        burst_left--;
        return burst_high;
      end
    endcase
  endfunction

  // Drive both ports just after the rising edge and sample them on the
  // falling edge, so that a ready that follows an input combinationally is
  // seen as the design sees it. No extra time step is spent on the bench.
  always @(posedge clk) begin
    directed_t item;
    bit ready;

    if (!rst_n) begin
      desc_valid <= 1'b0;
      res_ready <= 1'b0;
      desc_data <= {$urandom, $urandom, $urandom, $urandom};
    end else begin
      ready = choose_ready();
      if (!ready) ready_ever_low = 1'b1;
      if (!offer_valid && core_ready_seen) begin
        if (directed.size() > 0) begin
          item = directed.pop_front();
          offer = item.data;
          offer_model_learn = item.model_learn;
          offer_directed = 1'b1;
          offer_valid = 1'b1;
        end else if (traffic_on) begin
          offer = (profile == PROFILE_KEPT) ? kept_descriptor() : random_descriptor();
          offer_model_learn = 1'b1;
          offer_directed = 1'b0;
          offer_valid = 1'b1;
        end
      end
      res_ready <= ready;
      desc_valid <= offer_valid;
      desc_data <= offer_valid ? offer : {$urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(negedge clk) begin
    bit desc_handshake;
    bit res_handshake;

    if (rst_n) begin
      if (!core_ready_seen && desc_ready) begin
        core_ready_seen = 1'b1;
        sweep_cycles = int'(cycle - release_cycle);
        note($sformatf("desc_ready rose %0d cycles after rst_n", sweep_cycles));
        if (sweep_cycles < SWEEP_CYCLES || sweep_cycles > SWEEP_CYCLES + SWEEP_SLACK) begin
          fail($sformatf("desc_ready rose %0d cycles after rst_n, expected the %0d-cycle sweep", sweep_cycles, SWEEP_CYCLES));
        end
      end
      desc_handshake = desc_valid && desc_ready;
      res_handshake = res_valid && res_ready;
      if (core_ready_seen && !desc_ready) ready_low_cycles++;
      if (desc_ready && outstanding.size() - int'(res_handshake) >= CREDITS) begin
        fail($sformatf("desc_ready high with all %0d credits taken", CREDITS));
      end
      if (res_valid && result_first_valid < 0) result_first_valid = cycle + 1;
      if (res_handshake) take_result(res_data);
      if (desc_handshake) begin
        if (!offer_valid || desc_data != offer) fail("descriptor port driven with a stale offer");
        accept(offer, cycle + 1, offer_model_learn);
        if (offer_directed) begin
          directed_waiting--;
          directed_accept_cycle = cycle + 1;
        end
        offer_valid = 1'b0;
      end
      if (outstanding.size() > max_outstanding) max_outstanding = outstanding.size();
    end
  end

  // Drop everything in flight at a core reset
  always @(negedge rst_n) begin
    outstanding.delete();
    offer_valid = 1'b0;
    directed.delete();
    directed_waiting = 0;
    result_first_valid = -1;
    core_ready_seen = 1'b0;
    customers.clear();
    trees.clear();
    accepted_count = 0;
    delivered_count = 0;
    foreach (kind_count[i]) kind_count[i] = 0;
    ready_low_cycles = 0;
    clear_register_copies();
  end

  always @(posedge rst_n) begin
    release_cycle = cycle;
  end

  // Copies of the clk-domain registers the bench alone writes, so that a
  // write of an unchanged value can be left out
  bit [31:0] register_copy[bit [11:0]];

  function automatic void clear_register_copies();
    register_copy.delete();
    register_copy[REG_CMD_ADDR] = '0;
    register_copy[REG_CMD_KEY_LO] = '0;
    register_copy[REG_CMD_KEY_HI] = '0;
    register_copy[REG_CMD_SRC] = '0;
    for (int i = 0; i < 4; i++) register_copy[REG_CMD_WDATA0 + 12'(4 * i)] = '0;
  endfunction

  // Bus accesses
  task automatic bus(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output ahb_outcome_e outcome);
    int waits;
    ahb.transfer(write, addr, wdata, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b0, rdata, outcome, waits);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    ahb_outcome_e outcome;
    bus(1'b1, addr, data, unused, outcome);
    if (outcome != RESP_OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended with %s", data, addr, outcome.name()));
    end
    if (register_copy.exists(addr)) register_copy[addr] = data;
  endtask

  task automatic reg_write_cached(bit [11:0] addr, bit [31:0] data);
    if (register_copy.exists(addr) && register_copy[addr] == data) return;
    reg_write(addr, data);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    ahb_outcome_e outcome;
    bus(1'b0, addr, 32'd0, data, outcome);
    if (outcome != RESP_OKAY) begin
      fail($sformatf("read of 0x%03h ended with %s", addr, outcome.name()));
    end
  endtask

  task automatic expect_read(bit [11:0] addr, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, value, mask));
    end
  endtask

  // Access with a given outcome, for the error cases
  task automatic expect_outcome(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size, bit [1:0] trans, bit select,
                                ahb_outcome_e expected, string what);
    bit [31:0] rdata;
    ahb_outcome_e outcome;
    int waits;
    ahb.transfer(write, addr, wdata, size, trans, select, 1'b0, rdata, outcome, waits);
    if (outcome != expected) begin
      fail($sformatf("%s: %s of 0x%03h ended with %s, expected %s", what, write ? "write" : "read", addr,
                     outcome.name(), expected.name()));
    end
  endtask

  // Start a command and wait until CMD.BUSY reads 0
  task automatic run_command(bit [3:0] op, output bit [31:0] status, output longint done);
    reg_write(REG_CMD, {28'd0, op});
    status = 32'h8000_0000;
    for (int poll = 0; poll < COMMAND_POLLS && status[31]; poll++) reg_read(REG_CMD, status);
    done = cycle;
    if (status[31]) begin
      fail($sformatf("command %0d still busy after %0d polls", op, COMMAND_POLLS));
    end else if (status[3:0] != op) begin
      fail($sformatf("CMD.OP reads %0d after command %0d", status[3:0], op));
    end
  endtask

  // Wait for a command that a refused write must have left alone
  task automatic wait_idle(bit [3:0] op, string what);
    bit [31:0] status;
    status = 32'h8000_0000;
    for (int poll = 0; poll < COMMAND_POLLS && status[31]; poll++) reg_read(REG_CMD, status);
    if (status[31] || status[30] != 1'b1 || status[3:0] != op) begin
      fail($sformatf("CMD reads 0x%08h after a write refused during %s", status, what));
    end
  endtask

  task automatic set_key(bit [59:0] key);
    reg_write_cached(REG_CMD_KEY_LO, key[31:0]);
    reg_write_cached(REG_CMD_KEY_HI, {4'd0, key[59:48], key[47:32]});
  endtask

  // Software add by key, checked against the model
  task automatic bank_add(bit [59:0] key, bit [10:0] source, bit is_static, output bit flag, output int way);
    bit [31:0] status;
    bit expected;
    int expected_way;
    longint done;
    bit held;

    held = slot_reserved(key);
    reserved[key_slot(key)] = 1'b1;
    set_key(key);
    reg_write_cached(REG_CMD_SRC, {20'd0, is_static, source});
    expected = customers.sw_add(key, source, is_static, cycle - IN_FLIGHT, expected_way);
    run_command(OP_BANK_ADD, status, done);
    customers.software_done(done);
    flag = status[30];
    way = int'(status[6:4]);
    if (flag != expected || (expected && way != expected_way)) begin
      fail($sformatf("BANK_ADD of %015h gave FLAG %0d WAY %0d, expected FLAG %0d WAY %0d", key, flag, way, expected,
                     expected_way));
    end
    if (!held) reserved.delete(key_slot(key));
  endtask

  task automatic bank_delete(bit [59:0] key, output bit flag);
    bit [31:0] status;
    bit expected;
    longint done;
    bit held;

    held = slot_reserved(key);
    reserved[key_slot(key)] = 1'b1;
    set_key(key);
    expected = customers.sw_delete(key, cycle - IN_FLIGHT);
    run_command(OP_BANK_DELETE, status, done);
    customers.software_done(done);
    flag = status[30];
    if (flag != expected) begin
      fail($sformatf("BANK_DELETE of %015h gave FLAG %0d, expected %0d", key, flag, expected));
    end
    if (!held) reserved.delete(key_slot(key));
  endtask

  task automatic bank_read(int bank, int set, int way, output bit [31:0] data[3]);
    bit [31:0] status;
    longint done;
    reg_write_cached(REG_CMD_ADDR, {19'd0, 3'(way), 8'(set), 2'(bank)});
    run_command(OP_BANK_READ, status, done);
    for (int i = 0; i < 3; i++) reg_read(REG_CMD_RDATA0 + 12'(4 * i), data[i]);
  endtask

  // Read one way and compare it with the model
  task automatic check_way(int bank, int set, int way, output bit [31:0] data[3]);
    bit [31:0] expected[3];
    bit [31:0] mask[3];
    bit held;

    held = reserved.exists(bank * SETS + set);
    reserved[bank * SETS + set] = 1'b1;
    bank_read(bank, set, way, data);
    customers.sw_read(bank, set, way, expected, mask);
    for (int i = 0; i < 3; i++) begin
      if ((data[i] & mask[i]) != (expected[i] & mask[i])) begin
        fail($sformatf("BANK_READ bank %0d set %0d way %0d word %0d: 0x%08h, expected 0x%08h under mask 0x%08h",
                       bank, set, way, i, data[i], expected[i], mask[i]));
      end
    end
    if (!held) reserved.delete(bank * SETS + set);
  endtask

  // Read a whole set, and check that no key has two valid entries
  task automatic check_set(int bank, int set);
    bit [31:0] data[3];
    int seen[bit [59:0]];
    bit [59:0] key;
    bit held;

    held = reserved.exists(bank * SETS + set);
    reserved[bank * SETS + set] = 1'b1;
    for (int way = 0; way < customers.ways; way++) begin
      check_way(bank, set, way, data);
      if (data[2][13]) begin
        key = {data[1][27:16], data[1][15:0], data[0]};
        if (seen.exists(key)) begin
          fail($sformatf("key %015h valid in ways %0d and %0d of bank %0d set %0d", key, seen[key], way, bank, set));
        end
        seen[key] = way;
      end
    end
    if (!held) reserved.delete(bank * SETS + set);
  endtask

  // Tree rows
  task automatic tree_write(int table_id, bit [9:0] index, bit [127:0] row);
    bit [31:0] status;
    longint done;
    int words;

    words = fdb_tree_tables::row_width(table_id) / 32 + ((fdb_tree_tables::row_width(table_id) % 32) ? 1 : 0);
    reg_write_cached(REG_CMD_ADDR, {20'd0, 2'(table_id), index});
    for (int i = 0; i < words; i++) reg_write_cached(REG_CMD_WDATA0 + 12'(4 * i), row[32 * i +: 32]);
    trees.write(table_id, index, row, cycle - IN_FLIGHT);
    run_command(OP_TREE_WRITE, status, done);
    trees.write_done(done);
    if (!status[30]) fail($sformatf("TREE_WRITE of table %0d row %0d gave FLAG 0", table_id, index));
  endtask

  task automatic check_tree_row(int table_id, bit [9:0] index);
    bit [31:0] status;
    bit [127:0] row;
    bit [127:0] expected;
    bit [127:0] mask;
    longint done;

    reg_write_cached(REG_CMD_ADDR, {20'd0, 2'(table_id), index});
    run_command(OP_TREE_READ, status, done);
    if (!status[30]) fail($sformatf("TREE_READ of table %0d row %0d gave FLAG 0", table_id, index));
    for (int i = 0; i < 4; i++) reg_read(REG_CMD_RDATA0 + 12'(4 * i), row[32 * i +: 32]);
    expected = trees.read(table_id, index, mask);
    if ((row & mask) != (expected & mask)) begin
      fail($sformatf("TREE_READ of table %0d row %0d: %032h, expected %032h under mask %032h", table_id, index, row,
                     expected, mask));
    end
  endtask

  // Counters through CNT_SNAP
  bit [31:0] last_counters[COUNTERS];

  task automatic read_counters(output bit [31:0] value[COUNTERS]);
    reg_write(REG_CNT_SNAP, $urandom);
    for (int i = 0; i < COUNTERS; i++) reg_read(REG_CNT0 + 12'(4 * i), value[i]);
  endtask

  task automatic check_counters(string when);
    bit [31:0] value[COUNTERS];
    longint expected[COUNTERS];

    expected[CNT_DESC_IN] = accepted_count;
    expected[CNT_RES_OUT] = delivered_count;
    expected[CNT_UNICAST] = kind_count[KIND_LOCAL] + kind_count[KIND_REMOTE];
    expected[CNT_FLOOD] = kind_count[KIND_FLOOD];
    expected[CNT_DISCARD] = kind_count[KIND_DISCARD];
    for (int i = CNT_LEARN_NEW; i <= CNT_AGED; i++) expected[i] = customers.counter[i];
    expected[CNT_BUBBLES] = 0;
    read_counters(value);
    last_counters = value;
    for (int i = 0; i < COUNTERS; i++) begin
      if (i == CNT_BUBBLES) begin
        if (longint'(value[i]) > ready_low_cycles) begin
          fail($sformatf("%s: BUBBLES is %0d, but desc_ready was low in only %0d cycles", when, value[i], ready_low_cycles));
        end
      end else if (value[i] != 32'(expected[i])) begin
        fail($sformatf("%s: counter %s is %0d, expected %0d", when, counter_name(i), value[i], expected[i]));
      end
    end
    note($sformatf("%s: counters DESC_IN %0d RES_OUT %0d UNICAST %0d FLOOD %0d DISCARD %0d NEW %0d MOVE %0d FULL %0d STATIC %0d AGED %0d BUBBLES %0d",
                   when, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9],
                   value[10]));
  endtask

  // Reset and bring-up
  task automatic wait_core_ready();
    for (int i = 0; i < SWEEP_CYCLES + 4 * SWEEP_SLACK && !core_ready_seen; i++) @(negedge clk);
    if (!core_ready_seen) fail("desc_ready did not rise after rst_n");
  endtask

  task automatic wait_clk_ready();
    bit [31:0] status;
    status = '0;
    for (int poll = 0; poll < 200 && !status[0]; poll++) reg_read(REG_STATUS, status);
    if (!status[0]) fail("STATUS.CLK_READY did not rise");
  endtask

  task automatic power_up();
    clear_register_copies();
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(16);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    wait_clk_ready();
    expect_read(REG_ID, ID_VALUE, '1, "ID");
  endtask

  // Stop the traffic and wait until every result is out
  task automatic drain();
    traffic_on = 1'b0;
    ready_mode = READY_HIGH;
    send_directed();
    for (int i = 0; i < 8000 && (directed.size() > 0 || offer_valid || outstanding.size() > 0); i++) @(negedge clk);
    if (directed.size() > 0 || offer_valid || outstanding.size() > 0) begin
      fail($sformatf("traffic did not drain: %0d queued, %0d results missing", directed.size(), outstanding.size()));
    end
    wait_cycles(SETTLE_CYCLES);
  endtask

  // Wait for the directed descriptors to be accepted, as long as they move
  task automatic send_directed();
    longint last_accepted;
    longint last_cycle;
    last_accepted = accepted_count;
    last_cycle = cycle;
    while (directed_waiting > 0 && cycle < last_cycle + 2000) begin
      @(negedge clk);
      if (accepted_count != last_accepted) begin
        last_accepted = accepted_count;
        last_cycle = cycle;
      end
    end
    if (directed_waiting > 0) fail($sformatf("%0d directed descriptors were not accepted", directed_waiting));
  endtask

  function automatic void random_knobs();
    profile = PROFILE_RANDOM;
    learn_per_mille = 125;
    move_percent = 25;
    group_sa_per_mille = 10;
    da_known_percent = 60;
    da_group_percent = 15;
    invalid_service_percent = 3;
    only_bank = -1;
    only_service = -1;
    storm = 1'b0;
    da_list.delete();
  endfunction

  // Tree tables for the traffic. The full set spreads bridges over the rows
  // of all four SRAMs of each table.
  bit [1:0] service_tree[bit [11:0]];

  task automatic configure_trees(bit full);
    bit [127:0] row;
    bit [9:0] used[$];
    bit [9:0] bridge;
    int tree_count;
    int groups[$];
    bit [5:0] group;
    bit [7:0] service_rows[$];
    bit [9:0] no_next_hop;
    bit [9:0] no_bridge_address;

    services.delete();
    invalid_services.delete();
    bridges.delete();
    service_tree.delete();
    tree_count = full ? 3 : 2;
    no_next_hop = 10'd5;
    no_bridge_address = 10'd6;
    used = full ? '{10'd1, 10'd2, 10'd5, 10'd6, 10'd93, 10'd300, 10'd515, 10'd1023} : '{10'd1, 10'd2, 10'd5, 10'd6};

    // Write the flood rows
    for (int t = 0; t < tree_count; t++) begin
      row = '0;
      row[27:0] = 28'($urandom) | 28'h0F0_0F0F;
      row[39:28] = 12'($urandom_range(1, 4095));
      tree_write(TABLE_FLOOD, 10'(t), row);
    end

    // Write the service rows, one lane in each left invalid
    service_rows = full ? '{8'h00, 8'h5A, 8'hA5, 8'hFF} : '{8'h00};
    foreach (service_rows[r]) begin
      bit [1:0] sram;
      sram = 2'(r);
      row = '0;
      for (int lane = 0; lane < 4; lane++) begin
        bit [11:0] service;
        bit [31:0] entry;
        service = {service_rows[r], sram, 2'(lane)};
        entry = $urandom;
        entry[27:24] = 4'($urandom_range(0, tree_count - 1));
        entry[31] = (lane != 2 - r % 2);
        if (entry[23:0] == 0) entry[0] = 1'b1;
        row[32 * lane +: 32] = entry;
        if (entry[31]) begin
          services.push_back(service);
          service_tree[service] = entry[25:24];
        end else begin
          invalid_services.push_back(service);
        end
      end
      tree_write(TABLE_SERVICE, {sram, service_rows[r]}, row);
    end

    // Write the next-hop rows that hold the bridges, for every tree
    foreach (used[i]) begin
      bit known;
      group = {used[i][5:4], used[i][9:6]};
      known = 1'b0;
      foreach (groups[g]) if (groups[g] == int'(group)) known = 1'b1;
      if (!known) groups.push_back(int'(group));
    end
    foreach (groups[g]) begin
      for (int t = 0; t < tree_count; t++) begin
        row = {$urandom, $urandom, $urandom, $urandom};
        foreach (used[i]) begin
          bridge = used[i];
          if ({bridge[5:4], bridge[9:6]} == 6'(groups[g])) begin
            row[8 * bridge[3:0] +: 8] = {bridge != no_next_hop, 2'($urandom), 5'($urandom_range(0, LOCAL_PORTS - 1))};
          end
        end
        tree_write(TABLE_NEXT_HOP, next_hop_index(4'(t), {groups[g][3:0], groups[g][5:4], 4'd0}), row);
      end
    end

    // Write the bridge addresses
    foreach (used[i]) begin
      bridges.push_back(used[i]);
      if (used[i] == no_bridge_address) continue;
      row = '0;
      row[47:0] = {$urandom, $urandom};
      row[62:48] = 15'($urandom);
      row[63] = 1'b1;
      tree_write(TABLE_BRIDGE, bridge_index(used[i]), row);
    end
    note($sformatf("tree tables written: %0d services, %0d invalid, %0d bridges", services.size(),
                   invalid_services.size(), bridges.size()));
  endtask

  // Find the way count by learning one set past full
  task automatic probe_ways();
    bit [59:0] keys[9];
    bit [10:0] sources[9];
    bit [31:0] value[COUNTERS];
    int learned;
    int dropped;
    int way;

    for (int i = 0; i < 9; i++) begin
      keys[i] = make_key(services[0], slot_mac(services[0], 2, 8'h99, 1'b0));
      sources[i] = {1'b0, 10'(i + 1)};
      push_directed(directed_descriptor(group_mac(services[0]), keys[i], sources[i]));
    end
    drain();
    read_counters(value);
    learned = int'(value[CNT_LEARN_NEW]);
    dropped = int'(value[CNT_LEARN_FULL]);
    if (learned + dropped != 9 || learned < 6 || learned > WAYS) begin
      fail($sformatf("ways probe: 9 learns into one set gave LEARN_NEW %0d and LEARN_FULL %0d", learned, dropped));
    end else if (learned != customers.ways) begin
      customers.set_ways(learned);
      customers.clear();
      for (int i = 0; i < 9; i++) void'(customers.sa_learn(keys[i], sources[i], cycle - LEARN_WINDOW, way));
    end
    note($sformatf("%0d ways a set", customers.ways));
  endtask

  task automatic start_run(bit full);
    power_up();
    random_knobs();
    configure_trees(full);
    probe_ways();
  endtask

  task automatic run_traffic(int cycles);
    traffic_on = 1'b1;
    wait_cycles(cycles);
  endtask

  // Test helpers
  bit [59:0] late_keys[$];

  function automatic int set_fill(int bank, int set);
    int count;
    count = 0;
    for (int w = 0; w < customers.ways; w++) if (customers.entry[bank][set][w].valid) count++;
    return count;
  endfunction

  // Find a set that holds no entry and reserve it from the random traffic
  function automatic int claim_empty_slot(int bank);
    int set;
    for (int attempt = 0; attempt < 1024; attempt++) begin
      set = $urandom_range(0, SETS - 1);
      if (reserved.exists(bank * SETS + set) || set_fill(bank, set) != 0) continue;
      reserved[bank * SETS + set] = 1'b1;
      return bank * SETS + set;
    end
    fail($sformatf("no empty set left in bank %0d", bank));
    return bank * SETS;
  endfunction

  function automatic bit [59:0] new_key(int slot, bit [11:0] service);
    bit [59:0] key;
    do begin
      key = make_key(service, slot_mac(service, slot / SETS, slot % SETS, 1'b0));
    end while (customers.find(key) >= 0 || station_index.exists(key));
    return key;
  endfunction

  // Make a station of a key that directed traffic learned
  function automatic int adopt_station(bit [59:0] key);
    station_t s;
    if (station_index.exists(key)) return station_index[key];
    s.service = key[59:48];
    s.mac = key[47:0];
    s.source = customers.lookup(key).source;
    stations.push_back(s);
    station_index[key] = stations.size() - 1;
    stations_by_group[{s.service, 2'(key_bank(key))}].push_back(stations.size() - 1);
    return stations.size() - 1;
  endfunction

  function automatic bit [59:0] group_key(bit [11:0] service);
    return make_key(service, group_mac(service));
  endfunction

  // Send a learn of key from source, with a group C-DA
  function automatic void push_learn(bit [59:0] key, bit [10:0] source, bit model_learn = 1'b1);
    push_directed(directed_descriptor(group_mac(key[59:48]), key, source), model_learn);
  endfunction

  // Send a lookup of key, with a group C-SA that learns nothing
  function automatic void push_lookup(bit [59:0] key);
    push_directed(directed_descriptor(key[47:0], group_key(key[59:48]), random_source()));
  endfunction

  // Look up every key in late_keys, once no learn of them can be pending
  task automatic check_late_keys();
    wait_cycles(LEARN_WINDOW);
    note($sformatf("looking up %0d keys", late_keys.size()));
    foreach (late_keys[i]) push_lookup(late_keys[i]);
    send_directed();
    late_keys.delete();
  endtask

  function automatic int model_way(bit [59:0] key);
    return customers.find(key);
  endfunction

  task automatic expect_counter(int index, longint value, string when);
    bit [31:0] read[COUNTERS];
    read_counters(read);
    if (read[index] != 32'(value)) begin
      fail($sformatf("%s: counter %s is %0d, expected %0d", when, counter_name(index), read[index], value));
    end
  endtask

  // Age the table with CTRL.AGE_EN while the kept stations are relearned.
  // Every other entry that is not static must go, and none may go within
  // the first sweep, because each needs two steps of its set. A sweep is
  // taken as 1,024 steps of AGE_INTERVAL cycles each.
  task automatic aging_episode(int interval);
    bit [31:0] value[COUNTERS];
    bit kept[bit [59:0]];
    longint enabled;
    longint sweep;
    longint target;
    int aged;

    foreach (kept_list[i]) kept[station_key(kept_list[i])] = 1'b1;
    target = customers.counter[CNT_AGED];
    foreach (customers.entry[b, s, w]) begin
      if (customers.entry[b][s][w].valid && !customers.entry[b][s][w].is_static &&
          !kept.exists(customers.entry[b][s][w].key)) target++;
    end
    sweep = longint'(BANKS * SETS) * interval;
    kept_next = 0;
    profile = PROFILE_KEPT;
    traffic_on = 1'b1;
    enabled = cycle;
    reg_write(REG_CTRL, {24'(interval), 7'd0, 1'b1});
    note($sformatf("aging on, interval %0d, sweep %0d cycles, %0d keys kept, %0d entries to age", interval, sweep,
                   kept.size(), target - customers.counter[CNT_AGED]));

    wait_cycles(int'(sweep * 9 / 10));
    expect_counter(CNT_AGED, customers.counter[CNT_AGED], "nine tenths into the first sweep");

    // Wait until every entry that is not kept has aged
    value[CNT_AGED] = '0;
    for (int poll = 0; poll < 96 && longint'(value[CNT_AGED]) < target; poll++) begin
      wait_cycles(int'(sweep / 8));
      read_counters(value);
    end
    note($sformatf("AGED reached %0d after %0d cycles, %0.2f sweeps", value[CNT_AGED], cycle - enabled,
                   real'(cycle - enabled) / real'(sweep)));
    if (longint'(value[CNT_AGED]) != target) begin
      fail($sformatf("AGED is %0d after %0d cycles of aging, expected %0d", value[CNT_AGED], cycle - enabled, target));
    end

    reg_write(REG_CTRL, 32'd0);
    drain();
    aged = customers.age_out(kept, enabled, cycle);
    profile = PROFILE_RANDOM;
    note($sformatf("aging off, %0d entries aged", aged));
    check_counters("after aging");
  endtask

  // Learn hazards on one set
  task automatic test_hazards();
    bit [11:0] service;
    bit [59:0] keys[$];
    bit [59:0] key;
    bit [31:0] data[3];
    bit flag;
    int slot;
    int way;

    start_run(1'b0);
    service = services[0];
    traffic_on = 1'b1;

    // Learn one new C-SA in consecutive cycles
    note("one new C-SA in consecutive cycles");
    slot = claim_empty_slot(0);
    keys.delete();
    for (int i = 0; i < 3; i++) keys.push_back(new_key(slot, service));
    push_learn(keys[0], {1'b0, 10'd3});
    push_learn(keys[0], {1'b0, 10'd3});
    push_lookup(keys[0]);
    push_learn(keys[1], {1'b0, 10'd4});
    push_learn(keys[1], {1'b1, bridges[0]});
    push_learn(keys[1], {1'b0, 10'd4});
    push_learn(keys[2], {1'b1, bridges[1]});
    push_learn(keys[2], {1'b1, bridges[1]});
    push_learn(keys[2], {1'b1, bridges[1]});
    push_lookup(keys[2]);
    send_directed();
    wait_cycles(SETTLE_CYCLES);
    check_set(slot / SETS, slot % SETS);
    foreach (keys[i]) late_keys.push_back(keys[i]);

    // Relearn moved stations in place
    note("station moves");
    slot = claim_empty_slot(1);
    key = new_key(slot, service);
    push_learn(key, {1'b0, 10'd7});
    send_directed();
    wait_cycles(40);
    push_learn(key, {1'b1, bridges[1]});
    push_learn(key, {1'b0, 10'd9});
    push_lookup(key);
    push_learn(key, {1'b0, 10'd9});
    send_directed();
    wait_cycles(SETTLE_CYCLES);
    check_way(slot / SETS, slot % SETS, model_way(key), data);
    late_keys.push_back(key);

    // Refuse a move of a static entry
    note("static entry refuses a move");
    key = new_key(slot, service);
    bank_add(key, {1'b0, 10'd11}, 1'b1, flag, way);
    push_learn(key, {1'b1, bridges[0]});
    push_learn(key, {1'b0, 10'd12});
    push_learn(key, {1'b0, 10'd11});
    send_directed();
    wait_cycles(SETTLE_CYCLES);
    check_way(slot / SETS, slot % SETS, way, data);
    late_keys.push_back(key);

    // Learn every way of one set back to back, then move them back to back,
    // so that the four ways of a result row meet in flight, in every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      note($sformatf("four ways of a result row learned back to back in bank %0d", bank));
      slot = claim_empty_slot(bank);
      keys.delete();
      for (int i = 0; i < customers.ways; i++) keys.push_back(new_key(slot, service));
      foreach (keys[i]) push_learn(keys[i], {1'b0, 10'(i + 1)});
      foreach (keys[i]) push_learn(keys[i], {1'b1, bridges[(i + bank) % bridges.size()]});
      for (int i = bank % 2; i < customers.ways; i += 2) push_learn(keys[i], {1'b0, 10'(20 + i)});
      send_directed();
      wait_cycles(SETTLE_CYCLES);
      check_set(bank, slot % SETS);
      foreach (keys[i]) late_keys.push_back(keys[i]);
    end

    // Drop a learn into the full set
    note("full set drops a learn");
    key = new_key(slot, service);
    push_learn(key, {1'b0, 10'd5});
    push_lookup(key);
    send_directed();
    late_keys.push_back(key);

    check_late_keys();
    drain();
    check_counters("after the learn hazards");

    // Age the table while the full set is relearned
    note("aging steps and learns on one set");
    kept_list.delete();
    safe_list.delete();
    foreach (keys[i]) begin
      way = adopt_station(keys[i]);
      kept_list.push_back(way);
      safe_list.push_back(way);
    end
    aging_episode(1);
    check_set(slot / SETS, slot % SETS);
    foreach (keys[i]) late_keys.push_back(keys[i]);
    check_late_keys();
    drain();
    check_counters("end of hazards");
  endtask

  // Send a C-DA of one bank in every cycle with group C-SAs, then one SA
  // learn for that bank. Its queue head must wait 16 cycles before the
  // ingress bubble that serves it, and the bubble must come.
  task automatic time_bubble(int bank);
    longint accepted;
    longint first_low;
    int index;

    random_knobs();
    only_service = services[0];
    storm = 1'b1;
    storm_mac = slot_mac(services[0], bank, 8'h33, 1'b0);
    group_sa_per_mille = 1000;
    run_traffic(80);
    index = pick_station(services[0], bank, 1'b0);
    if (index < 0) index = add_station(services[0], bank, -1, random_source(), 1'b0);
    push_directed(directed_descriptor(storm_mac, station_key(index), current_source(index)));
    send_directed();
    accepted = directed_accept_cycle;
    first_low = -1;
    for (int i = 0; i < 80 && first_low < 0; i++) begin
      @(negedge clk);
      if (!desc_ready) first_low = cycle + 1;
    end
    note($sformatf("bank %0d: first bubble %0d cycles after the SA learn", bank, first_low - accepted));
    if (first_low < 0) begin
      fail($sformatf("no bubble served the SA learn of bank %0d behind a DA in every cycle", bank));
    end else if (first_low < accepted + 16) begin
      fail($sformatf("bubble %0d cycles after the SA learn of bank %0d, before its 16-cycle wait", first_low - accepted, bank));
    end
    traffic_on = 1'b0;
    drain();
  endtask

  // Every request on one bank
  task automatic test_onebank();
    int bank;
    int index;
    int first_station;
    longint first_accepted;
    longint first_cycle;
    bit [59:0] key;
    bit [31:0] data[3];
    bit flag;
    int slot;
    int way;

    start_run(1'b0);
    bank = key_bank(make_key(services[0], 48'hFFFF_FFFF_FFFF));
    first_station = stations.size();

    // Send every DA and SA to one bank
    note($sformatf("every C-DA and C-SA on bank %0d", bank));
    only_bank = bank;
    learn_per_mille = 250;
    first_accepted = accepted_count;
    first_cycle = cycle;
    run_traffic(1500);

    // Run a software add on the loaded bank
    slot = claim_empty_slot(bank);
    key = new_key(slot, services[0]);
    bank_add(key, {1'b1, bridges[0]}, 1'b0, flag, way);
    check_way(bank, slot % SETS, way, data);
    late_keys.push_back(key);
    run_traffic(800);
    note($sformatf("%0d descriptors in %0d cycles", accepted_count - first_accepted, cycle - first_cycle));

    // Send one C-DA in every descriptor, first the broadcast address and then
    // one known station, while the C-SAs spread over all banks
    only_bank = -1;
    only_service = services[0];
    learn_per_mille = 125;
    storm = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      index = pick_station(services[0], bank, 1'b0);
      storm_mac = (phase == 0 || index < 0) ? 48'hFFFF_FFFF_FFFF : stations[index].mac;
      note($sformatf("storm of C-DA %012h", storm_mac));
      first_accepted = accepted_count;
      first_cycle = cycle;
      run_traffic(600);
      check_way(bank, slot % SETS, way, data);
      run_traffic(600);
      note($sformatf("%0d descriptors in %0d cycles", accepted_count - first_accepted, cycle - first_cycle));
      if (accepted_count - first_accepted < (cycle - first_cycle) / 64) begin
        fail("the storm almost stopped admission");
      end
    end

    // Time the bubble of one SA learn queued behind a DA in every cycle
    for (int target = 0; target < BANKS; target++) time_bubble(target);

    drain();
    random_knobs();
    check_counters("after one bank");
    if (last_counters[CNT_BUBBLES] == 0) fail("BUBBLES did not rise with every request on one bank");

    // Look up every station learned in the run
    for (int i = first_station; i < stations.size(); i++) late_keys.push_back(station_key(i));
    check_late_keys();
    drain();
    reserved.delete();
    check_counters("end of onebank");
  endtask

  // Tree maintenance under traffic
  bit [9:0] maint_bridges[$];

  // Next-hop row r of a tree, valid for the bridges placed in it
  function automatic bit [127:0] maint_row(int r);
    bit [127:0] row;
    row = '0;
    foreach (maint_bridges[i]) begin
      if ({maint_bridges[i][5:4], maint_bridges[i][9:6]} == {2'(r), 4'(r >> 2)}) begin
        row[8 * maint_bridges[i][3:0] +: 8] = {1'b1, 2'b00, 5'($urandom_range(0, LOCAL_PORTS - 1))};
      end
    end
    return row;
  endfunction

  task automatic test_maint();
    bit [11:0] service;
    bit [3:0] tree;
    bit [9:0] bridge;
    bit [127:0] row;
    int remote[$];
    int sram0[$];
    int index;

    start_run(1'b0);
    service = services[0];
    tree = 4'(service_tree[service]);

    // Give one bridge in half of the next-hop rows of the tree an address
    note($sformatf("bridge addresses for the rewrite of tree %0d", tree));
    maint_bridges.delete();
    for (int r = 0; r < 64; r++) begin
      if (r[2]) continue;
      bridge = {4'(r >> 2), 2'(r), 4'($urandom_range(8, 15))};
      maint_bridges.push_back(bridge);
      row = '0;
      row[47:0] = {$urandom, $urandom};
      row[63] = 1'b1;
      tree_write(TABLE_BRIDGE, bridge_index(bridge), row);
    end

    // Learn two remote stations behind each bridge
    foreach (maint_bridges[i]) begin
      for (int j = 0; j < 2; j++) begin
        index = add_station(service, $urandom_range(0, BANKS - 1), -1, {1'b1, maint_bridges[i]}, 1'b1);
        remote.push_back(index);
        if (maint_bridges[i][5:4] == 2'd0) sram0.push_back(index);
        push_learn(station_key(index), {1'b1, maint_bridges[i]});
      end
    end
    send_directed();

    // Write the first rows of the tree
    for (int r = 0; r < 64; r += 8) tree_write(TABLE_NEXT_HOP, {2'(r), tree, 4'(r >> 2)}, maint_row(r));

    // Rewrite all 64 next-hop rows of the tree during traffic
    only_service = service;
    da_list = remote;
    da_known_percent = 90;
    learn_per_mille = 30;
    run_traffic(100);
    note("next-hop rewrite of 64 rows");
    for (int r = 0; r < 64; r++) begin
      if (r == 32) begin
        note("every lookup on next-hop SRAM 0 from here");
        da_list = sram0;
        da_known_percent = 100;
      end
      tree_write(TABLE_NEXT_HOP, {2'(r), tree, 4'(r >> 2)}, maint_row(r));
      if (r % 16 == 15) note($sformatf("%0d rows rewritten, %0d descriptors", r + 1, accepted_count));
    end

    // Read and write the other tables during traffic
    note("service reads and flood writes");
    check_tree_row(TABLE_SERVICE, service_index(service));
    row = '0;
    row[27:0] = 28'($urandom);
    row[39:28] = 12'($urandom_range(1, 4095));
    tree_write(TABLE_FLOOD, 10'(tree), row);
    check_tree_row(TABLE_FLOOD, 10'(tree));
    row = trees.row[TABLE_SERVICE][service_index(service)];
    row[32 * service[1:0] +: 24] = 24'($urandom);
    tree_write(TABLE_SERVICE, service_index(service), row);
    check_tree_row(TABLE_SERVICE, service_index(service));
    for (int r = 0; r < 64; r += 21) check_tree_row(TABLE_NEXT_HOP, {2'(r), tree, 4'(r >> 2)});

    // Keep the upper half of a bridge row at 0
    reg_write_cached(REG_CMD_WDATA0 + 12'd8, 32'hFFFF_FFFF);
    reg_write_cached(REG_CMD_WDATA0 + 12'd12, 32'hA5A5_A5A5);
    row = trees.row[TABLE_BRIDGE][bridge_index(maint_bridges[0])];
    row[47:0] = {$urandom, $urandom};
    tree_write(TABLE_BRIDGE, bridge_index(maint_bridges[0]), row);
    check_tree_row(TABLE_BRIDGE, bridge_index(maint_bridges[0]));
    run_traffic(200);

    drain();
    check_counters("end of maint");
    if (last_counters[CNT_BUBBLES] == 0) fail("BUBBLES did not rise with every lookup on one next-hop SRAM");
  endtask

  // Result port back-pressure
  task automatic test_backpressure();
    start_run(1'b0);
    run_traffic(300);

    // Hold res_ready low until the pool is empty
    note("res_ready low for 300 cycles");
    max_outstanding = 0;
    ready_mode = READY_LOW;
    wait_cycles(300);
    if (max_outstanding != CREDITS) begin
      fail($sformatf("%0d descriptors in flight with res_ready low, expected the pool of %0d", max_outstanding, CREDITS));
    end
    ready_mode = READY_HIGH;
    wait_cycles(200);

    // Take results at random
    for (int i = 0; i < 3; i++) begin
      ready_percent = (i == 0) ? 50 : (i == 1) ? 90 : 10;
      note($sformatf("res_ready high in %0d%% of cycles", ready_percent));
      ready_mode = READY_RANDOM;
      wait_cycles(1500);
    end
    note("res_ready in bursts");
    ready_mode = READY_BURSTS;
    wait_cycles(2000);

    // Stop the descriptors while res_ready is low
    note("res_ready low while the traffic stops");
    ready_mode = READY_LOW;
    traffic_on = 1'b0;
    wait_cycles(100);
    drain();
    check_counters("end of backpressure");
  endtask

  // Software table operations and AHB responses
  task automatic test_swtable();
    bit [11:0] service;
    bit [59:0] key;
    bit [59:0] keys[$];
    bit [31:0] data[3];
    bit [31:0] status;
    bit [31:0] value;
    bit [10:0] first_source;
    bit [10:0] second_source;
    longint before_new;
    longint before_move;
    longint done;
    longint lo;
    bit flag;
    int slot;
    int way;
    bit [59:0] present;
    bit [11:0] unmapped[10];
    int waits;
    ahb_outcome_e outcome;

    start_run(1'b0);
    service = services[0];
    run_traffic(200);

    // Add, find and delete by key
    note("add, update and delete by key");
    slot = claim_empty_slot(1);
    key = new_key(slot, service);
    bank_add(key, {1'b0, 10'd9}, 1'b0, flag, way);
    check_way(1, slot % SETS, way, data);
    expect_read(REG_CMD_RDATA0 + 12'd12, 32'd0, '1, "CMD_RDATA3 of a bank read");
    push_lookup(key);
    bank_add(key, {1'b1, bridges[0]}, 1'b1, flag, way);
    push_lookup(key);
    push_learn(key, {1'b0, 10'd3});
    send_directed();
    wait_cycles(SETTLE_CYCLES);
    check_way(1, slot % SETS, way, data);
    bank_delete(key, flag);
    push_lookup(key);
    check_way(1, slot % SETS, way, data);
    bank_delete(key, flag);
    late_keys.push_back(key);

    // Refuse a move at a static entry of every bank
    note("refused moves in every bank");
    for (int bank = 0; bank < 4; bank++) begin
      key = new_key(claim_empty_slot(bank), service);
      bank_add(key, {1'b1, bridges[0]}, 1'b1, flag, way);
      push_learn(key, {1'b0, 10'd5});
    end
    send_directed();

    // Add into a full set
    note("add into a full set");
    for (int i = 0; i < customers.ways; i++) begin
      keys.push_back(new_key(slot, service));
      push_learn(keys[i], {1'b0, 10'(i)});
    end
    send_directed();
    wait_cycles(SETTLE_CYCLES);
    key = new_key(slot, service);
    bank_add(key, {1'b0, 10'd1}, 1'b0, flag, way);
    check_set(1, slot % SETS);
    late_keys.push_back(key);
    present = keys[0];
    drain();

    // Race a software add against SA learns of the same key. Any order of
    // the two is allowed, and the outcome is adopted into the model.
    note("software add racing SA learns of the key");
    slot = claim_empty_slot(3);
    key = new_key(slot, service);
    first_source = {1'b0, 10'd14};
    second_source = {1'b1, bridges[1]};
    set_key(key);
    reg_write_cached(REG_CMD_SRC, {21'd0, second_source});
    before_new = customers.counter[CNT_LEARN_NEW];
    before_move = customers.counter[CNT_LEARN_MOVE];
    lo = cycle;
    for (int i = 0; i < 48; i++) begin
      push_learn(key, first_source, 1'b0);
      push_directed(directed_descriptor(group_mac(service), group_key(service), first_source));
    end
    run_command(OP_BANK_ADD, status, done);
    if (!status[30] || status[6:4] != 3'd0) fail($sformatf("racing BANK_ADD gave FLAG %0d WAY %0d", status[30], status[6:4]));
    send_directed();
    drain();
    race_outcome(key, slot, first_source, second_source, before_new, before_move, lo, 1'b1);

    note("software delete racing SA learns of the key");
    first_source = {1'b0, 10'd15};
    before_new = customers.counter[CNT_LEARN_NEW];
    before_move = customers.counter[CNT_LEARN_MOVE];
    lo = cycle;
    for (int i = 0; i < 48; i++) begin
      push_learn(key, first_source, 1'b0);
      push_directed(directed_descriptor(group_mac(service), group_key(service), first_source));
    end
    run_command(OP_BANK_DELETE, status, done);
    if (!status[30]) fail("racing BANK_DELETE did not find its key");
    send_directed();
    drain();
    race_outcome(key, slot, first_source, second_source, before_new, before_move, lo, 1'b0);
    late_keys.push_back(key);

    // Write CMD again during a BANK_READ
    // The read waits about 40 cycles behind SA learns that a DA in every
    // cycle holds back. The refused write follows at once, because a read of
    // CMD in between would take another 20 cycles and race the command.
    note("CMD written during a bank command");
    set_key(present);
    storm = 1'b1;
    only_service = service;
    only_bank = 2;
    group_sa_per_mille = 0;
    storm_mac = slot_mac(service, only_bank, 8'h10, 1'b0);
    run_traffic(300);
    reg_write_cached(REG_CMD_ADDR, {19'd0, 3'd0, 8'd0, 2'(only_bank)});
    reg_write(REG_CMD, {28'd0, OP_BANK_READ});
    expect_outcome(1'b1, REG_CMD, {28'd0, OP_BANK_DELETE}, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, RESP_ERROR,
                   "CMD written during BANK_READ");
    wait_idle(OP_BANK_READ, "BANK_READ");

    // Rewrite CMD_ADDR while a BANK_READ waits, which must keep its way
    note("CMD_ADDR written during a bank command");
    reg_write(REG_CMD, {28'd0, OP_BANK_READ});
    reg_write(REG_CMD_ADDR, {19'd0, 3'd5, 8'd0, 2'(only_bank)});
    wait_idle(OP_BANK_READ, "BANK_READ");
    expect_read(REG_CMD, {28'd0, OP_BANK_READ}, 32'h0000_007F, "CMD after CMD_ADDR was written during BANK_READ");
    random_knobs();
    drain();
    check_way(key_bank(present), key_set(present), model_way(present), data);

    // Write CMD again during a TREE_READ
    // Every descriptor reads the one service SRAM, so the read waits 32
    // cycles for a bubble.
    note("CMD written during a tree command");
    only_service = service;
    reg_write_cached(REG_CMD_ADDR, {20'd0, 2'(TABLE_SERVICE), service_index(service)});
    run_traffic(100);
    reg_write(REG_CMD, {28'd0, OP_TREE_READ});
    expect_outcome(1'b1, REG_CMD, {28'd0, OP_TREE_WRITE}, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, RESP_ERROR,
                   "CMD written during TREE_READ");
    wait_idle(OP_TREE_READ, "TREE_READ");
    random_knobs();
    drain();
    check_tree_row(TABLE_SERVICE, service_index(service));

    // Ignore other command codes
    expect_outcome(1'b1, REG_CMD, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, RESP_OKAY, "CMD.OP 0");
    expect_outcome(1'b1, REG_CMD, 32'd9, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, RESP_OKAY, "CMD.OP 9");
    expect_read(REG_CMD, 32'd0, 32'h8000_0000, "CMD after ignored codes");

    // Refuse other sizes and unmapped addresses
    note("AHB error responses");
    for (int size = 0; size < 8; size++) begin
      if (size == HSIZE_WORD) continue;
      expect_outcome(1'b0, REG_ID, 32'd0, 3'(size), HTRANS_NONSEQ, 1'b1, RESP_ERROR, $sformatf("hsize %0d", size));
    end
    expect_outcome(1'b0, REG_CTRL, 32'd0, 3'd1, HTRANS_NONSEQ, 1'b1, RESP_ERROR, "halfword CTRL read");
    expect_outcome(1'b1, REG_CTRL, 32'h0000_4200, 3'd0, HTRANS_NONSEQ, 1'b1, RESP_ERROR, "byte CTRL write");
    expect_read(REG_CTRL, 32'd0, 32'hFFFF_FF01, "CTRL after a refused write");
    unmapped = '{12'h008, 12'h0FC, 12'h118, 12'h11C, 12'h144, 12'h17C, 12'h1AC, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_outcome(1'b0, unmapped[i], 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, RESP_ERROR,
                     $sformatf("read of unmapped 0x%03h", unmapped[i]));
    end
    expect_outcome(1'b1, 12'h11C, 32'h1234_5678, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, RESP_ERROR, "write of unmapped 0x11C");

    // Answer IDLE and BUSY transfers at once, and take SEQ as NONSEQ
    note("IDLE, BUSY, SEQ and unselected transfers");
    ahb.transfer(1'b1, REG_CTRL, 32'h0000_5500, HSIZE_WORD, HTRANS_IDLE, 1'b1, 1'b0, value, outcome, waits);
    if (outcome != RESP_OKAY || waits != 0) fail($sformatf("IDLE transfer: %s after %0d waits", outcome.name(), waits));
    ahb.transfer(1'b0, REG_CMD, 32'd0, HSIZE_WORD, HTRANS_BUSY, 1'b1, 1'b0, value, outcome, waits);
    if (outcome != RESP_OKAY || waits != 0) fail($sformatf("BUSY transfer: %s after %0d waits", outcome.name(), waits));
    ahb.transfer(1'b1, REG_CTRL, 32'h0000_6600, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, 1'b0, value, outcome, waits);
    if (outcome != RESP_OKAY || waits != 0) fail($sformatf("unselected transfer: %s after %0d waits", outcome.name(), waits));
    expect_read(REG_CTRL, 32'd0, 32'hFFFF_FF01, "CTRL after IDLE and unselected writes");
    ahb.transfer(1'b0, REG_ID, 32'd0, HSIZE_WORD, HTRANS_SEQ, 1'b1, 1'b0, value, outcome, waits);
    if (outcome != RESP_OKAY || value != ID_VALUE) fail($sformatf("SEQ read of ID: %s, 0x%08h", outcome.name(), value));

    // Read back every writable register
    note("register read-back");
    register_readback(REG_CTRL, 32'hFFFF_FF00);
    register_readback(REG_CMD_ADDR, 32'h0000_1FFF);
    register_readback(REG_CMD_KEY_LO, 32'hFFFF_FFFF);
    register_readback(REG_CMD_KEY_HI, 32'h0FFF_FFFF);
    register_readback(REG_CMD_SRC, 32'h0000_0FFF);
    for (int i = 0; i < 4; i++) register_readback(REG_CMD_WDATA0 + 12'(4 * i), 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'd0);

    reads_beside_learns(2);

    check_late_keys();
    drain();
    reserved.delete();
    check_counters("end of swtable");
  endtask

  // Write a random value under a field mask and read it back
  task automatic register_readback(bit [11:0] addr, bit [31:0] mask);
    bit [31:0] value;
    value = $urandom & mask;
    reg_write(addr, value);
    expect_read(addr, value, mask, "read-back");
  endtask

  // Check the outcome of a software operation that raced SA learns of its
  // key from one source. An add with the other source ends with that source
  // only if it ran last. A delete leaves the key only if a learn followed it.
  task automatic race_outcome(bit [59:0] key, int slot, bit [10:0] learn_source, bit [10:0] add_source,
                              longint before_new, longint before_move, longint lo, bit add);
    bit [31:0] data[3];
    bit [31:0] read[COUNTERS];
    bit [10:0] source;
    longint learned;
    longint moved;
    int found;
    int way;

    found = 0;
    way = -1;
    for (int w = 0; w < customers.ways; w++) begin
      bank_read(slot / SETS, slot % SETS, w, data);
      if (data[2][13] && {data[1][27:0], data[0]} == key) begin
        found++;
        way = w;
        source = data[2][10:0];
      end
    end
    read_counters(read);
    learned = longint'(read[CNT_LEARN_NEW]) - before_new;
    moved = longint'(read[CNT_LEARN_MOVE]) - before_move;
    note($sformatf("race outcome: %0d entries, LEARN_NEW +%0d, LEARN_MOVE +%0d", found, learned, moved));
    if (found > 1) begin
      fail($sformatf("race left %0d valid entries for key %015h", found, key));
    end else if (add) begin
      if (found == 0 || !(source == learn_source && moved == 1 && learned <= 1 ||
                          source == add_source && moved == 0 && learned == 1)) begin
        fail($sformatf("racing add: %0d entries with source %03h, LEARN_NEW +%0d, LEARN_MOVE +%0d", found, source, learned,
                       moved));
      end
    end else begin
      if (!(found == 1 && source == learn_source && learned == 1 && moved <= 1 ||
            found == 0 && learned == 0 && moved == 1)) begin
        fail($sformatf("racing delete: %0d entries with source %03h, LEARN_NEW +%0d, LEARN_MOVE +%0d", found, source,
                       learned, moved));
      end
    end

    // Adopt what was found
    customers.counter[CNT_LEARN_NEW] = before_new + learned;
    customers.counter[CNT_LEARN_MOVE] = before_move + moved;
    if (found == 1) begin
      if (customers.find(key) >= 0 && customers.find(key) != way) void'(customers.sw_delete(key, lo));
      customers.adopt(way, key, source, 1'b0, lo, cycle + LEARN_WINDOW);
    end else if (customers.find(key) >= 0) begin
      void'(customers.sw_delete(key, lo));
    end
    customers.software_done(cycle + LEARN_WINDOW);
  endtask

  // Read one entry while an SA learn reaches the bank just ahead of the
  // read or just after it. Each pass starts the read at the same phase of
  // hclk and offers the learn one clk cycle later than the pass before, so
  // that some pass puts the learn in the request slot right ahead of the
  // read. A learn of a new key into way 0 of an empty set comes first, then
  // a relearn of the entry read, which changes nothing.
  task automatic reads_beside_learns(int bank);
    bit [59:0] entry_key;
    bit [59:0] key;
    bit [10:0] source;
    bit [10:0] entry_source;
    bit [31:0] data[3];
    bit flag;
    int read_set;
    int way;

    read_set = claim_empty_slot(bank) % SETS;
    entry_key = new_key(bank * SETS + read_set, services[0]);
    entry_source = {1'b0, 10'd17};
    bank_add(entry_key, entry_source, 1'b0, flag, way);
    reg_write_cached(REG_CMD_ADDR, {19'd0, 3'(way), 8'(read_set), 2'(bank)});
    note($sformatf("bank %0d set %0d way %0d read beside SA learns, %0d offsets", bank, read_set, way, READ_OFFSETS));

    for (int offset = 0; offset < READ_OFFSETS; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) begin
          key = new_key(claim_empty_slot(bank), services[0]);
          source = random_source();
        end else begin
          key = entry_key;
          source = entry_source;
        end

        // Start five clk cycles apart, two hclk cycles at the nominal periods
        do @(negedge clk); while (cycle % 5 != 0);
        fork
          check_way(bank, read_set, way, data);
          begin
            wait_cycles(offset);
            push_learn(key, source);
          end
        join
        send_directed();
      end
    end
    drain();
    reserved.delete(bank * SETS + read_set);
  endtask

  // Core reset alone
  task automatic test_reset_core();
    bit [127:0] row;
    bit [31:0] value;
    bit [31:0] status;
    longint done;
    bit [31:0] data[3];
    bit [59:0] key;
    ahb_outcome_e outcome;
    longint fall_cycle;
    int waits;
    int way;

    start_run(1'b0);
    run_traffic(500);

    // Give every tree a flood row for the reset to clear
    for (int t = 0; t < TREES; t++) begin
      row = trees.row[TABLE_FLOOD][t];
      if (row == 0) row = {88'd0, 12'($urandom_range(1, 4095)), 28'($urandom_range(1, 28'hFFF_FFFF))};
      tree_write(TABLE_FLOOD, 10'(t), row);
    end
    reg_write(REG_CTRL, 32'h0012_3400);
    reg_write(REG_STATUS, 32'h0000_0002);
    expect_read(REG_STATUS, 32'h1, 32'h3, "STATUS before the core reset");
    key = '0;
    way = -1;
    for (int i = 0; i < stations.size() && way < 0; i++) begin
      key = station_key(i);
      way = model_way(key);
    end

    // Leave the last way in CMD.WAY for the reset to clear
    reg_write_cached(REG_CMD_ADDR, {19'd0, 3'(customers.ways - 1), 8'd0, 2'd0});
    run_command(OP_BANK_READ, status, done);
    if (status != {1'b0, 1'b1, 23'd0, 3'(customers.ways - 1), OP_BANK_READ}) begin
      fail($sformatf("CMD reads 0x%08h after a BANK_READ of way %0d", status, customers.ways - 1));
    end

    // Drop rst_n in mid-traffic with a clk-domain read in flight
    note("rst_n alone in mid-traffic, with a CNT read in flight");
    fork
      bus(1'b0, REG_CNT0, 32'd0, value, outcome);
      begin
        wait (ahb.active);
        repeat (3) @(negedge hclk);
        @(negedge clk);
        rst_n = 1'b0;
        fall_cycle = cycle;
      end
    join
    if (outcome != RESP_ERROR) fail($sformatf("read in flight at the fall of rst_n ended with %s", outcome.name()));

    // Check the registers while rst_n is low
    expect_read(REG_STATUS, 32'h2, 32'h3, "STATUS in core reset");
    expect_outcome(1'b0, REG_CTRL, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, RESP_ERROR, "CTRL in core reset");
    expect_read(REG_ID, ID_VALUE, '1, "ID in core reset");
    while (cycle < fall_cycle + 20) @(negedge clk);

    // Release rst_n and access in the first hclk cycle after
    rst_n = 1'b1;
    @(negedge hclk);
    ahb.transfer(1'b0, REG_CTRL, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1, value, outcome, waits);
    if (outcome != RESP_ERROR) begin
      fail($sformatf("CTRL read in the first cycle after rst_n ended with %s while the sweep runs", outcome.name()));
    end
    expect_read(REG_ID, ID_VALUE, '1, "ID after rst_n");
    expect_read(REG_STATUS, 32'h2, 32'h3, "STATUS during the sweep");
    wait_core_ready();

    // Access right after CLK_READY is seen
    value = '0;
    for (int poll = 0; poll < 200 && !value[0]; poll++) reg_read(REG_STATUS, value);
    if (!value[0]) fail("STATUS.CLK_READY did not rise after the sweep");
    expect_read(REG_CTRL, 32'd0, '1, "CTRL in the first access after CLK_READY");
    register_readback(REG_CTRL, 32'hFFFF_FF00);
    expect_read(REG_STATUS, 32'h3, 32'h3, "STATUS after the core reset");
    reg_write(REG_STATUS, 32'h0000_0002);
    expect_read(REG_STATUS, 32'h1, 32'h3, "STATUS after clearing CLK_RESET_SEEN");
    expect_read(REG_CMD_KEY_LO, 32'd0, '1, "CMD_KEY_LO after the core reset");
    expect_read(REG_CMD, 32'd0, '1, "CMD after the core reset");
    reg_write(REG_CTRL, 32'd0);

    // Check that the sweep cleared the tables and counters
    note("tables and counters after the core reset");
    if (way >= 0) check_way(key_bank(key), key_set(key), way, data);
    check_tree_row(TABLE_SERVICE, service_index(services[0]));
    check_tree_row(TABLE_NEXT_HOP, next_hop_index(4'd0, bridges[0]));
    check_tree_row(TABLE_BRIDGE, bridge_index(bridges[0]));
    for (int t = 0; t < TREES; t++) check_tree_row(TABLE_FLOOD, 10'(t));
    run_traffic(300);
    drain();
    check_counters("after the core reset");

    // Write the tables again and run
    configure_trees(1'b0);
    run_traffic(400);
    drain();
    check_counters("end of reset_core");
  endtask

  // AHB reset alone
  task automatic test_reset_ahb();
    bit [31:0] value;
    bit [31:0] old_high;
    bit [31:0] new_high;
    bit [31:0] first_word;
    ahb_outcome_e outcome;
    int waits;

    start_run(1'b0);
    run_traffic(300);
    reg_write(REG_CTRL, 32'h0000_7700);
    old_high = 32'h0123_4567;
    new_high = 32'h0ABC_DEF0;
    reg_write(REG_CMD_KEY_HI, old_high);
    reg_write(REG_STATUS, 32'h0000_0002);

    // Drop hresetn in mid-traffic with a clk-domain write in flight
    note("hresetn alone in mid-traffic, with a write in flight");
    fork
      ahb.transfer(1'b1, REG_CMD_KEY_HI, new_high, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b0, value, outcome, waits);
      begin
        wait (ahb.active);
        repeat (2) @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    if (outcome != RESP_LOST) fail($sformatf("write in flight at the fall of hresetn ended with %s", outcome.name()));
    register_copy.delete(REG_CMD_KEY_HI);
    repeat (6) @(negedge hclk);

    // Write in the very first hclk cycle after hresetn rises
    note("write in the first cycle after hresetn");
    first_word = 32'h5A5A_1234;
    hresetn = 1'b1;
    ahb.transfer(1'b1, REG_CMD_KEY_LO, first_word, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1, value, outcome, waits);
    if (outcome != RESP_OKAY) fail($sformatf("write in the first cycle after hresetn ended with %s", outcome.name()));
    expect_read(REG_CMD_KEY_LO, first_word, '1, "write in the first cycle after hresetn");
    register_copy[REG_CMD_KEY_LO] = first_word;
    reg_read(REG_CMD_KEY_HI, value);
    if (value != old_high && value != new_high) begin
      fail($sformatf("CMD_KEY_HI reads 0x%08h after a lost write, expected 0x%08h or 0x%08h", value, old_high, new_high));
    end
    register_copy[REG_CMD_KEY_HI] = value;
    expect_read(REG_CTRL, 32'h0000_7700, 32'hFFFF_FF01, "CTRL kept through hresetn");
    expect_read(REG_STATUS, 32'h1, 32'h3, "STATUS after hresetn");

    // Drop hresetn with a read in flight, then read in the first cycle after
    note("hresetn with a read in flight");
    run_traffic(200);
    fork
      ahb.transfer(1'b0, REG_CNT0, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b0, value, outcome, waits);
      begin
        wait (ahb.active);
        repeat (4) @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    if (outcome != RESP_LOST) fail($sformatf("read in flight at the fall of hresetn ended with %s", outcome.name()));
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    ahb.transfer(1'b0, REG_CMD_KEY_LO, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b1, value, outcome, waits);
    if (outcome != RESP_OKAY || value != first_word) begin
      fail($sformatf("read in the first cycle after hresetn: %s, 0x%08h", outcome.name(), value));
    end
    expect_read(REG_ID, ID_VALUE, '1, "ID after hresetn");

    run_traffic(300);
    drain();
    reg_write(REG_CTRL, 32'd0);
    check_counters("end of reset_ahb");
  endtask

  // Reset pulses of the minimum length
  task automatic pulse_core_reset(real delay);
    #(delay);
    rst_n = 1'b0;
    #(RST_MIN_CYCLES * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(real delay);
    #(delay);
    hresetn = 1'b0;
    #(HRESET_MIN_CYCLES * HCLK_PERIOD);
    hresetn = 1'b1;
  endtask

  // Write then read a register, so that a repeated or lost handshake shows
  task automatic check_handshake(bit [31:0] high);
    bit [31:0] first;
    bit [31:0] second;
    first = $urandom;
    second = ~first;
    reg_write(REG_CMD_KEY_LO, first);
    reg_write(REG_CMD_KEY_LO, second);
    expect_read(REG_CMD_KEY_LO, second, '1, "handshake after a reset");
    expect_read(REG_CMD_KEY_HI, high, '1, "CMD_KEY_HI after a reset");
    expect_read(REG_ID, ID_VALUE, '1, "ID after a reset");
  endtask

  // Reset one domain or both at an offset into a clk-register transfer
  task automatic reset_during_transfer(bit core, bit bus_reset, real offset, bit write, inout bit [31:0] high);
    bit [31:0] written;
    bit [31:0] value;
    ahb_outcome_e outcome;
    realtime fall;
    realtime done;
    int waits;

    written = $urandom;
    fall = 0;
    done = 0;
    fork
      begin
        ahb.transfer(write, write ? REG_CMD_KEY_LO : REG_CNT0, written, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1'b0, value,
                     outcome, waits);
        done = $realtime;
      end
      begin
        wait (ahb.active);
        #(offset);
        fall = $realtime;
        fork
          if (core) pulse_core_reset(0.0);
          if (bus_reset) pulse_ahb_reset(0.0);
        join
      end
    join

    // Judge the transfer. The hclk side learns of a core reset through a
    // two-stage synchronizer, so an OKAY may end a transfer a few cycles on.
    note($sformatf("reset %0.1f ns into a %s, which ended with %s", offset, write ? "write" : "read", outcome.name()));
    if (outcome == RESP_HUNG) begin
      fail("transfer hung across a reset");
    end else if (outcome == RESP_LOST && !bus_reset) begin
      fail("transfer lost without an AHB reset");
    end else if (outcome == RESP_ERROR && done < fall) begin
      fail("transfer ended with ERROR ahead of the reset");
    end else if (outcome == RESP_OKAY && core && done > fall + 4 * HCLK_PERIOD) begin
      fail($sformatf("transfer ended with OKAY %0.2f ns after rst_n fell", done - fall));
    end

    // Recover, and check what an AHB reset alone left
    if (core) wait_core_ready();
    wait_clk_ready();
    if (core) begin
      high = '0;
    end else if (write && outcome == RESP_OKAY) begin
      expect_read(REG_CMD_KEY_LO, written, '1, "write answered OKAY before an AHB reset");
    end
    check_handshake(high);
  endtask

  task automatic test_reset_both();
    bit [31:0] high;
    bit [31:0] control;
    string which;
    int kind;

    start_run(1'b0);
    high = '0;

    // Apply resets of the minimum length from random start states
    for (int round = 0; round < 6; round++) begin
      kind = round % 3;
      learn_per_mille = $urandom_range(50, 400);
      ready_mode = READY_RANDOM;
      ready_percent = $urandom_range(30, 100);
      run_traffic($urandom_range(50, 200));
      high = $urandom & 32'h0FFF_FFFF;
      control = {24'($urandom), 8'd0};
      reg_write(REG_CMD_KEY_HI, high);
      reg_write(REG_CTRL, control);
      which = (kind == 0) ? "core" : (kind == 1) ? "AHB" : "core and AHB";
      note($sformatf("minimum %s reset from a random state", which));
      reset_during_transfer(kind != 1, kind != 0, $urandom_range(0, 15000) / 1000.0, round % 2 == 0, high);
      expect_read(REG_CTRL, (kind == 1) ? control : 32'd0, 32'hFFFF_FF01, "CTRL after the reset");
      random_knobs();
    end

    // Sweep rst_n, then hresetn, across every cycle of one transfer
    note("rst_n swept across a clk-register transfer");
    for (int point = 0; point < 30; point++) begin
      reset_during_transfer(1'b1, 1'b0, point * 0.7, point % 2 == 0, high);
    end
    note("hresetn swept across a clk-register transfer");
    high = 32'h0765_4321;
    reg_write(REG_CMD_KEY_HI, high);
    for (int point = 0; point < 30; point++) begin
      reset_during_transfer(1'b0, 1'b1, point * 0.7, point % 2 == 0, high);
    end

    drain();
    check_counters("end of reset_both");
  endtask

  // Aging with a short interval, on a table with every way of every set
  // valid, so that a hit bit lost in any set or way ages an entry early
  task automatic test_aging();
    bit [59:0] key;
    bit [59:0] set_keys[$];
    bit [59:0] aged_keys[$];
    int filled[$];
    bit kept[int];
    bit flag;
    int index;
    int slot;
    int way;

    start_run(1'b0);

    // Fill the table, every way of a set back to back, so that the writes
    // of one set meet in the write queue
    note("filling every way of every set");
    for (int set = 0; set < SETS; set++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int w = set_fill(bank, set); w < customers.ways; w++) begin
          key = new_key(bank * SETS + set, services[(set + w) % services.size()]);
          push_learn(key, random_source());
          filled.push_back(adopt_station(key));
        end
      end
    end
    send_directed();
    drain();
    note($sformatf("%0d entries learned", filled.size()));
    check_counters("table filled");

    // Look up and move stations of the full sets
    note("lookups and moves in full sets");
    learn_per_mille = 60;
    move_percent = 100;
    da_known_percent = 90;
    run_traffic(2000);
    drain();
    random_knobs();

    // Make three entries static, and replace two by software adds
    kept_list.delete();
    safe_list.delete();
    for (int i = 0; i < 3; i++) begin
      do index = filled[$urandom_range(0, filled.size() - 1)]; while (kept.exists(index));
      bank_add(station_key(index), current_source(index), 1'b1, flag, way);
      kept[index] = 1'b1;
      safe_list.push_back(index);
      late_keys.push_back(station_key(index));
    end
    for (int i = 0; i < 2; i++) begin
      do index = filled[$urandom_range(0, filled.size() - 1)]; while (kept.exists(index));
      kept[index] = 1'b1;
      bank_delete(station_key(index), flag);
      key = new_key(key_slot(station_key(index)), services[0]);
      bank_add(key, {1'b0, 10'(20 + i)}, 1'b0, flag, way);
      late_keys.push_back(key);
    end

    // Keep one entry in four, and four of one set relearned often
    slot = key_slot(station_key(filled[0]));
    foreach (filled[i]) begin
      if (kept.exists(filled[i])) continue;
      if (key_slot(station_key(filled[i])) == slot && set_keys.size() < 4) begin
        set_keys.push_back(station_key(filled[i]));
        for (int j = 0; j < 4; j++) kept_list.push_back(filled[i]);
        safe_list.push_back(filled[i]);
      end else if ($urandom_range(0, 3) == 0) begin
        kept_list.push_back(filled[i]);
        safe_list.push_back(filled[i]);
        if ($urandom_range(0, 127) == 0) late_keys.push_back(station_key(filled[i]));
      end else if (aged_keys.size() < 32 && $urandom_range(0, 63) == 0) begin
        aged_keys.push_back(station_key(filled[i]));
      end
    end

    aging_episode(4);

    // Check the tables after the sweeps
    check_set(slot / SETS, slot % SETS);
    foreach (aged_keys[i]) late_keys.push_back(aged_keys[i]);
    check_late_keys();
    drain();
    check_counters("end of aging");
  endtask

  // Function with the reset synchronizers bypassed by test_mode
  task automatic test_testmode();
    test_mode = 1'b1;
    start_run(1'b0);
    run_traffic(400);

    // Reset the core from its pin
    note("rst_n in test mode");
    reg_write(REG_STATUS, 32'h0000_0002);
    reg_write(REG_CTRL, 32'h0000_3300);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(RST_MIN_CYCLES);
    rst_n = 1'b1;
    wait_core_ready();
    wait_clk_ready();
    expect_read(REG_STATUS, 32'h3, 32'h3, "STATUS after a core reset in test mode");
    expect_read(REG_CTRL, 32'd0, 32'hFFFF_FF01, "CTRL after a core reset in test mode");
    check_tree_row(TABLE_SERVICE, service_index(services[0]));
    configure_trees(1'b0);
    run_traffic(400);

    // Reset the AHB side from its pin
    note("hresetn in test mode");
    reg_write(REG_CTRL, 32'h0000_4400);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (HRESET_MIN_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    wait_clk_ready();
    expect_read(REG_STATUS, 32'h1, 32'h3, "STATUS after an AHB reset in test mode");
    expect_read(REG_CTRL, 32'h0000_4400, 32'hFFFF_FF01, "CTRL kept through an AHB reset in test mode");
    reg_write(REG_CTRL, 32'd0);
    run_traffic(300);

    drain();
    check_counters("end of testmode");
  endtask

  // Spare tree rows that no traffic reads
  localparam bit [3:0] SPARE_TREE = 4'd15;
  localparam bit [7:0] SPARE_SERVICE_ROW = 8'h3C;
  localparam bit [7:0] SPARE_BRIDGE_ROW = 8'h77;
  localparam bit [3:0] LANE_BRIDGE_GROUP = 4'hA;
  localparam bit [3:0] OTHER_BRIDGE_GROUP = 4'h5;
  localparam int HELD_WRITE_CYCLES = 130;

  // Write a row and its complement into every SRAM of the three SRAM tables
  task automatic sram_rows();
    bit [127:0] row;
    bit [9:0] index[3];
    for (int sram = 0; sram < 4; sram++) begin
      index[TABLE_SERVICE] = {2'(sram), SPARE_SERVICE_ROW};
      index[TABLE_NEXT_HOP] = {2'(sram), SPARE_TREE, 4'(sram)};
      index[TABLE_BRIDGE] = {2'(sram), SPARE_BRIDGE_ROW};
      row = {$urandom, $urandom, $urandom, $urandom};
      for (int pass = 0; pass < 2; pass++) begin
        for (int table_id = TABLE_SERVICE; table_id <= TABLE_BRIDGE; table_id++) begin
          tree_write(table_id, index[table_id], pass ? ~row : row);
          check_tree_row(table_id, index[table_id]);
        end
      end
    end
  endtask

  // Write every flood row before reading any back, so that a row which
  // also takes the writes of other rows shows
  task automatic flood_rows();
    bit [39:0] rows[TREES];
    foreach (rows[t]) rows[t] = {12'($urandom_range(1, 4095)), 28'($urandom)};
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < TREES; t++) tree_write(TABLE_FLOOD, 10'(t), 128'(pass ? ~rows[t] : rows[t]));
      for (int t = 0; t < TREES; t++) check_tree_row(TABLE_FLOOD, 10'(t));
    end
  endtask

  // Look up a remote station in each of the 64 next-hop lanes of one tree
  task automatic next_hop_lanes();
    bit [11:0] service;
    bit [3:0] tree;
    bit [9:0] bridge;
    bit [127:0] row;
    int index;
    int learned;

    service = services[0];
    tree = 4'(service_tree[service]);

    // Write every next-hop lane of two bridge groups
    for (int group = 0; group < 2; group++) begin
      for (int sram = 0; sram < 4; sram++) begin
        row = '0;
        for (int lane = 0; lane < 16; lane++) begin
          row[8 * lane +: 8] = {1'b1, 2'($urandom), 5'($urandom_range(0, LOCAL_PORTS - 1))};
        end
        tree_write(TABLE_NEXT_HOP,
                   next_hop_index(tree, {group ? OTHER_BRIDGE_GROUP : LANE_BRIDGE_GROUP, 2'(sram), 4'd0}), row);
      end
    end

    // Give each bridge an address and a station
    learned = 0;
    for (int lane = 0; lane < 64; lane++) begin
      bridge = {LANE_BRIDGE_GROUP, 6'(lane)};
      row = '0;
      row[63:0] = {1'b1, 31'($urandom), $urandom};
      tree_write(TABLE_BRIDGE, bridge_index(bridge), row);
      index = add_station(service, $urandom_range(0, BANKS - 1), -1, {1'b1, bridge}, 1'b1);
      if (index < 0) continue;
      push_learn(station_key(index), {1'b1, bridge});
      late_keys.push_back(station_key(index));
      learned++;
    end
    send_directed();

    // Look them up with no traffic to move them
    check_late_keys();
    drain();
    note($sformatf("%0d remote stations looked up", learned));
  endtask

  // Fill one set of each bank with remote stations whose bridge indexes
  // differ from way to way in every bit, plus one local station, and look
  // each up. A second set takes the complements. A lookup that picks up
  // another way's source bits then resolves to another bridge.
  task automatic full_set_sources();
    bit [11:0] service;
    bit [9:0] bridge;
    bit [10:0] source;
    bit [59:0] key;
    bit [5:0] low;
    bit [127:0] row;
    int slots[$];

    service = services[0];
    note("full sets of stations with differing sources in every bank");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int copy = 0; copy < 2; copy++) begin
        slots.push_back(claim_empty_slot(bank));
        for (int w = 0; w < customers.ways; w++) begin
          low = {3'(w), ~3'(w)};
          if (copy == 1) low = ~low;
          bridge = {((w + copy) % 2 == 0) ? LANE_BRIDGE_GROUP : OTHER_BRIDGE_GROUP, low};
          if (w == 3 + copy) begin
            source = {1'b0, 10'($urandom_range(0, LOCAL_PORTS - 1))};
          end else begin
            source = {1'b1, bridge};
          end

          // Give a new bridge its address
          if (source[10] && !trees.written[TABLE_BRIDGE][bridge_index(bridge)]) begin
            row = '0;
            row[63:0] = {1'b1, 31'($urandom), $urandom};
            tree_write(TABLE_BRIDGE, bridge_index(bridge), row);
          end
          key = new_key(slots[$], service);
          push_learn(key, source);
          late_keys.push_back(key);
        end
      end
    end
    send_directed();
    check_late_keys();
    drain();
    foreach (slots[i]) reserved.delete(slots[i]);
  endtask

  // Run tree maintenance while every C-DA hits one entry. Lookups of a local
  // entry read neither remote table, so an access to the SRAMs its port
  // number would select must not wait. Four local ports select each bridge
  // SRAM and the two next-hop SRAMs that a port below 28 can. Lookups of a
  // remote entry hold its next-hop and bridge SRAMs, so each access there
  // waits for one bubble.
  task automatic maintenance_beside_lookups();
    bit [31:0] start_counts[COUNTERS];
    bit [31:0] end_counts[COUNTERS];
    bit [127:0] row;
    bit [59:0] key;
    bit [10:0] source;
    bit [9:0] bridge;
    string kind;
    bit flag;
    int slot;
    int way;
    int expected;

    for (int entry = 0; entry < 5; entry++) begin
      random_knobs();
      slot = claim_empty_slot($urandom_range(0, BANKS - 1));
      key = new_key(slot, services[0]);
      if (entry == 4) begin
        kind = "remote";
        source = {1'b1, LANE_BRIDGE_GROUP, 6'($urandom)};
        expected = 4;
      end else begin
        kind = "local";
        source = {1'b0, 5'd0, entry[0], 2'd0, 2'(entry)};
        expected = 0;
      end
      bridge = source[9:0];
      bank_add(key, source, 1'b0, flag, way);
      note($sformatf("tree maintenance while every C-DA hits a %s entry, source index %0d", kind, bridge));

      // Send every C-DA to the entry, with C-SAs that learn nothing
      only_service = services[0];
      storm = 1'b1;
      storm_mac = key[47:0];
      group_sa_per_mille = 1000;
      run_traffic(100);
      read_counters(start_counts);

      // Access the next-hop and bridge SRAMs the index selects
      row = {$urandom, $urandom, $urandom, $urandom};
      tree_write(TABLE_NEXT_HOP, {bridge[5:4], SPARE_TREE, 4'd0}, row);
      check_tree_row(TABLE_NEXT_HOP, {bridge[5:4], SPARE_TREE, 4'd0});
      tree_write(TABLE_BRIDGE, {bridge[1:0], SPARE_BRIDGE_ROW}, row);
      check_tree_row(TABLE_BRIDGE, {bridge[1:0], SPARE_BRIDGE_ROW});
      read_counters(end_counts);
      if (end_counts[CNT_BUBBLES] - start_counts[CNT_BUBBLES] != 32'(expected)) begin
        fail($sformatf("%0d bubbles for 4 tree accesses beside lookups of a %s entry, expected %0d",
                       end_counts[CNT_BUBBLES] - start_counts[CNT_BUBBLES], kind, expected));
      end

      late_keys.push_back(key);
      traffic_on = 1'b0;
      drain();
      reserved.delete(slot);
    end
    random_knobs();
  endtask

  // Reserve two sets that differ in one bit and both have room for two more
  function automatic bit pick_set_pair(int bank, int bit_index, bit first_high, int avoid, output int first,
                                       output int second);
    int low;
    int high;
    for (int attempt = 0; attempt < 256; attempt++) begin
      low = $urandom_range(0, SETS - 1) & ~(1 << bit_index);
      high = low | (1 << bit_index);
      if (low == avoid || high == avoid) continue;
      if (reserved.exists(bank * SETS + low) || reserved.exists(bank * SETS + high)) continue;
      if (set_fill(bank, low) >= customers.ways - 1 || set_fill(bank, high) >= customers.ways - 1) continue;
      reserved[bank * SETS + low] = 1'b1;
      reserved[bank * SETS + high] = 1'b1;
      first = first_high ? high : low;
      second = first_high ? low : high;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Decide learns while earlier writes wait in a bank's write queue behind
  // a DA in every cycle. A turn learns a key into each set of a pair that
  // differs in one bit, then moves the first key and relearns it. Both sets
  // are one way short of full, so the new keys take the same way, and a
  // queued write that is hidden, kept too long or lent to the other set
  // gives one learn event too many. A turn queues three writes, so four
  // turns put the first write in every entry.
  task automatic held_writes(int bank);
    bit [11:0] service;
    bit [59:0] first_key;
    bit [10:0] first_source;
    bit [10:0] second_source;
    bit [47:0] da;
    int first_sets[$];
    int second_sets[$];
    int first;
    int second;
    int storm_set;

    service = services[0];
    storm_set = $urandom_range(0, SETS - 1);
    reserved[bank * SETS + storm_set] = 1'b1;
    da = slot_mac(service, bank, storm_set, 1'b0);
    note($sformatf("bank %0d writes held in its write queue, for every set bit, order and entry", bank));

    // Fill the sets of each pair to one free way
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int order = 0; order < 2; order++) begin
        for (int turn = 0; turn < 4; turn++) begin
          if (!pick_set_pair(bank, bit_index, order == 1, storm_set, first, second)) begin
            fail($sformatf("no pair of sets differing in bit %0d left in bank %0d", bit_index, bank));
            return;
          end
          first_sets.push_back(first);
          second_sets.push_back(second);
          for (int w = set_fill(bank, first); w < customers.ways - 1; w++) begin
            push_learn(new_key(bank * SETS + first, service), random_source());
          end
          for (int w = set_fill(bank, second); w < customers.ways - 1; w++) begin
            push_learn(new_key(bank * SETS + second, service), random_source());
          end
        end
      end
    end
    send_directed();
    wait_cycles(SETTLE_CYCLES);

    // Run the turns under a DA storm on the bank
    random_knobs();
    only_service = service;
    storm = 1'b1;
    storm_mac = da;
    group_sa_per_mille = 1000;
    traffic_on = 1'b1;
    foreach (first_sets[p]) begin
      first_key = new_key(bank * SETS + first_sets[p], service);
      first_source = random_source();
      second_source = other_source(first_source);

      // Give the first source a bit that the second lacks
      if ((first_source & ~second_source) == 0) {first_source, second_source} = {second_source, first_source};
      push_directed(directed_descriptor(da, first_key, first_source));
      push_directed(directed_descriptor(da, new_key(bank * SETS + second_sets[p], service), random_source()));
      push_directed(directed_descriptor(da, first_key, second_source));
      push_directed(directed_descriptor(da, first_key, second_source));
      send_directed();
      wait_cycles(HELD_WRITE_CYCLES);
    end

    // Release the sets
    random_knobs();
    drain();
    foreach (first_sets[p]) begin
      reserved.delete(bank * SETS + first_sets[p]);
      reserved.delete(bank * SETS + second_sets[p]);
    end
    reserved.delete(bank * SETS + storm_set);
    check_counters($sformatf("after the held writes of bank %0d", bank));
  endtask

  // Tree rows, maintenance beside lookups and held bank writes
  task automatic test_tables();
    start_run(1'b1);
    run_traffic(200);

    note("rows of every tree SRAM and their complements");
    sram_rows();
    note("every flood row");
    flood_rows();
    drain();

    note("remote stations in every next-hop lane");
    next_hop_lanes();
    full_set_sources();
    maintenance_beside_lookups();
    for (int bank = 0; bank < BANKS; bank++) held_writes(bank);

    check_late_keys();
    drain();
    check_counters("end of tables");
  endtask

  // Sustained traffic, throughput and latency
  task automatic test_workload();
    longint first_accepted;
    longint first_cycle;
    real rate;

    start_run(1'b1);

    // Learn the first stations at full rate
    note("warm-up, a new station in every descriptor");
    learn_per_mille = 1000;
    move_percent = 0;
    run_traffic(2000);

    // Measure one descriptor a clock with a learn write in one of eight
    random_knobs();
    first_accepted = accepted_count;
    first_cycle = cycle;
    note("measured window");
    for (int part = 0; part < 5; part++) begin
      wait_cycles(4000);
      note($sformatf("%0d descriptors accepted, %0d stations, latency %0d to %0d", accepted_count, stations.size(),
                     latency_min, latency_max));
    end
    rate = real'(accepted_count - first_accepted) * 1000.0 / real'(cycle - first_cycle);
    drain();
    check_counters("end of workload");
    $display("FIGURE descriptors_per_kcycle %0.1f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (rate < 998.0) fail($sformatf("throughput %0.1f descriptors per 1000 cycles, below 998", rate));
  endtask

  // Stop a run that hangs
  longint watchdog_cycles = 200000;

  initial begin
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
        $finish;
      end
    end
  end

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("clk period %0.3f ns", clk_period));
    case (test_name)
      "workload": begin
        watchdog_cycles = 60000;
        test_workload();
      end
      "hazards": begin
        watchdog_cycles = 40000;
        test_hazards();
      end
      "onebank": begin
        watchdog_cycles = 40000;
        test_onebank();
      end
      "maint": begin
        watchdog_cycles = 60000;
        test_maint();
      end
      "backpressure": begin
        watchdog_cycles = 30000;
        test_backpressure();
      end
      "swtable": begin
        watchdog_cycles = 40000;
        test_swtable();
      end
      "reset_core": begin
        watchdog_cycles = 30000;
        test_reset_core();
      end
      "reset_ahb": begin
        watchdog_cycles = 30000;
        test_reset_ahb();
      end
      "reset_both": begin
        watchdog_cycles = 40000;
        test_reset_both();
      end
      "aging": begin
        watchdog_cycles = 60000;
        test_aging();
      end
      "tables": begin
        watchdog_cycles = 100000;
        test_tables();
      end
      "testmode": begin
        watchdog_cycles = 20000;
        test_testmode();
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    if (ahb.shape_errors > 0) fail($sformatf("%0d malformed AHB responses", ahb.shape_errors));
    note($sformatf("%0d descriptors, %0d results, %0d AHB transfers, %0d errors", accepted_count, delivered_count,
                   ahb.transfers, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
