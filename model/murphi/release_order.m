-- Fragment release order and flush

const
  -- sizes
  SECTORS : 2;
  FRAGS : 2;
  WORDS : 1;
  BUFFER : 2;
  RECORDS : 4;
  SPLITS : 2;
  ENTRIES : 2;
  WRITES : 2;
  RESETS : 0;
  EPOCHS : 7;

  -- design choices, 1 as proposed in the model's document, 0 as the design documents read
  RELEASED_BIT : 1;
  FOUR_PHASE : 1;
  TOGGLE_FOLLOWS : 1;
  ARM_LAST_ONLY : 1;
  EARLY_START : 1;
  RECORD_ROOM : 1;
  ARM_WITH_REQUEST : 1;

type
  -- key (S, F) is S * FRAGS + F, and the top value is the key after the last sector
  key_t : 0 .. SECTORS * FRAGS;
  addr_t : 0 .. 2 * BUFFER - 1;
  rptr_t : 0 .. 2 * RECORDS - 1;
  sptr_t : 0 .. 2 * SPLITS - 1;
  copy_t : 0 .. 1;
  entry_t : 0 .. ENTRIES - 1;
  epoch_t : 0 .. EPOCHS;

  split_t : record
    key : key_t;
    copy : copy_t;
    epoch : epoch_t;
  end;

  frag_record_t : record
    last : boolean;
    key : key_t;
    addr : addr_t;
    wedge : boolean;
    abort : boolean;
    epoch : epoch_t;
  end;

  word_t : record
    key : key_t;
    last : boolean;
    epoch : epoch_t;
  end;

  flush_t : enum { IDLE, REQUEST, RELEASE };
  reader_t : enum { FREE, ACTIVE, STOPPED };

var
  -- front end, timing loop and software
  fe_key : key_t;
  fe_busy : boolean;
  fe_words : 0 .. WORDS;
  ts_sent : array [key_t] of 0 .. 2;
  ts_duplicates : 0 .. 1;
  writes : 0 .. WRITES;
  resets : 0 .. RESETS;
  cfg_resets : 0 .. RESETS;
  start_pending : boolean;

  -- register slave
  c_toggle : boolean;
  c_arm : boolean;
  c_start : key_t;

  -- capture on rclk
  r_req : boolean;
  r_arm : boolean;
  r_ack : boolean;
  r_stopped : boolean;
  r_taking : boolean;
  r_abort : boolean;
  r_blocked : boolean;
  r_key : key_t;
  fill : addr_t;
  rec_w : rptr_t;
  split_w : sptr_t;
  r_freed : addr_t;
  r_rec_r : rptr_t;
  r_split_r : sptr_t;
  buffer : array [0 .. BUFFER - 1] of word_t;
  records : array [0 .. RECORDS - 1] of frag_record_t;
  splits : array [0 .. SPLITS - 1] of split_t;

  -- flush control, table and reader on dclk
  d_toggle : boolean;
  d_flush : flush_t;
  d_again : boolean;
  d_req : boolean;
  d_arm : boolean;
  d_ack : boolean;
  d_fill : addr_t;
  d_rec_w : rptr_t;
  d_split_w : sptr_t;
  freed : addr_t;
  rec_r : rptr_t;
  split_r : sptr_t;
  expected : key_t;
  released : boolean;
  table : array [entry_t] of record
    valid : boolean;
    split : split_t;
  end;
  slot_valid : boolean;
  slot : split_t;
  reader : reader_t;
  frag : frag_record_t;
  end_seen : boolean;
  end_addr : addr_t;
  end_wedge : boolean;
  rd_next : addr_t;

  -- observers
  epoch : epoch_t;
  command : boolean;
  used : array [key_t] of array [copy_t] of boolean;
  chain : boolean;
  last_key : key_t;
  last_wedge : boolean;

function successor(k : key_t; wedge : boolean) : key_t;
begin
  if wedge then
    return k + 1;
  endif;
  return (k / FRAGS + 1) * FRAGS;
end;

function words_held(w : addr_t; r : addr_t) : 0 .. 2 * BUFFER;
begin
  return (w + 2 * BUFFER - r) % (2 * BUFFER);
