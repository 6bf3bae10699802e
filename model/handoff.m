-- Macro hand-off between staging ring, copy, engine, readout and drain of the
-- Bernau-DUC transform buffer, at the smallest size where a load, an engine
-- run and a readout meet in one macro: three macros of two words, transforms
-- of four words (two a macro), three transform slots reused in turn, and a
-- staging ring with two admitted symbols waiting, as in the RTL. The ring's
-- bound (three words) is below a symbol's four words, but it holds a whole
-- two-word symbol and a word of the next, so the bus can reach the third
-- symbol on it while the open load waits.
--
-- A word holds nothing (free), a bin of its owner, or a time sample of the
-- transform that last ran there. The bus asks for the words of the admitted
-- symbols in order and each arrives in the ring a step later. The front end
-- may hold back a symbol's last word, which the bus then asks for again. The
-- copy takes the oldest ring word into its register, checks the bin's word
-- and writes it in later steps. The readout requests a word and reads it when
-- granted, and the drain lets each transform's tail (samples 2 and 3) be read
-- at any later time. A carrier fills two or all four bins; the engine reads
-- no word outside the range and writes every word. One stop (run_clear) may
-- come at any point. The switches below select the rules that the RTL does
-- not use; each one, set, gives a counterexample.

const
  NM: 3;
  NW: 2;
  NT: 3;
  NS: 4;
  FLIGHT_WORDS: 2;            -- asked for and not yet in the ring
  RING_BOUND: 3;
  RING_WORDS: RING_BOUND + FLIGHT_WORDS;   -- as 2,042 = 2,048 - 6 in the RTL
  ADMIT_DEPTH: 2;
  NSYM: ADMIT_DEPTH + 1;      -- the open load and the admitted symbols
  FREE_AT_REQUEST: false;     -- readout frees a word when it asks for it
  START_ON_LOAD: false;       -- engine starts when its load is complete
  CHECK_ONCE: false;          -- loader checks a macro once and then writes blind
  KEEP_RING: false;           -- run_clear leaves the ring's pointers and count
  COPY_NO_STALL: false;       -- copy reads the ring when it holds no word
  BOUND_IN_RING: false;       -- bound counts the words in the ring only
  LATE_BEAT: false;           -- a beat in flight at run_clear is still written
  WHOLE_SYMBOL: false;        -- copy starts once its symbol is all in the ring
  MOVE_ON_ASK: false;         -- bus moves on when it asks for a last word
  ADMIT_THIRD: false;         -- admission queue takes a third symbol

type
  macro_t: scalarset(NM);
  word_t: 0..NW-1;
  tid_t: 0..NT-1;
  sample_t: 0..NS-1;
  count_t: 0..NS;
  sym_t: 0..NSYM-1;
  ring_t: 0..RING_WORDS-1;
  ring_count_t: 0..RING_WORDS;
  flight_t: 0..FLIGHT_WORDS-1;
  kind_t: enum {Free, Bin, Sample};
  content_t: record
    kind: kind_t;
    tid: tid_t;
    idx: sample_t;
  end;
  -- a ring word or a beat on the bus; a stale one belongs to no live symbol
  ring_kind_t: enum {Stale, Live};
  staged_t: record
    kind: ring_kind_t;
    sym: sym_t;
    idx: sample_t;
  end;
  phase_t: enum {Idle, Loading, Loaded, Running, Reading};
  transform_t: record
    phase: phase_t;
    sym: sym_t;               -- while loading
    head: macro_t;            -- samples 0 and 1
    tail: macro_t;            -- samples 2 and 3
    count: count_t;           -- bins in the carrier's range, loaded first
    loaded: count_t;          -- bins written
    checked: boolean;         -- the loader's check stage holds a free word
    written: count_t;         -- engine writes done
    read_pos: count_t;        -- samples read
    allow: count_t;           -- samples the drain lets the readout write
    pending: boolean;         -- readout request waiting for its grant
  end;

