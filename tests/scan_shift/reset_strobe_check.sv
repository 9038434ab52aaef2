module reset_strobe_check (
  input logic pclk,
  input logic test_mode,
  input logic rst_n,
  input logic presetn,
  input logic strobe      // the tester compares the APB outputs at this pclk edge
);

  realtime changed_at;
  realtime strobed_at;
  string   changed_pin;
  logic    last_rst_n;
  logic    last_presetn;
  int      edges;         // pclk rising edges since the last change
  bit      awaiting_strobe; // a change since power-up waits for its first strobe
  int      strobes;
  int      first_strobes; // strobes that are the first after a change
  int      early;

  function automatic void report(realtime at);
    early++;
    if (early <= 10)
      $display("NOTE early strobe at %0.1f ns: pclk edge %0d after %s changed at %0.1f ns",
               at, edges, changed_pin, changed_at);
  endfunction

  initial begin
    changed_at    = 0.0;
    strobed_at    = -1.0;
    changed_pin   = "none";
    last_rst_n    = 1'bx;
    last_presetn  = 1'bx;
    edges         = 0;
    awaiting_strobe     = 1'b0;
    strobes       = 0;
    first_strobes = 0;
    early         = 0;
  end

  // RESET PATH CHANGES
  // test_mode switches the reset synchronizers' bypass, so it counts as a change of both pins. The first
  // drive from X is the power-up state and still needs its cycle, but is not counted as a change.
  always @(rst_n or presetn or test_mode) begin
    // Icarus gives $isunknown of a concatenation as 1 even when every bit is known, so an XOR reduction
    // tests for X instead.
    awaiting_strobe = (^{last_rst_n, last_presetn}) !== 1'bx;
    if (rst_n !== last_rst_n && presetn !== last_presetn)
      changed_pin = "rst_n and presetn";
    else if (rst_n !== last_rst_n)
      changed_pin = "rst_n";
    else if (presetn !== last_presetn)
      changed_pin = "presetn";
    else
      changed_pin = "test_mode";
    last_rst_n   = rst_n;
    last_presetn = presetn;
    changed_at   = $realtime;
    edges        = 0;

    // A change in the time step of a strobe that was already counted
    if (test_mode && strobed_at == $realtime) begin
      if (awaiting_strobe)
        first_strobes++;
      awaiting_strobe = 1'b0;
      report($realtime);
    end
  end

  // STROBES
  // An edge in the time step of the change does not count, so a strobe there is early too.
  always @(posedge pclk) begin
    if ($realtime > changed_at)
      edges++;
    if (strobe && test_mode) begin
      strobes++;
      strobed_at = $realtime;
      if (awaiting_strobe)
        first_strobes++;
      awaiting_strobe = 1'b0;
      if (edges < 2)
        report($realtime);
    end
  end

endmodule
