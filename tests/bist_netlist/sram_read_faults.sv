// Kit SRAM models behind one stuck-at read fault per port, taken from the BIST fault table.
module sram_read_fault #(
  parameter int ADDR_WIDTH = 9,
  parameter int PORT = 0
) (
  input  logic                  clk,
  input  logic                  csb,
  input  logic                  web,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [31:0]           kit_data,
  output logic [31:0]           data
);

  // FAULT FROM THE TABLE
  bit          active;
  int          word;
  logic [31:0] mask;
  logic [31:0] value;

  function automatic int macro_of(input string path);
    string key;
    for (int i = 0; i + 14 <= path.len(); i++) begin
      key = path.substr(i, i + 11);
      if (key == "u_bin_collar" && path[i + 12] >= "0" && path[i + 12] <= "3")
        return path[i + 12] - "0";
      if (i + 15 <= path.len() && path.substr(i, i + 13) == "u_state_collar" && path[i + 14] >= "0" &&
          path[i + 14] <= "3")
        return path[i + 14] - "0" + 4;
    end
    return -1;
  endfunction

  initial begin
    string set_name;
    string table_path;
    string line;
    string row_set;
    int    file;
    int    macro_index;
    int    row_macro;
    int    row_word;
    int    row_bit;
    int    row_value;
    int    row_port;

    active = 1'b0;
    mask = '0;
    value = '0;
    macro_index = macro_of($sformatf("%m"));
    if (macro_index < 0)
      $display("FAIL no macro number in %m");
    if ($value$plusargs("bist_faults=%s", set_name) && set_name != "none") begin
      file = 0;
      if (!$value$plusargs("fault_table=%s", table_path))
        $display("FAIL no +fault_table for %m");
      else
        file = $fopen(table_path, "r");
      if (file == 0)
        $display("FAIL cannot read the fault table in %m");
      while (file != 0 && $fgets(line, file) != 0) begin
        if (line.len() < 2 || line[0] == "#")
          continue;
        if ($sscanf(line, "%s %d %d %d %d %d", row_set, row_macro, row_word, row_bit, row_value, row_port) != 6)
          continue;
        if (row_set == set_name && row_macro == macro_index && row_port == PORT) begin
          active = 1'b1;
          word = row_word;
          mask = 32'd1 << row_bit;
          value = row_value ? mask : '0;
          $display("NOTE fault macro %0d port %0d word %0d bit %0d stuck at %0d", macro_index, PORT, row_word,
                   row_bit, row_value);
        end
      end
      if (file != 0)
        $fclose(file);
    end
  end

  // READ ADDRESS
  // The kit model reads at the falling edge, so the address of the data on its outputs is taken there too.
  // Taking it at the rising edge would change the output in the time step in which the collar captures it.
  logic                  csb_captured;
  logic                  web_captured;
  logic [ADDR_WIDTH-1:0] addr_captured;
  logic [ADDR_WIDTH-1:0] read_addr;
  bit                    read_valid;

  always @(posedge clk) begin
    csb_captured <= csb;
    web_captured <= web;
    addr_captured <= addr;
  end

  always @(negedge clk) begin
    read_valid <= (csb_captured === 1'b0) && (web_captured === 1'b1);
    read_addr <= addr_captured;
  end

  assign data = (active && read_valid && read_addr == word) ? ((kit_data & ~mask) | value) : kit_data;

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] kit_dout0;
  logic [31:0] kit_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8_kit u_kit (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (kit_dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (kit_dout1)
  );

  sram_read_fault #(.ADDR_WIDTH(9), .PORT(0)) u_port0 (
    .clk      (clk0),
    .csb      (csb0),
    .web      (web0),
    .addr     (addr0),
    .kit_data (kit_dout0),
    .data     (dout0)
  );

  sram_read_fault #(.ADDR_WIDTH(9), .PORT(1)) u_port1 (
    .clk      (clk1),
    .csb      (csb1),
    .web      (1'b1),
    .addr     (addr1),
    .kit_data (kit_dout1),
    .data     (dout1)
  );

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] kit_dout0;
  logic [31:0] kit_dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8_kit u_kit (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (kit_dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (kit_dout1)
  );

  sram_read_fault #(.ADDR_WIDTH(8), .PORT(0)) u_port0 (
    .clk      (clk0),
    .csb      (csb0),
    .web      (web0),
    .addr     (addr0),
    .kit_data (kit_dout0),
    .data     (dout0)
  );

  sram_read_fault #(.ADDR_WIDTH(8), .PORT(1)) u_port1 (
    .clk      (clk1),
    .csb      (csb1),
    .web      (1'b1),
    .addr     (addr1),
    .kit_data (kit_dout1),
    .data     (dout1)
  );

endmodule
