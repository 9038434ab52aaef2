-- SIZES
const
  ZONES : 2;
  WORDS : 2;                    -- bin bank words per zone
  SLOTS : 4;                    -- ring slots per zone, two per word
  WINDOW : 4;
  BINS : 6;                     -- absolute bins 0 to 5
  MAX_MOVE : 2;
  UNDEF : 2;                    -- read data value after a same-edge write
  START_DELAY : 3;              -- latest cycle of the rebase start pulse

-- DESIGN SWITCHES
-- The make target edits these lines to build the broken variants.
  STATE_FORWARD_DEPTH : 3;
  BIN_FORWARD_DEPTH : 2;
  COMMIT_INTERLOCK : 1;
  COMMIT_HOLD : 1;
  CLEAR_SKIP : 1;
  PENDING_DROP : 1;
  STALL_LIMIT : 6;

type
  zone_t : 0..ZONES-1;
  word_t : 0..WORDS-1;
  half_t : 0..1;
  slot_t : 0..SLOTS-1;
  bin_t : 0..BINS-1;
  origin_t : 0..BINS-WINDOW;
  move_t : -MAX_MOVE..MAX_MOVE;
  bit_t : 0..1;
  data_t : 0..UNDEF;
  read_index_t : 0..ZONES*WORDS;
  zone_count_t : 0..ZONES;
  stall_t : 0..STALL_LIMIT;
  marker_count_t : 0..ZONES*(SLOTS+1);
  origin_code_t : 0..(BINS-WINDOW+1)^ZONES-1;
  phase_t : enum { BEFORE, WALK, AFTER };

  kind_t : enum { IDLE, STAMP, REBASE };

  op_t : record
    kind : kind_t;
    zone : zone_t;              -- timestamp zone, or zone of the commit
    marked : boolean;           -- carries the tracked count
    hit : boolean;              -- inside the window
    slot : slot_t;
    read : boolean;             -- rebase bin read
    read_zone : zone_t;
    read_word : word_t;
    commit : boolean;
    st_undef : boolean;
    st_origin : origin_t;       -- state word read, then the word written
    st_ambient : data_t;
    st_write : boolean;
    rd : array [half_t] of data_t;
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

  entry_t : record
    zone : zone_t;
    marked : boolean;
    wait : 0..1;
  end;

  track_t : enum { TRACK_NONE, TRACK_BIN, TRACK_AMBIENT, TRACK_GONE };

var
-- MEMORIES
  bin_mem : array [zone_t] of array [slot_t] of bit_t;
  origin_mem : array [zone_t] of origin_t;
  ambient_mem : array [zone_t] of bit_t;

-- PIPELINE
  skid : array [0..1] of entry_t;
  skid_count : 0..2;
  plan_rebase : boolean;        -- this slot belongs to the rebase; ts_ready is its inverse
  i2 : op_t;
  a : op_t;
  r : op_t;
  w : op_t;
  state_hist : state_write_t;   -- write of the op that left W last cycle
  bin_hist1 : bin_write_t;
  bin_hist2 : bin_write_t;

-- PENDING CLEAR
  pend_zone : zone_t;
  pend_mask : array [slot_t] of boolean;

-- REBASE
  phase : phase_t;
  cycle : 0..START_DELAY;
  rb_active : boolean;
  rb_next_read : read_index_t;
  rb_found : zone_count_t;
  rb_next_commit : zone_count_t;
  rb_stall : stall_t;

-- REFERENCE
  ref_origin : array [zone_t] of origin_t;
  tracked : track_t;
  tracked_zone : zone_t;
  tracked_bin : bin_t;
  tracked_used : boolean;

-- HELPERS

function in_window(b : bin_t; o : origin_t) : boolean;
begin
  return o <= b & b <= o + WINDOW - 1;
end;

function moved(o : origin_t; m : move_t) : origin_t;
var n : -MAX_MOVE..BINS-WINDOW+MAX_MOVE;
begin
  n := o + m;
  if n < 0 then return 0; end;
  if n > BINS - WINDOW then return BINS - WINDOW; end;
  return n;
