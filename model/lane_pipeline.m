-- SIZES
const
  ZONES : 2;
  WORDS : 2;                    -- bin bank words per zone
  SLOTS : 4;                    -- ring slots per zone, two per word
  WINDOW : 4;
  BINS : 7;                     -- absolute bins 1 to 6 are used
  UNDEF : 2;                    -- read data value after a same-edge write
  START_DELAY : 3;              -- latest cycle of the rebase start pulse
  GRAB_WORD : 1;                -- rebase read that also takes the origin

-- DESIGN SWITCHES
-- The make target edits these lines to build the broken variants.
  STATE_FORWARD_DEPTH : 3;
  BIN_FORWARD_DEPTH : 2;
  STALE_DROP : 1;
  PENDING_AT_R : 1;
  PENDING_RETIRE : 1;
  CLEAR_SKIP : 1;
  COMMIT_WAIT : 1;
  SLOT_PLAN : 1;
  STALL_LIMIT : 8;

type
  zone_t : 0..ZONES-1;
  word_t : 0..WORDS-1;
  half_t : 0..1;
  slot_t : 0..SLOTS-1;
  bin_t : 1..BINS-1;
  origin_t : 1..BINS-WINDOW;
  origin_code_t : 0..(BINS-WINDOW)^ZONES-1;
  bit_t : 0..1;
  data_t : 0..UNDEF;
  open_t : 0..2;
  stall_t : 0..STALL_LIMIT;
  marker_count_t : 0..ZONES*(SLOTS+1);
  phase_t : enum { BEFORE, WALK, AFTER };

  kind_t : enum { IDLE, STAMP, REBASE };

  op_t : record
    kind : kind_t;
    zone : zone_t;              -- zone of the state word
    marked : boolean;           -- carries the tracked count
    hit : boolean;              -- inside the window
    slot : slot_t;
    read : boolean;             -- rebase bin read
    read_zone : zone_t;
    read_word : word_t;
    last : boolean;
    grab : boolean;             -- rebase read that takes the origin at A
    commit : boolean;
    base : origin_t;            -- origin that the commit moves from
    tracker : boolean;
    st_read : boolean;
    st_undef : boolean;
    st_origin : origin_t;       -- state word read, then the word written
    st_ambient : data_t;
    st_write : boolean;
    rd : array [half_t] of data_t;
    hit_newer : array [half_t] of boolean;
    hit_older : array [half_t] of boolean;
    cleared : array [half_t] of boolean;
  end;

  bin_write_t : record
    valid : boolean;
    zone : zone_t;
    word : word_t;
    known : array [half_t] of boolean;
    data : array [half_t] of data_t;
  end;

  state_write_t : record
    valid : boolean;
    zone : zone_t;
    origin : origin_t;
    ambient : bit_t;
  end;

  track_t : enum { TRACK_NONE, TRACK_WAIT, TRACK_BIN, TRACK_AMBIENT, TRACK_GONE };

var
-- MEMORIES
  bin_mem : array [zone_t] of array [slot_t] of bit_t;
  origin_mem : array [zone_t] of origin_t;
  ambient_mem : array [zone_t] of bit_t;

-- INGRESS AND ARBITER
  ts_ready : boolean;
  head_valid : boolean;
  head_zone : zone_t;
  head_marked : boolean;
  head_waited : boolean;
  reserved : boolean;           -- this slot belongs to the rebase

-- PIPELINE
  i2 : op_t;
  a : op_t;
  r : op_t;
  w : op_t;
  state_hist : state_write_t;   -- write of the op that left W last cycle
  newer : bin_write_t;          -- bin write of the last cycle
  older_data : array [half_t] of data_t;

-- PENDING CLEAR
  pend_zone : zone_t;
  pend_mask : array [slot_t] of boolean;
  young : array [slot_t] of boolean;  -- pending slot written by a younger count

