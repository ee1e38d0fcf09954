-- ============================================================================
-- lane_pipeline.m : lane port pipeline of one slice, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  READ_PORTS     : 2;
  WRITE_PORTS    : 2;
  SKID           : 2;
  BANKS          : 2;
  CELLS          : 2;
  PERMUTE_DEPTH  : 1;
  AGE_MAX        : 4;
  HOLD_AFTER     : 4;
  SOURCE_CELL    : 0;
  INDEX_CELL     : CELLS - 1;

  -- Longest wait of a permute or index read with its fence clear. Four cycles
  -- are lost before the hold, the reads already accepted drain in one cycle
  -- per read port, and the index read's hold comes one cycle later.
  PERMUTE_WAIT   : HOLD_AFTER + READ_PORTS + 1;

  READ_WAIT      : 3;
  WRITE_GAP      : true;
  WRITE_BOUND    : true;
  RESETS         : false;
  PERMUTES       : true;

  READ_FIRST     : true;
  INTERLOCKS     : true;
  FORWARD        : true;
  MARKS          : true;
  READY_HOLD     : true;
  READ_ADMISSION : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  rport_t : 0..READ_PORTS-1;
  wport_t : 0..WRITE_PORTS-1;
  entry_t : 0..SKID-1;
  bank_t  : 0..BANKS-1;
  cell_t  : 0..CELLS-1;
  value_t : 0..WRITE_PORTS;
  age_t   : 0..AGE_MAX;
  depth_t : 0..PERMUTE_DEPTH-1;
  kind_t  : enum { NONE, LANE, PERMUTE, INDEX };

  -- a request in a skid buffer
  request_t : record
    cell   : cell_t;
    value  : value_t;
    age    : age_t;
    mark   : boolean;
  end;

  port_t : record
    used  : 0..SKID;
    entry : array [entry_t] of request_t;
    ready : boolean;
  end;

  -- a permute source read or index read in the slice, with the cycles that
  -- it waited with its fence clear and those that it lost to lane reads
  internal_t : record
    cell : cell_t;
    wait : 0..PERMUTE_WAIT;
    lost : 0..HOLD_AFTER;
  end;

  queue_t : record
    used  : 0..PERMUTE_DEPTH;
    entry : array [depth_t] of internal_t;
  end;

  -- bank address registers, one edge before the macro
  bank_read_t : record
    kind  : kind_t;
    cell  : cell_t;
    value : value_t;
  end;

  bank_write_t : record
    kind  : kind_t;
    cell  : cell_t;
    value : value_t;
  end;

  phase_t : enum { EDGE, ACCEPT };
  event_t : enum { QUIET, BROADCAST, FINISH, SOURCE, INDEX_READ };

-- ============================================================================
-- State
-- ============================================================================

var
  rport      : array [rport_t] of port_t;
  wport      : array [wport_t] of port_t;
  permute    : queue_t;
  index      : queue_t;
  bank_read  : array [bank_t] of bank_read_t;
  bank_wr    : array [bank_t] of bank_write_t;
  last_pw    : array [bank_t] of boolean;
  running    : boolean;
  rst_q      : boolean;
  memory     : array [cell_t] of value_t;
  arch       : array [cell_t] of value_t;
  phase      : phase_t;

  -- The edge sets read_hold for the ready that it loads. index_hold is the
  -- index read's registered hold, which reaches ready one edge later.
  read_hold  : boolean;
  index_hold : boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function bank_of(c : cell_t) : bank_t;
begin
  if c < CELLS - 1 then
    return 0;
  endif;
  return 1;
end;

-- The lanes write neither the source nor the index cell while the permute
-- runs, from the edge of its broadcast on.
function permute_cell(c : cell_t) : boolean;
begin
  return c = SOURCE_CELL | c = INDEX_CELL;
end;

-- Same edge: reads before writes, lower port first.
function read_before_read(a : rport_t; x : entry_t; b : rport_t; y : entry_t) : boolean;
begin
  if rport[a].entry[x].age != rport[b].entry[y].age then
    return rport[a].entry[x].age > rport[b].entry[y].age;
  endif;
  return a < b;
end;

function write_before_write(a : wport_t; x : entry_t; b : wport_t; y : entry_t) : boolean;
begin
  if wport[a].entry[x].age != wport[b].entry[y].age then
    return wport[a].entry[x].age > wport[b].entry[y].age;
  endif;
  return a < b;
end;

