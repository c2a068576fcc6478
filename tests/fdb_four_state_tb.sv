// Four-state reset test

`timescale 1ns/1ps

module fdb_four_state_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [127:0] res_data;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  int errors = 0;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  crinoid_fdb dut (.*);

  // Check the control outputs for unknown values
  task automatic check_known(input string phase);
    if ((^{desc_ready, res_valid, ahb_hreadyout, ahb_hresp}) === 1'bx) begin
      $display("FAIL %s: desc_ready=%b res_valid=%b ahb_hreadyout=%b ahb_hresp=%b",
               phase, desc_ready, res_valid, ahb_hreadyout, ahb_hresp);
      errors++;
    end
  endtask

  // Check the ground of the top constraints' cut from the reset
  // synchronizer to desc_ready and res_valid: each is the synchronized reset
  // ANDed with a register, and that register must be clear when the reset
  // rises, so that the rise changes neither output. +break_release forces
  // core_ready high across the release to show that the check fails.
  int  releases = 0;
  logic sync_rst_q = 1'b0;
  always @(posedge clk) begin
    if (dut.clk_rst_n === 1'b1 && sync_rst_q === 1'b0) begin
      releases++;
      if (dut.u_ingress.core_ready !== 1'b0 || dut.u_egress.u_out_buffer.port_valid !== 1'b0) begin
        $display("FAIL reset release: core_ready=%b port_valid=%b when the synchronized reset rose",
                 dut.u_ingress.core_ready, dut.u_egress.u_out_buffer.port_valid);
        errors++;
      end
    end
    sync_rst_q <= dut.clk_rst_n;
  end

  initial begin
    if ($test$plusargs("break_release")) begin
      @(posedge rst_n);
      force dut.u_ingress.core_ready = 1'b1;
      repeat (8) @(posedge clk);
      release dut.u_ingress.core_ready;
    end
  end

  initial begin
    $display("four-state: both resets asserted from an unknown start");

    // Hold both resets for their minimum lengths and a little more
    repeat (10) @(posedge hclk);
    #0.1;
    check_known("during reset");
    if (desc_ready !== 1'b0 || res_valid !== 1'b0 || ahb_hreadyout !== 1'b1) begin
      $display("FAIL during reset: desc_ready=%b res_valid=%b ahb_hreadyout=%b", desc_ready, res_valid, ahb_hreadyout);
      errors++;
    end

    // Release both resets away from the clock edges
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    $display("four-state: resets released at %0t", $time);

    // Watch every control output through the table sweep
    repeat (400) begin
      @(negedge clk);
      check_known("after reset");
    end

    if (desc_ready !== 1'b1) begin
      $display("FAIL desc_ready is %b 400 cycles after reset", desc_ready);
      errors++;
    end

    if (releases != 1) begin
      $display("FAIL reset release: the synchronized reset rose %0d times, not once", releases);
      errors++;
    end

    if (errors == 0)
      $display("PASS four-state reset: no control output unknown after reset, core_ready and the result port clear at the release, desc_ready high after the sweep");
    else
      $display("FAIL four-state reset: %0d errors", errors);
    $finish;
  end

endmodule
