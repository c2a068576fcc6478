// Bank event testbench

module fdb_bank_events_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CREDITS = 4;
  localparam int LATENCY = 4;
  localparam int SWEEP_LIMIT = 300;
  localparam int WATCHDOG_CYCLES = 5000;

  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_LEARN  = 3'd1;
  localparam logic [2:0] OP_AGE    = 3'd2;
  localparam logic [2:0] OP_NONE   = 3'd6;

  localparam logic [2:0] EVENT_LEARN_NEW = 3'd0;
  localparam logic [2:0] EVENT_AGED      = 3'd3;

  // Clock and reset
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design ports
  logic        req_valid = 1'b0;
  logic [2:0]  req_op = '0;
  logic [7:0]  req_set = '0;
  logic [59:0] req_key = '0;
  logic [10:0] req_src = '0;
  logic        req_static = 1'b0;
  logic [2:0]  req_way = '0;
  logic        rsp_valid;
  logic        rsp_hit;
  logic [10:0] rsp_src;
  logic        evt_valid;
  logic [2:0]  evt_code;
  logic [73:0] evt_data;
  logic        crd_ready;
  logic        crd_return;
  logic [3:0]  scan_out;

  fdb_bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_op     (req_op),
    .req_set    (req_set),
    .req_key    (req_key),
    .req_src    (req_src),
    .req_static (req_static),
    .req_way    (req_way),
    .rsp_valid  (rsp_valid),
    .rsp_hit    (rsp_hit),
    .rsp_src    (rsp_src),
    .evt_valid  (evt_valid),
    .evt_code   (evt_code),
    .evt_data   (evt_data),
    .crd_ready  (crd_ready),
    .crd_return (crd_return)
  );

  // Error count
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%0d] %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] bank events: %s", cycle, text);
  endfunction

  initial begin
    #(WATCHDOG_CYCLES * clk_period);
    $display("BENCH FAIL bank events: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Count the low-priority credits
  int returned = 0;
  int taken = 0;

  always @(negedge clk) begin
    if (rst_n && crd_return) begin
      returned <= returned + 1;
    end
  end

  function automatic int credits();
    return CREDITS + returned - taken;
  endfunction

  // Outputs seen in the last few cycles
  typedef struct {
    bit        rsp_valid;
    bit        rsp_hit;
    bit [10:0] rsp_src;
    bit        evt_valid;
    bit [2:0]  evt_code;
    bit [73:0] evt_data;
  } ports_t;

  function automatic ports_t sample();
    ports_t seen;
    seen.rsp_valid = rsp_valid;
    seen.rsp_hit   = rsp_hit;
    seen.rsp_src   = rsp_src;
    seen.evt_valid = evt_valid;
    seen.evt_code  = evt_code;
    seen.evt_data  = evt_data;
    return seen;
  endfunction

  // Send one request and check the cycles up to its answer
  // The request is driven from a falling edge, so the rising edge that ends
  // its cycle samples it, and its answer is read 4 falling edges later.
  task automatic request(string what, logic [2:0] op, logic [7:0] set, logic [59:0] key, logic [10:0] src,
                         output ports_t answer);
    ports_t seen;

    if (op != OP_LOOKUP) begin
      while (credits() == 0) @(negedge clk);
      taken++;
    end

    req_valid  = 1'b1;
    req_op     = op;
    req_set    = set;
    req_key    = key;
    req_src    = src;
    req_static = 1'b0;
    req_way    = '0;
    @(negedge clk);
    req_valid  = 1'b0;

    for (int i = 1; i < LATENCY; i++) begin
      seen = sample();
      if (seen.rsp_valid || seen.evt_valid) begin
        fail($sformatf("%s: an answer %0d cycles after the request", what, i));
      end
      @(negedge clk);
    end
    answer = sample();
  endtask

  // Expect exactly one event, or none
  task automatic expect_event(string what, logic [2:0] op, logic [7:0] set, logic [59:0] key, logic [10:0] src,
                              bit sent, logic [2:0] code, logic [73:0] data);
    ports_t answer;

    request(what, op, set, key, src, answer);
    if (answer.rsp_valid) begin
      fail($sformatf("%s: rsp_valid for a low-priority request", what));
    end
    if (answer.evt_valid != sent) begin
      fail($sformatf("%s: evt_valid %0b, expected %0b (code %0d, data %0h)", what, answer.evt_valid, sent,
                     answer.evt_code, answer.evt_data));
    end else if (sent && (answer.evt_code != code || answer.evt_data != data)) begin
      fail($sformatf("%s: event code %0d data %0h, expected code %0d data %0h", what, answer.evt_code,
                     answer.evt_data, code, data));
    end else begin
      note($sformatf("%s: %s", what, sent ? $sformatf("event %0d, data %0h", code, data) : "no event"));
    end
  endtask

  // Expect the response of a DA lookup
  task automatic expect_lookup(string what, logic [7:0] set, logic [59:0] key, bit hit, logic [10:0] src);
    ports_t answer;

    request(what, OP_LOOKUP, set, key, '0, answer);
    if (answer.evt_valid) begin
      fail($sformatf("%s: evt_valid for a DA lookup", what));
    end
    if (!answer.rsp_valid) begin
      fail($sformatf("%s: no response", what));
    end else if (answer.rsp_hit != hit || (hit && answer.rsp_src != src)) begin
      fail($sformatf("%s: hit %0b source %0h, expected hit %0b source %0h", what, answer.rsp_hit,
                     answer.rsp_src, hit, src));
    end else begin
      note($sformatf("%s: hit %0b", what, hit));
    end
  endtask

  // Stimulus
  localparam logic [7:0]  SET_ONE   = 8'd5;
  localparam logic [7:0]  SET_TWO   = 8'd201;
  localparam logic [59:0] KEY_ONE   = {12'h0a3, 48'h0200_1234_5678};
  localparam logic [59:0] KEY_TWO   = {12'h0a3, 48'h0200_8765_4321};
  localparam logic [59:0] KEY_THREE = {12'hf01, 48'h0a00_0000_00c5};
  localparam logic [10:0] SOURCE_ONE   = {1'b0, 10'd17};
  localparam logic [10:0] SOURCE_TWO   = {1'b1, 10'd650};
  localparam logic [10:0] SOURCE_THREE = {1'b0, 10'd3};

  initial begin
    // Reset and wait for the table sweep
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    if (crd_ready || crd_return || rsp_valid || evt_valid) begin
      fail("an output is high while rst_n is low");
    end
    rst_n = 1'b1;

    for (int i = 0; !crd_ready; i++) begin
      if (crd_return || rsp_valid || evt_valid) begin
        fail("an output is high during the table sweep");
      end
      if (i == SWEEP_LIMIT) begin
        $display("BENCH FAIL bank events: crd_ready still low %0d cycles after reset", SWEEP_LIMIT);
        $finish;
      end
      @(negedge clk);
    end
    note("crd_ready is high");
    repeat (4) @(negedge clk);

    // Age steps that invalidate nothing send no event
    expect_event("age an empty set", OP_AGE, SET_ONE, '0, '0, 1'b0, '0, '0);
    expect_event("learn one key", OP_LEARN, SET_ONE, KEY_ONE, SOURCE_ONE, 1'b1, EVENT_LEARN_NEW, 74'd0);
    expect_event("relearn it from the same source", OP_LEARN, SET_ONE, KEY_ONE, SOURCE_ONE, 1'b0, '0, '0);
    expect_lookup("look the key up", SET_ONE, KEY_ONE, 1'b1, SOURCE_ONE);
    expect_event("age the set with its hit bit set", OP_AGE, SET_ONE, '0, '0, 1'b0, '0, '0);
    expect_event("age the set again", OP_AGE, SET_ONE, '0, '0, 1'b1, EVENT_AGED, 74'd1);
    expect_event("age the emptied set", OP_AGE, SET_ONE, '0, '0, 1'b0, '0, '0);
    expect_lookup("look the aged key up", SET_ONE, KEY_ONE, 1'b0, '0);

    // Two entries age in one step
    expect_event("learn a key in set 201", OP_LEARN, SET_TWO, KEY_TWO, SOURCE_TWO, 1'b1, EVENT_LEARN_NEW, 74'd0);
    expect_event("learn a second key in set 201", OP_LEARN, SET_TWO, KEY_THREE, SOURCE_THREE, 1'b1,
                 EVENT_LEARN_NEW, 74'd1);
    expect_event("age set 201 with its hit bits set", OP_AGE, SET_TWO, '0, '0, 1'b0, '0, '0);
    expect_event("age set 201 again", OP_AGE, SET_TWO, '0, '0, 1'b1, EVENT_AGED, 74'd2);
    expect_event("age set 201 once more", OP_AGE, SET_TWO, '0, '0, 1'b0, '0, '0);

    // A no operation request sends nothing
    expect_event("no operation", OP_NONE, SET_TWO, '0, '0, 1'b0, '0, '0);

    // Check that every credit has come back
    repeat (16) @(negedge clk);
    if (credits() != CREDITS) begin
      fail($sformatf("%0d credits free after the requests, expected %0d", credits(), CREDITS));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL bank events: %0d errors", errors);
    end
    $finish;
  end

endmodule
