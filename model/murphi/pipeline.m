-- Read pipeline of rdp_top, one rule firing per core cycle
--
-- Two banks of two slots, two ports with order queues of three positions and a head window of
-- two entries, write-slot FIFOs of two entries, and free inputs for tags, bursts and rdP_ready.
-- Every register changes only at the end of the cycle rule. To stay under five minutes the port
-- register has one skid entry instead of two (HOLD 2, so picks stop at held + in flight <= 1,
-- the same capacity-minus-one rule), and port 1 has one read outstanding. Also left out: the tag
-- input register and the tagP_ready lead (a tag is processed in the cycle it appears, and only
-- when its FIFO has room), discard, poison, lost beats and resets (messages.m covers them), more
-- than one tag per cycle, and the choice of slot (a tag takes the lowest free one).
-- The fairness check cannot fail at this size, since even turn bits that never flip pass here
-- and with three slots and three positions. They fail with three slots and four positions, so
-- the fairness faults run at that size.

const
  NBANK: 2;
  NSLOT: 2;
  NPORT: 2;
  NPOS: 3;
  WINDOW: 2;
  WDEPTH: 2;
  HOLD: 2;
  SECOND_PORT_DEPTH: 1;

  -- planted faults, overridden by run.sh
  FAULT_IGNORE_SKID: false;
  FAULT_NO_FORWARD: false;
  FAULT_TURN: false;
  FAULT_SECOND_AHEAD: false;

type
  bank_t: 0..NBANK-1;
  slot_t: 0..NSLOT-1;
  port_t: 0..NPORT-1;
  pos_t: 0..NPOS-1;
  lane_t: 0..1;

  ident_t: record
    port: port_t;
    pos: pos_t;
  end;

  oentry_t: record
    valid: boolean;
    full: boolean;
    bank: bank_t;
    slot: slot_t;
  end;

  wentry_t: record
    port: port_t;
    pos: pos_t;
    slot: slot_t;
  end;

  -- one port beat of up to two slots, from position first
  beat_t: record
    count: 0..2;
    first: pos_t;
  end;

  -- slots picked last cycle, read out of the SRAM this cycle
  flight_t: record
    count: 0..2;
    first: pos_t;
    bank: array[lane_t] of bank_t;
    slot: array[lane_t] of slot_t;
  end;

var
  -- top registers
  order: array[port_t] of array[pos_t] of oentry_t;
  head: array[port_t] of pos_t;
  window: array[port_t] of array[0..WINDOW-1] of oentry_t;
  wcount: array[bank_t] of 0..WDEPTH;
  wfifo: array[bank_t] of array[0..WDEPTH-1] of wentry_t;
  busy: array[bank_t] of array[slot_t] of boolean;
  turn: array[bank_t] of port_t;
  flight: array[port_t] of flight_t;
  held: array[port_t] of 0..HOLD;
  hold: array[port_t] of array[0..HOLD-1] of beat_t;
  sram: array[bank_t] of array[slot_t] of ident_t;

  -- controller and checker
  given: array[port_t] of array[pos_t] of boolean;
  next_return: array[port_t] of pos_t;
  denied: array[port_t] of 0..2;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.count := 0;
end;

procedure clear_flight(var f: flight_t);
begin
  undefine f;
  f.count := 0;
end;

procedure clear_entry(var e: oentry_t);
begin
  undefine e;
  e.valid := false;
  e.full := false;
end;

startstate
begin
  undefine order;
  undefine window;
  undefine wfifo;
  undefine flight;
  undefine hold;
  undefine sram;
  for p: port_t do
    head[p] := 0;
    held[p] := 0;
    next_return[p] := 0;
    denied[p] := 0;
    clear_flight(flight[p]);
    for i: pos_t do
      clear_entry(order[p][i]);
      given[p][i] := false;
    endfor;
    for k: 0..WINDOW-1 do
      clear_entry(window[p][k]);
    endfor;
  endfor;
  for b: bank_t do
    wcount[b] := 0;
    turn[b] := 0;
    for s: slot_t do
      busy[b][s] := false;
    endfor;
  endfor;
end;

function free_slot(b: bank_t): slot_t;
begin
  for s: slot_t do
    if !busy[b][s] then
      return s;
    endif;
  endfor;
  return 0;
end;

function given_count(p: port_t): 0..NPOS;
var n: 0..NPOS;
begin
  n := 0;
  for i: pos_t do
    if given[p][i] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function has_free_slot(b: bank_t): boolean;