var
  mem: array[macro_t] of array[word_t] of content_t;
  owner_valid: array[macro_t] of boolean;
  owner: array[macro_t] of tid_t;
  tr: array[tid_t] of transform_t;
  next_load: tid_t;
  next_engine: tid_t;
  engine_busy: boolean;
  engine_tid: tid_t;
  -- admission and bus
  sym_count: array[sym_t] of count_t;     -- 0: not admitted
  next_sym: sym_t;
  waiting: 0..ADMIT_DEPTH+1;
  bus_sym: sym_t;
  bus_idx: count_t;
  flight: array[flight_t] of staged_t;
  flight_count: 0..FLIGHT_WORDS;
  -- ring and copy
  ring: array[ring_t] of staged_t;       -- oldest word first
  ring_count: ring_count_t;
  load_open: boolean;
  load_tid: tid_t;
  copy_full: boolean;
  copy_word: staged_t;
  stopped: boolean;

-- word of sample or bin i of transform t: 0 and 2 in the head macro,
-- 1 and 3 in the tail macro, so loads and engine writes alternate macros
function bin_macro(t: tid_t; i: sample_t): macro_t;
begin
  if i % 2 = 0 then return tr[t].head; else return tr[t].tail; endif;
end;

function bin_word(i: sample_t): word_t;
begin
  return i / 2;
end;

function sample_macro(t: tid_t; s: sample_t): macro_t;
begin
  if s < 2 then return tr[t].head; else return tr[t].tail; endif;
end;

function sample_word(s: sample_t): word_t;
begin
  return s % 2;
end;

function word_free(m: macro_t; w: word_t): boolean;
begin
  return mem[m][w].kind = Free;
end;

-- every sample of other transforms in macro m has been read
function macro_clear(m: macro_t; t: tid_t): boolean;
begin
  for w: word_t do
    if mem[m][w].kind = Sample then return false; endif;
    if mem[m][w].kind = Bin & mem[m][w].tid != t then return false; endif;
  endfor;
  return true;
end;

function engine_holds(m: macro_t): boolean;
begin
  return engine_busy & (tr[engine_tid].head = m | tr[engine_tid].tail = m);
end;

procedure clear_transform(t: tid_t);
begin
  tr[t].phase := Idle;
  undefine tr[t].sym;
  undefine tr[t].head;
  undefine tr[t].tail;
  tr[t].count := 0;
  tr[t].loaded := 0;
  tr[t].checked := false;
  tr[t].written := 0;
  tr[t].read_pos := 0;
  tr[t].allow := 0;
  tr[t].pending := false;
end;

-- admission: the next symbol in load order takes its settings (its count)
ruleset k: 1..2 do
  rule "admit"
    waiting < ADMIT_DEPTH | (ADMIT_THIRD & waiting = ADMIT_DEPTH)
  ==>
  begin
    assert sym_count[next_sym] = 0 "admission takes the place of a symbol on the bus";
    sym_count[next_sym] := 2 * k;
    next_sym := (next_sym + 1) % NSYM;
    waiting := waiting + 1;
  endrule;
endruleset;

-- bus: the oldest admitted symbol with words left; a word asked for now
-- arrives in a later step, and the bound counts it from the ask. The last
-- word is asked for alone, and the bus moves on once it is in the ring.
rule "bus ask"
  sym_count[bus_sym] != 0 & bus_idx < sym_count[bus_sym] & flight_count < FLIGHT_WORDS &
  (ring_count + flight_count + 1 <= RING_BOUND |
   (BOUND_IN_RING & ring_count + 1 <= RING_BOUND))
==>
begin
  flight[flight_count].kind := Live;
  flight[flight_count].sym := bus_sym;
  flight[flight_count].idx := bus_idx;
  flight_count := flight_count + 1;
  bus_idx := bus_idx + 1;
  if MOVE_ON_ASK & bus_idx = sym_count[bus_sym] then
    bus_sym := (bus_sym + 1) % NSYM;
    bus_idx := 0;
  endif;
endrule;

rule "bus word"
  flight_count > 0