end;

function pend_any() : boolean;
begin
  return exists s : slot_t do pend_mask[s] end;
end;

function pend_word(z : zone_t; word : word_t; h : half_t) : boolean;
begin
  return pend_any() & pend_zone = z & pend_mask[2*word + h];
end;

function stamp_of_zone(o : op_t; z : zone_t) : boolean;
begin
  return o.kind = STAMP & o.zone = z;
end;

function commit_in(o : op_t) : boolean;
begin
  return o.kind = REBASE & o.commit;
end;

function reads_left() : boolean;
begin
  return rb_active & rb_next_read < ZONES * WORDS;
end;

function commits_left() : boolean;
begin
  return rb_active & rb_next_commit < ZONES;
end;

function commit_blocked_by_stamp(z : zone_t) : boolean;
begin
  return stamp_of_zone(i2, z) | stamp_of_zone(a, z) | stamp_of_zone(r, z) | stamp_of_zone(w, z);
end;

-- A commit needs its zone's finder result, no older timestamp of its zone
-- between I1 and W, and an empty pending-clear register that no commit in
-- I2 or A is about to fill.
function commit_ready() : boolean;
begin
  return commits_left() & rb_found > rb_next_commit
       & (COMMIT_INTERLOCK = 0 | !commit_blocked_by_stamp(rb_next_commit))
       & !pend_any() & !commit_in(i2) & !commit_in(a);
end;

function rebase_can_issue() : boolean;
begin
  return reads_left() | commit_ready() | (rb_active & pend_any());
end;

function rebase_has_work() : boolean;
begin
  return reads_left() | commits_left() | pend_any() | commit_in(i2) | commit_in(a);
end;

function stamp_waited() : boolean;
begin
  return skid_count > 0 & skid[0].wait = 1;
end;

function rebase_takes_slot() : boolean;
begin
  return !stamp_waited() & rebase_can_issue() & (plan_rebase | skid_count = 0);
end;

function bin_read_zone(o : op_t) : zone_t;
begin
  if o.kind = STAMP then return o.zone; end;
  return o.read_zone;
end;

function bin_read_word(o : op_t) : word_t;
begin
  if o.kind = STAMP then return o.slot / 2; end;
  return o.read_word;
end;

function reads_bin(o : op_t) : boolean;
begin
  return (o.kind = STAMP & o.hit) | (o.kind = REBASE & o.read);
end;

function arch_bin(z : zone_t; s : slot_t) : bit_t;
begin
  if pend_any() & pend_zone = z & pend_mask[s] then return 0; end;
  return bin_mem[z][s];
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

-- The state word as every older write has left it, including the write
-- registered by the op in R that the SRAM captures at the coming edge.
function arch_origin(z : zone_t) : origin_t;
begin
  if r.kind != IDLE & r.st_write & r.zone = z then return r.st_origin; end;
  return origin_mem[z];
end;

function arch_ambient(z : zone_t) : bit_t;
begin
  if r.kind != IDLE & r.st_write & r.zone = z then return r.st_ambient; end;
  return ambient_mem[z];
end;

function quiet() : boolean;
begin
  return i2.kind = IDLE & a.kind = IDLE & r.kind = IDLE & w.kind = IDLE
       & skid_count = 0 & !rb_active & !pend_any();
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
-- Forwarding, window test and state write. Returns through the op.

procedure stage_a(var o : op_t; bin : bin_t; move : move_t);
var
  origin : origin_t;
  ambient : data_t;
  undef : boolean;
  entering : array [slot_t] of boolean;
  next_origin : origin_t;
