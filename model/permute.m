-- ============================================================================
-- permute.m : permute messages, two slices of two banks
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================

const
  SLICES       : 2;
  BANKS        : 2;
  LOCALS       : 2;
  ELEMS        : 4;
  REGS         : 3;
  TAGS         : 2;
  CONTEXTS     : 1;
  QUEUE_DEPTH  : 1;
  SLOTS_PER    : 2;
  SLOTS        : 4;
  SOURCE_READS : 1;
  CAND_DEPTH   : 2;
  PASS_DEPTH   : 2;
  NET_DEPTH    : 1;
  WRITE_DEPTH  : 3;
  LANE_DEPTH   : 1;
  VL_MIN       : 1;
  VL_STEP      : 1;
  SEGMENTS     : true;
  GATHER_ONLY  : false;
  FAST_PASS    : false;
  FREE_LIMIT   : 4;

  TRACK_DATA   : true;
  CMD_BUDGET   : 3;
  LANE_BUDGET  : 1;
  LANES        : true;
  STARVE_CHECK : false;
  WAIT_BOUND   : 4;

  RETRY_FIRST  : true;
  AGE_ORDER    : true;
  HOLD_RAW     : true;
  HOLD_WAR     : true;
  HOLD_WAW     : true;
  FENCE        : true;
  ISSUE_WAITS  : true;

  LANE_TOKEN   : 13;
  TOKENS       : 13;

-- ============================================================================
-- Types
-- ============================================================================

type
  slice_t   : 0..SLICES-1;
  bank_t    : 0..BANKS-1;
  local_t   : 0..LOCALS-1;
  elem_t    : 0..ELEMS-1;
  vl_t      : 1..ELEMS;
  count_t   : 0..ELEMS;
  reg_t     : 0..REGS-1;
  tag_t     : 0..TAGS-1;
  slot_t    : 0..SLOTS-1;
  port_t    : 0..SOURCE_READS-1;
  out_t     : 0..SLOTS_PER-1;
  token_t   : 0..TOKENS;
  index_t   : 0..ELEMS;
  rank_t    : 0..SLOTS-1;
  wait_t    : 0..WAIT_BOUND+1;
  queue_t   : 0..QUEUE_DEPTH-1;
  context_t : 0..CONTEXTS-1;
  cand_t    : 0..CAND_DEPTH-1;
  pass_t    : 0..PASS_DEPTH-1;
  held_t    : 0..WRITE_DEPTH-1;
  net_t     : 0..NET_DEPTH-1;
  lane_t    : 0..LANE_DEPTH-1;
  kind_t    : enum { GATHER, REVERSE, SEGMENT, INDEXED };

  command_t : record
    kind     : kind_t;
    vd       : reg_t;
    vs       : reg_t;
    vi       : reg_t;
    vl       : vl_t;
    expected : array [elem_t] of token_t;
  end;

  flight_t : record
    valid     : boolean;
    command   : command_t;
    emitted   : count_t;
    delivered : count_t;
  end;

  lane_entry_t : record
    valid  : boolean;
    write  : boolean;
    reg    : reg_t;
    local  : local_t;
    value  : token_t;
    marks  : array [tag_t] of boolean;
  end;

  context_entry_t : record
    valid : boolean;
    tag   : tag_t;
    next  : local_t;
  end;

  candidate_t : record
    tag      : tag_t;
    zero     : boolean;
    src_elem : elem_t;
    dst_elem : elem_t;
  end;

  slot_entry_t : record
    valid     : boolean;
    retried   : boolean;
    rank      : rank_t;
    wait      : wait_t;
    candidate : candidate_t;
  end;

  read_t : record
    valid : boolean;
    tag   : tag_t;
    elem  : elem_t;
    done  : boolean;
    data  : token_t;
  end;

  write_t : record
    valid : boolean;
    zero  : boolean;
    tag   : tag_t;
    elem  : elem_t;
  end;

  route_t : record
    valid : boolean;
    zero  : boolean;
    slice : slice_t;
    port  : port_t;
    tag   : tag_t;
  end;

  flit_t : record
    valid : boolean;
    tag   : tag_t;
    data  : token_t;
  end;

  file_t : array [reg_t] of array [elem_t] of token_t;

-- ============================================================================
-- State
-- ============================================================================

