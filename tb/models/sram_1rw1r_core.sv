module sram_1rw1r_core #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk0,
  input  logic                  csb0,
  input  logic                  web0,
  input  logic [3:0]            wmask0,
  input  logic [ADDR_WIDTH-1:0] addr0,
  input  logic [31:0]           din0,
  output logic [31:0]           dout0,
  input  logic                  clk1,
  input  logic                  csb1,
  input  logic [ADDR_WIDTH-1:0] addr1,
  output logic [31:0]           dout1
);

  localparam int WORDS = 1 << ADDR_WIDTH;

  logic [31:0]           mem [WORDS];
  logic                  csb0_reg;
  logic                  web0_reg;
  logic [3:0]            wmask0_reg;
  logic [ADDR_WIDTH-1:0] addr0_reg;
  logic [31:0]           din0_reg;
  realtime               captured0;
  logic                  csb1_reg;
  logic [ADDR_WIDTH-1:0] addr1_reg;
  int                    macro_index;

  initial macro_index = sram_probe_pkg::attach($sformatf("%m"));

  // CAPTURE AT THE RISING EDGE
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    captured0 <= $realtime;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    if (!csb1)
      sram_probe_pkg::note_read($realtime, macro_index, int'(addr1));
  end

  // PORT 0 WRITE OR READ AFTER THE FALLING EDGE
  always @(negedge clk0) begin
    logic [31:0] word;
    int          coupled;
    if (!csb0_reg && !web0_reg) begin
      word = mem[addr0_reg];
      for (int b = 0; b < 4; b++)
        if (wmask0_reg[b])
          word[8*b +: 8] = din0_reg[8*b +: 8];
      sram_probe_pkg::note_write(captured0, macro_index, int'(addr0_reg), wmask0_reg, din0_reg, mem[addr0_reg]);
      mem[addr0_reg] = word;
      coupled = sram_probe_pkg::coupled_to(macro_index, int'(addr0_reg));
      if (coupled >= 0 && coupled < WORDS)
        mem[coupled] = word;
      dout0 <= 'x;
    end else if (!csb0_reg) begin
      dout0 <= sram_probe_pkg::read_through(macro_index, 0, int'(addr0_reg), mem[addr0_reg]);
    end else begin
      dout0 <= 'x;
    end
  end

  // PORT 1 READ AFTER THE FALLING EDGE
  // A read that meets a port 0 write of the same word on one edge returns X, as the macro does not define it.
  always @(negedge clk1) begin
    if (csb1_reg)
      dout1 <= 'x;
    else if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg)
      dout1 <= 'x;
    else
      dout1 <= sram_probe_pkg::read_through(macro_index, 1, int'(addr1_reg), mem[addr1_reg]);
  end

endmodule