-- REBASE WALK
  phase : phase_t;
  cycle : 0..START_DELAY;
  active : boolean;
  walk_zone : zone_t;
  walk_word : word_t;
  walk_end : boolean;
  zones_open : open_t;
  collect_full : boolean;
  full_zone : zone_t;
  collect_origin : array [zone_t] of origin_t;
  evaluating : boolean;
  calc_base : origin_t;
  calc_origin : origin_t;
  result_zone : zone_t;
  result_base : origin_t;
  result_origin : origin_t;
  commit_due : boolean;
  tracker_due : boolean;
  commit_ok : boolean;
  stall : stall_t;              -- cycles since the walk last moved on

-- REFERENCE
  ref_origin : array [zone_t] of origin_t;
  tracked : track_t;
  tracked_zone : zone_t;
  tracked_bin : bin_t;
  tracked_used : boolean;

-- FUNCTIONS

function in_window(b : bin_t; o : origin_t) : boolean;
begin
  return o <= b & b <= o + WINDOW - 1;
end;

function entering(s : slot_t; old_origin : origin_t; new_origin : origin_t) : boolean;
begin
  return exists b : bin_t do
    b % SLOTS = s & in_window(b, new_origin) & !in_window(b, old_origin)
  end;
end;

function pend_any() : boolean;
begin
  return exists s : slot_t do pend_mask[s] end;
end;

function pend_words() : 0..WORDS;
var n : 0..WORDS;
begin
  n := 0;
  for k : word_t do
    if pend_mask[2*k] | pend_mask[2*k+1] then
      n := n + 1;
    end;
  end;
  return n;
end;

function is_rebase(o : op_t) : boolean;
begin
  return o.kind = REBASE;
end;

function is_commit(o : op_t) : boolean;
begin
  return o.kind = REBASE & o.commit;
end;

function holds_result(o : op_t) : boolean;
begin
  return o.kind = REBASE & (o.commit | o.tracker);
end;

function carriers() : 0..4;
var n : 0..4;
begin
  n := 0;
  if is_rebase(i2) then n := n + 1; end;
  if is_rebase(a) then n := n + 1; end;
  if is_rebase(r) then n := n + 1; end;
  if is_rebase(w) then n := n + 1; end;
  return n;
end;

function reads_bin(o : op_t) : boolean;
begin
  return (o.kind = STAMP & o.hit) | (o.kind = REBASE & o.read);
end;

function bin_zone(o : op_t) : zone_t;
begin
  if o.kind = STAMP then return o.zone; end;
  return o.read_zone;
end;

function bin_word(o : op_t) : word_t;
begin
  if o.kind = STAMP then return o.slot / 2; end;
  return o.read_word;
end;

-- WALK DECODE
-- The same terms as the rebase controller, from the state before the edge.

function result_busy() : boolean;
begin
  return commit_due | tracker_due | evaluating | holds_result(i2);
end;

function evaluate() : boolean;
begin
  return active & collect_full & !result_busy();
end;

function can_read() : boolean;
begin
  return active & !walk_end
       & (walk_word != 0 | zones_open = 0 | (zones_open = 1 & !result_busy()));
end;

function commit_now() : boolean;
begin
  return commit_due & commit_ok & !(can_read() & walk_word = GRAB_WORD);
end;

function tracker_now() : boolean;
begin
  return tracker_due & !commit_now();
end;

function need_carrier() : boolean;
begin
  return pend_words() > carriers();
end;

function rebase_offers() : boolean;
begin
  return active & (can_read() | commit_now() | tracker_now() | need_carrier());
end;

function slot_is_stamp() : boolean;
begin
  return head_valid & !reserved;
end;

-- REFERENCE VIEW
-- Where the tracked count must be for an operation that reads now.

function expected_bin(z : zone_t; s : slot_t) : bit_t;
begin
  if tracked = TRACK_BIN & tracked_zone = z & tracked_bin % SLOTS = s then return 1; end;
  return 0;
end;

function expected_ambient(z : zone_t) : bit_t;
begin
  if tracked = TRACK_AMBIENT & tracked_zone = z then return 1; end;
  return 0;
end;

procedure idle_op(var o : op_t);
begin
  undefine o;
  o.kind := IDLE;
end;