var
  queue     : array [queue_t] of command_t;
  queued    : 0..QUEUE_DEPTH;
  flight    : array [tag_t] of flight_t;
  issue_tag : tag_t;
  done_tag  : tag_t;
  commands  : 0..CMD_BUDGET;
  lanes     : 0..LANE_BUDGET;

  lane      : array [slice_t] of array [lane_t] of lane_entry_t;
  context   : array [slice_t] of array [context_t] of context_entry_t;
  fifo      : array [slice_t] of array [cand_t] of candidate_t;
  fifo_used : array [slice_t] of 0..CAND_DEPTH;
  window    : array [slot_t] of slot_entry_t;

  allocated : 0..PASS_DEPTH;
  route     : array [pass_t] of array [slot_t] of route_t;
  reads     : array [slice_t] of array [pass_t] of array [port_t] of read_t;
  held      : 0..WRITE_DEPTH;
  writes    : array [slice_t] of array [held_t] of array [out_t] of write_t;
  launched  : 0..NET_DEPTH;
  network   : array [net_t] of array [slot_t] of flit_t;

  memory    : file_t;
  arch      : file_t;

-- ============================================================================
-- Element mapping and permute semantics
-- ============================================================================

function slice_of(i : elem_t) : slice_t;
begin
  return i % SLICES;
end;

function bank_of(r : reg_t; i : elem_t) : bank_t;
begin
  return (i / SLICES + r) % BANKS;
end;

function index_of(value : token_t) : index_t;
begin
  return value % (ELEMS + 1);
end;

-- Returns ELEMS for an element that takes the zero flag.
function source_of(c : command_t; i : elem_t; index : index_t) : index_t;
var rows : 1..ELEMS;
begin
  switch c.kind
  case GATHER:
    return 0;
  case REVERSE:
    return ELEMS - 1 - i;
  case SEGMENT:
    rows := (c.vl + 1) / 2;
    return (i % rows) * 2 + i / rows;
  case INDEXED:
    if index >= c.vl then
      return ELEMS;
    endif;
    return index;
  endswitch;
end;

function touches(c : command_t; r : reg_t) : boolean;
begin
  return c.vd = r | c.vs = r | (c.kind = INDEXED & c.vi = r);
end;

-- ============================================================================
-- Priority in the window
-- ============================================================================

function beats(a : slot_t; b : slot_t) : boolean;
begin
  if window[a].retried != window[b].retried then
    if RETRY_FIRST then
      return window[a].retried;
    else
      return window[b].retried;
    endif;
  endif;
  if AGE_ORDER then
    return window[a].rank < window[b].rank;
  endif;
  return a < b;
end;

function src_slice_of(o : slot_t) : slice_t;
begin
  return slice_of(window[o].candidate.src_elem);
end;

function src_bank_of(o : slot_t) : bank_t;
begin
  return bank_of(flight[window[o].candidate.tag].command.vs, window[o].candidate.src_elem);
end;

function dst_bank_of(o : slot_t) : bank_t;
begin
  return bank_of(flight[window[o].candidate.tag].command.vd, window[o].candidate.dst_elem);
end;

-- ============================================================================
-- Functions
-- ============================================================================

function fence_clear(s : slice_t; t : tag_t) : boolean;
begin
  if !FENCE then
    return true;
  endif;
  return forall e : lane_t do !(lane[s][e].valid & lane[s][e].marks[t]) endforall;
end;

function walking() : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if flight[t].valid & flight[t].emitted < flight[t].command.vl then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function hazard(c : command_t) : boolean;
begin
  for t : tag_t do
    if flight[t].valid then
      if HOLD_RAW & (flight[t].command.vd = c.vs | (c.kind = INDEXED & flight[t].command.vd = c.vi)) then
        return true;
      endif;
      if HOLD_WAR & (c.vd = flight[t].command.vs | (flight[t].command.kind = INDEXED & c.vd = flight[t].command.vi)) then
        return true;
      endif;
      if HOLD_WAW & c.vd = flight[t].command.vd then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function busy_register(r : reg_t) : boolean;
begin
  for q : queue_t do
    if q < queued & touches(queue[q], r) then
      return true;
    endif;
  endfor;
  for t : tag_t do
    if flight[t].valid & touches(flight[t].command, r) then
      return true;
    endif;
  endfor;
  return false;
end;

