-- Slot, tag and return protocol of rdp_top at message level
--
-- Two pseudo-channels of two slots, two ports with order queues of two positions, write-slot
-- FIFOs of two entries, a controller that obeys the interface rules, DRAM, the partition's beat
-- stream with lost beats, rck reset and core reset. Each step is one message, so cycle timing
-- is left to pipeline.m. To stay under five minutes the model is cut down: port 1 has one read
-- outstanding and reads pc 1 only, each pc has one read in DRAM and one beat in the partition,
-- lost beats and rck reset happen on pc 0 only, and a path has at most two resets. ECC poison
-- is left out, because it does not change which slot or position a beat reaches, and tags are
-- taken one at a time. Of the register port only PC_EVENT, PC_STATUS and PC_RESUME are kept.
-- The controller reads and clears PC_EVENT in one step and writes PC_RESUME in another, so an
-- event can fall between them. The 32-cycle quiet timer is abstracted to "the partition holds
-- no beat", which holds only because the timer restarts on the PC_RESUME write.
-- The LITERAL_, KEEP_ARMED, RESUME_UNBLOCKED, STALE_EVENT and SLOT_SHORTAGE switches each
-- break one rule of the resume protocol (faults/list says which of them fail).

const
  NPC: 2;
  NSLOT: 2;
  NPORT: 2;
  NPOS: 2;
  WDEPTH: 2;
  PIPEDEPTH: 1;
  DRAMDEPTH: 1;
  RESETPC: 0;
  RESETS: 2;
  SECOND_PORT_DEPTH: 1;

  -- rule variants, overridden by run.sh
  LITERAL_QUIET: false;
  LITERAL_HALT: false;
  LITERAL_WAIT: false;
  LITERAL_RESUME: false;
  RESUME_UNBLOCKED: false;
  KEEP_ARMED: false;
  STALE_EVENT: false;
  SLOT_SHORTAGE: false;
  FAULT_LOST_NO_POP: false;

type
  pc_t: 0..NPC-1;
  slot_t: 0..NSLOT-1;
  port_t: 0..NPORT-1;
  pos_t: 0..NPOS-1;

  -- identity of one read, carried as its burst data; stale once its position has returned
  ident_t: record
    port: port_t;
    pos: pos_t;
    stale: boolean;
  end;

  wentry_t: record
    port: port_t;
    pos: pos_t;
    slot: slot_t;
    discard: boolean;
  end;

  oentry_t: record
    valid: boolean;
    full: boolean;
    poison: boolean;
    owns: boolean;
    pc: pc_t;
    slot: slot_t;
  end;

  beat_t: record
    lost: boolean;
    data: ident_t;
  end;

  state_t: enum { IDLE, UNTAGGED, TAGGED, ISSUED, ABANDONED };
  request_t: record
    state: state_t;
    pc: pc_t;
    slot: slot_t;
  end;

  mode_t: enum { RUN, HALT, WAIT };

var
  -- top
  busy: array[pc_t] of array[slot_t] of boolean;
  bank: array[pc_t] of array[slot_t] of ident_t;
  wcount: array[pc_t] of 0..WDEPTH;
  wfifo: array[pc_t] of array[0..WDEPTH-1] of wentry_t;
  head: array[port_t] of pos_t;
  order: array[port_t] of array[pos_t] of oentry_t;
  blocked: array[pc_t] of boolean;
  resume: array[pc_t] of boolean;
  quiet: array[pc_t] of boolean;
  block_event: array[pc_t] of boolean;

  -- partitions and DRAM
  rck_reset: array[pc_t] of boolean;
  pcount: array[pc_t] of 0..PIPEDEPTH;
  pipe: array[pc_t] of array[0..PIPEDEPTH-1] of beat_t;
  dcount: array[pc_t] of 0..DRAMDEPTH;
  dram: array[pc_t] of array[0..DRAMDEPTH-1] of ident_t;

  -- controller
  request: array[port_t] of array[pos_t] of request_t;
  next_pos: array[port_t] of pos_t;
  ret_pos: array[port_t] of pos_t;
  held: array[pc_t] of array[slot_t] of boolean;
  qcount: array[pc_t] of 0..DRAMDEPTH;
  queued: array[pc_t] of array[0..DRAMDEPTH-1] of ident_t;
  mode: array[pc_t] of mode_t;
  resets_left: 0..RESETS;

