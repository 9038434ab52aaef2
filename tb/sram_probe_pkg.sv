package sram_probe_pkg;

  // CELL faults show on both read ports, the others on one port only
  localparam int CELL = 2;

  typedef struct {
    int          macro_index;
    int          address;
    int          bit_index;
    bit          value;
    int          port;
  } fault_t;

  typedef struct {
    realtime     captured;      // rising edge that captured the write
    int          macro_index;
    int          address;
    logic [3:0]  mask;
    logic [31:0] data;
    logic [31:0] previous;
  } write_event_t;

  typedef struct {
    realtime     captured;      // rising edge that captured the read
    int          macro_index;
    int          address;
  } read_event_t;

  // A write to address from also writes address to (an address decoder fault)
  typedef struct {
    int          macro_index;
    int          from;
    int          to;
  } coupling_t;

  fault_t       faults[$];
  coupling_t    couplings[$];
  write_event_t writes[$];
  read_event_t  reads[$];
  bit           recording;
  int           instances[8];
  int           unknown_instances;

  // MACRO INDEX FROM THE INSTANCE PATH
  function automatic int digit_after(string path, int from);
    int position;
    position = from;
    if (position < path.len() && path[position] == "[")
      position++;
    if (position < path.len() && path[position] >= "0" && path[position] <= "9")
      return path[position] - "0";
    return -1;
  endfunction

  function automatic int find(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return i + key.len();
    return -1;
  endfunction

  function automatic int macro_of(string path);
    int position;
    int lane;
    position = find(path, "u_bin_collar");
    if (position >= 0) begin
      lane = digit_after(path, position);
      return (lane >= 0 && lane < 4) ? lane : -1;
    end
    position = find(path, "u_state_collar");
    if (position >= 0) begin
      lane = digit_after(path, position);
      return (lane >= 0 && lane < 4) ? lane + 4 : -1;
    end
    return -1;
  endfunction

  function automatic int attach(string path);
    int index;
    index = macro_of(path);
    if (index < 0)
      unknown_instances++;
    else
      instances[index]++;
    return index;
  endfunction

  // FAULTS
  function automatic void inject(int macro_index, int address, int bit_index, bit value, int port);
    fault_t fault;
    fault.macro_index = macro_index;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.value = value;
    fault.port = port;
    faults.push_back(fault);
  endfunction

  function automatic void couple(int macro_index, int from, int to);
    coupling_t coupling;
    coupling.macro_index = macro_index;
    coupling.from = from;
    coupling.to = to;
    couplings.push_back(coupling);
  endfunction

  function automatic int coupled_to(int macro_index, int address);
    foreach (couplings[i])
      if (couplings[i].macro_index == macro_index && couplings[i].from == address)
        return couplings[i].to;
    return -1;
  endfunction

  function automatic void clear_faults();
    faults.delete();
    couplings.delete();
  endfunction

  function automatic logic [31:0] read_through(int macro_index, int port, int address, logic [31:0] data);
    logic [31:0] result;
    result = data;
    foreach (faults[i])
      if (faults[i].macro_index == macro_index && faults[i].address == address &&
          (faults[i].port == port || faults[i].port == CELL))
        result[faults[i].bit_index] = faults[i].value;
    return result;
  endfunction

  // WRITE LOG
  function automatic void note_write(realtime captured, int macro_index, int address, logic [3:0] mask,
                                     logic [31:0] data, logic [31:0] previous);
    write_event_t entry;
    if (!recording || macro_index < 0)
      return;
    entry.captured = captured;
    entry.macro_index = macro_index;
    entry.address = address;
    entry.mask = mask;
    entry.data = data;
    entry.previous = previous;
    writes.push_back(entry);
  endfunction

  // PORT 1 READ LOG
  function automatic void note_read(realtime captured, int macro_index, int address);
    read_event_t entry;
    if (!recording || macro_index < 0)
      return;
    entry.captured = captured;
    entry.macro_index = macro_index;
    entry.address = address;
    reads.push_back(entry);
  endfunction

endpackage
