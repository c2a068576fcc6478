// Output buffer and result port

module fdb_out_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Assembled result
  input  logic         result_valid,
  input  logic [1:0]   result_kind,
  input  logic [4:0]   result_port,
  input  logic [47:0]  result_address,
  input  logic [11:0]  result_bvid,
  input  logic [23:0]  result_isid,
  input  logic [8:0]   result_tag,

  // Result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         result_taken
);

  localparam int WIDTH = 100;
  localparam logic [1:0] LOCAL   = 2'd0;
  localparam logic [1:0] REMOTE  = 2'd1;
  localparam logic [1:0] FLOOD   = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;
  localparam logic [23:0] GROUP_PREFIX = 24'h011E83;

  logic [WIDTH-1:0] arriving;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] next;
  logic [4:0]       count;
  logic             buffered;
  logic             port_valid;
  logic             port_free;
  logic             from_buffer;
  logic             bypass;
  logic             port_load;
  logic [1:0]       kind;
  logic [4:0]       port;
  logic [47:0]      address;
  logic [11:0]      bvid;
  logic [23:0]      isid;
  logic [8:0]       tag;
  logic [4:0]       egress_port;
  logic [27:0]      flood_mask;
  logic [47:0]      bda;
  logic [11:0]      bvid_out;
  logic [23:0]      isid_out;

  // Pass results through or queue them behind the port
  // The port register holds one result and the queue 19, so together they
  // hold the whole credit pool and never overflow. A result is written into
  // the queue whenever the port register or the queue is occupied, and kept
  // only if it does not pass straight to the port. The queue's clock gates
  // then do not wait for res_ready, which arrives 500 ps into the cycle.
  assign arriving     = {result_tag, result_isid, result_bvid, result_address, result_port, result_kind};
  assign buffered     = count != 5'd0;
  assign result_taken = res_valid && res_ready;
  assign port_free    = !port_valid || res_ready;
  assign from_buffer  = port_free && buffered;
  assign bypass       = port_free && !buffered && result_valid;
  assign port_load    = from_buffer || bypass;

  fdb_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (19)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (result_valid && (port_valid || buffered)),
    .push      (result_valid && !bypass),
    .push_data (arriving),
    .pop       (from_buffer),
    .head_data (head),
    .count     (count)
  );

  // Expand the next result to the port layout
  assign next = buffered ? head : arriving;
  assign {tag, isid, bvid, address, port, kind} = next;

  always_comb begin
    egress_port = 5'd0;
    flood_mask  = 28'd0;
    bda         = 48'd0;
    bvid_out    = 12'd0;
    isid_out    = isid;
    case (kind)
      LOCAL: begin
        egress_port = port;
      end
      REMOTE: begin
        egress_port = port;
        bda         = address;
        bvid_out    = bvid;
      end
      FLOOD: begin
        flood_mask = address[27:0];
        bda        = {GROUP_PREFIX, isid};
        bvid_out   = bvid;
      end
      DISCARD: begin
        isid_out = 24'd0;
      end
    endcase
  end

  // Load the result port register
  // Its load enable follows res_ready, which arrives 500 ps into the cycle,
  // so the register takes a plain enable: a clock gate would need the enable
  // a gate setup and its own tree's delay earlier still.
  always_ff @(posedge clk) begin
    if (port_load) begin
      res_data <= {tag, isid_out, bvid_out, bda, flood_mask, egress_port, kind};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_load || (port_valid && !res_ready);
    end
  end

  assign res_valid = rst_n && port_valid;

endmodule
