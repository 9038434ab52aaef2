// Readout merger: one five-word packet from each lane in turn onto the AXI4-Stream.
module merger (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       ro_valid,
  input  logic [3:0][31:0] ro_data,
  input  logic [3:0]       ro_last,
  output logic [3:0]       ro_ready,

  input  logic             readout_start,
  input  logic [3:0]       lane_ro_paused,
  output logic             ro_paused,

  output logic [31:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready
);

  // LANE SELECT
  logic [1:0]  lane;
  logic        first_word;
  logic [6:0]  zone;        // packets of lane 3 in this frame
  logic        in_valid;
  logic        in_last;
  logic [31:0] in_data;
  logic [31:0] word;
  logic        frame_last;

  assign in_valid = ro_valid[lane];
  assign in_last  = ro_last[lane];
  assign in_data  = ro_data[lane];

  // Word 0 of every packet carries the lane number in bits 31:30.
  assign word       = {first_word ? lane : in_data[31:30], in_data[29:0]};
  assign frame_last = in_last && (lane == 2'd3) && (zone == 7'd127);

  // SKID AND OUTPUT REGISTERS
  // The skid register keeps ro_ready a register decode, off the m_axis_tready input path.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        accept;
  logic        output_free;

  assign accept      = in_valid && !skid_valid;
  assign output_free = !m_axis_tvalid || m_axis_tready;

  always_comb begin
    ro_ready       = '0;
    ro_ready[lane] = !skid_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane       <= '0;
      first_word <= 1'b1;
      zone       <= '0;
    end else if (accept) begin
      first_word <= in_last;
      if (in_last) begin
        lane <= lane + 2'd1;
      end
      if (in_last && (lane == 2'd3)) begin
        zone <= zone + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
      skid_data     <= '0;
      skid_last     <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= skid_data;
        m_axis_tlast  <= skid_last;
        skid_valid    <= 1'b0;
      end else begin
        m_axis_tvalid <= accept;
        if (accept) begin
          m_axis_tdata <= word;
          m_axis_tlast <= frame_last;
        end
      end
    end else if (accept) begin
      skid_valid <= 1'b1;
      skid_data  <= word;
      skid_last  <= frame_last;
    end
  end

  // PAUSE STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_paused <= 1'b0;
    end else if (readout_start) begin
      ro_paused <= 1'b0;
    end else if (|lane_ro_paused) begin
      ro_paused <= 1'b1;
    end
  end

endmodule