==>
begin
  assert ring_count < RING_WORDS "word written into a full ring";
  ring[ring_count] := flight[0];
  ring_count := ring_count + 1;
  if !MOVE_ON_ASK & flight[0].kind = Live & flight[0].sym = bus_sym &
     flight[0].idx + 1 = sym_count[bus_sym] then
    bus_sym := (bus_sym + 1) % NSYM;
    bus_idx := 0;
  endif;
  for f: flight_t do
    if f + 1 < FLIGHT_WORDS then
      flight[f] := flight[f + 1];
    endif;
  endfor;
  undefine flight[FLIGHT_WORDS - 1];
  flight_count := flight_count - 1;
endrule;

-- front end: a symbol's last word asked for may be held back (sc_valid low
-- under sc_ready); the bus asks for it again
ruleset h: flight_t do
  rule "hold last word"
    h < flight_count & flight[h].kind = Live &
    flight[h].idx + 1 = sym_count[flight[h].sym]
  ==>
  begin
    if !MOVE_ON_ASK then
      assert flight[h].sym = bus_sym & bus_idx = sym_count[bus_sym]
             "a word asked for after a last word";
      bus_idx := bus_idx - 1;
    endif;
    for f: flight_t do
      if f >= h & f + 1 < FLIGHT_WORDS then
        flight[f] := flight[f + 1];
      endif;
    endfor;
    undefine flight[FLIGHT_WORDS - 1];
    flight_count := flight_count - 1;
  endrule;
endruleset;

-- load opening: the oldest admitted symbol takes the next slot and two
-- macros that no load or queued run owns
ruleset a: macro_t; b: macro_t do
  rule "open load"
    a != b & !owner_valid[a] & !owner_valid[b] & tr[next_load].phase = Idle &
    waiting > 0 & !load_open
  ==>
  var s: sym_t;
  begin
    s := (next_sym + NSYM - waiting) % NSYM;
    waiting := waiting - 1;
    clear_transform(next_load);
    tr[next_load].phase := Loading;
    tr[next_load].sym := s;
    tr[next_load].count := sym_count[s];
    tr[next_load].head := a;
    tr[next_load].tail := b;
    owner_valid[a] := true;
    owner[a] := next_load;
    owner_valid[b] := true;
    owner[b] := next_load;
    load_open := true;
    load_tid := next_load;
    next_load := (next_load + 1) % NT;
  endrule;
endruleset;

-- copy: the oldest ring word into the copy register; it stalls while the
-- ring holds no word
rule "copy read"
  load_open & !copy_full &
  tr[load_tid].loaded < tr[load_tid].count &
  (ring_count > 0 | COPY_NO_STALL) &
  (!WHOLE_SYMBOL | tr[load_tid].loaded > 0 | ring_count >= tr[load_tid].count)
==>
var t: tid_t;
begin
  t := load_tid;
  assert ring[0].kind = Live & ring[0].sym = tr[t].sym &
         ring[0].idx = tr[t].loaded "copy takes another symbol's word";
  copy_word := ring[0];
  copy_full := true;
  for r: ring_t do
    if r + 1 < RING_WORDS then
      ring[r] := ring[r + 1];
    endif;
  endfor;
  undefine ring[RING_WORDS - 1];
  ring[RING_WORDS - 1].kind := Stale;
  if ring_count > 0 then
    ring_count := ring_count - 1;
  endif;
endrule;

-- loader check stage: the next bin's word must be free and not the engine's
rule "load check"
  load_open & !tr[load_tid].checked &
  !engine_holds(bin_macro(load_tid, tr[load_tid].loaded)) &
  (word_free(bin_macro(load_tid, tr[load_tid].loaded), bin_word(tr[load_tid].loaded)) |
   (CHECK_ONCE & tr[load_tid].loaded % 2 = 1))
==>
begin
  tr[load_tid].checked := true;
endrule;

-- loader write stage, one step later, with the word from the ring
rule "load write"
  load_open & tr[load_tid].checked & copy_full &
  !engine_holds(bin_macro(load_tid, tr[load_tid].loaded))