procedure clear_bin_write(var b : bin_write_t);
begin
  undefine b;
  b.valid := false;
end;

function quiet() : boolean;
begin
  return i2.kind = IDLE & a.kind = IDLE & r.kind = IDLE & w.kind = IDLE
       & !head_valid & !active & !pend_any();
end;

function marker_count() : marker_count_t;
var n : marker_count_t;
begin
  n := 0;
  for z : zone_t do
    for s : slot_t do
      n := n + bin_mem[z][s];
    end;
    n := n + ambient_mem[z];
  end;
  return n;
end;

-- STAGE A
-- State forwarding, window test, origin grab and state write.

procedure stage_a(var o : op_t; bin : bin_t);
var
  origin : origin_t;
  ambient : data_t;
  undef : boolean;
begin
  if o.kind != IDLE & o.st_read then
    origin := o.st_origin;
    ambient := o.st_ambient;
    undef := o.st_undef;

    -- youngest source last
    if STATE_FORWARD_DEPTH >= 3 & state_hist.valid & state_hist.zone = o.zone then
      origin := state_hist.origin;
      ambient := state_hist.ambient;
      undef := false;
    end;
    if STATE_FORWARD_DEPTH >= 2 & w.kind != IDLE & w.st_write & w.zone = o.zone then
      origin := w.st_origin;
      ambient := w.st_ambient;
      undef := false;
    end;
    if STATE_FORWARD_DEPTH >= 1 & r.kind != IDLE & r.st_write & r.zone = o.zone then
      origin := r.st_origin;
      ambient := r.st_ambient;
      undef := false;
    end;

    assert !undef "undefined state word used at A";
    assert origin = ref_origin[o.zone] & ambient = expected_ambient(o.zone)
           "stale state word used at A";

    o.st_undef := false;
    o.st_origin := origin;
    o.st_ambient := ambient;
  end;

  if o.kind = STAMP then
    if o.marked then
      tracked_zone := o.zone;
      tracked_bin := bin;
      if in_window(bin, ref_origin[o.zone]) then
        tracked := TRACK_WAIT;
      else
        tracked := TRACK_AMBIENT;
        undefine tracked_bin;
      end;
    end;
    o.hit := in_window(bin, origin);
    o.slot := bin % SLOTS;
    if o.hit then
      undefine o.st_origin;
      undefine o.st_ambient;
    else
      o.st_write := true;
      if o.marked then
        o.st_ambient := 1;
      end;
    end;
  end;

  if o.kind = REBASE & o.grab then
    collect_origin[o.zone] := origin;
  end;

  -- The commit takes zone and origin from the result register.
  if is_commit(o) then
    assert result_zone = o.zone "commit lost its result register";
    assert origin = result_base "commit based on a stale origin";
    ref_origin[o.zone] := result_origin;
    o.base := result_base;
    o.st_write := true;
    o.st_origin := result_origin;
  end;

  if o.kind = REBASE & !o.commit then
    undefine o.st_origin;
    undefine o.st_ambient;
  end;
end;

-- STAGE W
-- Forwarding mux, checks, and the bin write.

procedure stage_w(var o : op_t; var wr : bin_write_t;
                  a_reads : boolean; a_zone : zone_t; a_word : word_t);
var
  view : array [half_t] of data_t;
  z : zone_t;
  word : word_t;
  h : half_t;
  target : word_t;
  found_word : boolean;
  allowed : array [slot_t] of boolean;