begin
  if o.kind = STAMP | commit_in(o) then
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
    assert origin = arch_origin(o.zone) & ambient = arch_ambient(o.zone) "stale state word used at A";

    o.st_undef := false;
    o.st_origin := origin;
    o.st_ambient := ambient;
    o.st_write := false;
  end;

  if o.kind = STAMP then
    if o.marked then
      tracked_zone := o.zone;
      tracked_bin := bin;
      if in_window(bin, ref_origin[o.zone]) then
        tracked := TRACK_BIN;
      else
        tracked := TRACK_AMBIENT;
        undefine tracked_bin;
      end;
    end;
    o.hit := in_window(bin, origin);
    if o.hit then
      o.slot := bin % SLOTS;
      undefine o.st_origin;
      undefine o.st_ambient;
    else
      o.st_write := true;
      if o.marked then
        o.st_ambient := 1;
      end;
    end;
  end;

  if commit_in(o) then
    ref_origin[o.zone] := moved(ref_origin[o.zone], move);
    if tracked = TRACK_BIN & tracked_zone = o.zone & !in_window(tracked_bin, ref_origin[o.zone]) then
      tracked := TRACK_GONE;
      undefine tracked_zone;
      undefine tracked_bin;
    end;

    next_origin := moved(origin, move);
    for s : slot_t do
      entering[s] := false;
    end;
    for b : bin_t do
      if in_window(b, next_origin) & !in_window(b, origin) then
        entering[b % SLOTS] := true;
      end;
    end;
    o.st_write := true;
    o.st_origin := next_origin;

    -- pending-clear register loads with the state write register
    if exists s : slot_t do entering[s] end then
      assert !pend_any() "pending-clear register overwritten";
      pend_zone := o.zone;
      for s : slot_t do
        pend_mask[s] := entering[s];
      end;
    end;
  end;
end;

-- STAGE W
-- Operand with forwarding and the pending mask, checks, and the bin write.

procedure stage_w(var o : op_t; var wr : bin_write_t; var made : boolean;
                  a_reads : boolean; a_zone : zone_t; a_word : word_t);
var
  view : array [half_t] of data_t;
  z : zone_t;
  word : word_t;
  h : half_t;
  target : word_t;
  found_word : boolean;
begin
  clear_bin_write(wr);

  if reads_bin(o) then
    z := bin_read_zone(o);
    word := bin_read_word(o);
    for k : half_t do
      view[k] := o.rd[k];
      if BIN_FORWARD_DEPTH >= 2 & bin_hist2.valid & bin_hist2.zone = z & bin_hist2.word = word & bin_hist2.known[k] then
        view[k] := bin_hist2.data[k];
      end;
      if BIN_FORWARD_DEPTH >= 1 & bin_hist1.valid & bin_hist1.zone = z & bin_hist1.word = word & bin_hist1.known[k] then
        view[k] := bin_hist1.data[k];
      end;
      if pend_word(z, word, k) then
        view[k] := 0;
      end;
    end;

    if o.kind = STAMP then
      h := o.slot % 2;
      assert view[h] != UNDEF "undefined bin data used by a timestamp";
      assert view[h] = arch_bin(z, o.slot) "stale bin data used by a timestamp";
      -- A younger commit in R has already moved the window. Its move is
      -- shorter than the ring, so the bin left the window exactly when its
      -- slot is marked pending.
      assert !(commit_in(r) & r.zone = z & pend_word(z, word, h))
             "bin left the window before the timestamp reached it";
      if o.marked then
        assert view[h] = 0 "tracked count applied twice";
        view[h] := 1;
      end;
      wr.valid := true;
      wr.zone := z;
      wr.word := word;
      for k : half_t do
        wr.known[k] := true;
        wr.data[k] := view[k];
      end;
      bin_mem[z][o.slot] := view[h];
      if PENDING_DROP = 1 & pend_word(z, word, h) then
        pend_mask[o.slot] := false;
      end;
    else
      for k : half_t do
        assert view[k] != UNDEF "undefined bin data used by the rebase";
        assert view[k] = arch_bin(z, 2*word + k) "stale bin data used by the rebase";
      end;
      if o.read_word = WORDS - 1 then
        rb_found := rb_found + 1;
      end;
    end;
  end;

  -- clearing write in a rebase slot
  if o.kind = REBASE & pend_any() then
    found_word := false;
    for k : word_t do
      if !found_word & (pend_mask[2*k] | pend_mask[2*k+1]) then
        target := k;
        found_word := true;
      end;
    end;
    if !(CLEAR_SKIP = 1 & a_reads & a_zone = pend_zone & a_word = target) then
      wr.valid := true;
      wr.zone := pend_zone;
      wr.word := target;
      for k : half_t do
        wr.known[k] := pend_mask[2*target + k];
        wr.data[k] := 0;
        if pend_mask[2*target + k] then
          bin_mem[pend_zone][2*target + k] := 0;
          pend_mask[2*target + k] := false;
        end;
      end;
      made := true;
    end;
  end;