end;

function records_held(w : rptr_t; r : rptr_t) : 0 .. 2 * RECORDS;
begin
  return (w + 2 * RECORDS - r) % (2 * RECORDS);
end;

function splits_held(w : sptr_t; r : sptr_t) : 0 .. 2 * SPLITS;
begin
  return (w + 2 * SPLITS - r) % (2 * SPLITS);
end;

function stream_running() : boolean;
begin
  return d_flush != REQUEST & !d_again;
end;

function record_visible() : boolean;
begin
  return rec_r != d_rec_w;
end;

function split_in_block(k : key_t) : boolean;
begin
  if slot_valid & slot.key = k then
    return true;
  endif;
  for e : entry_t do
    if table[e].valid & table[e].split.key = k then
      return true;
    endif;
  endfor;
  for i : 0 .. 2 * SPLITS - 1 do
    if splits_held(split_w, split_r) > splits_held(i, split_r) then
      if splits[i % SPLITS].key = k then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- clear the stream state on dclk
procedure clear_dclk();
begin
  freed := 0;
  rec_r := 0;
  split_r := 0;
  for e : entry_t do
    table[e].valid := false;
    undefine table[e].split;
  endfor;
  slot_valid := false;
  undefine slot;
  reader := FREE;
  undefine frag;
  end_seen := false;
  undefine end_addr;
  undefine end_wedge;
  undefine rd_next;
  released := false;
  chain := false;
  undefine last_key;
  undefine last_wedge;
end;

-- clear the write side on rclk
procedure clear_rclk();
begin
  fill := 0;
  rec_w := 0;
  split_w := 0;
  r_taking := false;
  r_abort := false;
  r_blocked := false;
  undefine r_key;
  undefine buffer;
  undefine records;
  undefine splits;
end;

-- end an arming wait once capture runs armed
procedure settle();
begin
  if start_pending & r_arm & !r_stopped & d_flush = IDLE & !d_again & c_toggle = d_toggle then
    start_pending := false;
  endif;
end;

procedure next_epoch();
begin
  if epoch = EPOCHS then
    error "model: epoch counter too small";
  endif;
  epoch := epoch + 1;
end;

procedure push_record(last : boolean; addr : addr_t; wedge : boolean; abort : boolean);
begin
  if records_held(rec_w, r_rec_r) = RECORDS then
    error "record FIFO overflow";
  endif;
  records[rec_w % RECORDS].last := last;
  records[rec_w % RECORDS].key := r_key;
  records[rec_w % RECORDS].addr := addr;
  if last then
    records[rec_w % RECORDS].wedge := wedge;
    records[rec_w % RECORDS].abort := abort;
  endif;
  records[rec_w % RECORDS].epoch := epoch;
  rec_w := (rec_w + 1) % (2 * RECORDS);
end;

startstate "power on"
begin
  fe_key := 0;
  fe_busy := false;
  fe_words := 0;
  for k : key_t do
    ts_sent[k] := 0;
    for c : copy_t do
      used[k][c] := false;
    endfor;
  endfor;
  ts_duplicates := 0;
  writes := 0;
  resets := 0;
  cfg_resets := 0;
  start_pending := false;

  c_toggle := false;
  c_arm := false;
  c_start := 0;

  r_req := false;
  r_arm := false;
  r_ack := false;
  r_stopped := false;
  r_freed := 0;
  r_rec_r := 0;
  r_split_r := 0;
  clear_rclk();

  d_toggle := false;
  d_flush := IDLE;
  d_again := false;
  d_req := false;
  d_arm := false;
  d_ack := false;
  d_fill := 0;
  d_rec_w := 0;
  d_split_w := 0;
  expected := 0;
  clear_dclk();

  epoch := 0;
  command := false;
end;

