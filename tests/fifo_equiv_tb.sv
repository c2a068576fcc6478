// Queue equivalence against the previous FIFO

`timescale 1ns/1ps

module fifo_equiv_lane #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        run,
  input  int unsigned seed
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int WORDS = (WIDTH + 31) / 32;
  localparam int SHOWN_MISMATCHES = 5;

  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             write = 1'b0;
  logic             push = 1'b0;
  logic             pop = 1'b0;
  logic [WIDTH-1:0] push_data = '0;

  logic [WIDTH-1:0]       head_data;
  logic [WIDTH-1:0]       head_data_previous;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_previous;

  fdb_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (write),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head_data (head_data),
    .count     (count)
  );

  fdb_fifo_previous #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_previous (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (write),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head_data (head_data_previous),
    .count     (count_previous)
  );

  // Tallies
  int unsigned cycles = 0;
  int unsigned mismatches = 0;
  int unsigned resets = 0;
  int unsigned empty_pops = 0;
  int unsigned reset_pops = 0;
  int unsigned full_pushes = 0;
  int unsigned push_pops = 0;
  int unsigned wraps = 0;
  int unsigned scan_cycles = 0;

  // Stimulus state
  integer          state;
  logic            started = 1'b0;
  logic            armed = 1'b0;
  logic            untouched = 1'b0;
  int              push_odds = 8;
  int              mode_left = 0;
  int              reset_left = 2;
  int              scan_left = 0;
  logic [WORDS*32-1:0] words;

  // Push odds in sixteenths, the pop odds being the rest
  function automatic int pick_odds(input int unsigned index);
    case (index)
      0:       return 1;
      1:       return 3;
      2:       return 8;
      3:       return 13;
      default: return 15;
    endcase
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    int unsigned value;
    value = $random(state);
    return value % range;
  endfunction

  always @(negedge clk) begin
    if (run) begin
      if (!started) begin
        state   = seed ^ (LANE * 32'h9E37_79B9);
        started = 1'b1;
      end

      // Arm once the first reset has reached both queues
      if (!rst_n) begin
        armed = 1'b1;
      end

      // Compare the two queues after the last rising edge
      // head_data is compared on every cycle, empty queue or not. Both select
      // the head with the same AND-OR over the same entries, so an entry that
      // was never written must read as the same X in both.
      if (armed) begin
        cycles++;
        if (count !== count_previous || head_data !== head_data_previous) begin
          mismatches++;
          if (mismatches <= SHOWN_MISMATCHES) begin
            $display("fifo-equiv: MISMATCH width %0d depth %0d cycle %0d: count %0d, previous %0d; head_data %h, previous %h",
                     WIDTH, DEPTH, cycles, count, count_previous, head_data, head_data_previous);
          end
        end
      end

      // Change the push and pop odds now and then
      if (mode_left == 0) begin
        push_odds = pick_odds(draw(5));
        mode_left = 16 + draw(112);
      end
      mode_left--;

      // Pulse the synchronous reset and scan enable
      if (reset_left == 0 && draw(1024) == 0) begin
        reset_left = 1 + draw(3);
      end
      if (rst_n && reset_left != 0) begin
        resets++;
      end
      rst_n = reset_left == 0;
      if (reset_left != 0) begin
        reset_left--;
      end

      if (scan_left == 0 && draw(128) == 0) begin
        scan_left = 1 + draw(4);
      end
      scan_en = scan_left != 0;
      if (scan_left != 0) begin
        scan_left--;
      end

      // Draw the queue operation
      push  = draw(16) < push_odds;
      pop   = draw(16) < 16 - push_odds;
      write = push ? draw(8) != 0 : draw(4) == 0;
      for (int i = 0; i < WORDS; i++) begin
        words[i*32 +: 32] = $random(state);
      end
      push_data = words[WIDTH-1:0];

      // Tally the cases that the operation reaches
      // A pop with no push and nothing else since reset is the only step that
      // loads the reset value of count_down into count.
      if (armed) begin
        if (scan_en) begin
          scan_cycles++;
        end
        if (!rst_n) begin
          untouched = 1'b1;
        end else begin
          if (pop && count_previous == 0) begin
            empty_pops++;
          end
          if (push && count_previous == COUNT_WIDTH'(DEPTH)) begin
            full_pushes++;
          end
          if (push && pop) begin
            push_pops++;
          end
          if ((pop && !push && count_previous == 0) || (push && !pop && &count_previous)) begin
            wraps++;
          end
          if (pop && !push && untouched) begin
            reset_pops++;
          end
          if (push != pop) begin
            untouched = 1'b0;
          end
        end
      end
    end
  end

  function automatic logic covered();
    return empty_pops != 0 && reset_pops != 0 && full_pushes != 0 && push_pops != 0;
  endfunction

  task automatic report();
    $display("fifo-equiv: width %0d depth %0d: %0d cycles, %0d resets, %0d empty pops (%0d right after reset), %0d full pushes, %0d count wraps, %0d pushes with pop, %0d scan cycles, %0d mismatches",
             WIDTH, DEPTH, cycles, resets, empty_pops, reset_pops, full_pushes, wraps, push_pops, scan_cycles, mismatches);
  endtask

endmodule

module fifo_equiv_tb;

  localparam int LANES = 5;
  localparam int STOP_MISMATCHES = 20;
  localparam int PROGRESS_STEPS = 10;

  logic        clk = 1'b0;
  logic        run = 1'b0;
  int unsigned seed = 1;
  int unsigned cycles = 100000;
  int unsigned done = 0;
  int unsigned step;

  always #1 clk = ~clk;

  // Depths of the output buffer and issue queues at their widths
  fifo_equiv_lane #(.WIDTH(100), .DEPTH(19), .LANE(0)) lane_out_buffer (.clk(clk), .run(run), .seed(seed));
  fifo_equiv_lane #(.WIDTH(83),  .DEPTH(8),  .LANE(1)) lane_issue      (.clk(clk), .run(run), .seed(seed));

  // Other depths that are not a power of two
  fifo_equiv_lane #(.WIDTH(8), .DEPTH(3),  .LANE(2)) lane_depth3  (.clk(clk), .run(run), .seed(seed));
  fifo_equiv_lane #(.WIDTH(8), .DEPTH(5),  .LANE(3)) lane_depth5  (.clk(clk), .run(run), .seed(seed));
  fifo_equiv_lane #(.WIDTH(8), .DEPTH(12), .LANE(4)) lane_depth12 (.clk(clk), .run(run), .seed(seed));

  int unsigned all_cycles;
  int unsigned all_mismatches;
  int unsigned all_empty_pops;
  int unsigned all_reset_pops;
  int unsigned all_full_pushes;
  int unsigned all_push_pops;
  logic        all_covered;

  function automatic int unsigned mismatches();
    return lane_out_buffer.mismatches + lane_issue.mismatches + lane_depth3.mismatches +
           lane_depth5.mismatches + lane_depth12.mismatches;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    $display("fifo-equiv: %0d lanes of %0d cycles, seed %0d", LANES, cycles, seed);

    // Run until the cycle count or enough mismatches
    step = cycles / PROGRESS_STEPS == 0 ? 1 : cycles / PROGRESS_STEPS;
    run  = 1'b1;
    while (done < cycles && mismatches() < STOP_MISMATCHES) begin
      @(posedge clk);
      done++;
      if (done % step == 0) begin
        $display("fifo-equiv: %0d of %0d cycles, %0d mismatches", done, cycles, mismatches());
      end
    end

    // Stop after the falling edge that checks the last rising edge
    #1.5;
    run = 1'b0;

    // Report each lane and the sums
    lane_out_buffer.report();
    lane_issue.report();
    lane_depth3.report();
    lane_depth5.report();
    lane_depth12.report();

    all_cycles      = lane_out_buffer.cycles + lane_issue.cycles + lane_depth3.cycles +
                      lane_depth5.cycles + lane_depth12.cycles;
    all_mismatches  = mismatches();
    all_empty_pops  = lane_out_buffer.empty_pops + lane_issue.empty_pops + lane_depth3.empty_pops +
                      lane_depth5.empty_pops + lane_depth12.empty_pops;
    all_reset_pops  = lane_out_buffer.reset_pops + lane_issue.reset_pops + lane_depth3.reset_pops +
                      lane_depth5.reset_pops + lane_depth12.reset_pops;
    all_full_pushes = lane_out_buffer.full_pushes + lane_issue.full_pushes + lane_depth3.full_pushes +
                      lane_depth5.full_pushes + lane_depth12.full_pushes;
    all_push_pops   = lane_out_buffer.push_pops + lane_issue.push_pops + lane_depth3.push_pops +
                      lane_depth5.push_pops + lane_depth12.push_pops;
    all_covered     = lane_out_buffer.covered() && lane_issue.covered() && lane_depth3.covered() &&
                      lane_depth5.covered() && lane_depth12.covered();

    // Give the verdict
    // A run without a mismatch fails too if a lane missed one of the cases that
    // the bench is for: an empty pop, a pop right after reset, a full push and
    // a push with pop.
    if (all_mismatches != 0) begin
      $display("FAIL fifo-equiv %0d mismatches in %0d cycles of %0d lanes, %0d empty pops (%0d right after reset), %0d full pushes, %0d pushes with pop, seed %0d",
               all_mismatches, all_cycles, LANES, all_empty_pops, all_reset_pops, all_full_pushes, all_push_pops, seed);
    end else if (!all_covered) begin
      $display("FAIL fifo-equiv no mismatch in %0d cycles, but a lane missed an empty pop, a pop right after reset, a full push or a push with pop, seed %0d",
               all_cycles, seed);
    end else begin
      $display("PASS fifo-equiv %0d cycles in %0d lanes, %0d empty pops (%0d right after reset), %0d full pushes, %0d pushes with pop, 0 mismatches, seed %0d",
               all_cycles, LANES, all_empty_pops, all_reset_pops, all_full_pushes, all_push_pops, seed);
    end
    $finish;
  end

endmodule
