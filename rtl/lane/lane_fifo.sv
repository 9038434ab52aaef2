// Synchronous FIFO with clock-gated storage and a first-word fall-through read.
module lane_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 33
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           pop_data,
  output logic                       full,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] free_count
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);
  localparam logic [PW-1:0] LAST_ENTRY = PW'(DEPTH - 1);

  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [CW-1:0] count;
  logic          do_push;
  logic          do_pop;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  assign do_push = push && !full;
  assign do_pop  = pop && !empty;

  // POINTERS AND COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (do_push) begin
      write_ptr <= (write_ptr == LAST_ENTRY) ? '0 : write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (do_pop) begin
      read_ptr <= (read_ptr == LAST_ENTRY) ? '0 : read_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (do_push && !do_pop) begin
      count <= count + 1'b1;
    end else if (do_pop && !do_push) begin
      count <= count - 1'b1;
    end
  end

  assign full       = (count == CW'(DEPTH));
  assign empty      = (count == '0);
  assign free_count = CW'(DEPTH) - count;

  // STORAGE
  // Each entry is written only on its own gated clock, so the entries carry
  // no enable mux and no reset.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (do_push && (write_ptr == PW'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clk[entry]) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  // READ MUX
  assign pop_data = storage[read_ptr];

endmodule