function window_used() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for o : slot_t do
    if window[o].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_slot(o : slot_t);
begin
  for p : slot_t do
    if window[p].valid & p != o & window[p].rank > window[o].rank then
      window[p].rank := window[p].rank - 1;
    endif;
  endfor;
  window[o].valid := false;
  undefine window[o].retried;
  undefine window[o].rank;
  undefine window[o].wait;
  undefine window[o].candidate;
end;

-- Empty slots are refilled at every edge, lower slot numbers first, so a
-- selection never sees an empty slot beside a waiting candidate.
procedure refill();
var d : slice_t;
begin
  for o : slot_t do
    d := o / SLOTS_PER;
    if !window[o].valid & fifo_used[d] > 0 then
      if !flight[fifo[d][0].tag].valid then
        error "candidate of a tag that is not in flight";
      endif;
      window[o].rank := window_used();
      window[o].valid := true;
      window[o].retried := false;
      if STARVE_CHECK then
        window[o].wait := 0;
      endif;
      window[o].candidate := fifo[d][0];
      for x : cand_t do
        if x + 1 < fifo_used[d] then
          fifo[d][x] := fifo[d][x + 1];
        endif;
      endfor;
      fifo_used[d] := fifo_used[d] - 1;
      undefine fifo[d][fifo_used[d]];
    endif;
  endfor;
end;

-- A younger command may already have overwritten vd when the hold is off, so
-- its result is then judged in the quiet state.
function later_writer(r : reg_t) : boolean;
begin
  return (exists q : queue_t do q < queued & queue[q].vd = r endexists)
       | (exists t : tag_t do t != done_tag & flight[t].valid & flight[t].command.vd = r endexists);
end;

-- Done is reported as soon as the oldest command has every write delivered,
-- which is the earliest that the next command can take its tag.
procedure retire();
var c : command_t;
begin
  while flight[done_tag].valid & flight[done_tag].delivered = flight[done_tag].command.vl do
    c := flight[done_tag].command;
    if TRACK_DATA & !later_writer(c.vd) then
      for i : elem_t do
        if i < c.vl & memory[c.vd][i] != c.expected[i] then
          error "destination element differs from the permute result at done";
        endif;
      endfor;
    endif;
    flight[done_tag].valid := false;
    undefine flight[done_tag].command;
    undefine flight[done_tag].emitted;
    undefine flight[done_tag].delivered;
    done_tag := (done_tag + 1) % TAGS;
  endwhile;
end;

function quiet() : boolean;
begin
  return queued = 0
       & (forall t : tag_t do !flight[t].valid endforall)
       & (forall s : slice_t do forall e : lane_t do !lane[s][e].valid endforall endforall)
       & (forall o : slot_t do !window[o].valid endforall)
       & allocated = 0 & held = 0 & launched = 0;
end;

-- An element of command u that is still to be written: not yet walked, or
-- held as a candidate, a slot or a pass write entry.
function outstanding(u : tag_t; i : elem_t) : boolean;
var d : slice_t;
begin
  d := slice_of(i);
  if context[d][0].valid & context[d][0].tag = u & context[d][0].next <= i / SLICES then
    return true;
  endif;
  if exists x : cand_t do x < fifo_used[d] & fifo[d][x].tag = u & fifo[d][x].dst_elem = i endexists then
    return true;
  endif;
  if exists o : slot_t do window[o].valid & window[o].candidate.tag = u
                          & window[o].candidate.dst_elem = i endexists then
    return true;
  endif;
  return exists h : held_t do exists m : out_t do
           h < held & writes[d][h][m].valid & writes[d][h][m].tag = u & writes[d][h][m].elem = i
         endexists endexists;
end;

function older(u : tag_t; t : tag_t) : boolean;
begin
  return (u + TAGS - done_tag) % TAGS < (t + TAGS - done_tag) % TAGS;
end;

