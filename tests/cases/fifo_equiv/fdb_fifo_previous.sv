// FIFO before the one-hot read pointer
// Copy of the project's own rtl/top/fdb_fifo.sv as it stood before commit
// 8d1d951, with only the module renamed. The queue equivalence testbench
// keeps it as its reference.

module fdb_fifo_previous #(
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
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [WIDTH-1:0]         entry [DEPTH];
  logic [DEPTH-1:0]         read_select;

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

  // Advance the pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  // Select the head with an AND-OR on the decoded read pointer
  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign read_select[i] = read_pointer == POINTER_WIDTH'(i);
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

endmodule