-- queue helpers

procedure clear_order_entry(p: port_t; i: pos_t);
begin
  undefine order[p][i];
  order[p][i].valid := false;
end;

procedure push_wfifo(c: pc_t; p: port_t; i: pos_t; s: slot_t; d: boolean);
begin
  if wcount[c] = WDEPTH then
    error "write-slot FIFO overflow";
  endif;
  wfifo[c][wcount[c]].port := p;
  wfifo[c][wcount[c]].pos := i;
  wfifo[c][wcount[c]].slot := s;
  wfifo[c][wcount[c]].discard := d;
  wcount[c] := wcount[c] + 1;
end;

procedure pop_wfifo(c: pc_t);
begin
  for k: 0..WDEPTH-1 do
    if k + 1 < WDEPTH then
      wfifo[c][k] := wfifo[c][k+1];
    endif;
  endfor;
  undefine wfifo[c][WDEPTH-1];
  wcount[c] := wcount[c] - 1;
end;

procedure retire_poisoned(c: pc_t);
begin
  alias w: wfifo[c][0] do
    if !w.discard then
      order[w.port][w.pos].full := true;
      order[w.port][w.pos].poison := true;
    endif;
  endalias;
  pop_wfifo(c);
end;

procedure clear_pipe(c: pc_t);
begin
  pcount[c] := 0;
  undefine pipe[c];
end;

procedure drop_queued(c: pc_t; p: port_t; i: pos_t);
var k: 0..DRAMDEPTH;
begin
  k := 0;
  while k < qcount[c] do
    if queued[c][k].port = p & queued[c][k].pos = i then
      for m: 0..DRAMDEPTH-1 do
        if m >= k & m + 1 < DRAMDEPTH then
          queued[c][m] := queued[c][m+1];
        endif;
      endfor;
      undefine queued[c][DRAMDEPTH-1];
      qcount[c] := qcount[c] - 1;
    else
      k := k + 1;
    endif;
  endwhile;
end;

-- reads still on their way for a returned position
procedure mark_stale(p: port_t; i: pos_t);
begin
  for c: pc_t do
    for k: 0..DRAMDEPTH-1 do
      if k < dcount[c] then
        if dram[c][k].port = p & dram[c][k].pos = i then
          dram[c][k].stale := true;
        endif;
      endif;
    endfor;
    for k: 0..PIPEDEPTH-1 do
      if k < pcount[c] then
        if pipe[c][k].data.port = p & pipe[c][k].data.pos = i then
          pipe[c][k].data.stale := true;
        endif;
      endif;
    endfor;
  endfor;
end;

function tag_ready(): boolean;
begin
  for c: pc_t do
    if wcount[c] = WDEPTH then
      return false;
    endif;
  endfor;
  return true;
end;

-- tag processing
procedure top_tag(p: port_t; i: pos_t; c: pc_t; s: slot_t);
begin
  if order[p][i].valid then
    error "compliant controller reused a live position";
  elsif blocked[c] then
    order[p][i].valid := true;
    order[p][i].full := true;
    order[p][i].poison := true;
    order[p][i].pc := c;
    order[p][i].slot := s;
    order[p][i].owns := !busy[c][s];
    busy[c][s] := true;
  elsif busy[c][s] then
    error "compliant controller tagged a busy slot";
  else
    busy[c][s] := true;
    push_wfifo(c, p, i, s, false);
    order[p][i].valid := true;
    order[p][i].full := false;
    order[p][i].owns := true;
    order[p][i].pc := c;
    order[p][i].slot := s;
  endif;
end;