-- front end word, taken by capture in the same rclk cycle
ruleset last : boolean; wedge : boolean do
  rule "fe word"
    fe_key < SECTORS * FRAGS
    & (last | fe_words + 1 < WORDS)
    & (!wedge | (last & fe_key % FRAGS < FRAGS - 1))
    & (fe_busy | !(EARLY_START = 1 & start_pending))
  ==>
  var
    first : boolean;
  begin
    first := !fe_busy;

    -- stop taking fragments until the next flush once two records no longer fit
    if RECORD_ROOM = 1 & first & r_arm & !r_stopped & records_held(rec_w, r_rec_r) + 2 > RECORDS then
      r_blocked := true;
    endif;

    -- take a fragment only from its first word
    if first & r_arm & !r_stopped & !r_blocked then
      r_taking := true;
      r_abort := false;
      r_key := fe_key;
      push_record(false, fill, false, false);
    endif;

    -- write the word unless its bank is full
    if r_taking then
      if r_abort | words_held(fill, r_freed) = BUFFER then
        r_abort := true;
      else
        buffer[fill % BUFFER].key := fe_key;
        buffer[fill % BUFFER].last := last;
        buffer[fill % BUFFER].epoch := epoch;
        fill := (fill + 1) % (2 * BUFFER);
      endif;
      if last then
        push_record(true, (fill + 2 * BUFFER - 1) % (2 * BUFFER), wedge, r_abort);
        r_taking := false;
        r_abort := false;
        undefine r_key;
      endif;
    endif;

    -- advance the track
    if last then
      fe_busy := false;
      fe_words := 0;
      fe_key := successor(fe_key, wedge);
    else
      fe_busy := true;
      fe_words := fe_words + 1;
    endif;
    settle();
  end;
end;

-- timing loop, any key in any order, with one duplicate
ruleset k : key_t do
  rule "ts split state"
    k < SECTORS * FRAGS
    & (ts_sent[k] = 0 | (ts_sent[k] = 1 & ts_duplicates = 0))
    & !(EARLY_START = 1 & start_pending & k >= c_start)
    & splits_held(split_w, r_split_r) < SPLITS
  ==>
  begin
    if ts_sent[k] = 1 then
      ts_duplicates := 1;
    endif;
    if !r_stopped then
      splits[split_w % SPLITS].key := k;
      splits[split_w % SPLITS].copy := ts_sent[k];
      splits[split_w % SPLITS].epoch := epoch;
      split_w := (split_w + 1) % (2 * SPLITS);
    endif;
    ts_sent[k] := ts_sent[k] + 1;
  end;
end;

-- software writes and resets
rule "write CTRL.FLUSH"
  writes < WRITES & c_toggle = d_toggle
==>
begin
  writes := writes + 1;
  c_toggle := !c_toggle;
  c_arm := false;
  command := true;
end;

rule "write START_SECTOR"
  writes < WRITES & c_toggle = d_toggle
  & !fe_busy & fe_key < SECTORS * FRAGS & fe_key % FRAGS = 0
  & (EARLY_START = 0 | forall k : key_t do k < fe_key | ts_sent[k] = 0 endforall)
==>
begin
  writes := writes + 1;
  c_toggle := !c_toggle;
  c_arm := true;
  c_start := fe_key;
  command := true;
  if EARLY_START = 1 then
    start_pending := true;
  endif;
end;

rule "crst_n"
  cfg_resets < RESETS
==>
begin
  cfg_resets := cfg_resets + 1;

  -- a write whose flush has not ended no longer arms capture
  if !d_arm | d_flush = REQUEST | d_again then
    start_pending := false;
  endif;
  c_toggle := false;
  c_arm := false;
  c_start := 0;
  command := false;
  if TOGGLE_FOLLOWS = 1 then
    d_toggle := false;
  endif;
  settle();
end;

rule "rrst_n or drst_n"
  resets < RESETS
==>
begin
  resets := resets + 1;
  r_req := false;
  r_arm := false;
  r_ack := false;
  r_stopped := false;
  r_freed := 0;
  r_rec_r := 0;
  r_split_r := 0;
  clear_rclk();
  if TOGGLE_FOLLOWS = 1 then
    d_toggle := c_toggle;
    command := false;
  else
    d_toggle := false;
  endif;
  d_flush := IDLE;
  d_again := false;
  d_req := false;
  d_arm := false;
  d_ack := false;
  d_fill := 0;
  d_rec_w := 0;
  d_split_w := 0;
  expected := 0;
  clear_dclk();
  next_epoch();
  start_pending := false;