procedure launch_pass();
var x : route_t;
begin
  for o : slot_t do
    x := route[0][o];
    undefine network[launched][o];
    network[launched][o].valid := x.valid;
    if x.valid then
      network[launched][o].tag := x.tag;
      if x.zero then
        if TRACK_DATA then
          network[launched][o].data := 0;
        endif;
      else
        if !reads[x.slice][0][x.port].valid | reads[x.slice][0][x.port].tag != x.tag then
          error "launch finds no source data for a routed output";
        endif;
        if TRACK_DATA then
          network[launched][o].data := reads[x.slice][0][x.port].data;
        endif;
      endif;
    endif;
  endfor;
  launched := launched + 1;

  for p : pass_t do
    if p + 1 < allocated then
      route[p] := route[p + 1];
      for s : slice_t do
        reads[s][p] := reads[s][p + 1];
      endfor;
    endif;
  endfor;
  allocated := allocated - 1;
  undefine route[allocated];
  for s : slice_t do
    undefine reads[s][allocated];
  endfor;
end;

procedure deliver_pass();
var o : slot_t;
    w : write_t;
    t : tag_t;
begin
  if held = 0 then
    error "network data reaches a slice with no write entry";
  endif;
  for d : slice_t do
    for m : out_t do
      o := d * SLOTS_PER + m;
      w := writes[d][0][m];
      if w.valid != network[0][o].valid then
        error "network output and write entry disagree";
      endif;
      if w.valid then
        t := w.tag;
        if network[0][o].tag != t | !flight[t].valid then
          error "delivered element of a tag that is not in flight";
        endif;
        if flight[t].delivered = flight[t].command.vl then
          error "more elements delivered than the command writes";
        endif;
        for u : tag_t do
          if u != t & flight[u].valid & older(u, t) & flight[u].command.vd = flight[t].command.vd
             & w.elem < flight[u].command.vl & outstanding(u, w.elem) then
            error "element written before the same element of an older command";
          endif;
        endfor;
        flight[t].delivered := flight[t].delivered + 1;
        if TRACK_DATA then
          if w.zero then
            memory[flight[t].command.vd][w.elem] := 0;
          else
            memory[flight[t].command.vd][w.elem] := network[0][o].data;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  for h : held_t do
    if h + 1 < held then
      for d : slice_t do
        writes[d][h] := writes[d][h + 1];
      endfor;
    endif;
  endfor;
  held := held - 1;
  for d : slice_t do
    undefine writes[d][held];
  endfor;

  for n : net_t do
    if n + 1 < launched then
      network[n] := network[n + 1];
    endif;
  endfor;
  launched := launched - 1;
  undefine network[launched];
  retire();
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  undefine queue;
  queued := 0;
  for t : tag_t do
    flight[t].valid := false;
    undefine flight[t].command;
    undefine flight[t].emitted;
    undefine flight[t].delivered;
  endfor;
  issue_tag := 0;
  done_tag := 0;
  commands := 0;
  lanes := 0;

  for s : slice_t do
    for e : lane_t do
      lane[s][e].valid := false;
      undefine lane[s][e].write;
      undefine lane[s][e].reg;
      undefine lane[s][e].local;
      undefine lane[s][e].value;
      undefine lane[s][e].marks;
    endfor;
    for c : context_t do
      context[s][c].valid := false;
      undefine context[s][c].tag;
      undefine context[s][c].next;
    endfor;
    undefine fifo[s];
    fifo_used[s] := 0;
  endfor;

  for o : slot_t do
    window[o].valid := false;
    undefine window[o].retried;
    undefine window[o].rank;
    undefine window[o].wait;
    undefine window[o].candidate;
  endfor;

  allocated := 0;
  undefine route;
  undefine reads;
  held := 0;
  undefine writes;
  launched := 0;
  undefine network;

  if TRACK_DATA then
    for r : reg_t do
      for i : elem_t do
        memory[r][i] := r * ELEMS + i + 1;
      endfor;
    endfor;
    arch := memory;
  else
    undefine memory;
    undefine arch;
  endif;
end;

-- ============================================================================
-- Control unit: commands
-- ============================================================================

-- The expected result is computed at acceptance from the architectural file,
-- which takes lane writes and permutes in acceptance order.
ruleset kind : kind_t; vd : reg_t; vs : reg_t; vl : vl_t do
rule "accept command"
  queued < QUEUE_DEPTH & vd != vs & (SEGMENTS | kind != SEGMENT) & (!GATHER_ONLY | kind = GATHER) & vl >= VL_MIN & vl % VL_STEP = 0 & (!TRACK_DATA | commands < CMD_BUDGET)
==>
var c : command_t;
    result : array [elem_t] of token_t;
    source : index_t;