==>
var t: tid_t; m: macro_t; w: word_t;
begin
  t := load_tid;
  m := bin_macro(t, tr[t].loaded);
  w := bin_word(tr[t].loaded);
  assert mem[m][w].kind != Sample "load overwrites an unread sample";
  assert !(mem[m][w].kind = Bin & mem[m][w].tid != t) "load overwrites another bin";
  mem[m][w].kind := Bin;
  mem[m][w].tid := t;
  mem[m][w].idx := copy_word.idx;
  undefine copy_word;
  copy_full := false;
  tr[t].checked := false;
  tr[t].loaded := tr[t].loaded + 1;
  if tr[t].loaded = tr[t].count then
    tr[t].phase := Loaded;
    sym_count[tr[t].sym] := 0;
    undefine tr[t].sym;
    load_open := false;
    undefine load_tid;
  endif;
endrule;

-- engine start: in load order, once the earlier samples in both macros are read
rule "engine start"
  !engine_busy & tr[next_engine].phase = Loaded &
  ((macro_clear(tr[next_engine].head, next_engine) &
    macro_clear(tr[next_engine].tail, next_engine)) | START_ON_LOAD)
==>
var t: tid_t;
begin
  t := next_engine;
  for i: sample_t do
    if i < tr[t].count then
      assert mem[bin_macro(t, i)][bin_word(i)].kind = Bin &
             mem[bin_macro(t, i)][bin_word(i)].tid = t &
             mem[bin_macro(t, i)][bin_word(i)].idx = i "engine reads a wrong bin";
    endif;
  endfor;
  engine_busy := true;
  engine_tid := t;
  tr[t].phase := Running;
  -- the next load may take these macros now; it waits on each word
  owner_valid[tr[t].head] := false;
  owner_valid[tr[t].tail] := false;
  undefine owner[tr[t].head];
  undefine owner[tr[t].tail];
  next_engine := (next_engine + 1) % NT;
endrule;

-- engine: reads its bins and writes its samples, one word a step
rule "engine write"
  engine_busy & tr[engine_tid].written < NS
==>
var t: tid_t; s: sample_t; m: macro_t; w: word_t;
begin
  t := engine_tid;
  s := tr[t].written;
  m := sample_macro(t, s);
  w := sample_word(s);
  assert mem[m][w].kind != Sample "engine overwrites an unread sample";
  assert mem[m][w].kind = Free | mem[m][w].tid = t "engine overwrites another bin";
  mem[m][w].kind := Sample;
  mem[m][w].tid := t;
  mem[m][w].idx := s;
  tr[t].written := s + 1;
  if s + 1 = NS then
    engine_busy := false;
    undefine engine_tid;
    tr[t].phase := Reading;
    tr[t].allow := 2;
  endif;
endrule;

ruleset t: tid_t do
  -- drain: the tail becomes writable in the output buffer later
  rule "drain"
    tr[t].phase = Reading & tr[t].allow < NS
  ==>
  begin
    tr[t].allow := tr[t].allow + 1;
  endrule;

  -- readout request
  rule "readout request"
    tr[t].phase = Reading & !tr[t].pending & tr[t].read_pos < tr[t].allow &
    !engine_holds(sample_macro(t, tr[t].read_pos))
  ==>
  begin
    tr[t].pending := true;
    if FREE_AT_REQUEST then
      mem[sample_macro(t, tr[t].read_pos)][sample_word(tr[t].read_pos)].kind := Free;
      undefine mem[sample_macro(t, tr[t].read_pos)][sample_word(tr[t].read_pos)].tid;
      undefine mem[sample_macro(t, tr[t].read_pos)][sample_word(tr[t].read_pos)].idx;
    endif;
  endrule;

  -- readout grant: the macro reads the word, which is then free
  rule "readout grant"
    tr[t].pending & !engine_holds(sample_macro(t, tr[t].read_pos))
  ==>
  var m: macro_t; w: word_t;
  begin
    m := sample_macro(t, tr[t].read_pos);
    w := sample_word(tr[t].read_pos);
    assert FREE_AT_REQUEST | (mem[m][w].kind = Sample & mem[m][w].tid = t &
                              mem[m][w].idx = tr[t].read_pos) "readout reads a wrong word";
    assert !FREE_AT_REQUEST | mem[m][w].kind = Free "readout reads a word that was reloaded";
    mem[m][w].kind := Free;
    undefine mem[m][w].tid;
    undefine mem[m][w].idx;
    tr[t].pending := false;
    tr[t].read_pos := tr[t].read_pos + 1;
    if tr[t].read_pos = NS then
      clear_transform(t);
    endif;
  endrule;
