-- ============================================================================
-- seq_pipeline.m  Sequence table read-modify-write pipeline
-- ============================================================================

const
  QUEUED   : 0;
  INSTS    : 2;
  TOP      : 3 + QUEUED;
  LATENCY  : 4;
  QUEUE    : 2;
  DEPTH    : 2;
  COPIES   : 5;
  NONE     : 5;
  P        : 0;
  Q        : 1;
  R        : 4;
  X        : 0;
  Y        : 1;

type
  inst_t    : 0..INSTS-1;
  seq_t     : 0..TOP;
  copy_t    : 0..COPIES-1;
  writer_t  : 0..NONE;
  first_t   : 0..1;
  entry_t   : 0..1;
  stage_t   : 1..LATENCY;
  queue_t   : 0..QUEUE;
  depth_t   : 0..DEPTH;

  word_t : record
    seq   : seq_t;
    seen  : boolean;
    sub   : boolean;
    owned : boolean;
  end;

  mark_t : record
    seq  : seq_t;
    seen : boolean;
  end;

  restore_t : record
    inst   : inst_t;
    before : mark_t;
    after  : mark_t;
    copy   : first_t;
  end;

  kind_t    : enum { K_LOOKUP, K_RESTORE, K_SUB, K_UNSUB, K_DISOWN };
  verdict_t : enum { V_FOREIGN, V_DELIVER, V_GAP, V_LATE, V_DUPLICATE,
                     V_UNSUBSCRIBED, V_NONE };
  status_t  : enum { C_IDLE, C_RUNNING, C_FAILED, C_UNDOING, C_PASSED, C_DONE };

  -- after[f] is set for an item that arrived once copy f had failed
  request_t : record
    kind    : kind_t;
    inst    : inst_t;
    seq     : seq_t;
    late_ok : boolean;
    copy    : copy_t;
    after   : array [first_t] of boolean;
    restore : restore_t;
  end;

  op_t : record
    kind    : kind_t;
    inst    : inst_t;
    seq     : seq_t;
    late_ok : boolean;
    copy    : copy_t;
    after   : array [first_t] of boolean;
    restore : restore_t;
    data    : word_t;
    expect  : word_t;
    verdict : verdict_t;
  end;

  entry_rec_t : record
    inst : inst_t;
    seq  : seq_t;
  end;

  checker_t : record
    status    : status_t;
    size      : 1..2;
    entry     : array [entry_t] of entry_rec_t;
    pushed    : 0..2;
    log       : array [entry_t] of restore_t;
    logged    : 0..2;
    duplicate : boolean;
  end;

var
  -- SRAM and pipeline
  mem        : array [inst_t] of word_t;
  pipe       : array [stage_t] of op_t;
  write_busy : boolean;
  write_inst : inst_t;
  write_word : word_t;

  -- sram_ctrl front end and restore register
  fifo       : array [0..DEPTH-1] of request_t;
  fifo_count : depth_t;
  eligible   : boolean;
  hold       : restore_t;
  reg_kind   : kind_t;
  reg_inst   : inst_t;
  reg_state  : enum { R_WAIT, R_DONE };

  -- checker: lookup queue, copies P, Q and their reissues, undo order
  lookups    : array [0..QUEUE-1] of request_t;
  lq_count   : queue_t;
  checker    : array [copy_t] of checker_t;
  undo_order : array [first_t] of first_t;
  undo_count : 0..2;
  newest     : 0..3;

  -- sequential reference
  shadow     : array [inst_t] of word_t;
  writer     : array [inst_t] of writer_t;
  subscribed : array [inst_t] of boolean;
  owned      : array [inst_t] of boolean;
  before     : array [first_t] of array [inst_t] of mark_t;
  overwritten: array [first_t] of array [inst_t] of boolean;

-- ============================================================================
-- Table operations
-- ============================================================================

function marks(w : word_t) : mark_t;
var m : mark_t;
begin
  m.seq := w.seq;
  m.seen := w.seen;
  return m;
end;

-- Compare-and-restore on {seq, seen}
procedure apply_restore(var w : word_t; r : restore_t);
begin
  if w.seq = r.after.seq & w.seen = r.after.seen then
    w.seq := r.before.seq;
    w.seen := r.before.seen;
  endif;
end;

procedure apply_lookup(var w : word_t; seq : seq_t; late_ok : boolean;
                       var verdict : verdict_t);
