// Bank request issue

module fdb_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DA lookup for this bank
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_set,
  input  logic [59:0] lookup_key,

  // Low-priority request
  input  logic        push,
  input  logic [2:0]  push_op,
  input  logic [7:0]  push_set,
  input  logic [59:0] push_key,
  input  logic [10:0] push_src,
  input  logic        push_static,
  output logic [3:0]  queue_count,

  // Bank request port
  output logic        req_valid,
  output logic [2:0]  req_op,
  output logic [7:0]  req_set,
  output logic [59:0] req_key,
  output logic [10:0] req_src,
  output logic        req_static,
  output logic [2:0]  req_way,
  input  logic        crd_return,

  output logic        bubble_request
);

  localparam int ENTRY_WIDTH = 83;
  localparam logic [2:0] CREDITS = 3'd4;
  localparam logic [3:0] WAIT_LIMIT = 4'd15;

  logic [ENTRY_WIDTH-1:0] head;
  logic [2:0]             head_op;
  logic [7:0]             head_set;
  logic [59:0]            head_key;
  logic [10:0]            head_src;
  logic                   head_static;
  logic                   head_valid;
  logic                   issue;
  logic [2:0]             credit_count;
  logic [3:0]             head_wait;
  logic [3:0]             write_wait;
  logic                   head_timeout;
  logic                   write_timeout;

  // Queue the low-priority requests
  fdb_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (8)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (push),
    .push      (push),
    .push_data ({push_op, push_set, push_key, push_src, push_static}),
    .pop       (issue),
    .head_data (head),
    .count     (queue_count)
  );

  assign {head_op, head_set, head_key, head_src, head_static} = head;
  assign head_valid = queue_count != 4'd0;

  // Issue the head in a slot with no DA lookup
  assign issue = head_valid && !lookup_valid && credit_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= lookup_valid || issue;
    end
  end

  // Load the request fields
  // A software read carries its way in the low bits of the source field, and
  // a DA lookup leaves source and static bit as don't-care.
  always_ff @(posedge clk) begin
    req_op     <= lookup_valid ? 3'd0 : head_op;
    req_set    <= lookup_valid ? lookup_set : head_set;
    req_key    <= lookup_valid ? lookup_key : head_key;
    req_src    <= head_src;
    req_static <= head_static;
  end

  assign req_way = req_src[2:0];

  // Count low-priority credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDITS;
    end else if (issue && !crd_return) begin
      credit_count <= credit_count - 3'd1;
    end else if (crd_return && !issue) begin
      credit_count <= credit_count + 3'd1;
    end
  end

  // Time the wait of the queue head
  assign head_timeout = head_valid && !issue && head_wait == WAIT_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n || !head_valid || issue || head_timeout) begin
      head_wait <= 4'd0;
    end else begin
      head_wait <= head_wait + 4'd1;
    end
  end

  // Time a held credit under back-to-back DA lookups
  // The bank writes its SRAMs only in slots with no request, so a DA lookup in
  // every slot holds its queued writes and their credits indefinitely.
  assign write_timeout = lookup_valid && credit_count != CREDITS && write_wait == WAIT_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n || !lookup_valid || credit_count == CREDITS || write_timeout) begin
      write_wait <= 4'd0;
    end else begin
      write_wait <= write_wait + 4'd1;
    end
  end

  assign bubble_request = head_timeout || write_timeout;

endmodule
