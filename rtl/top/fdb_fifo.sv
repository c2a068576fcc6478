// Clock-gated FIFO

module fdb_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [DEPTH-1:0]         read_select;
  logic [$bits(count)-1:0]  count_up;
  logic [$bits(count)-1:0]  count_down;
  logic [WIDTH-1:0]         entry [DEPTH];

  // Store each entry behind its own clock gate
  // write stores push_data in the entry at the write pointer and push moves
  // the pointer on, so a caller may write a free entry without keeping it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    fdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // Advance the pointers
  // The read pointer is one-hot, so the head is selected straight from its
  // registers, with no decoder ahead of the read mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // Count with the next values held in registers
  // count_up and count_down always hold count + 1 and count - 1, so push and
  // pop, which the output buffer derives from res_ready late in the cycle,
  // only select among registers and never drive an adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      count_up   <= $bits(count)'(1);
      count_down <= '1;
    end else if (push && !pop) begin
      count      <= count_up;
      count_up   <= count_up + 1'b1;
      count_down <= count;
    end else if (pop && !push) begin
      count      <= count_down;
      count_up   <= count;
      count_down <= count_down - 1'b1;
    end
  end

  // Select the head with an AND-OR on the read pointer
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

endmodule
