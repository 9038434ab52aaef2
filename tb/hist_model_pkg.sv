package hist_model_pkg;

  localparam int LANES = 4;
  localparam int ZONES = 128;
  localparam int MAX_CANDIDATES = 256;
  localparam int ORIGIN_LIMIT = 16376;
  localparam int BIN_LIMIT = 65535;
  localparam int AMBIENT_LIMIT = 262143;

  typedef logic [4:0][31:0] packet_t;

  // One possible state of a zone. While its rebase is pending, seen holds the
  // counts that the rebase read can still see and words_read the bin words
  // that it has already read.
  typedef struct packed {
    logic [13:0]      origin;
    logic [17:0]      ambient;
    logic [7:0][15:0] slot;       // ring slot = absolute bin mod 8
    logic [7:0][15:0] seen;
    logic [3:0]       words_read;
    logic [31:0]      tracker;    // 31 minimum reached, 30:27 move, 26:24 k*, 23:0 entry subframes
    logic             pending;
    logic             rebased;
  } zone_t;

  // BIN ARITHMETIC
  function automatic int bin_of(int code, int scale);
    longint product;
    product = longint'(code) * longint'(scale + 1);
    return int'(product >> 12);
  endfunction

  function automatic int code_of(int bin, int scale);
    int code;
    code = int'((longint'(bin) * 4096 + scale) / longint'(scale + 1));
    if (code > 16383)
      code = 16383;
    while (code > 0 && bin_of(code - 1, scale) >= bin)
      code--;
    while (code < 16383 && bin_of(code, scale) < bin)
      code++;
    return code;
  endfunction

  function automatic int window_bin(zone_t zone, int offset);
    return int'(zone.slot[(int'(zone.origin) + offset) % 8]);
  endfunction

  function automatic int saturated_add(int value, int limit);
    return (value >= limit) ? limit : value + 1;
  endfunction

  // COUNTING
  function automatic zone_t count(zone_t zone, int bin, bit seen);
    zone_t result;
    int offset;
    int slot;
    result = zone;
    offset = bin - int'(zone.origin);
    if (offset >= 0 && offset < 8) begin
      slot = bin % 8;
      result.slot[slot] = 16'(saturated_add(int'(zone.slot[slot]), BIN_LIMIT));
      if (seen)
        result.seen[slot] = 16'(saturated_add(int'(zone.seen[slot]), BIN_LIMIT));
    end else begin
      result.ambient = 18'(saturated_add(int'(zone.ambient), AMBIENT_LIMIT));
    end
    return result;
  endfunction

  function automatic int entry_of(zone_t zone, int slot);
    return int'(zone.tracker[3 * slot +: 3]);
  endfunction

  // REBASE OF ONE ZONE
  // Bins that enter are marked with the subframe index of the rebase's boundary.
  function automatic zone_t commit(zone_t zone, int minimum, int subframe);
    zone_t result;
    int counts[8];
    int runs[6];
    int order[6] = '{2, 3, 1, 4, 0, 5};
    int moves[6] = '{-4, -1, 0, 0, 1, 4};
    int best;
    int origin;
    int moved;
    for (int i = 0; i < 8; i++)
      counts[i] = int'(zone.seen[(int'(zone.origin) + i) % 8]);
    for (int k = 0; k < 6; k++)
      runs[k] = counts[k] + counts[k + 1] + counts[k + 2];
    best = order[0];
    for (int i = 1; i < 6; i++)
      if (runs[order[i]] > runs[best])
        best = order[i];
    origin = int'(zone.origin);
    // A zone under REBASE_MIN keeps its origin, also above the clamp
    moved = origin;
    if (runs[best] >= minimum) begin
      moved = origin + moves[best];
      if (moved < 0)
        moved = 0;
      if (moved > ORIGIN_LIMIT)
        moved = ORIGIN_LIMIT;
    end

    result = zone;
    for (int bin = moved; bin < moved + 8; bin++)
      if (bin < origin || bin > origin + 7)
        result.slot[bin % 8] = '0;
    result.origin = 14'(moved);
    result.tracker[31] = (runs[best] >= minimum);
    result.tracker[30:27] = 4'(moved - origin);
    result.tracker[26:24] = 3'(best);
    for (int bin = moved; bin < moved + 8; bin++)
      if (bin < origin || bin > origin + 7)
        result.tracker[3 * (bin % 8) +: 3] = 3'(subframe);
    result.seen = '0;
    result.words_read = '0;
    result.pending = 1'b0;
    result.rebased = 1'b1;
    return result;
  endfunction

  // FRAME-END MOVE
  // The readout moves the window by the rebase rule on every raw count of the
  // frame, then starts the zone from zero.
  function automatic zone_t settle(zone_t zone, int minimum);
    zone_t result;
    zone.seen = zone.slot;
    result = commit(zone, minimum, 0);
    result.ambient = '0;
    result.slot = '0;
    result.tracker[23:0] = '0;
    result.rebased = 1'b0;
    return result;
  endfunction

  // READOUT WORDS
  // A bin that entered in subframe e of a frame of N subframes counted for N - e of
  // them and loses floor(a * (N - e) / N).
  function automatic packet_t packet_of(int lane, int zone_index, zone_t zone, int shift, int length);
    packet_t words;
    int ambient_per_bin;
    int entry;
    int share;
    int raw[8];
    int corrected[8];
    int peak;
    int sum;
    int best_sum;
    int fraction;
    int position;
    bit bin_full;
    ambient_per_bin = int'(zone.ambient) >> shift;
    if (ambient_per_bin > BIN_LIMIT)
      ambient_per_bin = BIN_LIMIT;
    bin_full = 1'b0;
    for (int i = 0; i < 8; i++) begin
      raw[i] = window_bin(zone, i);
      entry = entry_of(zone, (int'(zone.origin) + i) % 8);
      share = (entry < length) ? (ambient_per_bin * (length - entry)) / length : 0;
      corrected[i] = (raw[i] > share) ? raw[i] - share : 0;
      if (raw[i] == BIN_LIMIT)
        bin_full = 1'b1;
    end
    peak = 1;
    best_sum = corrected[0] + corrected[1] + corrected[2];
    for (int p = 2; p <= 6; p++) begin
      sum = corrected[p - 1] + corrected[p] + corrected[p + 1];
      if (sum > best_sum) begin
        best_sum = sum;
        peak = p;
      end
    end

    words = '0;
    words[0][31:30] = 2'(lane);
    words[0][29:23] = 7'(zone_index);
    words[0][22:9] = zone.origin;
    words[0][8] = (int'(zone.ambient) == AMBIENT_LIMIT);
    words[0][7] = bin_full;
    words[1][17:0] = zone.ambient;
    if (best_sum > 0) begin
      fraction = (256 * (corrected[peak + 1] - corrected[peak - 1])) / best_sum;
      position = ((int'(zone.origin) + peak) << 8) + fraction;
      words[2][21:0] = 22'(position);
      words[2][24:22] = 3'(peak);
    end
    words[3][17:0] = 18'(best_sum);
    words[4] = zone.tracker;
    return words;
  endfunction

  // BIST EXPECTATION
  typedef struct {
    bit failed;
    int address;
    int port;
  } bist_result_t;

  function automatic bist_result_t march_c_minus(int macro_index, int words);
    bist_result_t result;
    logic [31:0] memory[];
    int order[6] = '{0, 0, 0, 1, 1, 0};   // 1 = down
    int reads[6] = '{-1, 0, 1, 0, 1, 0};
    int writes[6] = '{0, 1, 0, 1, 0, -1};
    memory = new[words];
    result.failed = 0;
    result.address = 0;
    result.port = 0;
    for (int port = 0; port < 2; port++)
      for (int element = 0; element < 6; element++)
        for (int step = 0; step < words; step++) begin
          int address;
          logic [31:0] data;
          address = order[element] ? words - 1 - step : step;
          if (reads[element] >= 0) begin
            data = sram_probe_pkg::read_through(macro_index, port, address, memory[address]);
            if (!result.failed && data != {32{reads[element] == 1}}) begin
              result.failed = 1;
              result.address = address;
              result.port = port;
            end
          end
          if (writes[element] >= 0) begin
            int coupled;
            memory[address] = {32{writes[element] == 1}};
            coupled = sram_probe_pkg::coupled_to(macro_index, address);
            if (coupled >= 0 && coupled < words)
              memory[coupled] = memory[address];
          end
        end
    return result;
  endfunction

  // CANDIDATE STATES OF EVERY ZONE
  class hist_model;
    zone_t candidates[LANES][ZONES][$];
    int    rebase_minimum;
    int    rebase_subframe;
    int    largest;
    string error;

    function void initialize(int origin);
      zone_t zone;
      zone = '0;
      zone.origin = 14'(origin);
      for (int lane = 0; lane < LANES; lane++)
        for (int z = 0; z < ZONES; z++) begin
          candidates[lane][z].delete();
          candidates[lane][z].push_back(zone);
        end
    endfunction

    // A zone load leaves one zone as an initialization does: the loaded origin, no
    // counts and a zero tracker.
    function void load(int lane, int z, int origin);
      zone_t zone;
      zone = '0;
      zone.origin = 14'(origin);
      candidates[lane][z].delete();
      candidates[lane][z].push_back(zone);
    endfunction

    function void add(ref zone_t set[$], input zone_t zone);
      foreach (set[i])
        if (set[i] == zone)
          return;
      set.push_back(zone);
    endfunction

    function void check_size(int lane, int z, int size);
      if (size > largest)
        largest = size;
      if (size > MAX_CANDIDATES && error == "")
        error = $sformatf("lane %0d zone %0d has %0d candidate states, over the bound of %0d", lane, z, size, MAX_CANDIDATES);
    endfunction

    function void start_rebase(int minimum, int subframe);
      rebase_minimum = minimum;
      rebase_subframe = subframe;
      for (int lane = 0; lane < LANES; lane++)
        for (int z = 0; z < ZONES; z++)
          foreach (candidates[lane][z][i]) begin
            candidates[lane][z][i].pending = 1'b1;
            candidates[lane][z][i].rebased = 1'b0;
            candidates[lane][z][i].seen = candidates[lane][z][i].slot;
            candidates[lane][z][i].words_read = '0;
          end
    endfunction

    // A timestamp against a pending rebase may come before the zone's bin
    // reads, after the read of its own word, or after the commit.
    function void apply(int lane, int z, int bin);
      zone_t next[$];
      foreach (candidates[lane][z][i]) begin
        zone_t zone;
        int offset;
        int word;
        zone = candidates[lane][z][i];
        if (!zone.pending) begin
          add(next, count(zone, bin, 1'b0));
          continue;
        end
        add(next, count(commit(zone, rebase_minimum, rebase_subframe), bin, 1'b0));
        offset = bin - int'(zone.origin);
        if (offset < 0 || offset > 7) begin
          add(next, count(zone, bin, 1'b0));
          continue;
        end
        word = (bin % 8) / 2;
        if (!zone.words_read[word])
          add(next, count(zone, bin, 1'b1));
        zone.words_read[word] = 1'b1;
        add(next, count(zone, bin, 1'b0));
      end
      candidates[lane][z] = next;
      check_size(lane, z, next.size());
    endfunction

    // A frame end that stops the rebase leaves the zones not yet reached as they were.
    function void finish_rebase(bit stopped);
      for (int lane = 0; lane < LANES; lane++)
        for (int z = 0; z < ZONES; z++) begin
          zone_t next[$];
          foreach (candidates[lane][z][i]) begin
            zone_t zone;
            zone = candidates[lane][z][i];
            if (!zone.pending) begin
              add(next, zone);
              continue;
            end
            add(next, commit(zone, rebase_minimum, rebase_subframe));
            if (stopped) begin
              zone.pending = 1'b0;
              zone.seen = '0;
              zone.words_read = '0;
              add(next, zone);
            end
          end
          candidates[lane][z] = next;
          check_size(lane, z, next.size());
        end
    endfunction

    // After a mismatch the zone takes the origin and tracker that the design read out,
    // and the frame-end move on the counts of the first candidate.
    function void resync(int lane, int z, packet_t seen, int minimum);
      zone_t zone;
      zone = candidates[lane][z][0];
      zone.origin = seen[0][22:9];
      zone.tracker = seen[4];
      candidates[lane][z].delete();
      candidates[lane][z].push_back(settle(zone, minimum));
    endfunction

    function int origin_of(int lane, int z);
      return int'(candidates[lane][z][0].origin);
    endfunction

    function int size_of(int lane, int z);
      return candidates[lane][z].size();
    endfunction

    // Returns 0 for no match, else 1 (kept its origin), 2 (rebased) or 3 (either). Every
    // candidate that matches goes on with its frame-end move, since equal packets can
    // come from different counts.
    function int check_packet(int lane, int z, packet_t seen, int shift, int minimum, int length, output packet_t expected);
      int kinds;
      zone_t next[$];
      kinds = 0;
      expected = packet_of(lane, z, candidates[lane][z][0], shift, length);
      foreach (candidates[lane][z][i]) begin
        packet_t words;
        words = packet_of(lane, z, candidates[lane][z][i], shift, length);
        if (words == seen) begin
          if (kinds == 0)
            expected = words;
          kinds |= candidates[lane][z][i].rebased ? 2 : 1;
          add(next, settle(candidates[lane][z][i], minimum));
        end
      end
      if (kinds == 0)
        return 0;
      candidates[lane][z] = next;
      check_size(lane, z, next.size());
      return kinds;
    endfunction

    // BIST STATUS
    // DONE belongs to the last run started. An accepted start and rst_n clear it with the results,
    // and the end of the run sets it with the FAIL bits that the run found.
    bit         bist_done;
    logic [7:0] bist_fail;
    logic [7:0] bist_fail_next;

    function void bist_clear();
      bist_done = 0;
      bist_fail = '0;
      bist_fail_next = '0;
    endfunction

    function void bist_start(logic [7:0] fail_mask);
      bist_clear();
      bist_fail_next = fail_mask;
    endfunction

    function void bist_end();
      bist_done = 1;
      bist_fail = bist_fail_next;
    endfunction

    function logic [31:0] bist_status(bit busy);
      return {22'b0, busy, bist_done, bist_fail};
    endfunction
  endclass

endpackage