endruleset;

-- run_clear: the scheduler, the admitted symbols and the bus counts clear, and
-- so do the ring's pointers; the ring's words keep their data, which belongs
-- to no symbol any more. One stop is enough, and after it a state with no
-- rule to take is a deadlock.
rule "stop"
  !stopped
==>
begin
  stopped := true;
  for r: ring_t do
    undefine ring[r];
    ring[r].kind := Stale;
  endfor;
  if !KEEP_RING then
    ring_count := 0;
  endif;
  if LATE_BEAT then
    for f: flight_t do
      if f < flight_count then
        undefine flight[f];
        flight[f].kind := Stale;
      endif;
    endfor;
  else
    undefine flight;
    flight_count := 0;
  endif;
  for s: sym_t do
    sym_count[s] := 0;
  endfor;
  next_sym := 0;
  waiting := 0;
  bus_sym := 0;
  bus_idx := 0;
  load_open := false;
  undefine load_tid;
  copy_full := false;
  undefine copy_word;
  for m: macro_t do
    for w: word_t do
      mem[m][w].kind := Free;
      undefine mem[m][w].tid;
      undefine mem[m][w].idx;
    endfor;
    owner_valid[m] := false;
    undefine owner[m];
  endfor;
  for t: tid_t do
    clear_transform(t);
  endfor;
  next_load := 0;
  next_engine := 0;
  engine_busy := false;
  undefine engine_tid;
endrule;

startstate
begin
  for m: macro_t do
    for w: word_t do
      mem[m][w].kind := Free;
      undefine mem[m][w].tid;
      undefine mem[m][w].idx;
    endfor;
    owner_valid[m] := false;
    undefine owner[m];
  endfor;
  for t: tid_t do
    clear_transform(t);
  endfor;
  next_load := 0;
  next_engine := 0;
  engine_busy := false;
  undefine engine_tid;
  for s: sym_t do
    sym_count[s] := 0;
  endfor;
  next_sym := 0;
  waiting := 0;
  bus_sym := 0;
  bus_idx := 0;
  undefine flight;
  flight_count := 0;
  for r: ring_t do
    undefine ring[r];
    ring[r].kind := Stale;
  endfor;
  ring_count := 0;
  load_open := false;
  undefine load_tid;
  copy_full := false;
  undefine copy_word;
  stopped := false;
endstartstate;

invariant "one owner a macro"
  forall m: macro_t do
    owner_valid[m] -> (tr[owner[m]].phase = Loading | tr[owner[m]].phase = Loaded)
  endforall;

invariant "engine runs a loaded transform"
  engine_busy -> tr[engine_tid].phase = Running;

invariant "bins belong to a waiting transform"
  forall m: macro_t do forall w: word_t do
    mem[m][w].kind = Bin ->
      (tr[mem[m][w].tid].phase = Loading | tr[mem[m][w].tid].phase = Loaded |
       tr[mem[m][w].tid].phase = Running)
  endforall endforall;

invariant "samples belong to a transform being read"
  forall m: macro_t do forall w: word_t do
    mem[m][w].kind = Sample ->
      (tr[mem[m][w].tid].phase = Reading | tr[mem[m][w].tid].phase = Running)
  endforall endforall;

invariant "ring within its bound"
  ring_count <= RING_BOUND;