begin
  clear_bin_write(wr);

  -- the reference drops a count whose bin the commit moved out
  if is_commit(o) & (tracked = TRACK_BIN | tracked = TRACK_WAIT) & tracked_zone = o.zone
     & !in_window(tracked_bin, ref_origin[o.zone]) then
    assert tracked = TRACK_BIN "tracked count still in flight at a commit behind it";
    tracked := TRACK_GONE;
    undefine tracked_zone;
    undefine tracked_bin;
  end;

  if reads_bin(o) then
    z := bin_zone(o);
    word := bin_word(o);
    for k : half_t do
      if BIN_FORWARD_DEPTH >= 1 & o.hit_newer[k] then
        view[k] := newer.data[k];
      elsif BIN_FORWARD_DEPTH >= 2 & o.hit_older[k] then
        view[k] := older_data[k];
      elsif o.cleared[k] then
        view[k] := 0;
      else
        view[k] := o.rd[k];
      end;
    end;

    if o.kind = STAMP then
      h := o.slot % 2;
      assert view[h] != UNDEF "undefined bin data used by a timestamp";
      assert !(view[h] = 1 & tracked = TRACK_GONE) "discarded count read from an entering slot";
      assert view[h] = expected_bin(z, o.slot) "stale bin data used by a timestamp";
      if o.marked then
        view[h] := 1;
        tracked := TRACK_BIN;
      end;
      wr.valid := true;
      wr.zone := z;
      wr.word := word;
      for k : half_t do
        wr.known[k] := true;
        wr.data[k] := view[k];
      end;
      bin_mem[z][o.slot] := view[h];
      if PENDING_RETIRE = 0 & pend_any() & pend_zone = z & pend_mask[o.slot] then
        young[o.slot] := true;
      end;
    else
      for k : half_t do
        assert view[k] != UNDEF "undefined bin data used by the rebase";
        assert view[k] = expected_bin(z, 2*word + k) "stale bin data used by the rebase";
      end;
    end;
  end;

  -- Clearing write in the free write slot of a rebase op. It skips the word
  -- that A reads on this edge.
  if o.kind = REBASE & pend_any() then
    for s : slot_t do
      allowed[s] := pend_mask[s];
      if CLEAR_SKIP = 1 & a_reads & a_zone = pend_zone & a_word = s / 2 then
        allowed[s] := false;
      end;
    end;
    found_word := false;
    for k : word_t do
      if !found_word & (allowed[2*k] | allowed[2*k+1]) then
        target := k;
        found_word := true;
      end;
    end;
    if found_word then
      wr.valid := true;
      wr.zone := pend_zone;
      wr.word := target;
      for k : half_t do
        wr.known[k] := allowed[2*target + k];
        if allowed[2*target + k] then
          assert !young[2*target + k] & expected_bin(pend_zone, 2*target + k) = 0
                 "clear wiped a younger count";
          wr.data[k] := 0;
          bin_mem[pend_zone][2*target + k] := 0;
        else
          undefine wr.data[k];
        end;
      end;
    end;
  end;
end;

-- RESET

-- Every zone starts from any origin, since the walk is the only mover.
-- Origins start at 1, so a move of two bins enters slots 1 and 2, which lie
-- in different words.
ruleset code : origin_code_t do
startstate "reset"
var rest : origin_code_t;
begin
  rest := code;
  for z : zone_t do
    for s : slot_t do
      bin_mem[z][s] := 0;
    end;
    origin_mem[z] := rest % (BINS-WINDOW) + 1;
    ref_origin[z] := origin_mem[z];
    rest := rest / (BINS-WINDOW);
    ambient_mem[z] := 0;
  end;
  ts_ready := false;
  head_valid := false;
  undefine head_zone;
  undefine head_marked;
  undefine head_waited;
  reserved := false;
  idle_op(i2);
  idle_op(a);
  idle_op(r);
  idle_op(w);
  undefine state_hist;
  state_hist.valid := false;
  clear_bin_write(newer);
  undefine older_data;
  undefine pend_zone;
  for s : slot_t do
    pend_mask[s] := false;
    young[s] := false;
  end;
  phase := BEFORE;
  cycle := 0;
  active := false;
  walk_zone := 0;
  walk_word := 0;
  walk_end := false;
  zones_open := 0;
  collect_full := false;
  undefine full_zone;
  undefine collect_origin;
  evaluating := false;
  undefine calc_base;
  undefine calc_origin;
  undefine result_zone;
  undefine result_base;
  undefine result_origin;
  commit_due := false;
  tracker_due := false;
  commit_ok := false;
  stall := 0;
  tracked := TRACK_NONE;
  undefine tracked_zone;
  undefine tracked_bin;
  tracked_used := false;