begin
  undefine c;
  c.kind := kind;
  c.vd := vd;
  c.vs := vs;
  c.vl := vl;
  if kind = INDEXED then
    c.vi := REGS * (REGS - 1) / 2 - vd - vs;
  endif;

  if TRACK_DATA then
    undefine result;
    for i : elem_t do
      if i < vl then
        if kind = INDEXED then
          source := source_of(c, i, index_of(arch[c.vi][i]));
        else
          source := source_of(c, i, 0);
        endif;
        if source = ELEMS then
          result[i] := 0;
        else
          result[i] := arch[vs][source];
        endif;
      endif;
    endfor;
    for i : elem_t do
      if i < vl then
        c.expected[i] := result[i];
        arch[vd][i] := result[i];
      endif;
    endfor;
    commands := commands + 1;
  endif;

  queue[queued] := c;
  queued := queued + 1;
endrule;
endruleset;

-- ============================================================================
-- Top: issue and broadcast
-- ============================================================================

rule "broadcast"
  queued > 0 & !flight[issue_tag].valid & !hazard(queue[0])
  & (!ISSUE_WAITS | walking() < CONTEXTS)
==>
var c : command_t;
    free : boolean;
begin
  c := queue[0];
  for q : queue_t do
    if q + 1 < queued then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];

  flight[issue_tag].valid := true;
  flight[issue_tag].command := c;
  flight[issue_tag].emitted := 0;
  flight[issue_tag].delivered := 0;

  for s : slice_t do
    for e : lane_t do
      if lane[s][e].valid then
        lane[s][e].marks[issue_tag] := true;
      endif;
    endfor;

    if s < c.vl then
      free := false;
      for x : context_t do
        if !free & !context[s][x].valid then
          free := true;
          context[s][x].valid := true;
          context[s][x].tag := issue_tag;
          context[s][x].next := 0;
        endif;
      endfor;
      if !free then
        error "broadcast reaches a slice with every command context busy";
      endif;
    endif;
  endfor;

  issue_tag := (issue_tag + 1) % TAGS;
endrule;

-- ============================================================================
-- Lanes: requests, fence marks and grants
-- ============================================================================

-- The control unit never touches a register of a command that is queued or
-- in flight, so only requests accepted before the command can race it.
ruleset s : slice_t; write : boolean; r : reg_t; j : local_t do
rule "accept lane request"
  LANES & (!TRACK_DATA | lanes < LANE_BUDGET) & !busy_register(r)
  & exists e : lane_t do !lane[s][e].valid endexists
==>
var placed : boolean;
begin
  placed := false;
  for e : lane_t do
    if !placed & !lane[s][e].valid then
      placed := true;
      lane[s][e].valid := true;
      lane[s][e].write := write;
      lane[s][e].reg := r;
      lane[s][e].local := j;
      for t : tag_t do
        lane[s][e].marks[t] := false;
      endfor;
      if TRACK_DATA then
        if write then
          lane[s][e].value := LANE_TOKEN;
          arch[r][j * SLICES + s] := LANE_TOKEN;
        else
          lane[s][e].value := arch[r][j * SLICES + s];
        endif;
        lanes := lanes + 1;
      endif;
    endif;
  endfor;
endrule;
endruleset;

ruleset s : slice_t; e : lane_t do
rule "grant lane request"
  lane[s][e].valid
==>
var i : elem_t;
begin
  i := lane[s][e].local * SLICES + s;
  if TRACK_DATA then
    if lane[s][e].write then
      memory[lane[s][e].reg][i] := lane[s][e].value;
    elsif memory[lane[s][e].reg][i] != lane[s][e].value then
      error "lane read returns a value other than the ordering rule gives";
    endif;
  endif;
  lane[s][e].valid := false;
  undefine lane[s][e].write;
  undefine lane[s][e].reg;
  undefine lane[s][e].local;
  undefine lane[s][e].value;
  undefine lane[s][e].marks;
endrule;
endruleset;

-- ============================================================================
-- Slice: address generator and candidates
-- ============================================================================

-- The walk emits up to two candidates a cycle. Without data every source is
-- free, which covers every stride, offset and index.
ruleset d : slice_t; first : index_t; second : index_t do
rule "emit candidates"
  context[d][0].valid & fifo_used[d] < CAND_DEPTH & fence_clear(d, context[d][0].tag)
  & (TRACK_DATA -> (first = 0 & second = 0))
  & (!TRACK_DATA -> (flight[context[d][0].tag].command.kind = INDEXED | (first < FREE_LIMIT & second < FREE_LIMIT)))