end;

-- synchronizers, each a copy of the source at some later time
rule "sync arm to rclk" ARM_WITH_REQUEST = 0 & r_arm != d_arm ==> begin r_arm := d_arm; settle(); end;

-- the arm level is sampled with the falling request, so it is never older than the flush
rule "sync req to rclk"
  r_req != d_req
==>
begin
  r_req := d_req;
  if ARM_WITH_REQUEST = 1 & !d_req then
    r_arm := d_arm;
  endif;
  settle();
end;
rule "sync ack to dclk" d_ack != r_ack ==> begin d_ack := r_ack; end;
rule "sync record pointer to dclk" d_rec_w != rec_w ==> begin d_rec_w := rec_w; end;
rule "sync split pointer to dclk" d_split_w != split_w ==> begin d_split_w := split_w; end;
rule "sync read count to rclk" r_freed != freed ==> begin r_freed := freed; end;
rule "sync record read pointer to rclk" r_rec_r != rec_r ==> begin r_rec_r := rec_r; end;
rule "sync split read pointer to rclk" r_split_r != split_r ==> begin r_split_r := split_r; end;

-- the fill count takes a flop more than the record pointer
rule "sync fill to dclk"
  d_fill != fill & d_rec_w = rec_w
==>
begin
  d_fill := fill;
end;

-- flush handshake, rclk side
rule "capture stops"
  r_req & !r_ack
==>
begin
  clear_rclk();
  r_ack := true;
  r_stopped := true;
  if ARM_WITH_REQUEST = 1 then
    r_arm := false;
  endif;
end;

rule "capture releases acknowledge"
  !r_req & r_ack
==>
begin
  r_ack := false;
end;

rule "capture resumes"
  r_stopped & !r_req & !r_ack & r_freed = 0 & r_rec_r = 0 & r_split_r = 0
==>
begin
  r_stopped := false;
  settle();
end;

-- flush handshake, dclk side
rule "dclk sees flush command"
  c_toggle != d_toggle
==>
begin
  assert command "flush without a register write";
  command := false;
  d_toggle := c_toggle;
  if !c_arm then
    d_arm := false;
    start_pending := false;
  endif;
  if d_flush = IDLE then
    d_flush := REQUEST;
    d_req := true;
  else
    d_again := true;
  endif;
  settle();
end;

rule "dclk completes flush"
  d_flush = REQUEST & d_ack & d_fill = 0 & d_rec_w = 0 & d_split_w = 0
==>
begin
  clear_dclk();
  expected := c_start;
  d_req := false;
  if (d_again | c_toggle != d_toggle) & ARM_LAST_ONLY = 1 then
    d_arm := false;
  else
    d_arm := c_arm;
  endif;
  if FOUR_PHASE = 1 then
    d_flush := RELEASE;
  else
    d_flush := IDLE;
  endif;
  next_epoch();
  settle();
end;

rule "dclk sees acknowledge fall"
  d_flush = RELEASE & !d_ack
==>
begin
  d_flush := IDLE;
  settle();
end;

rule "dclk repeats flush"
  d_flush = IDLE & d_again
==>
begin
  d_again := false;
  d_flush := REQUEST;
  d_req := true;
  if ARM_LAST_ONLY = 1 then
    d_arm := false;
  endif;
  settle();
end;

-- descriptor table
rule "table takes split state"
  stream_running() & split_r != d_split_w
==>
var
  s : split_t;
  drop : boolean;
  free : boolean;
begin
  s := splits[split_r % SPLITS];
  assert s.epoch = epoch "split state from before a flush";
  undefine splits[split_r % SPLITS];
  split_r := (split_r + 1) % (2 * SPLITS);

  -- drop a duplicate, a stale state or one that finds the table full
  drop := s.key < expected;
  if RELEASED_BIT = 1 & released & s.key = expected then
    drop := true;
  endif;
  for e : entry_t do
    if table[e].valid & table[e].split.key = s.key then
      drop := true;
    endif;
  endfor;

  -- store the rest in the lowest free entry
  if !drop then
    free := false;
    for e : entry_t do
      if !free & !table[e].valid then
        table[e].valid := true;
        table[e].split := s;
        free := true;
      endif;
    endfor;
  endif;