end;
end;

-- CLOCK EDGE
-- One rule is one rising edge of clk. Inputs are the offered timestamp, the
-- rebase start pulse, the bin of the timestamp in A and the origin that the
-- finder gives the zone it evaluates. Nothing uses a bin before stage A, so
-- it is chosen there to keep the earlier stages small.

ruleset valid : boolean; zone : zone_t; marked : boolean; start : boolean;
        bin : bin_t; choice : origin_t do
rule "clk"
  (valid | (zone = 0 & !marked))
  & (!valid | ts_ready)
  & (!marked | !tracked_used)
  & (!valid | phase != AFTER)
  & (start -> phase = BEFORE)
  & ((phase = BEFORE & cycle = START_DELAY) -> start)
  & (bin = 1 | a.kind = STAMP)
  & (choice = 1 | evaluate())
==>
var
  op : op_t;
  take_stamp : boolean;
  take_rebase : boolean;
  offered : boolean;
  do_read : boolean;
  do_commit : boolean;
  do_tracker : boolean;
  do_evaluate : boolean;
  done : boolean;
  commit_ahead : boolean;
  in_flight : boolean;
  zone_opens : boolean;
  wr : bin_write_t;
  a_reads : boolean;
  a_zone : zone_t;
  a_word : word_t;
  collide : boolean;
  leaving : state_write_t;
  stale : array [half_t] of boolean;
  retire : array [slot_t] of boolean;
  reserve_next : boolean;
  held_after : boolean;
  pending_before : boolean;
  w_last : boolean;
  w_last_zone : zone_t;