-- beat processing
procedure top_beat(c: pc_t; b: beat_t);
begin
  quiet[c] := false;
  if blocked[c] then
    return;
  endif;
  if wcount[c] = 0 then
    error "beat with an empty write-slot FIFO from a compliant controller";
  endif;
  if b.lost then
    if FAULT_LOST_NO_POP then
      return;
    endif;
    retire_poisoned(c);
    return;
  endif;
  alias w: wfifo[c][0] do
    if !w.discard then
      alias r: request[b.data.port][b.data.pos] do
        if r.state != ISSUED | b.data.stale | b.data.port != w.port | b.data.pos != w.pos | r.pc != c | r.slot != w.slot then
          error "burst written into a slot its tag did not name";
        endif;
      endalias;
      bank[c][w.slot] := b.data;
      order[w.port][w.pos].full := true;
      order[w.port][w.pos].poison := false;
    endif;
  endalias;
  pop_wfifo(c);
end;

procedure core_reset();
begin
  for c: pc_t do
    for k: 0..DRAMDEPTH-1 do
      if k < dcount[c] then
        dram[c][k].stale := true;
      endif;
    endfor;
  endfor;
  for c: pc_t do
    for s: slot_t do
      busy[c][s] := false;
      held[c][s] := false;
    endfor;
    undefine bank[c];
    wcount[c] := 0;
    undefine wfifo[c];
    -- core reset sets no PC_EVENT bit, because the controller restarts with it and resumes
    -- every pc anyway
    blocked[c] := true;
    block_event[c] := false;
    resume[c] := false;
    quiet[c] := false;
    clear_pipe(c);
    qcount[c] := 0;
    undefine queued[c];
    mode[c] := HALT;
  endfor;
  for p: port_t do
    head[p] := 0;
    next_pos[p] := 0;
    ret_pos[p] := 0;
    for i: pos_t do
      clear_order_entry(p, i);
      request[p][i].state := IDLE;
      undefine request[p][i].pc;
      undefine request[p][i].slot;
    endfor;
  endfor;
end;

startstate
begin
  undefine busy;
  undefine bank;
  undefine wcount;
  undefine wfifo;
  undefine head;
  undefine order;
  undefine blocked;
  undefine resume;
  undefine quiet;
  undefine block_event;
  undefine pipe;
  undefine dram;
  undefine request;
  undefine queued;
  for c: pc_t do
    rck_reset[c] := false;
    dcount[c] := 0;
  endfor;
  core_reset();
  resets_left := RESETS;
end;

-- controller

-- Reads not yet issued are dropped when the block is seen. Their positions still return
-- poisoned, from the FIFO flush or from the blocked-tag rule.
procedure halt(c: pc_t);
begin
  mode[c] := HALT;
  if !LITERAL_HALT then
    for k: 0..DRAMDEPTH-1 do
      if k < qcount[c] then
        alias q: queued[c][k] do
          if request[q.port][q.pos].state = TAGGED then
            request[q.port][q.pos].state := ABANDONED;
          endif;
        endalias;
      endif;
    endfor;
    qcount[c] := 0;
    undefine queued[c];
  endif;
end;

function port_count(p: port_t): 0..NPOS;
var n: 0..NPOS;
begin
  n := 0;
  for i: pos_t do
    if request[p][i].state != IDLE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function outstanding(c: pc_t): 0..NPORT*NPOS;
var n: 0..NPORT*NPOS;
begin
  n := 0;
  for p: port_t do
    for i: pos_t do
      if request[p][i].state != IDLE then
        if request[p][i].pc = c then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- Port 1 reads pc 1 only, which keeps one pc shared by both ports. A pc never has more reads
-- outstanding than its bank has slots (128 in the design), because tags go out of position
-- order and later positions could otherwise hold every slot that an earlier one waits for.
ruleset p: port_t; c: pc_t do
  rule "request"
    request[p][next_pos[p]].state = IDLE & (p = 0 | c = 1)
    & (outstanding(c) < NSLOT | SLOT_SHORTAGE)
    & (p = 0 | port_count(1) < SECOND_PORT_DEPTH)
  ==>
  begin
    alias r: request[p][next_pos[p]] do
      r.state := UNTAGGED;
      r.pc := c;
    endalias;
    next_pos[p] := (next_pos[p] + 1) % NPOS;
  end;