end;

-- RESET

-- Every zone starts from any origin, since the walk is the only mover.
ruleset code : origin_code_t do
startstate "reset"
var rest : origin_code_t;
begin
  rest := code;
  for z : zone_t do
    for s : slot_t do
      bin_mem[z][s] := 0;
    end;
    origin_mem[z] := rest % (BINS-WINDOW+1);
    ref_origin[z] := origin_mem[z];
    rest := rest / (BINS-WINDOW+1);
    ambient_mem[z] := 0;
  end;
  phase := BEFORE;
  cycle := 0;
  undefine skid;
  skid_count := 0;
  plan_rebase := false;
  idle_op(i2);
  idle_op(a);
  idle_op(r);
  idle_op(w);
  undefine state_hist;
  state_hist.valid := false;
  clear_bin_write(bin_hist1);
  clear_bin_write(bin_hist2);
  undefine pend_zone;
  for s : slot_t do
    pend_mask[s] := false;
  end;
  rb_active := false;
  rb_next_read := 0;
  rb_found := 0;
  rb_next_commit := 0;
  rb_stall := 0;
  tracked := TRACK_NONE;
  undefine tracked_zone;
  undefine tracked_bin;
  tracked_used := false;
end;
end;

-- CLOCK EDGE
-- One rule is one rising edge of clk. Inputs are the offered timestamp, the
-- rebase start pulse, the bin of the timestamp in A and the move that the
-- finder gives the commit in A. Nothing uses a bin or a move before stage A,
-- so both are chosen there to keep the earlier stages small.

ruleset valid : boolean; zone : zone_t; marked : boolean; start : boolean;
        bin : bin_t; move : move_t do
rule "clk"
  (valid | (zone = 0 & !marked))
  & (!valid | !plan_rebase)
  & (!marked | !tracked_used)
  & (!valid | phase != AFTER)
  & (start -> phase = BEFORE)
  & ((phase = BEFORE & cycle = START_DELAY) -> start)
  & (bin = 0 | a.kind = STAMP)
  & (move = 0 | commit_in(a))
==>
var
  op : op_t;
  take_stamp : boolean;
  take_rebase : boolean;
  progress : boolean;
  wr : bin_write_t;
  a_reads : boolean;
  a_zone : zone_t;
  a_word : word_t;
  collide : boolean;
  hold : boolean;
  leaving : state_write_t;
  blocked_next : boolean;
