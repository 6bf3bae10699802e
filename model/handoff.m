-- Macro hand-off between loader, engine, readout and drain of the
-- Bernau-DUC transform buffer, at the smallest size where a load, an engine
-- run and a readout meet in one macro: three macros of two words, transforms
-- of four words (two a macro), three transform slots reused in turn.
--
-- A word holds nothing (free), a bin of its owner, or a time sample of the
-- transform that last ran there. The loader checks a word and writes it in a
-- later step, the readout requests a word and reads it when granted, and the
-- drain lets each transform's tail (samples 2 and 3) be read at any later
-- time. A carrier fills two or all four bins; the engine reads no word
-- outside the range and writes every word. The switches below select the rules that the RTL does not use; each
-- one, set, gives a counterexample.

const
  NM: 3;
  NW: 2;
  NT: 3;
  NS: 4;
  FREE_AT_REQUEST: false;     -- readout frees a word when it asks for it
  START_ON_LOAD: false;       -- engine starts when its load is complete
  CHECK_ONCE: false;          -- loader checks a macro once and then writes blind

type
  macro_t: 0..NM-1;
  word_t: 0..NW-1;
  tid_t: 0..NT-1;
  sample_t: 0..NS-1;
  count_t: 0..NS;
  kind_t: enum {Free, Bin, Sample};
  content_t: record
    kind: kind_t;
    tid: tid_t;
    idx: sample_t;
  end;
  phase_t: enum {Idle, Loading, Loaded, Running, Reading};
  transform_t: record
    phase: phase_t;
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

-- scheduler: the next load takes two macros that no load or queued run owns
ruleset a: macro_t; b: macro_t; k: 1..2 do
  rule "assign"
    a != b & !owner_valid[a] & !owner_valid[b] & tr[next_load].phase = Idle
  ==>
  begin
    tr[next_load].phase := Loading;
    tr[next_load].count := 2 * k;
    tr[next_load].head := a;
    tr[next_load].tail := b;
    tr[next_load].loaded := 0;
    tr[next_load].checked := false;
    tr[next_load].written := 0;
    tr[next_load].read_pos := 0;
    tr[next_load].allow := 0;
    tr[next_load].pending := false;
    owner_valid[a] := true;
    owner[a] := next_load;
    owner_valid[b] := true;
    owner[b] := next_load;
    next_load := (next_load + 1) % NT;
  endrule;
endruleset;

-- loader check stage: the next bin's word must be free and not the engine's
ruleset t: tid_t do
  rule "load check"
    tr[t].phase = Loading & !tr[t].checked &
    !engine_holds(bin_macro(t, tr[t].loaded)) &
    (word_free(bin_macro(t, tr[t].loaded), bin_word(tr[t].loaded)) |
     (CHECK_ONCE & tr[t].loaded % 2 = 1))
  ==>
  begin
    tr[t].checked := true;
  endrule;

  -- loader write stage, one step later
  rule "load write"
    tr[t].phase = Loading & tr[t].checked &
    !engine_holds(bin_macro(t, tr[t].loaded))
  ==>
  var m: macro_t; w: word_t;
  begin
    m := bin_macro(t, tr[t].loaded);
    w := bin_word(tr[t].loaded);
    assert mem[m][w].kind != Sample "load overwrites an unread sample";
    assert !(mem[m][w].kind = Bin & mem[m][w].tid != t) "load overwrites another bin";
    mem[m][w].kind := Bin;
    mem[m][w].tid := t;
    mem[m][w].idx := tr[t].loaded;
    tr[t].checked := false;
    tr[t].loaded := tr[t].loaded + 1;
    if tr[t].loaded = tr[t].count then
      tr[t].phase := Loaded;
    endif;
  endrule;
endruleset;

-- engine start: in load order, once the earlier samples in both macros are read
rule "engine start"
  !engine_busy & tr[next_engine].phase = Loaded &
  ((macro_clear(tr[next_engine].head, next_engine) &
    macro_clear(tr[next_engine].tail, next_engine)) | START_ON_LOAD)
==>
begin
  engine_busy := true;
  engine_tid := next_engine;
  tr[next_engine].phase := Running;
  -- the next load may take these macros now; it waits on each word
  owner_valid[tr[next_engine].head] := false;
  owner_valid[tr[next_engine].tail] := false;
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
      tr[t].phase := Idle;
      undefine tr[t].head;
      undefine tr[t].tail;
      tr[t].count := 0;
      tr[t].loaded := 0;
      tr[t].written := 0;
      tr[t].read_pos := 0;
      tr[t].allow := 0;
    endif;
  endrule;
endruleset;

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
    tr[t].phase := Idle;
    undefine tr[t].head;
    undefine tr[t].tail;
    tr[t].count := 0;
    tr[t].loaded := 0;
    tr[t].checked := false;
    tr[t].written := 0;
    tr[t].read_pos := 0;
    tr[t].allow := 0;
    tr[t].pending := false;
  endfor;
  next_load := 0;
  next_engine := 0;
  engine_busy := false;
  undefine engine_tid;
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
