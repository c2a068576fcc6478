// Bad case: the acknowledge rises after the access even when the request has already dropped

module fdb_ctrl_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  // Handshake with the hclk domain
  input  logic        req,
  input  logic        req_write,
  input  logic [5:0]  req_index,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  output logic        clk_ready,

  // Register access
  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_index,
  output logic [31:0] access_wdata,
  output logic        data_write,
  output logic [5:0]  data_index,
  output logic [31:0] data_wdata,
  output logic        age_write,
  output logic [5:0]  age_index,
  output logic [31:0] age_wdata,
  output logic        counter_write,
  output logic [5:0]  counter_index,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic req_sync;
  logic start;
  logic capture_clk;
  logic data_clk;
  logic age_clk;
  logic counter_clk;
  logic hold_clk;
  logic access_late;

  // Synchronize the request
  fdb_sync_bit u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  // Raise the ready flag when the table sweep has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_ready <= 1'b0;
    end else begin
      clk_ready <= core_ready;
    end
  end

  // Take a new request once
  assign start = clk_ready && req_sync && !ack && !access && !access_late;

  // Copy the held request into the clk domain
  fdb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= req_write;
    access_index <= req_index;
    access_wdata <= req_wdata;
  end

  // Copy it again for the command engine's data side, the aging unit and the
  // counters
  // Each copy has a gate of its own, so that synthesis keeps it apart and the
  // placer can put it beside its unit. With one copy for every unit, the
  // shared write decode was placed by the tree and the decode into the aging
  // timer crossed the channel between u_bank1 and u_bank3 out and back
  // (-65.3 ps at SS in top run 24).
  fdb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_write <= req_write;
    data_index <= req_index;
    data_wdata <= req_wdata;
  end

  fdb_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    age_write <= req_write;
    age_index <= req_index;
    age_wdata <= req_wdata;
  end

  fdb_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    counter_write <= req_write;
    counter_index <= req_index;
  end

  // Perform the access in the cycle after the copy
  // The read data reaches the stations at the end of the access cycle and
  // is held one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access      <= 1'b0;
      access_late <= 1'b0;
    end else begin
      access      <= start;
      access_late <= access;
    end
  end

  // Hold the read data and the error flag. They have no reset, so that a
  // clk reset never changes a word that the hclk side may be sampling.
  fdb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (access_late),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    ack_rdata <= access_rdata;
    ack_error <= access_error;
  end

  // Acknowledge with the held data, drop when the request drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (access_late) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

endmodule