begin
  -- I1 SELECTION
  idle_op(op);
  take_stamp := false;
  take_rebase := false;
  if rebase_takes_slot() then
    take_rebase := true;
  elsif skid_count > 0 then
    take_stamp := true;
  end;

  progress := false;
  if take_stamp then
    op.kind := STAMP;
    op.zone := skid[0].zone;
    op.marked := skid[0].marked;
  elsif take_rebase then
    op.kind := REBASE;
    op.read := false;
    op.commit := false;
    op.st_write := false;
    if commit_ready() then
      op.commit := true;
      op.zone := rb_next_commit;
      rb_next_commit := rb_next_commit + 1;
      progress := true;
    end;
    if reads_left() then
      op.read := true;
      op.read_zone := rb_next_read / WORDS;
      op.read_word := rb_next_read % WORDS;
      rb_next_read := rb_next_read + 1;
      progress := true;
    end;
  end;

  -- STATE READ AT THE EDGE ENDING I1
  if op.kind = STAMP | commit_in(op) then
    op.st_write := false;
    if r.kind != IDLE & r.st_write & r.zone = op.zone then
      op.st_undef := true;
      op.st_origin := 0;
      op.st_ambient := UNDEF;
    else
      op.st_undef := false;
      op.st_origin := origin_mem[op.zone];
      op.st_ambient := ambient_mem[op.zone];
    end;
  end;

  -- STAGE A
  stage_a(a, bin, move);
  a_reads := reads_bin(a);
  a_zone := 0;
  a_word := 0;
  if a_reads then
    a_zone := bin_read_zone(a);
    a_word := bin_read_word(a);
  end;

  -- STAGE W
  stage_w(w, wr, progress, a_reads, a_zone, a_word);

  -- BIN READ AT THE EDGE ENDING A
  if a_reads then
    collide := wr.valid & wr.zone = a_zone & wr.word = a_word;
    for k : half_t do
      if collide then
        a.rd[k] := UNDEF;
      else
        a.rd[k] := bin_mem[a_zone][2*a_word + k];
      end;
    end;
  end;

  -- STATE WRITE CAPTURED AT THE EDGE ENDING R
  if r.kind != IDLE & r.st_write then
    origin_mem[r.zone] := r.st_origin;
    ambient_mem[r.zone] := r.st_ambient;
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
  bin_hist2 := bin_hist1;
  bin_hist1 := wr;
  w := r;
  r := a;
  a := i2;
  i2 := op;

  -- SKID BUFFER
  if take_stamp then
    skid[0] := skid[1];
    undefine skid[1];
    skid_count := skid_count - 1;
  end;
  for k : 0..1 do
    if k < skid_count then
      assert skid[k].wait = 0 "timestamp waits more than one cycle (latency over 6)";
      skid[k].wait := 1;
    end;
  end;
  if valid then
    assert skid_count < 2 "skid buffer overflow";
    skid[skid_count].zone := zone;
    skid[skid_count].marked := marked;
    skid[skid_count].wait := 0;
    skid_count := skid_count + 1;
    if marked then
      tracked_used := true;
    end;
  end;

  -- REBASE CONTROL
  if phase = BEFORE & cycle < START_DELAY then
    cycle := cycle + 1;
  end;
  if start then
    phase := WALK;
    undefine cycle;
    rb_active := true;
    rb_next_read := 0;
    rb_found := 0;
    rb_next_commit := 0;
    rb_stall := 0;
  elsif rb_active then
    if !rebase_has_work() then
      phase := AFTER;
      rb_active := false;
      rb_next_read := 0;
      rb_found := 0;
      rb_next_commit := 0;
      rb_stall := 0;
    elsif commits_left() & rb_found > rb_next_commit & commit_blocked_by_stamp(rb_next_commit) then
      assert rb_stall < STALL_LIMIT "commit starved by timestamps of its zone";
      rb_stall := rb_stall + 1;
    else
      rb_stall := 0;
    end;
  end;

  -- SLOT PLAN FOR THE NEXT CYCLE
  -- A commit held up by an older timestamp of its zone keeps every slot, so
  -- ts_ready stays low until the pipeline has drained that zone.
  blocked_next := commits_left() & rb_found > rb_next_commit
                & (stamp_of_zone(i2, rb_next_commit) | stamp_of_zone(a, rb_next_commit)
                   | stamp_of_zone(r, rb_next_commit) | stamp_of_zone(w, rb_next_commit));
  hold := COMMIT_HOLD = 1 & COMMIT_INTERLOCK = 1 & blocked_next;
  plan_rebase := rebase_has_work() & (!plan_rebase | hold);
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

liveness "rebase walk completes"
  phase = AFTER;
