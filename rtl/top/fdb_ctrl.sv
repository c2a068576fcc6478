// Control block

module fdb_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             hresetn_pin,
  input  logic             scan_en,

  // AHB-Lite
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [2:0]       ahb_hburst,
  input  logic [3:0]       ahb_hprot,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,

  input  logic             core_ready,

  // Aging steps
  output logic             age_req_valid,
  output logic [1:0]       age_req_bank,
  output logic [7:0]       age_req_set,
  input  logic             age_req_ready,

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
  output logic             mnt_bubble,

  // Counter events
  input  logic             cnt_desc_in,
  input  logic             cnt_res_out,
  input  logic             cnt_unicast,
  input  logic             cnt_flood,
  input  logic             cnt_discard,
  input  logic             cnt_bubble
);

  logic        req;
  logic        req_write;
  logic [5:0]  req_index;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        clk_ready;

  logic        access;
  logic        access_write;
  logic [5:0]  access_index;
  logic [31:0] access_wdata;
  logic        data_write;
  logic [5:0]  data_index;
  logic [31:0] data_wdata;
  logic        age_write;
  logic [5:0]  age_index;
  logic [31:0] age_wdata;
  logic        counter_write;
  logic [5:0]  counter_index;
  logic        access_error;
  logic [31:0] age_rdata;
  logic [31:0] cmd_rdata;
  logic [31:0] counter_rdata;
  logic        station_clk;
  logic [31:0] age_station;
  logic [31:0] cmd_station;
  logic [31:0] counter_station;
  logic        error_station;

  // AHB side in hclk
  fdb_ahb_slave u_ahb (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .hresetn_pin   (hresetn_pin),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req           (req),
    .req_write     (req_write),
    .req_index     (req_index),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .clk_ready     (clk_ready)
  );

  // Register access in clk
  fdb_ctrl_access u_access (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .req          (req),
    .req_write    (req_write),
    .req_index    (req_index),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_error    (ack_error),
    .ack_rdata    (ack_rdata),
    .clk_ready    (clk_ready),
    .access       (access),
    .access_write (access_write),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .data_write   (data_write),
    .data_index   (data_index),
    .data_wdata   (data_wdata),
    .age_write    (age_write),
    .age_index    (age_index),
    .age_wdata    (age_wdata),
    .counter_write(counter_write),
    .counter_index(counter_index),
    .access_rdata (age_station | cmd_station | counter_station),
    .access_error (error_station)
  );

  // Register each unit's read data in the access cycle
  // The command unit's and the counters' registers lie on both sides of the
  // channel between u_bank1 and u_bank3, so a read select that went out and
  // came back in one cycle crossed it twice. A station beside each unit
  // takes its word in the access cycle, and the held word copies the
  // stations one cycle later.
  fdb_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    age_station     <= age_rdata;
    cmd_station     <= cmd_rdata;
    counter_station <= counter_rdata;
    error_station   <= access_error;
  end

  // CTRL and aging
  fdb_ctrl_age u_age (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .access        (access),
    .access_write  (age_write),
    .access_index  (age_index),
    .access_wdata  (age_wdata),
    .access_rdata  (age_rdata),
    .age_req_valid (age_req_valid),
    .age_req_bank  (age_req_bank),
    .age_req_set   (age_req_set),
    .age_req_ready (age_req_ready)
  );

  // Commands
  fdb_ctrl_cmd u_cmd (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_index    (access_index),
    .access_wdata    (access_wdata),
    .data_write      (data_write),
    .data_index      (data_index),
    .data_wdata      (data_wdata),
    .access_rdata    (cmd_rdata),
    .access_error    (access_error),
    .cmd_bank_valid  (cmd_bank_valid),
    .cmd_bank_op     (cmd_bank_op),
    .cmd_bank_bank   (cmd_bank_bank),
    .cmd_bank_set    (cmd_bank_set),
    .cmd_bank_key    (cmd_bank_key),
    .cmd_bank_src    (cmd_bank_src),
    .cmd_bank_static (cmd_bank_static),
    .cmd_bank_way    (cmd_bank_way),
    .cmd_bank_ready  (cmd_bank_ready),
    .evt_valid       (evt_valid),
    .evt_code        (evt_code),
    .evt_data        (evt_data),
    .mnt_req_valid   (mnt_req_valid),
    .mnt_req_write   (mnt_req_write),
    .mnt_req_table   (mnt_req_table),
    .mnt_req_index   (mnt_req_index),
    .mnt_req_wdata   (mnt_req_wdata),
    .mnt_req_ready   (mnt_req_ready),
    .mnt_rsp_valid   (mnt_rsp_valid),
    .mnt_rsp_rdata   (mnt_rsp_rdata),
    .mnt_bubble      (mnt_bubble)
  );

  // Counters
  fdb_ctrl_counters u_counters (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .access       (access),
    .access_write (counter_write),
    .access_index (counter_index),
    .access_rdata (counter_rdata),
    .evt_valid    (evt_valid),
    .evt_code     (evt_code),
    .evt_data     (evt_data),
    .cnt_desc_in  (cnt_desc_in),
    .cnt_res_out  (cnt_res_out),
    .cnt_unicast  (cnt_unicast),
    .cnt_flood    (cnt_flood),
    .cnt_discard  (cnt_discard),
    .cnt_bubble   (cnt_bubble)
  );

endmodule