==>
var t : tag_t;
    c : command_t;
    i : elem_t;
    source : index_t;
    k : candidate_t;
    step : 0..2;
begin
  t := context[d][0].tag;
  if !flight[t].valid then
    error "candidate walk of a tag that is not in flight";
  endif;
  c := flight[t].command;
  step := 0;

  while step < 2 & context[d][0].valid & fifo_used[d] < CAND_DEPTH do
    i := context[d][0].next * SLICES + d;
    if c.kind = INDEXED & TRACK_DATA then
      source := source_of(c, i, index_of(memory[c.vi][i]));
    elsif TRACK_DATA then
      source := source_of(c, i, 0);
    elsif c.kind = INDEXED then
      source := source_of(c, i, step = 0 ? first : second);
    else
      source := step = 0 ? first : second;
    endif;

    undefine k;
    k.tag := t;
    k.dst_elem := i;
    k.zero := source = ELEMS;
    if source != ELEMS then
      k.src_elem := source;
    endif;
    fifo[d][fifo_used[d]] := k;
    fifo_used[d] := fifo_used[d] + 1;
    flight[t].emitted := flight[t].emitted + 1;
    step := step + 1;

    if context[d][0].next = LOCALS - 1 | (context[d][0].next + 1) * SLICES + d >= c.vl then
      context[d][0].valid := false;
      undefine context[d][0].tag;
      undefine context[d][0].next;
      for x : context_t do
        if x + 1 < CONTEXTS then
          context[d][x] := context[d][x + 1];
          context[d][x + 1].valid := false;
          undefine context[d][x + 1].tag;
          undefine context[d][x + 1].next;
        endif;
      endfor;
    else
      context[d][0].next := context[d][0].next + 1;
    endif;
  endwhile;
  refill();
endrule;
endruleset;

-- ============================================================================
-- Top: pass selection
-- ============================================================================

rule "select pass"
  allocated < PASS_DEPTH & exists o : slot_t do window[o].valid endexists
==>
var ruled_out : array [slot_t] of boolean;
    bank_won  : array [slot_t] of boolean;
    admitted  : array [slot_t] of boolean;
    ahead     : 0..SLOTS;
    port      : array [slot_t] of 0..SLOTS;
    any       : boolean;
    partner   : slot_t;
    d         : slice_t;
    m         : out_t;
    k         : candidate_t;