endruleset;

-- tags go out in any order among requested positions, which is the DRAM reorder (A, C, B)
ruleset p: port_t; i: pos_t; s: slot_t do
  rule "tag"
    request[p][i].state = UNTAGGED
    & !held[request[p][i].pc][s]
    & mode[request[p][i].pc] = RUN
    & qcount[request[p][i].pc] < DRAMDEPTH
    & tag_ready()
  ==>
  begin
    alias r: request[p][i] do
      r.slot := s;
      r.state := TAGGED;
      held[r.pc][s] := true;
      queued[r.pc][qcount[r.pc]].port := p;
      queued[r.pc][qcount[r.pc]].pos := i;
      queued[r.pc][qcount[r.pc]].stale := false;
      qcount[r.pc] := qcount[r.pc] + 1;
      top_tag(p, i, r.pc, s);
    endalias;
  end;
endruleset;

ruleset c: pc_t do
  rule "read command"
    qcount[c] > 0 & mode[c] = RUN & dcount[c] < DRAMDEPTH
  ==>
  begin
    alias q: queued[c][0] do
      if request[q.port][q.pos].state = TAGGED then
        request[q.port][q.pos].state := ISSUED;
      endif;
      dram[c][dcount[c]] := q;
    endalias;
    dcount[c] := dcount[c] + 1;
    for k: 0..DRAMDEPTH-1 do
      if k + 1 < DRAMDEPTH then
        queued[c][k] := queued[c][k+1];
      endif;
    endfor;
    undefine queued[c][DRAMDEPTH-1];
    qcount[c] := qcount[c] - 1;
  end;

  rule "read PC_STATUS blocked"
    mode[c] = RUN & blocked[c]
  ==>
  begin
    halt(c);
  end;

  -- An event seen while running may predate the last resume write, so the controller reads
  -- PC_STATUS with it and ignores the event when the pc is clear. A block after that write
  -- would still show, since only a later resume write can clear it. Both reads are taken as
  -- one step for the same reason.
  rule "read and clear PC_EVENT"
    block_event[c] & !LITERAL_WAIT
  ==>
  begin
    block_event[c] := false;
    if mode[c] != RUN | blocked[c] | STALE_EVENT then
      halt(c);
    endif;
  end;

  rule "write PC_RESUME"
    mode[c] = HALT & dcount[c] = 0
  ==>
  begin
    if blocked[c] | LITERAL_RESUME | RESUME_UNBLOCKED then
      resume[c] := true;
    endif;
    if !LITERAL_QUIET then
      quiet[c] := false;
    endif;
    mode[c] := WAIT;
  end;

  rule "read PC_STATUS resumed"
    mode[c] = WAIT & !blocked[c]
  ==>
  begin
    mode[c] := RUN;
  end;
endruleset;

-- DRAM and partition

ruleset c: pc_t; lost: boolean do
  rule "word at PHY pins"
    dcount[c] > 0 & (rck_reset[c] | pcount[c] < PIPEDEPTH) & (!lost | c = RESETPC)
  ==>
  begin
    if !rck_reset[c] then
      pipe[c][pcount[c]].lost := lost;
      pipe[c][pcount[c]].data := dram[c][0];
      pcount[c] := pcount[c] + 1;
    endif;
    for k: 0..DRAMDEPTH-1 do
      if k + 1 < DRAMDEPTH then
        dram[c][k] := dram[c][k+1];
      endif;
    endfor;
    undefine dram[c][DRAMDEPTH-1];
    dcount[c] := dcount[c] - 1;
  end;
endruleset;

ruleset c: pc_t do
  rule "beat"
    pcount[c] > 0
  ==>
  var b: beat_t;
  begin
    b := pipe[c][0];
    for k: 0..PIPEDEPTH-1 do
      if k + 1 < PIPEDEPTH then
        pipe[c][k] := pipe[c][k+1];
      endif;
    endfor;
    undefine pipe[c][PIPEDEPTH-1];
    pcount[c] := pcount[c] - 1;
    top_beat(c, b);
  end;

  rule "rck reset"
    c = RESETPC & !rck_reset[c] & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    rck_reset[c] := true;

    -- stat_live falls, which is an event whether or not the pc was already blocked
    blocked[c] := true;
    block_event[c] := true;
    if !(LITERAL_RESUME | KEEP_ARMED) then
      resume[c] := false;
    endif;
    clear_pipe(c);
  end;

  rule "rck reset release"
    rck_reset[c]
  ==>
  begin
    rck_reset[c] := false;
  end;