begin
  if !w.owned then
    verdict := V_FOREIGN;
    return;
  endif;

  if !w.seen then
    w.seq := seq;
    w.seen := true;
    verdict := V_DELIVER;
  elsif seq > w.seq then
    if seq = w.seq + 1 then verdict := V_DELIVER; else verdict := V_GAP; endif;
    w.seq := seq;
  elsif late_ok then
    verdict := V_LATE;
  else
    verdict := V_DUPLICATE;
  endif;

  if verdict != V_DUPLICATE & !w.sub then
    verdict := V_UNSUBSCRIBED;
  endif;
end;

-- Applies op o to word w, as the controller does when the read returns and
-- as the reference does at issue
procedure execute(var w : word_t; o : op_t; var verdict : verdict_t);
begin
  verdict := V_NONE;
  switch o.kind
  case K_LOOKUP:
    apply_lookup(w, o.seq, o.late_ok, verdict);
  case K_RESTORE:
    apply_restore(w, o.restore);
  case K_SUB:
    w.sub := true;
  case K_UNSUB:
    w.sub := false;
  case K_DISOWN:
    w.owned := false;
  endswitch;
end;

-- ============================================================================
-- Checker helpers
-- ============================================================================

function first_copy(c : copy_t) : boolean;
begin
  return c = P | c = Q | c = R;
end;

-- Packet N of P is 1, N+1 of Q is 2 and N+2 of R is 3.
function packet(c : copy_t) : 0..3;
begin
  return (c = R ? 3 : (c = P | c = Q ? c + 1 : 0));
end;

function failed(c : first_t) : boolean;
begin
  return checker[c].status = C_FAILED | checker[c].status = C_UNDOING
         | checker[c].status = C_DONE;
end;

-- Lookups of copy c in the checker, the request FIFO or the pipeline
function lookups_out(c : copy_t) : boolean;
begin
  for k : 0..QUEUE-1 do
    if k < lq_count & lookups[k].copy = c then return true; endif;
  endfor;
  for k : 0..DEPTH-1 do
    if k < fifo_count & fifo[k].kind = K_LOOKUP & fifo[k].copy = c then return true; endif;
  endfor;
  for s : stage_t do
    if !isundefined(pipe[s].kind) & pipe[s].kind = K_LOOKUP & pipe[s].copy = c then
      return true;
    endif;
  endfor;
  return false;
end;

-- Lookups queued ahead of the failed end of copy f without a verdict yet
function earlier_out(f : first_t) : boolean;
begin
  for k : 0..QUEUE-1 do
    if k < lq_count & !lookups[k].after[f] then return true; endif;
  endfor;
  for k : 0..DEPTH-1 do
    if k < fifo_count & fifo[k].kind = K_LOOKUP & !fifo[k].after[f] then return true; endif;
  endfor;
  for s : stage_t do
    if !isundefined(pipe[s].kind) & pipe[s].kind = K_LOOKUP & !pipe[s].after[f] then
      return true;
    endif;
  endfor;
  return false;
end;

function finished(c : copy_t) : boolean;
begin
  switch checker[c].status
  case C_IDLE, C_PASSED, C_DONE:
    return true;
  case C_RUNNING:
    return !first_copy(c) & checker[c].pushed = checker[c].size & !lookups_out(c);
  else
    return false;
  endswitch;
end;

-- Entry of copy c and instrument i not yet sent
function own_has(c : first_t; i : inst_t) : boolean;
begin
  for k : entry_t do
    if k < checker[c].logged & checker[c].log[k].inst = i then return true; endif;
  endfor;
  return false;
end;

-- The head lookup of instrument i waits while a failed copy whose barrier
-- has lifted, replayed or queued, still holds an unsent entry of i. The
-- walk of its write filter set compares instruments exactly.
function lookup_held(i : inst_t) : boolean;
begin
  for c : first_t do
    if checker[c].status = C_UNDOING & own_has(c, i) then return true; endif;
  endfor;
  return false;
end;