begin
  -- level 0, destination bank
  for o : slot_t do
    ruled_out[o] := false;
    if window[o].valid then
      partner := (o / SLOTS_PER) * SLOTS_PER + (SLOTS_PER - 1 - o % SLOTS_PER);
      if window[partner].valid & dst_bank_of(partner) = dst_bank_of(o) & beats(partner, o) then
        ruled_out[o] := true;
      endif;
    endif;
  endfor;

  -- level 1, source bank
  for o : slot_t do
    bank_won[o] := false;
    if window[o].valid & !window[o].candidate.zero then
      bank_won[o] := true;
      for p : slot_t do
        if p != o & window[p].valid & !window[p].candidate.zero
           & src_slice_of(p) = src_slice_of(o) & src_bank_of(p) = src_bank_of(o) & beats(p, o) then
          bank_won[o] := false;
        endif;
      endfor;
    endif;
  endfor;

  -- level 2, reads per source slice
  any := false;
  for o : slot_t do
    admitted[o] := false;
    undefine port[o];
    if window[o].valid & !ruled_out[o] then
      if window[o].candidate.zero then
        admitted[o] := true;
      elsif bank_won[o] then
        ahead := 0;
        for p : slot_t do
          if p != o & bank_won[p] & src_slice_of(p) = src_slice_of(o) & beats(p, o) then
            ahead := ahead + 1;
          endif;
        endfor;
        if ahead < SOURCE_READS then
          admitted[o] := true;
          port[o] := ahead;
        endif;
      endif;
    endif;
    if admitted[o] then
      any := true;
    endif;
  endfor;

  if any then
    -- pass allocation, one entry in every slice
    if held = WRITE_DEPTH then
      error "pass entry pushed into a slice whose write entries are all held";
    endif;
    for s : slice_t do
      for q : port_t do
        reads[s][allocated][q].valid := false;
        undefine reads[s][allocated][q].tag;
        undefine reads[s][allocated][q].elem;
        undefine reads[s][allocated][q].done;
        undefine reads[s][allocated][q].data;
      endfor;
    endfor;
    for o : slot_t do
      d := o / SLOTS_PER;
      m := o % SLOTS_PER;
      undefine route[allocated][o];
      undefine writes[d][held][m];
      route[allocated][o].valid := admitted[o];
      writes[d][held][m].valid := admitted[o];
      if admitted[o] then
        k := window[o].candidate;
        route[allocated][o].zero := k.zero;
        route[allocated][o].tag := k.tag;
        writes[d][held][m].zero := k.zero;
        writes[d][held][m].tag := k.tag;
        writes[d][held][m].elem := k.dst_elem;
        if !k.zero then
          route[allocated][o].slice := src_slice_of(o);
          route[allocated][o].port := port[o];
          reads[src_slice_of(o)][allocated][port[o]].valid := true;
          reads[src_slice_of(o)][allocated][port[o]].tag := k.tag;
          reads[src_slice_of(o)][allocated][port[o]].elem := k.src_elem;
          reads[src_slice_of(o)][allocated][port[o]].done := false;
        endif;
      endif;
    endfor;
    allocated := allocated + 1;
    held := held + 1;

    -- retry the rest
    for o : slot_t do
      if admitted[o] then
        clear_slot(o);
      elsif window[o].valid then
        window[o].retried := true;
        if STARVE_CHECK & window[o].wait <= WAIT_BOUND then
          window[o].wait := window[o].wait + 1;
        endif;
      endif;
    endfor;
    refill();
  endif;
endrule;

-- ============================================================================
-- Slice: source reads into the pass buffer
-- ============================================================================

ruleset s : slice_t; q : port_t; p : pass_t do
rule "source read"
  !FAST_PASS & p < allocated & reads[s][p][q].valid & !reads[s][p][q].done
  & (forall x : pass_t do x >= p | !reads[s][x][q].valid | reads[s][x][q].done endforall)
  & fence_clear(s, reads[s][p][q].tag)
==>
var t : tag_t;
begin
  t := reads[s][p][q].tag;
  if !flight[t].valid then
    error "source read of a tag that is not in flight";
  endif;
  if slice_of(reads[s][p][q].elem) != s then
    error "source read names an element of another slice";
  endif;
  reads[s][p][q].done := true;
  if TRACK_DATA then
    reads[s][p][q].data := memory[flight[t].command.vs][reads[s][p][q].elem];
  endif;
endrule;
endruleset;

-- ============================================================================
-- Top: elastic launch
-- ============================================================================

rule "launch"
  !FAST_PASS & allocated > 0 & launched < NET_DEPTH
  & forall s : slice_t do forall q : port_t do
      !reads[s][0][q].valid | reads[s][0][q].done endforall endforall
==>
begin
  launch_pass();
endrule;

-- ============================================================================
-- Network delivery and destination writes
-- ============================================================================

rule "deliver"
  !FAST_PASS & launched > 0
==>
begin
  deliver_pass();
endrule;

-- ============================================================================
-- Fast pass
-- ============================================================================

-- Without lanes the pass buffer and network only delay a pass, so the
-- fairness runs perform, launch and deliver it in one step.
rule "complete pass"
  FAST_PASS & allocated > 0
==>
begin
  for s : slice_t do
    for q : port_t do
      if reads[s][0][q].valid then
        reads[s][0][q].done := true;
      endif;
    endfor;
  endfor;
  launch_pass();
  deliver_pass();
endrule;

-- ============================================================================
-- Idle
-- ============================================================================

-- With budgets every other rule makes progress, so a state in which no rule
-- is enabled and work remains is reported as a deadlock.
rule "idle"
  quiet()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "file equals the architectural file when quiet"
  !TRACK_DATA | !quiet() | (forall r : reg_t do forall i : elem_t do
    memory[r][i] = arch[r][i] endforall endforall);

invariant "retried slot waits a bounded number of passes"
  !STARVE_CHECK | (forall o : slot_t do !window[o].valid | window[o].wait <= WAIT_BOUND endforall);