-- blocked pc

  rule "flush"
    blocked[c] & wcount[c] > 0
  ==>
  begin
    retire_poisoned(c);
  end;

  -- Without LITERAL_QUIET the timer restarts at the PC_RESUME write, and the 32 cycles then
  -- outlast the partition latency, so it can only expire with the partition empty.
  rule "quiet timer expires"
    !quiet[c] & (LITERAL_QUIET | (resume[c] & pcount[c] = 0))
  ==>
  begin
    quiet[c] := true;
  end;

  rule "blocked clears"
    blocked[c] & resume[c] & !rck_reset[c] & wcount[c] = 0 & quiet[c]
  ==>
  begin
    blocked[c] := false;
    resume[c] := false;
  end;
endruleset;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

-- read port

ruleset p: port_t do
  rule "return"
    order[p][head[p]].valid & order[p][head[p]].full
  ==>
  begin
    alias e: order[p][head[p]]; r: request[p][head[p]] do
      if head[p] != ret_pos[p] then
        error "position returned out of request order";
      endif;
      if r.state = IDLE | r.state = UNTAGGED then
        error "returned a position with no live request";
      endif;
      if e.pc != r.pc | e.slot != r.slot then
        error "returned id differs from the tag";
      endif;
      if !e.poison then
        if !e.owns then
          error "unpoisoned return from a slot the entry does not own";
        endif;
        if isundefined(bank[e.pc][e.slot].port) then
          error "returned data never written";
        endif;
        if bank[e.pc][e.slot].port != p | bank[e.pc][e.slot].pos != head[p] then
          error "returned data belongs to another read";
        endif;
      endif;
      if e.owns then
        busy[e.pc][e.slot] := false;
        undefine bank[e.pc][e.slot];
      endif;
      -- a read not yet issued for a returned position is never issued
      if r.state = TAGGED then
        drop_queued(r.pc, p, head[p]);
      endif;
      mark_stale(p, head[p]);
      held[r.pc][r.slot] := false;
      r.state := IDLE;
      undefine r.pc;
      undefine r.slot;
    endalias;
    clear_order_entry(p, head[p]);
    head[p] := (head[p] + 1) % NPOS;
    ret_pos[p] := (ret_pos[p] + 1) % NPOS;
  end;
endruleset;

-- properties

function owners(c: pc_t; s: slot_t): 0..NPORT*NPOS;
var n: 0..NPORT*NPOS;
begin
  n := 0;
  for p: port_t do
    for i: pos_t do
      if order[p][i].valid then
        if order[p][i].owns & order[p][i].pc = c & order[p][i].slot = s then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "a slot has at most one owner and is busy exactly while owned"
  forall c: pc_t do forall s: slot_t do
    owners(c, s) <= 1 & (busy[c][s] = (owners(c, s) = 1))
  endforall endforall;

invariant "a pending FIFO entry points at its own waiting order entry"
  forall c: pc_t do forall k: 0..WDEPTH-1 do
    k >= wcount[c] | wfifo[c][k].discard
    | (order[wfifo[c][k].port][wfifo[c][k].pos].valid
       & order[wfifo[c][k].port][wfifo[c][k].pos].owns
       & !order[wfifo[c][k].port][wfifo[c][k].pos].full
       & order[wfifo[c][k].port][wfifo[c][k].pos].pc = c
       & order[wfifo[c][k].port][wfifo[c][k].pos].slot = wfifo[c][k].slot)
  endforall endforall;

liveness "every accepted tag returns once the controller drains"
  forall p: port_t do forall i: pos_t do
    !order[p][i].valid & request[p][i].state = IDLE
  endforall endforall;