-- Restore of copy c and instrument i not yet issued to the SRAM
function restore_waiting(c : first_t; i : inst_t) : boolean;
begin
  if checker[c].status = C_FAILED | checker[c].status = C_UNDOING then
    for k : entry_t do
      if k < checker[c].logged & checker[c].log[k].inst = i then return true; endif;
    endfor;
  endif;
  for k : 0..DEPTH-1 do
    if k < fifo_count & fifo[k].kind = K_RESTORE & fifo[k].restore.copy = c
       & fifo[k].inst = i then
      return true;
    endif;
  endfor;
  if !isundefined(hold.inst) & hold.copy = c & hold.inst = i then
    return true;
  endif;
  return false;
end;

-- Every table write of a first copy in flight is logged. A write whose
-- value before equals the value after of the copy's newest entry of its
-- instrument only moves that entry's value after. Each first-copy context
-- of the checker holds its last two entries for this, and a copy here logs
-- at most two.
procedure log_write(c : first_t; i : inst_t; old, new : mark_t);
var found : boolean;
    k     : entry_t;
begin
  found := false;
  for e : entry_t do
    if e < checker[c].logged & checker[c].log[e].inst = i then
      found := true;
      k := e;
    endif;
  endfor;
  if found then
    if checker[c].log[k].after.seq = old.seq &
       checker[c].log[k].after.seen = old.seen then
      checker[c].log[k].after := new;
      return;
    endif;
  endif;
  assert checker[c].logged < 2 "undo log overflow";
  checker[c].log[checker[c].logged].inst := i;
  checker[c].log[checker[c].logged].before := old;
  checker[c].log[checker[c].logged].after := new;
  checker[c].log[checker[c].logged].copy := c;
  checker[c].logged := checker[c].logged + 1;
end;

procedure fifo_push(r : request_t);
begin
  assert fifo_count < DEPTH "request FIFO overflow";
  fifo[fifo_count] := r;
  fifo_count := fifo_count + 1;
end;

procedure fifo_pop();
begin
  for k := 0 to DEPTH-2 do fifo[k] := fifo[k+1]; endfor;
  undefine fifo[DEPTH-1];
  fifo_count := fifo_count - 1;
end;

-- ============================================================================
-- Reference
-- ============================================================================

procedure shadow_write(i : inst_t; w : word_t; k : kind_t; c : copy_t);
begin
  if marks(w) != marks(shadow[i]) then
    for f : first_t do
      if k = K_LOOKUP & c = f then
        if isundefined(before[f][i].seen) then before[f][i] := marks(shadow[i]); endif;
      elsif k = K_RESTORE & c = f then
        -- the copy's own undo
      elsif !isundefined(before[f][i].seen) then
        overwritten[f][i] := true;
      endif;
    endfor;
    writer[i] := (k = K_LOOKUP & first_copy(c) ? c : NONE);
  endif;
  shadow[i] := w;
end;

-- Runs op o on the shadow table in issue order and records what the
-- controller must see when the read returns.
procedure reference(var o : op_t);
var w : word_t; v : verdict_t;
begin
  w := shadow[o.inst];
  o.expect := w;
  execute(w, o, v);
  o.verdict := v;
  if o.kind = K_RESTORE then
    shadow_write(o.inst, w, K_RESTORE, o.restore.copy);
  else
    shadow_write(o.inst, w, o.kind, o.copy);
  endif;
end;

-- Checked once the last restore of copy c and instrument i has been issued
procedure check_undo(c : first_t; i : inst_t);
begin
  if !isundefined(before[c][i].seen) & !overwritten[c][i] then
    assert marks(shadow[i]) = before[c][i] "failed packet not undone exactly";
  endif;
  undefine before[c][i];
  overwritten[c][i] := false;
end;

-- A replayed log ends its slot and starts the reissue of the copy.
procedure finish_undo();
var c : first_t;
begin
  for n : 0..1 do
    if undo_count > 0 then
      c := undo_order[0];
      if checker[c].status = C_UNDOING & checker[c].logged = 0 then
        checker[c].status := C_DONE;
        if undo_count = 2 then undo_order[0] := undo_order[1]; else undefine undo_order[0]; endif;
        undefine undo_order[1];
        undo_count := undo_count - 1;
        checker[c + 2].status := C_RUNNING;
        checker[c + 2].size := checker[c].size;
        checker[c + 2].entry := checker[c].entry;
        for i : inst_t do
          if !restore_waiting(c, i) then check_undo(c, i); endif;
        endfor;
      endif;
    endif;
  endfor;
end;

-- ============================================================================
-- Start
-- ============================================================================