end;

ruleset e : entry_t do
  rule "table purges entry"
    stream_running() & table[e].valid & table[e].split.key < expected
  ==>
  begin
    table[e].valid := false;
    undefine table[e].split;
  end;

  rule "table releases entry"
    stream_running() & table[e].valid & table[e].split.key = expected & !slot_valid
    & !(RELEASED_BIT = 1 & released)
    & !(exists lower : entry_t do lower < e & table[lower].valid & table[lower].split.key = expected endexists)
  ==>
  begin
    slot := table[e].split;
    slot_valid := true;
    released := true;
    table[e].valid := false;
    undefine table[e].split;
  end;
end;

-- reader
rule "reader pairs start record"
  stream_running() & reader = FREE & record_visible() & slot_valid
==>
var
  r : frag_record_t;
begin
  r := records[rec_r % RECORDS];
  assert r.epoch = epoch "record from before a flush";
  assert !r.last "end record without a start record";
  assert r.key = slot.key "fragment paired with the split state of another key";
  assert !used[slot.key][slot.copy] "split state used twice";
  used[slot.key][slot.copy] := true;
  undefine records[rec_r % RECORDS];
  rec_r := (rec_r + 1) % (2 * RECORDS);
  frag := r;
  rd_next := r.addr;
  end_seen := false;
  slot_valid := false;
  undefine slot;
  reader := ACTIVE;
end;

rule "reader takes end record"
  stream_running() & reader = ACTIVE & !end_seen & record_visible()
==>
var
  r : frag_record_t;
begin
  r := records[rec_r % RECORDS];
  assert r.epoch = epoch "record from before a flush";
  assert r.last "start record inside a fragment";
  assert r.key = frag.key "end record of another fragment";
  undefine records[rec_r % RECORDS];
  rec_r := (rec_r + 1) % (2 * RECORDS);
  end_seen := true;
  end_addr := r.addr;
  end_wedge := r.wedge;
  expected := successor(expected, r.wedge);
  released := false;
end;

-- a word is read only with no record pending ahead of it
rule "reader reads word"
  stream_running() & reader = ACTIVE & rd_next != d_fill
  & (end_seen | !record_visible())
  & !(end_seen & rd_next = (end_addr + 1) % (2 * BUFFER))
==>
var
  w : word_t;
begin
  w := buffer[rd_next % BUFFER];
  assert w.epoch = epoch "word from before a flush";
  assert w.key = frag.key "word of another fragment";
  assert end_seen | !w.last "last word read before its end record";
  undefine buffer[rd_next % BUFFER];
  rd_next := (rd_next + 1) % (2 * BUFFER);
  freed := rd_next;
end;

rule "reader completes fragment"
  stream_running() & reader = ACTIVE & end_seen & rd_next = (end_addr + 1) % (2 * BUFFER)
==>
begin
  if chain then
    assert frag.key = successor(last_key, last_wedge) "gap or repeat in the output stream";
  endif;
  chain := true;
  last_key := frag.key;
  last_wedge := end_wedge;
  reader := FREE;
  undefine frag;
  end_seen := false;
  undefine end_addr;
  undefine end_wedge;
  undefine rd_next;
end;

-- a start record whose split state is nowhere in the block waits for the timeout
rule "reader times out"
  stream_running() & reader = FREE & record_visible() & !slot_valid
  & !split_in_block(expected)
==>
begin
  reader := STOPPED;
end;

-- runs may end drained or stopped by the timeout
rule "run ends"
  reader != ACTIVE & !(reader = FREE & record_visible())
  & fe_key = SECTORS * FRAGS & writes = WRITES
  & d_flush = IDLE & !d_again & c_toggle = d_toggle
==>
begin
end;

invariant "expected key never passes the front end"
  expected <= SECTORS * FRAGS;

liveness "stream drains or stops"
  reader = STOPPED | (reader = FREE & !record_visible());