begin
  -- I1 SELECTION
  pending_before := pend_any();
  do_read := can_read();
  do_commit := commit_now();
  do_tracker := tracker_now();
  do_evaluate := evaluate();
  offered := rebase_offers();
  take_stamp := slot_is_stamp();
  take_rebase := !take_stamp & offered;

  idle_op(op);
  if take_stamp then
    op.kind := STAMP;
    op.zone := head_zone;
    op.marked := head_marked;
    op.st_read := true;
    op.st_write := false;
  elsif take_rebase then
    op.kind := REBASE;
    op.read := do_read;
    op.last := do_read & walk_word = WORDS - 1;
    op.grab := do_read & walk_word = GRAB_WORD & !do_commit;
    op.commit := do_commit;
    op.tracker := do_tracker;
    op.st_read := op.commit | op.grab;
    op.st_write := false;
    if do_read then
      op.read_zone := walk_zone;
      op.read_word := walk_word;
    end;
    if op.commit then
      op.zone := result_zone;
    elsif op.grab then
      op.zone := walk_zone;
    end;
  end;

  -- STATE READ AT THE EDGE ENDING I1
  if op.kind != IDLE & op.st_read then
    if r.kind != IDLE & r.st_write & r.zone = op.zone then
      op.st_undef := true;
      op.st_origin := 1;
      op.st_ambient := UNDEF;
    else
      op.st_undef := false;
      op.st_origin := origin_mem[op.zone];
      op.st_ambient := ambient_mem[op.zone];
    end;
  end;

  -- STAGE A
  stage_a(a, bin);
  a_reads := a.kind = STAMP | (a.kind = REBASE & a.read);
  a_zone := 0;
  a_word := 0;
  if a_reads then
    a_zone := bin_zone(a);
    a_word := bin_word(a);
  end;

  -- STAGE W
  stage_w(w, wr, a_reads, a_zone, a_word);

  -- BIN READ AT THE EDGE ENDING A
  if reads_bin(a) then
    collide := wr.valid & wr.zone = a_zone & wr.word = a_word;
    for k : half_t do
      if collide then
        a.rd[k] := UNDEF;
      else
        a.rd[k] := bin_mem[a_zone][2*a_word + k];
      end;
    end;
  end;

  -- FORWARDING COMPARES AT R
  -- The pending mask is sampled here, before this edge can set it.
  if reads_bin(r) then
    for k : half_t do
      r.hit_newer[k] := wr.valid & wr.zone = bin_zone(r) & wr.word = bin_word(r) & wr.known[k];
      r.hit_older[k] := newer.valid & newer.zone = bin_zone(r) & newer.word = bin_word(r) & newer.known[k];
      r.cleared[k] := pend_any() & pend_zone = bin_zone(r) & pend_mask[2*bin_word(r) + k];
    end;
  end;

  -- STATE WRITE CAPTURED AT THE EDGE ENDING R
  if r.kind != IDLE & r.st_write then
    origin_mem[r.zone] := r.st_origin;
    ambient_mem[r.zone] := r.st_ambient;
  end;

  -- PENDING CLEAR
  -- Loading for a commit wins over retiring the slots that this edge writes.
  for s : slot_t do
    if w.kind = STAMP then
      retire[s] := wr.valid & pend_any() & wr.zone = pend_zone & s = w.slot & PENDING_RETIRE = 1;
    else
      retire[s] := wr.valid & pend_any() & wr.zone = pend_zone & wr.word = s / 2 & wr.known[s % 2];
    end;
  end;
  for k : half_t do
    stale[k] := false;
  end;
  if is_commit(r) & STALE_DROP = 1 & wr.valid & wr.zone = r.zone then
    for k : half_t do
      stale[k] := entering(2*wr.word + k, r.base, r.st_origin);
    end;
  end;

  if (PENDING_AT_R = 1 & is_commit(r)) | (PENDING_AT_R = 0 & is_commit(a)) then
    assert !pend_any() "pending-clear register overwritten";
    if PENDING_AT_R = 1 then
      pend_zone := r.zone;
      for s : slot_t do
        pend_mask[s] := entering(s, r.base, r.st_origin);
        young[s] := false;
      end;
    else
      pend_zone := a.zone;
      for s : slot_t do
        pend_mask[s] := entering(s, a.base, a.st_origin);
        young[s] := false;
      end;
    end;
  else
    for s : slot_t do
      if retire[s] then
        pend_mask[s] := false;
        young[s] := false;
      end;
    end;
    if !pend_any() then
      undefine pend_zone;
    end;
  end;

  -- SHIFT
  undefine leaving;
  leaving.valid := w.kind != IDLE & w.st_write;
  if leaving.valid then
    leaving.zone := w.zone;
    leaving.origin := w.st_origin;
    leaving.ambient := w.st_ambient;
  end;
  state_hist := leaving;

  if newer.valid then
    for k : half_t do
      if newer.known[k] then
        older_data[k] := newer.data[k];
      else
        undefine older_data[k];
      end;
    end;
  else
    undefine older_data;
  end;
  newer := wr;
  if wr.valid then
    for k : half_t do
      if stale[k] then
        newer.known[k] := false;
      end;
    end;
  end;

  commit_ahead := is_commit(op) | is_commit(i2) | is_commit(a) | is_commit(r);
  in_flight := op.kind = REBASE | is_rebase(i2) | is_rebase(a) | is_rebase(r) | is_rebase(w);
  zone_opens := take_rebase & do_read & walk_word = 0;

  w_last := w.kind = REBASE & w.last;
  w_last_zone := 0;
  if w_last then
    w_last_zone := w.read_zone;
    assert !do_evaluate "collector overwritten before its zone was evaluated";
  end;

  w := r;
  r := a;
  a := i2;
  i2 := op;
  if !reads_bin(r) & r.kind != IDLE then
    undefine r.rd;
  end;
  if r.kind = STAMP & !r.hit then
    undefine r.slot;
    undefine r.marked;
  end;

  -- fields that no later stage reads
  if r.kind != IDLE then
    undefine r.st_read;
    undefine r.st_undef;
  end;
  if r.kind = REBASE then
    undefine r.grab;
    r.tracker := false;
  end;
  if w.kind = REBASE then
    undefine w.base;
  end;

  -- INGRESS
  -- Ready is planned a cycle ahead from the slot plan, so it never waits
  -- for ts_valid.
  reserve_next := active & (!reserved | SLOT_PLAN = 0);
  held_after := head_valid & !take_stamp;
  if held_after then
    assert !head_waited "timestamp waits more than one cycle (latency over 6)";
    head_waited := true;
  end;
  if valid then
    assert !held_after "timestamp overwritten in the head register";
    head_valid := true;
    head_zone := zone;
    head_marked := marked;
    head_waited := false;
    if marked then
      tracked_used := true;
    end;
  elsif !held_after then
    head_valid := false;
    undefine head_zone;
    undefine head_marked;
    undefine head_waited;
  end;
  ts_ready := !held_after & (!(held_after | ts_ready) | !reserve_next);
  reserved := reserve_next;

  -- REBASE WALK
  done := active & walk_end & zones_open = 0 & !evaluating & !commit_due & !tracker_due
        & !pending_before & !in_flight;

  -- A carrier slot whose clear is skipped is no step, so a clear that
  -- never lands shows here.
  if active & !done & !(take_rebase & (do_read | do_commit | do_tracker)) & !do_evaluate
     & !(exists s : slot_t do retire[s] end) then
    assert stall < STALL_LIMIT "rebase walk stalled";
    stall := stall + 1;
  else
    stall := 0;
  end;

  commit_ok := !commit_ahead & (!pending_before | COMMIT_WAIT = 0);

  if phase = BEFORE & cycle < START_DELAY then
    cycle := cycle + 1;
  end;

  if start then
    phase := WALK;
    undefine cycle;
    active := true;
  elsif done then
    phase := AFTER;
    active := false;
    walk_zone := 0;
    walk_word := 0;
    walk_end := false;
    zones_open := 0;
    collect_full := false;
    commit_due := false;
    tracker_due := false;
    commit_ok := false;
  elsif active then
    if take_rebase & do_read then
      if walk_word = WORDS - 1 then
        walk_word := 0;
        if walk_zone = ZONES - 1 then
          walk_end := true;
        else
          walk_zone := walk_zone + 1;
        end;
      else
        walk_word := walk_word + 1;
      end;
    end;

    if zone_opens & !do_evaluate then
      zones_open := zones_open + 1;
    elsif do_evaluate & !zone_opens then
      zones_open := zones_open - 1;
    end;

    -- finder result, with the origin chosen for the zone
    if evaluating then
      result_zone := full_zone;
      result_base := calc_base;
      result_origin := calc_origin;
      commit_due := calc_origin != calc_base;
      tracker_due := true;
      undefine calc_base;
      undefine calc_origin;
    else
      if take_rebase & do_commit then
        commit_due := false;
      end;
      if take_rebase & do_tracker then
        tracker_due := false;
      end;
    end;
    if do_evaluate then
      calc_base := collect_origin[full_zone];
      calc_origin := choice;
      undefine collect_origin[full_zone];
    end;
    evaluating := do_evaluate;

    if w_last then
      collect_full := true;
      full_zone := w_last_zone;
    elsif do_evaluate then
      collect_full := false;
    end;
  end;

  if !collect_full & !evaluating then
    undefine full_zone;
  end;
  if !commit_due & !tracker_due & !holds_result(i2) & !holds_result(a) then
    undefine result_zone;
    undefine result_base;
    undefine result_origin;
  end;
  if !active then
    walk_zone := 0;
    walk_word := 0;
  end;
end;
end;

-- PROPERTIES

invariant "origins match the reference when idle"
  quiet() -> forall z : zone_t do origin_mem[z] = ref_origin[z] end;

invariant "tracked count applied exactly once, where the reference puts it"
  quiet() ->
    ((tracked = TRACK_NONE | tracked = TRACK_GONE) -> marker_count() = 0)
  & (tracked = TRACK_BIN -> (marker_count() = 1 & bin_mem[tracked_zone][tracked_bin % SLOTS] = 1
                     & in_window(tracked_bin, origin_mem[tracked_zone])))
  & (tracked = TRACK_AMBIENT -> (marker_count() = 1 & ambient_mem[tracked_zone] = 1));