procedure start(p2 : 0..2; q2 : 0..2; reg : 0..2; r2 : inst_t);
begin
  -- X holds 0 unsubscribed, Y is unseen and subscribed.
  mem[X].seq := 0;  mem[X].seen := true;  mem[X].sub := false; mem[X].owned := true;
  mem[Y].seq := 0;  mem[Y].seen := false; mem[Y].sub := true;  mem[Y].owned := true;
  shadow := mem;
  for i : inst_t do
    writer[i] := NONE;
    subscribed[i] := mem[i].sub;
    owned[i] := mem[i].owned;
  endfor;
  undefine before;
  for c : first_t do
    for i : inst_t do overwritten[c][i] := false; endfor;
  endfor;

  undefine pipe;
  write_busy := false;
  undefine write_inst;
  undefine write_word;
  undefine fifo;
  fifo_count := 0;
  eligible := false;
  undefine hold;

  -- One register change at any time
  switch reg
  case 0: reg_kind := K_SUB;    reg_inst := X;
  case 1: reg_kind := K_UNSUB;  reg_inst := Y;
  case 2: reg_kind := K_DISOWN; reg_inst := X;
  endswitch;
  reg_state := R_WAIT;

  -- One channel has two first copies in flight, P (packet N) and Q (packet
  -- N+1), and a reissue of each copy that fails. P is X:1, then nothing, X:2
  -- or Y:1. Q is X:3, Y:2, or X:3 then Y:2.
  undefine lookups;
  lq_count := 0;
  undefine undo_order;
  undo_count := 0;
  undefine checker;
  for c : copy_t do
    checker[c].status := C_IDLE;
    checker[c].pushed := 0;
    checker[c].logged := 0;
    checker[c].duplicate := false;
  endfor;
  checker[P].entry[0].inst := X;
  checker[P].entry[0].seq := 1;
  if p2 = 0 then
    checker[P].size := 1;
  else
    checker[P].size := 2;
    checker[P].entry[1].inst := (p2 = 1 ? X : Y);
    checker[P].entry[1].seq := (p2 = 1 ? 2 : 1);
  endif;
  checker[Q].entry[0].inst := (q2 = 1 ? Y : X);
  checker[Q].entry[0].seq := (q2 = 1 ? 2 : 3);
  if q2 = 2 then
    checker[Q].size := 2;
    checker[Q].entry[1].inst := Y;
    checker[Q].entry[1].seq := 2;
  else
    checker[Q].size := 1;
  endif;
  checker[P].status := C_RUNNING;
  checker[Q].status := C_RUNNING;

  -- With QUEUED set, P (X:1 only) and Q both fail, the register change is
  -- the subscription of X, and a third first copy R (packet N+2, X:4 or
  -- Y:4) arrives after both failures, so that its lookup waits for a copy
  -- queued behind the replay of the other.
  if QUEUED = 1 then
    checker[R].size := 1;
    checker[R].entry[0].inst := r2;
    checker[R].entry[0].seq := TOP;
    checker[R].status := C_RUNNING;
  endif;
  newest := 0;
end;

ruleset p2 : 0..2-2*QUEUED; q2 : 0..2; reg : 0..2-2*QUEUED; r2 : 0..QUEUED do
  startstate "scenario"
  begin
    start(p2, q2, reg, r2);
  end;
end;

-- ============================================================================
-- Decode side and checker
-- ============================================================================

-- An entry not newer than the table is late when its packet is older than the newest packet checked.
-- That mark moves when a first copy's first entry is checked, because
-- waiting for its FCS drops an older copy's entry as a duplicate.
-- A reissued entry joins the check order only with no failed end waiting
-- and no restore left to send.
ruleset c : copy_t do
  rule "push entry"
    checker[c].status = C_RUNNING & checker[c].pushed < checker[c].size
    & lq_count < QUEUE & (first_copy(c) | undo_count = 0)
    & (c != R | (failed(P) & failed(Q)))
  ==>
  var r : request_t;
  begin
    undefine r;
    if first_copy(c) & newest < packet(c) then newest := packet(c); endif;
    r.kind := K_LOOKUP;
    r.inst := checker[c].entry[checker[c].pushed].inst;
    r.seq := checker[c].entry[checker[c].pushed].seq;
    r.late_ok := !first_copy(c) | packet(c) < newest;
    r.copy := c;
    for f : first_t do r.after[f] := failed(f); endfor;
    lookups[lq_count] := r;
    lq_count := lq_count + 1;
    checker[c].pushed := checker[c].pushed + 1;
  end;