function marked() : boolean;
begin
  if !MARKS then
    return false;
  endif;
  return (exists p : rport_t do exists x : entry_t do
            x < rport[p].used & rport[p].entry[x].mark endexists endexists)
       | (exists p : wport_t do exists x : entry_t do
            x < wport[p].used & wport[p].entry[x].mark endexists endexists);
end;

procedure pop_read(p : rport_t);
begin
  if rport[p].used = 2 then
    rport[p].entry[0] := rport[p].entry[1];
  endif;
  rport[p].used := rport[p].used - 1;
  undefine rport[p].entry[rport[p].used];
end;

procedure pop_write(p : wport_t);
begin
  if wport[p].used = 2 then
    wport[p].entry[0] := wport[p].entry[1];
  endif;
  wport[p].used := wport[p].used - 1;
  undefine wport[p].entry[wport[p].used];
end;

procedure pop_queue(var q : queue_t);
begin
  for x : depth_t do
    if x + 1 < q.used then
      q.entry[x] := q.entry[x + 1];
    endif;
  endfor;
  q.used := q.used - 1;
  undefine q.entry[q.used];
end;

-- A read port is admitted only if each of its reads of the next cycle is then
-- the oldest read of its bank. Age is compared across ports only, as in the
-- order matrix, and forwarded reads count like the others.
function admitted(p : rport_t) : boolean;
begin
  if !READ_ADMISSION then
    return true;
  endif;
  return forall y : entry_t do
           y >= rport[p].used
         | !(exists q : rport_t do exists x : entry_t do
               q != p & x < rport[q].used
               & bank_of(rport[q].entry[x].cell) = bank_of(rport[p].entry[y].cell)
               & read_before_read(q, x, p, y)
             endexists endexists)
         endforall;
end;

function offered(r0 : 0..CELLS; r1 : 0..CELLS; r2 : 0..CELLS; w0 : 0..CELLS; w1 : 0..CELLS) : boolean;
var request : 0..CELLS;
begin
  if (READ_PORTS < 2 & r1 != CELLS) | (READ_PORTS < 3 & r2 != CELLS) | (WRITE_PORTS < 2 & w1 != CELLS) then
    return false;
  endif;
  for p : rport_t do
    if p = 0 then request := r0; elsif p = 1 then request := r1; else request := r2; endif;
    if request != CELLS & !rport[p].ready then
      return false;
    endif;
  endfor;
  for p : wport_t do
    if p = 0 then request := w0; else request := w1; endif;
    if request != CELLS & (!wport[p].ready | (running & permute_cell(request))) then
      return false;
    endif;
  endfor;
  return true;
end;

function idle() : boolean;
begin
  return (forall p : rport_t do rport[p].used = 0 endforall)
       & (forall p : wport_t do wport[p].used = 0 endforall)
       & permute.used = 0 & index.used = 0
       & (forall b : bank_t do bank_read[b].kind = NONE & bank_wr[b].kind = NONE endforall);
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset released"
begin
  for p : rport_t do
    rport[p].used := 0;
    undefine rport[p].entry;
    rport[p].ready := true;
  endfor;
  for p : wport_t do
    wport[p].used := 0;
    undefine wport[p].entry;
    wport[p].ready := true;
  endfor;
  permute.used := 0;
  undefine permute.entry;
  index.used := 0;
  undefine index.entry;
  for b : bank_t do
    bank_read[b].kind := NONE;
    undefine bank_read[b].cell;
    undefine bank_read[b].value;
    bank_wr[b].kind := NONE;
    undefine bank_wr[b].cell;
    undefine bank_wr[b].value;
    last_pw[b] := false;
  endfor;
  read_hold := false;
  index_hold := false;
  running := false;
  rst_q := true;
  for c : cell_t do
    memory[c] := 0;
  endfor;
  arch := memory;
  phase := EDGE;
end;

-- ============================================================================
-- Clock edge: arbitration, macro access, grants, network and reset
-- ============================================================================

-- Permute writes come from the network on fixed timing. With WRITE_GAP a bank
-- takes none in two cycles in a row. Without WRITE_BOUND a write-back may wait
-- for ever, and its age stops at AGE_MAX, which keeps it older than any read
-- in runs with one write-back port.
ruleset p0 : boolean; p1 : boolean; event : event_t; rst_n : boolean do
rule "edge"
  phase = EDGE
  & (!WRITE_GAP | ((!p0 | !last_pw[0]) & (!p1 | !last_pw[1])))
  & (event != BROADCAST | !running)
  & (event != FINISH & event != SOURCE & event != INDEX_READ | running)
  & (RESETS | rst_n)
  & (PERMUTES | event = QUIET)