begin
  return exists s: slot_t do !busy[b][s] endexists;
end;

-- Inputs of one cycle: rdP_ready per port, a burst per bank, and at most one tag. The tag
-- takes the lowest free slot, since which free slot is taken does not change the pipeline.
ruleset ready0: boolean; ready1: boolean; burst0: boolean; burst1: boolean;
        tagged: boolean; tp: port_t; ti: pos_t; tb: bank_t do
  rule "core cycle"
    (burst0 -> wcount[0] > 0)
    & (burst1 -> wcount[1] > 0)
    & (tagged -> (!given[tp][ti] & has_free_slot(tb) & wcount[tb] < WDEPTH))
    & (tagged & tp = 1 -> given_count(1) < SECOND_PORT_DEPTH)
    & (!tagged -> (tp = 0 & ti = 0 & tb = 0))
  ==>
  var
    ready: array[port_t] of boolean;
    burst: array[bank_t] of boolean;
    want: array[port_t] of 0..2;
    grant: array[port_t] of 0..2;
    lane_bank: array[port_t] of array[lane_t] of bank_t;
    first: array[port_t] of boolean;
    taken: array[bank_t] of boolean;
    reads: array[bank_t] of 0..NPORT*2;
    read_slot: array[bank_t] of slot_t;
    room: boolean;
    next_order: array[port_t] of array[pos_t] of oentry_t;
    next_head: array[port_t] of pos_t;
    next_flight: array[port_t] of flight_t;
    pos: pos_t;
    popped: boolean;
    ts: slot_t;
  begin
    ready[0] := ready0;
    ready[1] := ready1;
    burst[0] := burst0;
    burst[1] := burst1;
    next_order := order;
    next_head := head;

    -- picks from the registered window and occupancy
    for p: port_t do
      want[p] := 0;
      room := held[p] + (flight[p].count > 0 ? 1 : 0) <= HOLD - 1;
      if FAULT_IGNORE_SKID then
        room := true;
      endif;
      if room & window[p][0].valid & window[p][0].full then
        want[p] := 1;
        lane_bank[p][0] := window[p][0].bank;
        if window[p][1].valid & window[p][1].full & window[p][1].bank != window[p][0].bank then
          want[p] := 2;
          lane_bank[p][1] := window[p][1].bank;
        endif;
      endif;
    endfor;

    -- first picks: the turn holder wins a bank wanted by both, and the turn flips
    for p: port_t do
      grant[p] := 0;
    endfor;
    for b: bank_t do
      taken[b] := false;
      first[0] := want[0] > 0 & lane_bank[0][0] = b;
      first[1] := want[1] > 0 & lane_bank[1][0] = b;
      if first[0] & first[1] then
        grant[turn[b]] := 1;
        taken[b] := true;
        if !FAULT_TURN then
          turn[b] := (turn[b] = 0 ? 1 : 0);
        endif;
      elsif first[0] | first[1] then
        grant[first[0] ? 0 : 1] := 1;
        taken[b] := true;
      endif;
    endfor;

    -- second picks: banks left free, port 0 ahead of port 1
    for p: port_t do
      if want[p] = 2 & grant[p] = 1 then
        if !taken[lane_bank[p][1]] then
          grant[p] := 2;
          taken[lane_bank[p][1]] := true;
        endif;
      endif;
    endfor;
    if FAULT_SECOND_AHEAD then
      if want[0] = 2 & grant[0] = 1 & grant[1] > 0 & lane_bank[1][0] = lane_bank[0][1] then
        grant[0] := 2;
        grant[1] := 0;
      endif;
    endif;

    -- a denied head must win its bank in the next cycle
    for p: port_t do
      if want[p] > 0 & grant[p] = 0 then
        denied[p] := denied[p] + 1;
        if denied[p] > 1 then
          error "head denied its bank twice in a row";
        endif;
      else
        denied[p] := 0;
      endif;
    endfor;

    -- granted picks read the SRAM at the end of this cycle
    for b: bank_t do
      reads[b] := 0;
    endfor;
    for p: port_t do
      clear_flight(next_flight[p]);
      for l: lane_t do
        if l < grant[p] then
          pos := (head[p] + l) % NPOS;
          alias e: window[p][l] do
            if !order[p][pos].valid | !order[p][pos].full | order[p][pos].bank != e.bank | order[p][pos].slot != e.slot then
              error "window differs from the order queue";
            endif;
            if isundefined(sram[e.bank][e.slot].port) then
              error "picked slot holds no data";
            endif;
            if sram[e.bank][e.slot].port != p | sram[e.bank][e.slot].pos != pos then
              error "picked slot holds another read";
            endif;
            reads[e.bank] := reads[e.bank] + 1;
            read_slot[e.bank] := e.slot;
            next_flight[p].first := head[p];
            next_flight[p].bank[l] := e.bank;
            next_flight[p].slot[l] := e.slot;
            next_flight[p].count := l + 1;
            clear_entry(next_order[p][pos]);
          endalias;
        endif;
      endfor;
      next_head[p] := (head[p] + grant[p]) % NPOS;
    endfor;
    for b: bank_t do
      if reads[b] > 1 then
        error "two reads of one bank in a cycle";
      endif;
    endfor;

    -- last cycle's reads land in the port register or a skid entry; busy clears
    for p: port_t do
      popped := held[p] > 0 & ready[p];
      if popped then
        alias r: hold[p][0] do
          for l: lane_t do
            if l < r.count then
              pos := (r.first + l) % NPOS;
              if pos != next_return[p] then
                error "port returned out of request order";
              endif;
              next_return[p] := (next_return[p] + 1) % NPOS;
              given[p][pos] := false;
            endif;
          endfor;
        endalias;
        for k: 0..HOLD-1 do
          if k + 1 < HOLD then
            hold[p][k] := hold[p][k+1];
          endif;
        endfor;
        clear_beat(hold[p][HOLD-1]);
        held[p] := held[p] - 1;
      endif;
      if flight[p].count > 0 then
        if held[p] = HOLD then
          error "read landed with the port register and both skid entries full";
        endif;
        hold[p][held[p]].count := flight[p].count;
        hold[p][held[p]].first := flight[p].first;
        held[p] := held[p] + 1;
        for l: lane_t do
          if l < flight[p].count then
            busy[flight[p].bank[l]][flight[p].slot[l]] := false;
            undefine sram[flight[p].bank[l]][flight[p].slot[l]];
          endif;
        endfor;
      endif;
    endfor;

    -- burst writes
    for b: bank_t do
      if burst[b] then
        alias w: wfifo[b][0] do
          if reads[b] > 0 then
            if read_slot[b] = w.slot then
              error "slot written and read in one cycle";
            endif;
          endif;
          sram[b][w.slot].port := w.port;
          sram[b][w.slot].pos := w.pos;
          next_order[w.port][w.pos].full := true;
        endalias;
        for k: 0..WDEPTH-1 do
          if k + 1 < WDEPTH then
            wfifo[b][k] := wfifo[b][k+1];
          endif;
        endfor;
        undefine wfifo[b][WDEPTH-1];
        wcount[b] := wcount[b] - 1;
      endif;
    endfor;

    -- tag for a free slot
    if tagged then
      ts := free_slot(tb);
      if next_order[tp][ti].valid then
        error "controller reused a live position";
      endif;
      given[tp][ti] := true;
      busy[tb][ts] := true;
      next_order[tp][ti].valid := true;
      next_order[tp][ti].full := false;
      next_order[tp][ti].bank := tb;
      next_order[tp][ti].slot := ts;
      wfifo[tb][wcount[tb]].port := tp;
      wfifo[tb][wcount[tb]].pos := ti;
      wfifo[tb][wcount[tb]].slot := ts;
      wcount[tb] := wcount[tb] + 1;
    endif;

    -- head window takes this cycle's writes
    for p: port_t do
      for k: 0..WINDOW-1 do
        window[p][k] := next_order[p][(next_head[p] + k) % NPOS];
        if FAULT_NO_FORWARD then
          if !order[p][(next_head[p] + k) % NPOS].full then
            window[p][k].full := false;
          endif;
        endif;
      endfor;
    endfor;

    order := next_order;
    head := next_head;
    flight := next_flight;
  end;
endruleset;

-- properties

invariant "window holds the order queue entries at the head (R9)"
  forall p: port_t do forall k: 0..WINDOW-1 do
    window[p][k].valid = order[p][(head[p] + k) % NPOS].valid
    & (window[p][k].valid ->
       (window[p][k].full = order[p][(head[p] + k) % NPOS].full
        & window[p][k].bank = order[p][(head[p] + k) % NPOS].bank
        & window[p][k].slot = order[p][(head[p] + k) % NPOS].slot))
  endforall endforall;

invariant "every read in flight has a place to land"
  forall p: port_t do
    flight[p].count = 0 | held[p] < HOLD
  endforall;