end;

-- The head waits behind the barrier of a copy that failed before its item
-- arrived, and while a restore of its instrument may still be unsent.
rule "send lookup"
  lq_count > 0 & fifo_count < DEPTH
  & forall f : first_t do !(lookups[0].after[f] & checker[f].status = C_FAILED) endforall
  & !lookup_held(lookups[0].inst)
==>
begin
  fifo_push(lookups[0]);
  for k := 0 to QUEUE-2 do lookups[k] := lookups[k+1]; endfor;
  undefine lookups[QUEUE-1];
  lq_count := lq_count - 1;
end;

ruleset c : first_t do
  rule "FCS passes"
    checker[c].status = C_RUNNING & checker[c].pushed = checker[c].size & QUEUED = 0
  ==>
  begin
    assert !checker[c].duplicate "entry of a good packet dropped as duplicate";
    checker[c].status := C_PASSED;
    undefine checker[c].log;
    checker[c].logged := 0;
    undefine before[c];
    for i : inst_t do
      overwritten[c][i] := false;
      if writer[i] = c then writer[i] := NONE; endif;
    endfor;
  end;

  rule "FCS fails"
    checker[c].status = C_RUNNING & checker[c].pushed = checker[c].size
  ==>
  begin
    checker[c].status := C_FAILED;
    undo_order[undo_count] := c;
    undo_count := undo_count + 1;
  end;

  -- The failed end leaves in check order once every earlier verdict is
  -- back, so its log is complete.
  rule "barrier lifts"
    checker[c].status = C_FAILED & !earlier_out(c)
    & (undo_order[0] = c | checker[undo_order[0]].status = C_UNDOING)
  ==>
  begin
    checker[c].status := C_UNDOING;
    finish_undo();
  end;
end;

-- R never fails. Its writes are not logged, because no undo of R is
-- checked.
rule "R passes"
  checker[R].status = C_RUNNING & checker[R].pushed = checker[R].size
==>
begin
  assert !checker[R].duplicate "entry of a good packet dropped as duplicate";
  checker[R].status := C_PASSED;
  for i : inst_t do
    if writer[i] = R then writer[i] := NONE; endif;
  endfor;
end;

-- The head lookup walks its write filter set in every copy whose barrier
-- has lifted, in the order of their failed ends, and sends the unsent
-- entries of its instrument newest first. The background walk sends the
-- replayed copy's entries from the newest down. A background entry already
-- read can still leave while the head lookup waits, so both orders are
-- explored whenever both apply.
function walk_copy() : 0..2;
begin
  if lq_count > 0 then
    for n : 0..1 do
      if n < undo_count then
        if checker[undo_order[n]].status = C_UNDOING
           & own_has(undo_order[n], lookups[0].inst) then
          return undo_order[n];
        endif;
      endif;
    endfor;
  endif;
  return 2;
end;

ruleset walk : boolean do
rule "send restore"
  fifo_count < DEPTH
  & (walk ? walk_copy() != 2
          : undo_count > 0 & checker[undo_order[0]].status = C_UNDOING
            & checker[undo_order[0]].logged > 0)
==>
var r : request_t; c : first_t; k : entry_t;
begin
  c := (walk ? walk_copy() : undo_order[0]);
  k := 0;
  for m : entry_t do
    if m < checker[c].logged & (!walk | checker[c].log[m].inst = lookups[0].inst) then
      k := m;
    endif;
  endfor;
  undefine r;
  r.kind := K_RESTORE;
  r.inst := checker[c].log[k].inst;
  r.restore := checker[c].log[k];
  fifo_push(r);
  if k = 0 & checker[c].logged = 2 then checker[c].log[0] := checker[c].log[1]; endif;
  checker[c].logged := checker[c].logged - 1;
  undefine checker[c].log[checker[c].logged];
  finish_undo();
end;
end;

-- ============================================================================
-- Controller, one sys_clk cycle
-- ============================================================================

function idle() : boolean;
begin
  return !write_busy & fifo_count = 0 & isundefined(hold.inst)
         & forall s : stage_t do isundefined(pipe[s].kind) endforall;
end;