==>
var lane_grant  : array [rport_t] of boolean;
    eligible    : array [rport_t] of boolean;
    forwarded   : array [rport_t] of boolean;
    source      : 0..WRITE_PORTS;
    source_age  : age_t;
    write_grant : array [wport_t] of boolean;
    perm_grant  : boolean;
    index_grant : boolean;
    perm_lost   : boolean;
    index_lost  : boolean;
    fence_clear : boolean;
    bank_taken  : array [bank_t] of boolean;
    lane_bank   : array [bank_t] of boolean;
    wbank_taken : array [bank_t] of boolean;
    blocked     : boolean;
    best        : 0..WRITE_PORTS;
    c           : cell_t;
    b           : bank_t;
    r           : request_t;
    pwrite      : array [bank_t] of boolean;
begin
  pwrite[0] := p0;
  pwrite[1] := p1;

  -- arbitration on the state before the edge
  for x : bank_t do
    bank_taken[x] := false;
    wbank_taken[x] := pwrite[x];
  endfor;

  -- lane read heads: a head behind a waiting write-back to its cell takes the
  -- youngest such write-back's value and no bank, the others go oldest first
  for p : rport_t do
    eligible[p] := rport[p].used > 0;
    forwarded[p] := false;
    if eligible[p] then
      c := rport[p].entry[0].cell;
      source := WRITE_PORTS;
      source_age := AGE_MAX;
      for q : wport_t do
        for y : entry_t do
          if y < wport[q].used & wport[q].entry[y].cell = c
             & wport[q].entry[y].age > rport[p].entry[0].age then
            if wport[q].entry[y].age <= source_age then
              source := q;
              source_age := wport[q].entry[y].age;
              r := wport[q].entry[y];
            endif;
          endif;
        endfor;
      endfor;
      if source != WRITE_PORTS then
        if FORWARD then
          forwarded[p] := true;
          if r.value != rport[p].entry[0].value then
            error "lane read returns a value other than the ordering rule gives";
          endif;
        elsif INTERLOCKS then
          eligible[p] := false;
        endif;
      endif;
    endif;
  endfor;
  for p : rport_t do
    lane_grant[p] := eligible[p];
    if eligible[p] & !forwarded[p] then
      for q : rport_t do
        if q != p & eligible[q] & !forwarded[q]
           & bank_of(rport[q].entry[0].cell) = bank_of(rport[p].entry[0].cell)
           & read_before_read(q, 0, p, 0) then
          lane_grant[p] := false;
        endif;
      endfor;
    endif;
    if lane_grant[p] & !forwarded[p] then
      bank_taken[bank_of(rport[p].entry[0].cell)] := true;
    endif;
  endfor;

  -- banks that lane reads take
  lane_bank := bank_taken;
  fence_clear := !marked();

  -- permute source read, then index read
  perm_grant := false;
  index_grant := false;
  perm_lost := false;
  index_lost := false;
  if permute.used > 0 & fence_clear then
    b := bank_of(permute.entry[0].cell);
    if !bank_taken[b] then
      perm_grant := true;
      bank_taken[b] := true;
    else
      perm_lost := lane_bank[b];
    endif;
  endif;
  if index.used > 0 & fence_clear then
    b := bank_of(index.entry[0].cell);
    if !bank_taken[b] then
      index_grant := true;
      bank_taken[b] := true;
    else
      index_lost := lane_bank[b];
    endif;
  endif;

  -- write port: permute writes, then write-back heads by age
  for p : wport_t do
    write_grant[p] := false;
  endfor;
  for x : bank_t do
    if !wbank_taken[x] then
      best := WRITE_PORTS;
      for p : wport_t do
        if wport[p].used > 0 & bank_of(wport[p].entry[0].cell) = x then
          c := wport[p].entry[0].cell;
          blocked := false;
          if INTERLOCKS then
            for q : rport_t do
              for y : entry_t do
                if y < rport[q].used & rport[q].entry[y].cell = c
                   & rport[q].entry[y].age >= wport[p].entry[0].age then
                  blocked := true;
                endif;
              endfor;
            endfor;
            for q : wport_t do
              for y : entry_t do
                if y < wport[q].used & (q != p | y != 0) & wport[q].entry[y].cell = c
                   & write_before_write(q, y, p, 0) then
                  blocked := true;
                endif;
              endfor;
            endfor;
          endif;
          if !blocked then
            if best = WRITE_PORTS then
              best := p;
            elsif write_before_write(p, 0, best, 0) then
              best := p;
            endif;
          endif;
        endif;
      endfor;
      if best != WRITE_PORTS then
        write_grant[best] := true;
        wbank_taken[x] := true;
      endif;
    endif;
  endfor;

  -- macro edge: reads see the word before the write of the same edge
  for x : bank_t do
    switch bank_read[x].kind
    case LANE:
      if memory[bank_read[x].cell] != bank_read[x].value then
        error "lane read returns a value other than the ordering rule gives";
      endif;
    case PERMUTE, INDEX:
      if memory[bank_read[x].cell] != arch[bank_read[x].cell] then
        error "permute read misses a lane write accepted before the command";
      endif;
    else
    endswitch;
  endfor;
  for x : bank_t do
    if bank_wr[x].kind = LANE then
      memory[bank_wr[x].cell] := bank_wr[x].value;
    endif;
  endfor;

  -- bank address registers
  for x : bank_t do
    bank_read[x].kind := NONE;
    undefine bank_read[x].cell;
    undefine bank_read[x].value;
    bank_wr[x].kind := NONE;
    undefine bank_wr[x].cell;
    undefine bank_wr[x].value;
    if pwrite[x] then
      bank_wr[x].kind := PERMUTE;
    endif;
    last_pw[x] := pwrite[x];
  endfor;
  for p : rport_t do
    if lane_grant[p] then
      r := rport[p].entry[0];
      if rport[p].entry[0].age > READ_WAIT then
        error "lane read waits longer than the latency bound";
      endif;
      if !forwarded[p] then
        b := bank_of(r.cell);
        bank_read[b].kind := LANE;
        bank_read[b].cell := r.cell;
        bank_read[b].value := r.value;
      endif;
      pop_read(p);
    endif;
  endfor;
  if perm_grant then
    b := bank_of(permute.entry[0].cell);
    bank_read[b].kind := PERMUTE;
    bank_read[b].cell := permute.entry[0].cell;
    pop_queue(permute);
  endif;
  if index_grant then
    b := bank_of(index.entry[0].cell);
    bank_read[b].kind := INDEX;
    bank_read[b].cell := index.entry[0].cell;
    pop_queue(index);
  endif;
  for p : wport_t do
    if write_grant[p] then
      r := wport[p].entry[0];
      b := bank_of(r.cell);
      bank_wr[b].kind := LANE;
      bank_wr[b].cell := r.cell;
      bank_wr[b].value := r.value;
      pop_write(p);
    endif;
  endfor;

  -- ready hold from the fourth lost cycle
  read_hold := READY_HOLD & index_hold;
  index_hold := false;
  if perm_lost then
    read_hold := read_hold | (READY_HOLD & permute.entry[0].lost >= HOLD_AFTER - 1);
    if permute.entry[0].lost < HOLD_AFTER then
      permute.entry[0].lost := permute.entry[0].lost + 1;
    endif;
  endif;
  if index_lost then
    index_hold := READY_HOLD & index.entry[0].lost >= HOLD_AFTER - 1;
    if index.entry[0].lost < HOLD_AFTER then
      index.entry[0].lost := index.entry[0].lost + 1;
    endif;
  endif;

  -- waiting requests age
  for p : rport_t do
    for y : entry_t do
      if y < rport[p].used then
        if rport[p].entry[y].age = AGE_MAX then
          error "lane read age overflows";
        endif;
        rport[p].entry[y].age := rport[p].entry[y].age + 1;
      endif;
    endfor;
  endfor;
  for p : wport_t do
    for y : entry_t do
      if y < wport[p].used then
        if wport[p].entry[y].age < AGE_MAX then
          wport[p].entry[y].age := wport[p].entry[y].age + 1;
        elsif WRITE_BOUND then
          error "lane write-back waits without bound";
        endif;
      endif;
    endfor;
  endfor;
  for y : depth_t do
    if y < permute.used & fence_clear then
      if permute.entry[y].wait >= PERMUTE_WAIT then
        error "permute read waits without bound";
      endif;
      permute.entry[y].wait := permute.entry[y].wait + 1;
    endif;
    if y < index.used & fence_clear then
      if index.entry[y].wait >= PERMUTE_WAIT then
        error "index read waits without bound";
      endif;
      index.entry[y].wait := index.entry[y].wait + 1;
    endif;
  endfor;

  -- fence marks: the broadcast marks the requests held before this edge
  if event = BROADCAST then
    for p : rport_t do
      for y : entry_t do
        if y < rport[p].used then
          rport[p].entry[y].mark := true;
        endif;
      endfor;
    endfor;
    for p : wport_t do
      for y : entry_t do
        if y < wport[p].used then
          wport[p].entry[y].mark := true;
        endif;
      endfor;
    endfor;
    running := true;
  endif;
  if event = FINISH & permute.used = 0 & index.used = 0
     & (forall x : bank_t do bank_read[x].kind != PERMUTE & bank_read[x].kind != INDEX endforall) then
    running := false;
  endif;
  if event = SOURCE & permute.used < PERMUTE_DEPTH then
    permute.entry[permute.used].cell := SOURCE_CELL;
    permute.entry[permute.used].wait := 0;
    permute.entry[permute.used].lost := 0;
    permute.used := permute.used + 1;
  endif;
  if event = INDEX_READ & index.used < PERMUTE_DEPTH then
    index.entry[index.used].cell := INDEX_CELL;
    index.entry[index.used].wait := 0;
    index.entry[index.used].lost := 0;
    index.used := index.used + 1;
  endif;

  -- logic reset from rst_q, ready from the raw reset one stage earlier
  if !rst_q then
    for p : rport_t do
      rport[p].used := 0;
      undefine rport[p].entry;
    endfor;
    for p : wport_t do
      wport[p].used := 0;
      undefine wport[p].entry;
    endfor;
    permute.used := 0;
    undefine permute.entry;
    index.used := 0;
    undefine index.entry;
    index_hold := false;
    for x : bank_t do
      bank_read[x].kind := NONE;
        undefine bank_read[x].cell;
      undefine bank_read[x].value;
      if bank_wr[x].kind = LANE then
        bank_wr[x].kind := NONE;
        undefine bank_wr[x].cell;
        undefine bank_wr[x].value;
      endif;
    endfor;
    running := false;
    arch := memory;
  endif;

  rst_q := rst_n;
  phase := ACCEPT;
