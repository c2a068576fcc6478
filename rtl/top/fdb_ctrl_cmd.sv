// Command engine

module fdb_ctrl_cmd (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Register access
  input  logic             access,
  input  logic             access_write,
  input  logic [5:0]       access_index,
  input  logic [31:0]      access_wdata,
  input  logic             data_write,
  input  logic [5:0]       data_index,
  input  logic [31:0]      data_wdata,
  output logic [31:0]      access_rdata,
  output logic             access_error,

  // Bank commands
  output logic             cmd_bank_valid,
  output logic [2:0]       cmd_bank_op,
  output logic [1:0]       cmd_bank_bank,
  output logic [7:0]       cmd_bank_set,
  output logic [59:0]      cmd_bank_key,
  output logic [10:0]      cmd_bank_src,
  output logic             cmd_bank_static,
  output logic [2:0]       cmd_bank_way,
  input  logic             cmd_bank_ready,
  input  logic [3:0]       evt_valid,
  input  logic [3:0][2:0]  evt_code,
  input  logic [3:0][73:0] evt_data,

  // Tree maintenance
  output logic             mnt_req_valid,
  output logic             mnt_req_write,
  output logic [1:0]       mnt_req_table,
  output logic [9:0]       mnt_req_index,
  output logic [127:0]     mnt_req_wdata,
  input  logic             mnt_req_ready,
  input  logic             mnt_rsp_valid,
  input  logic [127:0]     mnt_rsp_rdata,
  output logic             mnt_bubble
);

  localparam logic [11:0] CMD_ADDRESS        = 12'h104;
  localparam logic [11:0] CMD_ADDR_ADDRESS   = 12'h108;
  localparam logic [11:0] CMD_KEY_LO_ADDRESS = 12'h10c;
  localparam logic [11:0] CMD_KEY_HI_ADDRESS = 12'h110;
  localparam logic [11:0] CMD_SRC_ADDRESS    = 12'h114;
  localparam logic [11:0] CMD_WDATA_ADDRESS  = 12'h120;
  localparam logic [11:0] CMD_RDATA_ADDRESS  = 12'h130;

  localparam logic [3:0]  BANK_READ   = 4'd1;
  localparam logic [3:0]  BANK_ADD    = 4'd2;
  localparam logic [3:0]  BANK_DELETE = 4'd3;
  localparam logic [3:0]  TREE_WRITE  = 4'd4;
  localparam logic [3:0]  TREE_READ   = 4'd5;

  localparam logic [2:0]  OP_SW_READ   = 3'd3;
  localparam logic [2:0]  OP_SW_ADD    = 3'd4;
  localparam logic [2:0]  OP_SW_DELETE = 3'd5;

  localparam logic [2:0]  EVT_SW_READ   = 3'd4;
  localparam logic [2:0]  EVT_SW_ADD    = 3'd5;
  localparam logic [2:0]  EVT_SW_DELETE = 3'd6;

  logic                   write_strobe;
  logic                   data_strobe;
  logic                   cmd_write;
  logic                   key_low_write;
  logic                   key_high_write;
  logic [3:0]             new_op;
  logic                   start_bank;
  logic                   start_tree;
  logic                   issue_bank;
  logic                   issue_tree;
  logic [3:0]             issue_op;
  logic [2:0]             bank_op;

  logic [12:0]            command_address;
  logic [31:0]            key_low;
  logic [27:0]            key_high;
  logic [11:0]            source;
  logic [3:0][31:0]       write_data;
  logic [3:0][31:0]       result;
  logic [127:0]           request_data;
  logic [59:0]            key;
  logic [1:0]             hash_bank;
  logic [7:0]             hash_set;

  logic                   bank_pending;
  logic                   tree_pending;
  logic                   busy;
  logic                   flag;
  logic [2:0]             way;
  logic [3:0]             op;

  logic                   lane_valid;
  logic [2:0]             lane_code;
  logic [73:0]            lane_data;
  logic                   bank_done;
  logic                   tree_done;
  logic                   tree_rsp_valid;
  logic                   tree_rsp_clk;
  logic [127:0]           tree_rsp_rdata;
  logic                   event_flag;
  logic [2:0]             event_way;
  logic                   result_load;
  logic [127:0]           entry_words;
  logic [4:0]             wait_count;

  logic                   key_low_clk;
  logic                   key_high_clk;
  logic                   request_clk;
  logic                   result_clk;

  // Decode the command write
  assign write_strobe = access && access_write;
  assign data_strobe  = access && data_write;
  assign cmd_write    = write_strobe && (access_index == CMD_ADDRESS[7:2]);
  assign new_op       = access_wdata[3:0];
  assign busy         = bank_pending || tree_pending;
  assign access_error = cmd_write && busy;

  assign start_bank = cmd_write && !busy && ((new_op == BANK_READ) || (new_op == BANK_ADD) || (new_op == BANK_DELETE));
  assign start_tree = cmd_write && !busy && ((new_op == TREE_WRITE) || (new_op == TREE_READ));

  // Command input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_address <= '0;
    end else if (write_strobe && (access_index == CMD_ADDR_ADDRESS[7:2])) begin
      command_address <= access_wdata[12:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= '0;
    end else if (write_strobe && (access_index == CMD_SRC_ADDRESS[7:2])) begin
      source <= access_wdata[11:0];
    end
  end

  // Clear the gated registers through their gates, with data 0 when no
  // load is due, so no reset term reaches the data
  assign key_low_write  = data_strobe && (data_index == CMD_KEY_LO_ADDRESS[7:2]);
  assign key_high_write = data_strobe && (data_index == CMD_KEY_HI_ADDRESS[7:2]);

  fdb_clock_gate u_key_low_gate (
    .clk         (clk),
    .enable      (key_low_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_low_clk)
  );

  always_ff @(posedge key_low_clk) begin
    if (key_low_write) begin
      key_low <= data_wdata;
    end else begin
      key_low <= '0;
    end
  end

  fdb_clock_gate u_key_high_gate (
    .clk         (clk),
    .enable      (key_high_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_high_clk)
  );

  always_ff @(posedge key_high_clk) begin
    if (key_high_write) begin
      key_high <= data_wdata[27:0];
    end else begin
      key_high <= '0;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_write_data
    logic        word_load;
    logic        word_clk;
    logic [31:0] word;

    assign word_load = data_strobe && (data_index == (CMD_WDATA_ADDRESS[7:2] + 6'(w)));

    fdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (word_load) begin
        word <= data_wdata;
      end else begin
        word <= '0;
      end
    end

    assign write_data[w] = word;
  end

  // Hash the key for add and delete
  assign key = {key_high, key_low};

  fdb_hash u_hash (
    .key  (key),
    .bank (hash_bank),
    .set  (hash_set)
  );

  // Register the start of a command, and issue it in the next cycle
  // The decode of the command write reached the request gate, the bank
  // command registers and the tree's request in one cycle, and crossed
  // u_bank1 up to four times on the way (top run 21 at global route). The
  // busy flag and the status are still set in the cycle of the write, so
  // software sees no difference, and the command reaches a bank or the
  // tree one cycle later. The address, key, source and data registers
  // cannot change in between, since a new access needs at least four
  // cycles of the handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_bank <= 1'b0;
      issue_tree <= 1'b0;
      issue_op   <= '0;
    end else begin
      issue_bank <= start_bank;
      issue_tree <= start_tree;
      issue_op   <= new_op;
    end
  end

  // Issue a bank command
  assign bank_op = (issue_op == BANK_READ) ? OP_SW_READ : ((issue_op == BANK_ADD) ? OP_SW_ADD : OP_SW_DELETE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_bank_valid <= 1'b0;
    end else if (issue_bank) begin
      cmd_bank_valid <= 1'b1;
    end else if (cmd_bank_ready) begin
      cmd_bank_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_bank_op     <= '0;
      cmd_bank_bank   <= '0;
      cmd_bank_set    <= '0;
      cmd_bank_src    <= '0;
      cmd_bank_static <= 1'b0;
      cmd_bank_way    <= '0;
    end else if (issue_bank) begin
      cmd_bank_op     <= bank_op;
      cmd_bank_bank   <= (issue_op == BANK_READ) ? command_address[1:0] : hash_bank;
      cmd_bank_set    <= (issue_op == BANK_READ) ? command_address[9:2] : hash_set;
      cmd_bank_src    <= source[10:0];
      cmd_bank_static <= source[11];
      cmd_bank_way    <= command_address[12:10];
    end
  end

  // Issue a tree command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mnt_req_valid <= 1'b0;
    end else if (issue_tree) begin
      mnt_req_valid <= 1'b1;
    end else if (mnt_req_ready) begin
      mnt_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mnt_req_write <= 1'b0;
      mnt_req_table <= '0;
      mnt_req_index <= '0;
    end else if (issue_tree) begin
      mnt_req_write <= issue_op == TREE_WRITE;
      mnt_req_table <= command_address[11:10];
      mnt_req_index <= command_address[9:0];
    end
  end

  // Copy the key or the row at the start. One register serves both
  // ports because only one command is outstanding.
  fdb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue_bank || issue_tree || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (issue_tree) begin
      request_data <= write_data;
    end else if (issue_bank) begin
      request_data <= 128'(key);
    end else begin
      request_data <= '0;
    end
  end

  assign cmd_bank_key  = request_data[59:0];
  assign mnt_req_wdata = request_data;

  // Wait for the result
  assign lane_valid = evt_valid[cmd_bank_bank];
  assign lane_code  = evt_code[cmd_bank_bank];
  assign lane_data  = evt_data[cmd_bank_bank];

  assign bank_done = bank_pending && lane_valid
                  && ((lane_code == EVT_SW_READ) || (lane_code == EVT_SW_ADD) || (lane_code == EVT_SW_DELETE));

  // Register the tree's response, because it arrives late from the tree's east side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_rsp_valid <= 1'b0;
    end else begin
      tree_rsp_valid <= mnt_rsp_valid;
    end
  end

  fdb_clock_gate u_tree_rsp_gate (
    .clk         (clk),
    .enable      (mnt_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (tree_rsp_clk)
  );

  always_ff @(posedge tree_rsp_clk) begin
    tree_rsp_rdata <= mnt_rsp_rdata;
  end

  assign tree_done = tree_pending && tree_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pending <= 1'b0;
    end else if (start_bank) begin
      bank_pending <= 1'b1;
    end else if (bank_done) begin
      bank_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_pending <= 1'b0;
    end else if (start_tree) begin
      tree_pending <= 1'b1;
    end else if (tree_done) begin
      tree_pending <= 1'b0;
    end
  end

  // Decode the bank event
  always_comb begin
    event_flag = lane_data[3];
    event_way  = 3'd0;
    if (lane_code == EVT_SW_READ) begin
      event_flag = 1'b1;
      event_way  = cmd_bank_way;
    end else if ((lane_code == EVT_SW_ADD) && lane_data[3]) begin
      event_way  = lane_data[2:0];
    end
  end

  // Update the command status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op   <= '0;
      flag <= 1'b0;
      way  <= '0;
    end else if (start_bank || start_tree) begin
      op   <= new_op;
      flag <= 1'b0;
      way  <= '0;
    end else if (bank_done) begin
      flag <= event_flag;
      way  <= event_way;
    end else if (tree_done) begin
      flag <= 1'b1;
    end
  end

  // Store the data of a read command
  assign entry_words = {32'd0, 18'd0, lane_data[73:60], 4'd0, lane_data[59:32], lane_data[31:0]};
  assign result_load = (bank_done && (lane_code == EVT_SW_READ)) || (tree_done && !mnt_req_write);

  fdb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!result_load) begin
      result <= '0;
    end else if (tree_pending) begin
      result <= tree_rsp_rdata;
    end else begin
      result <= entry_words;
    end
  end

  // Request a bubble every 32 cycles of a maintenance wait
  always_ff @(posedge clk) begin
    if (!rst_n || !tree_pending) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mnt_bubble <= 1'b0;
    end else begin
      mnt_bubble <= tree_pending && !tree_rsp_valid && (wait_count == 5'd31);
    end
  end

  // Read the command registers
  always_comb begin
    access_rdata = '0;
    if (data_index == CMD_ADDRESS[7:2]) begin
      access_rdata = {busy, flag, 23'd0, way, op};
    end else if (data_index == CMD_ADDR_ADDRESS[7:2]) begin
      access_rdata = 32'(command_address);
    end else if (data_index == CMD_KEY_LO_ADDRESS[7:2]) begin
      access_rdata = key_low;
    end else if (data_index == CMD_KEY_HI_ADDRESS[7:2]) begin
      access_rdata = 32'(key_high);
    end else if (data_index == CMD_SRC_ADDRESS[7:2]) begin
      access_rdata = 32'(source);
    end else if (data_index[5:2] == CMD_WDATA_ADDRESS[7:4]) begin
      access_rdata = write_data[data_index[1:0]];
    end else if (data_index[5:2] == CMD_RDATA_ADDRESS[7:4]) begin
      access_rdata = result[data_index[1:0]];
    end
  end

endmodule