-- A table command takes the first free decision after it is written, so
-- the clock with a command may fire in any cycle without a write.
ruleset command : boolean do
rule "clock"
  (!command & !idle()) | (command & reg_state = R_WAIT & !write_busy)
==>
var o : op_t; issued : boolean; popped : boolean; was_held : boolean;
    w : word_t; v : verdict_t;
begin
  undefine o;
  issued := false;
  popped := false;
  was_held := !isundefined(hold.inst);

  -- Port: the write of the result computed last cycle goes first, so a read
  -- issued in cycle t returns in t+4 and its write goes in t+5. Reads in
  -- flight of the same instrument take the written value.
  if write_busy then
    mem[write_inst] := write_word;
    for s : stage_t do
      if !isundefined(pipe[s].kind) & pipe[s].inst = write_inst then
        pipe[s].data := write_word;
      endif;
    endfor;
    write_busy := false;
    undefine write_inst;
    undefine write_word;

  -- Table command, then an eligible lookup, then the restore register
  elsif command then
    o.kind := reg_kind;
    o.inst := reg_inst;
    o.copy := P;
    reg_state := R_DONE;
    switch reg_kind
    case K_SUB:    subscribed[reg_inst] := true;
    case K_UNSUB:  subscribed[reg_inst] := false;
    case K_DISOWN: owned[reg_inst] := false;
    endswitch;
    issued := true;
  elsif eligible then
    assert fifo_count > 0 & fifo[0].kind = K_LOOKUP "eligible flag without a lookup";
    for f : first_t do
      if fifo[0].after[f] then
        assert !restore_waiting(f, fifo[0].inst) "lookup ahead of a restore of its instrument";
        assert writer[fifo[0].inst] != f "lookup after a failure sees the failed copy's write";
      endif;
    endfor;
    o.kind := K_LOOKUP;
    o.inst := fifo[0].inst;
    o.seq := fifo[0].seq;
    o.late_ok := fifo[0].late_ok;
    o.copy := fifo[0].copy;
    o.after := fifo[0].after;
    fifo_pop();
    popped := true;
    issued := true;
  elsif was_held then
    o.kind := K_RESTORE;
    o.inst := hold.inst;
    o.restore := hold;
    undefine hold;
    issued := true;
  endif;

  if issued then
    o.data := mem[o.inst];
    reference(o);
    if o.kind = K_RESTORE then
      if !restore_waiting(o.restore.copy, o.inst) then
        check_undo(o.restore.copy, o.inst);
      endif;
    endif;
  endif;

  -- Restore register: a restore at the head moves in when the register was
  -- empty at the start of the cycle, so one issued now is refilled a cycle
  -- later.
  if !was_held & !popped & fifo_count > 0 & fifo[0].kind = K_RESTORE then
    hold := fifo[0].restore;
    fifo_pop();
    popped := true;
  endif;

  -- Eligibility registered for the next decision. A lookup of the
  -- instrument in the restore register waits for that restore.
  eligible := !popped & fifo_count > 0 & fifo[0].kind = K_LOOKUP
              & (isundefined(hold.inst) | hold.inst != fifo[0].inst);

  -- Read data returns, the new value is computed and its write prepared.
  if !isundefined(pipe[LATENCY].kind) then
    w := pipe[LATENCY].data;
    assert w = pipe[LATENCY].expect "stale table value read";
    execute(w, pipe[LATENCY], v);
    assert v = pipe[LATENCY].verdict "verdict differs from reference";

    if pipe[LATENCY].kind = K_LOOKUP then
      if v = V_DUPLICATE & checker[pipe[LATENCY].copy].status = C_RUNNING
         & first_copy(pipe[LATENCY].copy) then
        checker[pipe[LATENCY].copy].duplicate := true;
      endif;
      if (pipe[LATENCY].copy = P | pipe[LATENCY].copy = Q)
         & marks(w) != marks(pipe[LATENCY].expect) then
        if checker[pipe[LATENCY].copy].status = C_RUNNING
           | checker[pipe[LATENCY].copy].status = C_FAILED then
          log_write(pipe[LATENCY].copy, pipe[LATENCY].inst,
                    marks(pipe[LATENCY].expect), marks(w));
        endif;
      endif;
    endif;

    write_busy := true;
    write_inst := pipe[LATENCY].inst;
    write_word := w;
  endif;

  for s := LATENCY to 2 by -1 do
    pipe[s] := pipe[s-1];
  endfor;
  if issued then pipe[1] := o; else undefine pipe[1]; endif;