endrule;
endruleset;

-- ============================================================================
-- Clock edge: lane requests accepted
-- ============================================================================

-- A port offers a request only while ready is high, since nothing else is
-- accepted. Cell CELLS stands for no request. Write-back port k writes the
-- value k + 1, so that the order of two ports shows in the data. The rule
-- takes up to three read ports and two write-back ports.
ruleset r0 : 0..CELLS; r1 : 0..CELLS; r2 : 0..CELLS; w0 : 0..CELLS; w1 : 0..CELLS do
rule "accept"
  phase = ACCEPT & offered(r0, r1, r2, w0, w1)
==>
var read  : array [rport_t] of 0..CELLS;
    write : array [wport_t] of 0..CELLS;
    r     : request_t;
begin
  for p : rport_t do
    if p = 0 then read[p] := r0; elsif p = 1 then read[p] := r1; else read[p] := r2; endif;
  endfor;
  for p : wport_t do
    if p = 0 then write[p] := w0; else write[p] := w1; endif;
  endfor;

  -- reads take the value before the writes of the same edge
  for p : rport_t do
    if read[p] != CELLS then
      undefine r;
      r.cell := read[p];
      r.value := arch[read[p]];
      r.age := 0;
      r.mark := false;
      rport[p].entry[rport[p].used] := r;
      rport[p].used := rport[p].used + 1;
    endif;
  endfor;
  for p : wport_t do
    if write[p] != CELLS then
      undefine r;
      r.cell := write[p];
      r.value := p + 1;
      r.age := 0;
      r.mark := false;
      wport[p].entry[wport[p].used] := r;
      wport[p].used := wport[p].used + 1;
      arch[write[p]] := p + 1;
    endif;
  endfor;

  -- ready registered, low from the raw reset
  for p : rport_t do
    rport[p].ready := rst_q & rport[p].used < SKID & !read_hold & admitted(p);
  endfor;
  for p : wport_t do
    wport[p].ready := rst_q & wport[p].used < SKID;
  endfor;
  read_hold := false;
  phase := EDGE;
endrule;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

-- Latency is 4 + age at the grant, so a waiting read older than READ_WAIT
-- cannot return in time.
invariant "lane read waits longer than the latency bound"
  forall p : rport_t do forall y : entry_t do
    y >= rport[p].used | rport[p].entry[y].age <= READ_WAIT
  endforall endforall;

invariant "ready is low while the logic is in reset"
  phase != EDGE | rst_q | ((forall p : rport_t do !rport[p].ready endforall) & (forall p : wport_t do !wport[p].ready endforall));

invariant "banks hold the architectural values when idle"
  !(idle() & phase = EDGE & rst_q) | (forall c : cell_t do memory[c] = arch[c] endforall);