end;
end;

-- Start again once everything has drained, so that the final state has a
-- successor and the deadlock check only fires on a real stall.
ruleset p2 : 0..2-2*QUEUED; q2 : 0..2; reg : 0..2-2*QUEUED; r2 : 0..QUEUED do
  rule "next scenario"
    idle() & reg_state = R_DONE & lq_count = 0
    & (forall c : copy_t do finished(c) endforall)
    & checker[P].status != C_IDLE & checker[Q].status != C_IDLE
  ==>
  begin
    start(p2, q2, reg, r2);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "table equals reference when drained"
  idle() -> mem = shadow;

invariant "subscription and owner only set by registers"
  forall i : inst_t do
    shadow[i].sub = subscribed[i] & shadow[i].owned = owned[i]
  endforall;

invariant "reissue only after its restores are sent"
  forall c : first_t do
    checker[c + 2].status = C_IDLE
    | (checker[c].status = C_DONE & checker[c].logged = 0)
  endforall;

invariant "reissue lookup only after the restores of its instrument"
  forall s : stage_t do
    isundefined(pipe[s].kind) | pipe[s].kind != K_LOOKUP | first_copy(pipe[s].copy)
    | !restore_waiting(pipe[s].copy - 2, pipe[s].inst)
  endforall;

liveness "drains with every copy finished"
  idle() & reg_state = R_DONE & lq_count = 0
  & forall c : copy_t do finished(c) endforall;

cover "lookups of one instrument forwarded"
  exists s : stage_t do
    exists t : stage_t do
      s < t & !isundefined(pipe[s].kind) & !isundefined(pipe[t].kind)
      & pipe[s].inst = pipe[t].inst & pipe[s].kind = K_LOOKUP
      & pipe[t].kind = K_LOOKUP
    endexists
  endexists;
cover "lookup waits for the restore register of its instrument"
  fifo_count > 0 & fifo[0].kind = K_LOOKUP & !isundefined(hold.inst)
  & hold.inst = fifo[0].inst;
cover "restore in flight"
  exists s : stage_t do !isundefined(pipe[s].kind) & pipe[s].kind = K_RESTORE endexists;
cover "subscribed while the failed write is in place"
  checker[P].status = C_UNDOING & shadow[X].sub & reg_kind = K_SUB;
cover "late entry of a first copy"
  !isundefined(pipe[LATENCY].kind) & pipe[LATENCY].kind = K_LOOKUP
  & pipe[LATENCY].verdict = V_LATE & first_copy(pipe[LATENCY].copy);
cover "both copies undone"
  checker[P].status = C_UNDOING & checker[Q].status = C_UNDOING;
cover "lookup held by a restore of its own instrument"
  lq_count > 0 & lookup_held(lookups[0].inst)
  & exists f : first_t do lookups[0].after[f] & checker[f].status = C_UNDOING endexists;
cover "lookup free to go past an unsent restore of another instrument"
  lq_count > 0 & !lookup_held(lookups[0].inst)
  & exists f : first_t do
      lookups[0].after[f] & checker[f].status = C_UNDOING
      & exists k : entry_t do
          k < checker[f].logged & checker[f].log[k].inst != lookups[0].inst
        endexists
    endexists;
cover "restore of the head lookup's instrument sent ahead of the background order"
  undo_count > 0 & checker[undo_order[0]].status = C_UNDOING & walk_copy() = undo_order[0]
  & checker[undo_order[0]].logged = 2
  & checker[undo_order[0]].log[1].inst != lookups[0].inst;
cover "head lookup walks a copy queued behind the replay"
  QUEUED = 0
  | (undo_count = 2 & checker[undo_order[0]].status = C_UNDOING
     & checker[undo_order[0]].logged > 0 & walk_copy() = undo_order[1]);
cover "lookup issued while the restore register holds another instrument"
  !isundefined(pipe[1].kind) & pipe[1].kind = K_LOOKUP & !isundefined(hold.inst)
  & hold.inst != pipe[1].inst;
cover "restore waits at the FIFO head for the register"
  !isundefined(hold.inst) & fifo_count > 0 & fifo[0].kind = K_RESTORE;
