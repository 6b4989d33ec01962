const
  NOPS: 4;
  NPRE: 3;
  ITEMS: NOPS + NPRE;
  BUCKETS: 2;
  SLOTS: 2;
  CAPACITY: BUCKETS * SLOTS;
  CONTEXTS: 2;
  UPQ: 4;
  HIT_PLACES: 4;
  LAYOUTS: 8;
  CONFIGS: 8;
  -- one configuration, or all of them at -1
  CONFIG: -1;

  -- scenario covers and the reference comparison, off only in runs that show a check failing
  COVERS: 1;
  CHECK_DATA: 1;

  -- rule choices, 1 = the rule as this model checks it
  SEARCH_FIND_VISIBLE: 1;
  REQUEUE_YOUNGER: 1;
  RESTART_ON_REMOVAL: 1;
  GENERATION_CHECK: 1;
  APPEND_BYPASS: 1;
  HELD_WAIT: 1;
  MERGE_HOLDOFF: 1;
  READ_FOLLOWS_MOVE: 1;
  HIT_RESERVE: 1;
  PACK_TAIL: 1;

type
  item_t: 1..ITEMS;
  itemx_t: 0..ITEMS;
  op_t: 1..NOPS;
  opx_t: 0..NOPS;
  bkt_t: 0..BUCKETS-1;
  ptr_t: 0..BUCKETS;
  slot_t: 0..SLOTS-1;
  count_t: 0..CAPACITY;
  ctx_t: 0..CONTEXTS-1;
  gen_t: 0..NOPS;
  tag_t: 0..1;
  code_t: 0..5;
  layout_t: 0..LAYOUTS-1;
  fate_code_t: 0..NOPS+2;
  config_t: 0..CONFIGS-1;

  list_t: enum { PRQ, UMQ };
  kind_t: enum { K_NONE, K_HEADER, K_POST, K_COPY, K_CANCEL };
  op_phase_t: enum { O_NONE, O_QUEUED, O_WALK, O_END, O_CLAIM, O_WON, O_DONE };
  ctx_phase_t: enum { X_IDLE, X_READ, X_CMP };
  claim_phase_t: enum { CP_NONE, CP_LIVE, CP_GONE };
  cu_state_t: enum { CU_NONE, CU_OPEN, CU_DECIDED, CU_ACKED };
  up_kind_t: enum { CU_SEARCH_RESULT, CU_HEADER_HIT, CU_CANCEL_ACK };
  outcome_t: enum { CD_LOST, CD_WON_SEARCH, CD_WON_HEADER };
  fate_t: enum { F_NONE, F_ELSEWHERE, F_AT };
  merge_kind_t: enum { M_IDLE, M_MERGE, M_COMPACT, M_PACK };

  words_t: array [slot_t] of item_t;
  marks_t: array [slot_t] of boolean;

  list_r: record
    data: array [bkt_t] of words_t;
    valid: array [bkt_t] of array [slot_t] of boolean;
    next: array [bkt_t] of ptr_t;
    head: ptr_t;
    tail: ptr_t;
    fill: 0..SLOTS;
    free: array [bkt_t] of boolean;
  end;

  context_r: record
    phase: ctx_phase_t;
    op: op_t;
    bkt: bkt_t;
    gen: gen_t;
    rdata: words_t;
    mask: marks_t;
  end;

  find_r: record
    op: opx_t;
    item: item_t;
  end;

  append_r: record
    busy: boolean;
    item: item_t;
    bkt: bkt_t;
    slot: slot_t;
    read: boolean;
    taken: boolean;
    rdata: words_t;
  end;

  merge_r: record
    kind: merge_kind_t;
    first: bkt_t;
    second: bkt_t;
    step: 0..3;
    rfirst: words_t;
    rsecond: words_t;
  end;

  up_r: record
    kind: up_kind_t;
    op: op_t;
    hit: boolean;
  end;

  lane_r: record
    parity: 0..1;
    arrived: opx_t;
    ophase: array [op_t] of op_phase_t;
    ocand: array [op_t] of item_t;
    opos: array [op_t] of bkt_t;
    ogen: array [op_t] of gen_t;
    ohit: array [op_t] of boolean;
    list: array [list_t] of list_r;
    gen: array [list_t] of gen_t;
    ctx: array [list_t] of array [ctx_t] of context_r;
    found: array [list_t] of find_r;
    app: array [list_t] of append_r;
    merge: array [list_t] of merge_r;
    held: array [item_t] of boolean;
    claim: claim_phase_t;
    up: array [0..UPQ-1] of up_r;
    upcount: 0..UPQ;
    down: boolean;
    down_outcome: outcome_t;
    down_op: op_t;
    cu: cu_state_t;
    cu_hit: boolean;
    cu_best: op_t;
    partner: array [item_t] of item_t;
    refused: array [op_t] of boolean;
    cancelled: array [op_t] of boolean;
  end;

var
  -- scenario, fixed at start
  kind: array [item_t] of kind_t;
  tag: array [item_t] of tag_t;
  source: array [item_t] of 0..1;
  rank: array [item_t] of 0..ITEMS;
  hrank: array [op_t] of opx_t;
  copy_op: opx_t;
  copy_rank: opx_t;
  header_total: opx_t;
  fate: fate_t;
  fate_rank: opx_t;
  valid_scenario: boolean;
  config: config_t;
  hit_places: 2..HIT_PLACES;

  -- sequential reference
  exp_partner: array [item_t] of item_t;
  exp_refused: array [op_t] of boolean;
  exp_cancelled: array [op_t] of boolean;
  exp_live: array [item_t] of boolean;

  s: lane_r;


-- scenario helpers

function list_of(x: op_t): list_t;
begin
  if kind[x] = K_HEADER | kind[x] = K_CANCEL then
    return PRQ;
  else
    return UMQ;
  endif;
end;

function receive_matches(r: item_t; h: item_t): boolean;
begin
  return kind[h] = K_HEADER & (kind[r] = K_POST | kind[r] = K_COPY) & tag[r] = tag[h] &
         (kind[r] = K_COPY | source[r] = source[h]);
end;

-- a cancel names the first prefilled receive
function cancel_target(): item_t;
begin
  return NOPS + 1;
end;

-- entry e matches the key of operation x
function key_matches(x: op_t; e: item_t): boolean;
begin
  switch kind[x]
  case K_HEADER:
    return receive_matches(e, x);
  case K_CANCEL:
    return e = cancel_target() & kind[e] = K_POST;
  endswitch;
  return receive_matches(x, e);
end;


-- list state

function live_in(st: lane_r; l: list_t; b: bkt_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if st.list[l].valid[b][i] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function live_count(st: lane_r; l: list_t): count_t;
var n: count_t;
begin
  n := 0;
  for b: bkt_t do
    if !st.list[l].free[b] then
      n := n + live_in(st, l, b);
    endif;
  endfor;
  if st.app[l].busy & !st.app[l].taken then
    n := n + 1;
  endif;
  return n;
end;

-- item e is a live entry of list l (in a slot or in the append register)
function is_entry(st: lane_r; l: list_t; e: item_t): boolean;
begin
  if st.app[l].busy & st.app[l].item = e & !st.app[l].taken then
    return true;
  endif;
  return exists b: bkt_t do exists i: slot_t do
    !st.list[l].free[b] & st.list[l].valid[b][i] & st.list[l].data[b][i] = e
  endexists endexists;
end;

-- bucket of a live entry
function bucket_of(st: lane_r; l: list_t; e: item_t): bkt_t;
begin
  if st.app[l].busy & st.app[l].item = e & !st.app[l].taken then
    return st.app[l].bkt;
  endif;
  for b: bkt_t do
    for i: slot_t do
      if !st.list[l].free[b] & st.list[l].valid[b][i] & st.list[l].data[b][i] = e then
        return b;
      endif;
    endfor;
  endfor;
  error "ownership: entry is not in its list";
end;

function merge_pinned(st: lane_r; l: list_t; b: bkt_t): boolean;
begin
  if MERGE_HOLDOFF = 0 | st.merge[l].kind = M_IDLE then
    return false;
  endif;
  if st.merge[l].first = b then
    return true;
  endif;
  return st.merge[l].kind != M_PACK & st.merge[l].second = b;
end;


-- found entries

function has_candidate(st: lane_r; z: op_t): boolean;
begin
  return (st.ophase[z] = O_END | st.ophase[z] = O_CLAIM) & !isundefined(st.ocand[z]);
end;

-- the find of operation z hides the entry from the walk of operation x; a search's find stays
-- visible, because its commit only holds the message, which a lost claim releases to a younger post
function hides(z: op_t; x: op_t): boolean;
begin
  return z < x & (SEARCH_FIND_VISIBLE = 0 | kind[z] != K_COPY);
end;

function marked(st: lane_r; l: list_t; x: op_t; e: item_t): boolean;
begin
  return exists z: op_t do
    list_of(z) = l & hides(z, x) & has_candidate(st, z) & st.ocand[z] = e
  endexists;
end;

-- the find of the cycle before the compare, not yet in the mask
function bypassed(st: lane_r; l: list_t; x: op_t; e: item_t): boolean;
begin
  return st.found[l].op != 0 & hides(st.found[l].op, x) & st.found[l].item = e;
end;

-- the older walk end z holds the candidate of the younger walk end y, neither of them a copy; it reads s
-- directly, because with the lane state as a parameter the run took twice as long
function shares(z: op_t; y: op_t): boolean;
begin
  return z < y & s.ophase[z] = O_END & s.ophase[y] = O_END & kind[z] != K_COPY & kind[y] != K_COPY &
         !isundefined(s.ocand[z]) & !isundefined(s.ocand[y]) & s.ocand[z] = s.ocand[y];
end;


-- results against the reference

procedure result(var st: lane_r; r: item_t; h: item_t);
begin
  assert isundefined(st.partner[r]) "ownership: receive matched twice";
  assert isundefined(st.partner[h]) "ownership: message matched twice";
  if CHECK_DATA = 1 then
    assert !isundefined(exp_partner[h]) "data: match where the sequential order has none";
    assert exp_partner[h] = r "data: match differs from the sequential order";
  endif;
  st.partner[r] := h;
  st.partner[h] := r;
end;

-- an entry leaves its list; two takes of one entry in a cycle are a race
procedure take(var st: lane_r; l: list_t; e: item_t; var taken: array [item_t] of boolean);
var done: boolean;
begin
  assert !taken[e] "ownership: entry taken twice in one cycle";
  taken[e] := true;
  done := false;
  if st.app[l].busy & st.app[l].item = e & !st.app[l].taken then
    st.app[l].taken := true;
    done := true;
  endif;
  for b: bkt_t do
    for i: slot_t do
      if !done & !st.list[l].free[b] & st.list[l].valid[b][i] & st.list[l].data[b][i] = e then
        st.list[l].valid[b][i] := false;
        undefine st.list[l].data[b][i];
        done := true;
      endif;
    endfor;
  endfor;
  assert done "ownership: taken entry is not in its list";
  st.held[e] := false;
end;

procedure send_up(var st: lane_r; k: up_kind_t; x: op_t; hit: boolean);
begin
  assert st.upcount < UPQ "claim_up queue overflow";
  st.up[st.upcount].kind := k;
  st.up[st.upcount].op := x;
  st.up[st.upcount].hit := hit;
  st.upcount := st.upcount + 1;
end;


-- settled headers

function open_op(st: lane_r; z: op_t): boolean;
begin
  return st.ophase[z] != O_NONE & st.ophase[z] != O_DONE;
end;

function header_ready(st: lane_r; y: op_t): boolean;
var own: boolean;
begin
  if st.ophase[y] = O_WON then
    return true;
  endif;
  if st.ophase[y] != O_END then
    return false;
  endif;
  if !isundefined(st.ocand[y]) then
    return !exists z: op_t do
      z < y & open_op(st, z) &
      (kind[z] = K_CANCEL |
       (kind[z] = K_HEADER & st.ophase[z] = O_END & !isundefined(st.ocand[z]) & st.ocand[z] = st.ocand[y]))
    endexists;
  endif;
  own := st.ogen[y] = st.gen[PRQ];
  return own & !exists z: op_t do
    z < y & open_op(st, z) & (kind[z] = K_POST | kind[z] = K_COPY)
  endexists;
end;

-- a settled header cannot reach a claim copy before it commits
function settled(st: lane_r; x: op_t): boolean;
begin
  if st.ophase[x] = O_DONE | st.ophase[x] = O_WON then
    return true;
  endif;
  if !header_ready(st, x) then
    return false;
  endif;
  if isundefined(st.ocand[x]) then
    return true;
  endif;
  return forall z: op_t do
    (z < x & kind[z] = K_HEADER & open_op(st, z)) -> header_ready(st, z)
  endforall;
end;

function oldest_unsettled(st: lane_r): opx_t;
begin
  for z: op_t do
    if kind[z] = K_HEADER & !settled(st, z) then
      return z;
    endif;
  endfor;
  return 0;
end;


-- claims unit seen from this lane

-- a header of lower rank, arrived or still in dispatch, that is not settled
function header_pending(st: lane_r; bound: opx_t): boolean;
begin
  return exists x: op_t do
    kind[x] = K_HEADER & hrank[x] < bound & !settled(st, x)
  endexists;
end;

-- a header of the claim's key, ranked below the bound, that the claims unit still records; the lane's
-- entries leave in order, so a settled header behind an unsettled one still counts
function key_pending(st: lane_r; bound: opx_t): boolean;
begin
  return exists x: op_t do
    kind[x] = K_HEADER & hrank[x] < bound & tag[x] = tag[copy_op] &
    exists z: op_t do z <= x & kind[z] = K_HEADER & !settled(st, z) endexists
  endexists;
end;

-- 0 none, 1 lost, 2 won search, 3 header won, 4 other lane's candidate won
function decision_of(st: lane_r): 0..4;
begin
  if st.cu != CU_OPEN | st.down then
    return 0;
  endif;
  if fate = F_ELSEWHERE then
    return 1;
  endif;
  if st.cu_hit then
    return 2;
  endif;
  if fate = F_AT & (isundefined(st.cu_best) | hrank[st.cu_best] >= fate_rank) then
    if header_pending(st, fate_rank) then
      return 0;
    endif;
    return 4;
  endif;
  if !isundefined(st.cu_best) then
    if key_pending(st, hrank[st.cu_best]) then
      return 0;
    endif;
    return 3;
  endif;
  return 0;
end;


-- contexts and merges

function stands_at(c: context_r): boolean;
begin
  return c.phase = X_READ | c.phase = X_CMP;
end;

function bucket_pinned(st: lane_r; l: list_t; b: bkt_t): boolean;
begin
  if MERGE_HOLDOFF = 0 then
    return false;
  endif;
  if exists c: ctx_t do stands_at(st.ctx[l][c]) & st.ctx[l][c].bkt = b endexists then
    return true;
  endif;
  return exists i: slot_t do
    st.list[l].valid[b][i] & st.held[st.list[l].data[b][i]]
  endexists;
end;

-- 0 none, 1 merge, 2 compaction into the predecessor, 3 packing the tail in place
function merge_kind(st: lane_r; l: list_t): 0..3;
var f: ptr_t;
    n: ptr_t;
    t: ptr_t;
    pool_empty: boolean;
begin
  f := st.list[l].head;
  if f = BUCKETS | st.merge[l].kind != M_IDLE | st.app[l].busy then
    return 0;
  endif;
  pool_empty := forall b: bkt_t do !st.list[l].free[b] endforall;
  n := st.list[l].next[f];
  if n != BUCKETS then
    if !bucket_pinned(st, l, f) & !bucket_pinned(st, l, n) then
      if live_in(st, l, f) + live_in(st, l, n) <= SLOTS then
        return 1;
      endif;
      if pool_empty & live_in(st, l, f) < SLOTS & live_in(st, l, n) > 0 then
        return 2;
      endif;
    endif;
  endif;
  t := st.list[l].tail;
  if PACK_TAIL = 1 & pool_empty & live_in(st, l, t) < st.list[l].fill & !bucket_pinned(st, l, t) &
     (n = BUCKETS | live_in(st, l, f) = SLOTS) then
    return 3;
  endif;
  return 0;
end;

-- a bucket that is not the tail and whose entries are all removed or found is passed over
function passable(st: lane_r; l: list_t; x: op_t; b: bkt_t): boolean;
begin
  if b = st.list[l].tail | st.list[l].next[b] = BUCKETS | merge_pinned(st, l, b) then
    return false;
  endif;
  return forall i: slot_t do
    st.list[l].valid[b][i] -> marked(st, l, x, st.list[l].data[b][i])
  endforall;
end;


-- quiescence

function quiet(): boolean;
begin
  if !valid_scenario then
    return true;
  endif;
  if s.arrived < NOPS | s.upcount > 0 | s.down then
    return false;
  endif;
  if exists x: op_t do s.ophase[x] != O_DONE endexists then
    return false;
  endif;
  if exists l: list_t do s.app[l].busy | s.merge[l].kind != M_IDLE |
       exists c: ctx_t do s.ctx[l][c].phase != X_IDLE endexists endexists then
    return false;
  endif;
  if decision_of(s) != 0 then
    return false;
  endif;
  return true;
end;


-- scenario set-up

procedure place(l: list_t; b: bkt_t; i: slot_t; e: item_t);
begin
  s.list[l].data[b][i] := e;
  s.list[l].valid[b][i] := true;
  s.list[l].free[b] := false;
end;

procedure layout(n: layout_t);
var p: item_t;
begin
  -- prefilled entries are items NOPS+1.., posted before every operation
  p := NOPS + 1;
  switch n
  case 0:
    -- empty lists
  case 1:
    -- one full posted bucket
    kind[p] := K_POST; tag[p] := 1; place(PRQ, 0, 0, p);
    kind[p+1] := K_POST; tag[p+1] := 0; place(PRQ, 0, 1, p+1);
    s.list[PRQ].head := 0; s.list[PRQ].tail := 0; s.list[PRQ].fill := 2;
  case 2:
    -- hole in the head bucket, full tail bucket, pool empty: compaction
    kind[p] := K_POST; tag[p] := 1; place(PRQ, 0, 1, p);
    kind[p+1] := K_POST; tag[p+1] := 0; place(PRQ, 1, 0, p+1);
    kind[p+2] := K_POST; tag[p+2] := 0; place(PRQ, 1, 1, p+2);
    s.list[PRQ].free[0] := false;
    s.list[PRQ].head := 0; s.list[PRQ].next[0] := 1; s.list[PRQ].tail := 1; s.list[PRQ].fill := 2;
  case 3:
    -- two half-empty buckets: merge
    kind[p] := K_POST; tag[p] := 0; place(PRQ, 1, 1, p);
    kind[p+1] := K_POST; tag[p+1] := 0; place(PRQ, 0, 0, p+1);
    s.list[PRQ].head := 1; s.list[PRQ].next[1] := 0; s.list[PRQ].tail := 0; s.list[PRQ].fill := 1;
  case 4:
    -- unexpected messages
    kind[p] := K_HEADER; tag[p] := 0; place(UMQ, 0, 0, p);
    kind[p+1] := K_HEADER; tag[p+1] := 1; place(UMQ, 0, 1, p+1);
    s.list[UMQ].head := 0; s.list[UMQ].tail := 0; s.list[UMQ].fill := 2;
  case 5:
    -- an unexpected message behind a hole, and a posted receive of the other tag
    kind[p] := K_HEADER; tag[p] := 0; place(UMQ, 0, 1, p);
    s.list[UMQ].head := 0; s.list[UMQ].tail := 0; s.list[UMQ].fill := 2;
    kind[p+1] := K_POST; tag[p+1] := 1; place(PRQ, 0, 0, p+1);
    s.list[PRQ].head := 0; s.list[PRQ].tail := 0; s.list[PRQ].fill := 1;
  case 6:
    -- a message of another source and a receive of the other tag, so that walks take a step without a hit
    kind[p] := K_HEADER; tag[p] := 1; source[p] := 1; place(UMQ, 0, 0, p);
    s.list[UMQ].head := 0; s.list[UMQ].tail := 0; s.list[UMQ].fill := 1;
    kind[p+1] := K_POST; tag[p+1] := 1; place(PRQ, 0, 0, p+1);
    s.list[PRQ].head := 0; s.list[PRQ].tail := 0; s.list[PRQ].fill := 1;
  case 7:
    -- two receives of one key filling the head bucket, and one of the other tag behind them
    kind[p] := K_POST; tag[p] := 0; place(PRQ, 0, 0, p);
    kind[p+1] := K_POST; tag[p+1] := 0; place(PRQ, 0, 1, p+1);
    kind[p+2] := K_POST; tag[p+2] := 1; place(PRQ, 1, 0, p+2);
    s.list[PRQ].head := 0; s.list[PRQ].next[0] := 1; s.list[PRQ].tail := 1; s.list[PRQ].fill := 1;
  endswitch;
end;

type
  queue_t: array [0..CAPACITY] of item_t;

procedure drop(var q: queue_t; var n: 0..CAPACITY+1; k: 0..CAPACITY);
begin
  for j: 0..CAPACITY-1 do
    if j >= k & j + 1 < n then
      q[j] := q[j+1];
    endif;
  endfor;
  n := n - 1;
  undefine q[n];
end;

-- the other lane's header or the any-source cancel takes the copy at its rank
procedure competitor(var prq: queue_t; var np: 0..CAPACITY+1; var copy_live: boolean; headers: opx_t);
begin
  if fate = F_AT & copy_live & headers = fate_rank then
    for k: 0..CAPACITY-1 do
      if k < np then
        if prq[k] = copy_op then
          drop(prq, np, k);
        endif;
      endif;
    endfor;
    copy_live := false;
  endif;
end;

procedure reference();
var prq: queue_t;
    umq: queue_t;
    np: 0..CAPACITY+1;
    nu: 0..CAPACITY+1;
    found: boolean;
    copy_live: boolean;
    headers: opx_t;
    b: ptr_t;
    steps: 0..BUCKETS;
begin
  np := 0;
  nu := 0;
  copy_live := false;
  headers := 0;

  -- prefilled lists in list order
  for l: list_t do
    b := s.list[l].head;
    steps := 0;
    while b != BUCKETS & steps < BUCKETS do
      for i: slot_t do
        if s.list[l].valid[b][i] then
          if l = PRQ then
            prq[np] := s.list[l].data[b][i];
            np := np + 1;
          else
            umq[nu] := s.list[l].data[b][i];
            nu := nu + 1;
          endif;
        endif;
      endfor;
      b := s.list[l].next[b];
      steps := steps + 1;
    endwhile;
  endfor;
  for k: 0..CAPACITY-1 do
    if k < np then
      rank[prq[k]] := k;
    endif;
    if k < nu then
      rank[umq[k]] := k;
    endif;
  endfor;

  for x: op_t do
    rank[x] := NPRE + x;
    found := false;
    switch kind[x]
    case K_HEADER:
      competitor(prq, np, copy_live, headers);
      hrank[x] := headers;
      headers := headers + 1;
      for k: 0..CAPACITY-1 do
        if !found & k < np then
          if receive_matches(prq[k], x) then
            found := true;
            exp_partner[x] := prq[k];
            exp_partner[prq[k]] := x;
            if prq[k] = copy_op then
              copy_live := false;
            endif;
            drop(prq, np, k);
          endif;
        endif;
      endfor;
      if !found then
        if nu = CAPACITY then
          exp_refused[x] := true;
        else
          umq[nu] := x;
          nu := nu + 1;
        endif;
      endif;

    case K_CANCEL:
      for k: 0..CAPACITY-1 do
        if !found & k < np then
          if key_matches(x, prq[k]) then
            found := true;
            exp_cancelled[x] := true;
            drop(prq, np, k);
          endif;
        endif;
      endfor;

    else
      if kind[x] = K_COPY then
        copy_rank := headers;
      endif;
      if !(kind[x] = K_COPY & fate = F_ELSEWHERE) then
        for k: 0..CAPACITY-1 do
          if !found & k < nu then
            if receive_matches(x, umq[k]) then
              found := true;
              exp_partner[x] := umq[k];
              exp_partner[umq[k]] := x;
              drop(umq, nu, k);
            endif;
          endif;
        endfor;
      endif;
      -- the copy keeps its slot until the decision, which the top's credits count
      if !found & !(kind[x] = K_COPY & fate = F_ELSEWHERE) then
        if np = CAPACITY | (copy_op != 0 & copy_op < x & !copy_live & np + 1 = CAPACITY) then
          valid_scenario := false;
        else
          prq[np] := x;
          np := np + 1;
          if kind[x] = K_COPY then
            copy_live := true;
          endif;
        endif;
      endif;
    endswitch;
  endfor;
  competitor(prq, np, copy_live, headers);
  header_total := headers;

  for e: item_t do
    exp_live[e] := false;
  endfor;
  for k: 0..CAPACITY-1 do
    if k < np then
      exp_live[prq[k]] := true;
    endif;
    if k < nu then
      exp_live[umq[k]] := true;
    endif;
  endfor;
end;

function count_code(c1: code_t; c2: code_t; c3: code_t; c4: code_t; c: code_t): 0..NOPS;
var n: 0..NOPS;
begin
  n := 0;
  if c1 = c then n := n + 1; endif;
  if c2 = c then n := n + 1; endif;
  if c3 = c then n := n + 1; endif;
  if c4 = c then n := n + 1; endif;
  return n;
end;

function code_allowed(g: config_t; c1: code_t; c2: code_t; c3: code_t; c4: code_t; n: layout_t; f: fate_code_t): boolean;
var copies: 0..NOPS;
    cancels: 0..NOPS;
begin
  copies := count_code(c1, c2, c3, c4, 4);
  cancels := count_code(c1, c2, c3, c4, 5);
  if copies > 1 | cancels > 1 | (f > 0 & copies = 0) then
    return false;
  endif;
  if CONFIG != -1 & CONFIG != g then
    return false;
  endif;

  switch g
  case 0:
    -- walks, restarts and generations: headers and posts
    return copies = 0 & cancels = 0 & (n = 0 | n = 1 | n = 4 | n = 5 | n = 6);
  case 1, 4:
    -- claim copy found by headers, every claim fate (4: two hit places)
    return c1 = 4 & (c2 = 0 | c2 = 2) & c3 = 0 & (c4 = 0 | c4 = 2) & c2 + c4 <= 2 & (n = 0 | n = 5 | n = 6);
  case 2:
    -- merge and compaction under walks and appends
    return copies = 0 & cancels = 0 & (n = 2 | n = 3);
  case 3:
    -- held unexpected entry and the search's find
    return (c1 = 4 | c2 = 4) & cancels = 0 & (n = 4 | n = 5 | n = 6) &
           c1 != 1 & c2 != 1 & c3 != 1 & c4 != 1 & c1 != 3 & c3 != 3 & c4 != 3;
  case 5:
    -- a cancel and headers that find its receive
    return cancels = 1 & copies = 0 & c4 != 5 & (n = 0 | n = 1 | n = 7) &
           count_code(c1, c2, c3, c4, 1) + count_code(c1, c2, c3, c4, 0) >= 1;
  case 6:
    -- a run of headers of one key against two receives of that key
    return c1 = 0 & c2 = 0 & (c3 = 0 | c3 = 2) & (c4 = 0 | c4 = 2) & c3 + c4 <= 2 & (n = 1 | n = 7);
  case 7:
    -- a copy, then a tag-1 header or post, and a tag-0 header that finds the copy while a
    -- tag-1 header still walks
    return c1 = 4 & (c2 = 1 | c2 = 3) & (c3 = 0 | c3 = 1) & c4 = 0 & n = 0;
  endswitch;
  return false;
end;


ruleset g: config_t; c1: code_t; c2: code_t; c3: code_t; c4: code_t; n: layout_t; f: fate_code_t do
  startstate
  var codes: array [op_t] of code_t;
  begin
    for e: item_t do
      kind[e] := K_NONE;
      source[e] := 0;
    endfor;
    undefine tag;
    undefine rank;
    undefine hrank;
    undefine exp_partner;
    undefine exp_live;
    undefine s;

    valid_scenario := code_allowed(g, c1, c2, c3, c4, n, f);
    config := g;
    hit_places := HIT_PLACES;
    if g = 4 then
      hit_places := 2;
    endif;
    copy_op := 0;
    copy_rank := 0;
    fate := F_NONE;
    fate_rank := 0;

    s.parity := 0;
    s.arrived := 0;
    for l: list_t do
      s.list[l].head := BUCKETS;
      s.list[l].tail := BUCKETS;
      for b: bkt_t do
        s.list[l].next[b] := BUCKETS;
        s.list[l].free[b] := true;
        for i: slot_t do
          s.list[l].valid[b][i] := false;
        endfor;
      endfor;
      s.list[l].fill := 0;
      s.gen[l] := 0;
      for c: ctx_t do
        s.ctx[l][c].phase := X_IDLE;
      endfor;
      s.found[l].op := 0;
      s.app[l].busy := false;
      s.merge[l].kind := M_IDLE;
    endfor;
    for e: item_t do
      s.held[e] := false;
    endfor;
    for x: op_t do
      s.ophase[x] := O_NONE;
      s.ohit[x] := false;
      s.refused[x] := false;
      s.cancelled[x] := false;
      exp_refused[x] := false;
      exp_cancelled[x] := false;
    endfor;
    s.claim := CP_NONE;
    s.upcount := 0;
    s.down := false;
    s.cu := CU_NONE;
    s.cu_hit := false;

    if valid_scenario then
      codes[1] := c1;
      codes[2] := c2;
      codes[3] := c3;
      codes[4] := c4;
      for x: op_t do
        switch codes[x]
        case 0: kind[x] := K_HEADER; tag[x] := 0;
        case 1: kind[x] := K_HEADER; tag[x] := 1;
        case 2: kind[x] := K_POST; tag[x] := 0;
        case 3: kind[x] := K_POST; tag[x] := 1;
        case 4: kind[x] := K_COPY; tag[x] := 0; copy_op := x;
        case 5: kind[x] := K_CANCEL;
        endswitch;
      endfor;
      if f = 1 then
        fate := F_ELSEWHERE;
      elsif f >= 2 then
        fate := F_AT;
        fate_rank := f - 2;
      endif;
      layout(n);
      reference();
      -- the other lane's candidate comes after the copy and at most after the last header
      if fate = F_AT & (fate_rank < copy_rank | fate_rank > header_total) then
        valid_scenario := false;
      endif;
    endif;
  endstartstate;
endruleset;



-- the compare of the context whose compare slot comes next

function entry_at(st: lane_r; l: list_t; c: ctx_t; i: slot_t): itemx_t;
var cx: context_r;
begin
  cx := st.ctx[l][c];
  if APPEND_BYPASS = 1 & st.app[l].busy & st.app[l].bkt = cx.bkt & st.app[l].slot = i & !st.app[l].taken then
    return st.app[l].item;
  endif;
  if st.list[l].valid[cx.bkt][i] then
    assert !isundefined(cx.rdata[i]) "valid slot without data";
    return cx.rdata[i];
  endif;
  return 0;
end;

-- first slot, in posting order, whose entry matches the context's key and is not hidden
function first_match(st: lane_r; l: list_t; c: ctx_t): 0..SLOTS;
var e: itemx_t;
    x: op_t;
begin
  x := st.ctx[l][c].op;
  for i: slot_t do
    e := entry_at(st, l, c, i);
    if e != 0 then
      if key_matches(x, e) & !st.ctx[l][c].mask[i] & !bypassed(st, l, x, e) then
        return i;
      endif;
    endif;
  endfor;
  return SLOTS;
end;

-- a matching entry that this walk may not see
function first_hidden(st: lane_r; l: list_t; c: ctx_t): itemx_t;
var e: itemx_t;
    x: op_t;
begin
  x := st.ctx[l][c].op;
  for i: slot_t do
    e := entry_at(st, l, c, i);
    if e != 0 then
      if key_matches(x, e) & (st.ctx[l][c].mask[i] | bypassed(st, l, x, e)) then
        return e;
      endif;
    endif;
  endfor;
  return 0;
end;


-- pipeline stages, each reading the registers as they stood at the start of the cycle (o)

procedure make_idle(l: list_t; c: ctx_t);
begin
  undefine s.ctx[l][c];
  s.ctx[l][c].phase := X_IDLE;
end;

procedure finish(x: op_t);
begin
  s.ophase[x] := O_DONE;
  undefine s.ocand[x];
  undefine s.opos[x];
  undefine s.ogen[x];
  s.ohit[x] := false;
end;

-- back to the queue, to walk again from bucket b
procedure requeue(x: op_t; b: bkt_t);
begin
  s.ophase[x] := O_QUEUED;
  s.opos[x] := b;
  undefine s.ocand[x];
  undefine s.ogen[x];
  s.ohit[x] := false;
end;

-- the walk that found nothing goes on from the bucket it read last, or from the head
procedure redo(x: op_t);
begin
  s.ophase[x] := O_QUEUED;
  undefine s.ogen[x];
end;

-- every other operation whose candidate was entry e walks again from its bucket
procedure removed(e: item_t; b: bkt_t);
begin
  if RESTART_ON_REMOVAL = 1 then
    for y: op_t do
      if s.ophase[y] = O_END & !isundefined(s.ocand[y]) then
        if s.ocand[y] = e then
          requeue(y, b);
        endif;
      endif;
    endfor;
  endif;
end;

procedure claims_unit(o: lane_r; decide: boolean);
var m: up_r;
    d: 0..4;
begin
  if o.upcount > 0 then
    m := o.up[0];
    for i: 0..UPQ-2 do
      s.up[i] := o.up[i+1];
    endfor;
    undefine s.up[UPQ-1];
    s.upcount := o.upcount - 1;
    switch m.kind
    case CU_SEARCH_RESULT:
      assert o.cu = CU_NONE & m.op = copy_op "unexpected search result";
      s.cu := CU_OPEN;
      s.cu_hit := m.hit;
    case CU_HEADER_HIT:
      assert (o.cu = CU_OPEN | o.cu = CU_DECIDED) & kind[m.op] = K_HEADER "unexpected header hit";
      if o.cu = CU_OPEN then
        if isundefined(s.cu_best) then
          s.cu_best := m.op;
        elsif m.op < s.cu_best then
          s.cu_best := m.op;
        endif;
      endif;
    case CU_CANCEL_ACK:
      assert o.cu = CU_DECIDED & m.op = copy_op "unexpected cancel acknowledge";
      s.cu := CU_ACKED;
    endswitch;
  endif;

  if decide then
    d := decision_of(o);
    s.cu := CU_DECIDED;
    s.down := true;
    switch d
    case 1:
      s.down_outcome := CD_LOST;
    case 2:
      s.down_outcome := CD_WON_SEARCH;
    case 3:
      s.down_outcome := CD_WON_HEADER;
      s.down_op := o.cu_best;
    case 4:
      s.down_outcome := CD_LOST;
    endswitch;
  endif;
end;

procedure compare(o: lane_r; l: list_t);
var c: ctx_t;
    cx: context_r;
    x: op_t;
    m: item_t;
    hit: 0..SLOTS;
begin
  c := 1 - o.parity;
  cx := o.ctx[l][c];
  s.found[l].op := 0;
  undefine s.found[l].item;

  if cx.phase = X_CMP then
    x := cx.op;
    hit := first_match(o, l, c);

    if hit = SLOTS then
      if o.list[l].next[cx.bkt] = BUCKETS then
        s.ophase[x] := O_END;
        s.ogen[x] := cx.gen;
        s.opos[x] := cx.bkt;
        make_idle(l, c);
      else
        s.ctx[l][c].phase := X_READ;
        s.ctx[l][c].bkt := o.list[l].next[cx.bkt];
        undefine s.ctx[l][c].gen;
        undefine s.ctx[l][c].rdata;
        undefine s.ctx[l][c].mask;
      endif;

    else
      m := entry_at(o, l, c, hit);
      s.ocand[x] := m;
      s.opos[x] := cx.bkt;
      s.found[l].op := x;
      s.found[l].item := m;
      if kind[m] = K_COPY then
        assert o.claim = CP_LIVE "header finds a copy that is not live";
        s.ophase[x] := O_CLAIM;
        s.ohit[x] := false;
      else
        s.ophase[x] := O_END;
      endif;
      make_idle(l, c);
    endif;
  endif;
end;

procedure move_positions(l: list_t; from: bkt_t; into: bkt_t);
begin
  for x: op_t do
    if list_of(x) = l & s.ophase[x] != O_DONE & !isundefined(s.opos[x]) then
      if s.opos[x] = from then
        s.opos[x] := into;
      endif;
    endif;
  endfor;
  for c: ctx_t do
    if READ_FOLLOWS_MOVE = 1 & s.ctx[l][c].phase = X_READ & s.ctx[l][c].bkt = from then
      s.ctx[l][c].bkt := into;
    endif;
  endfor;
end;

procedure merge_step(o: lane_r; l: list_t);
var m: merge_r;
    w: words_t;
    k: 0..SLOTS;
begin
  m := o.merge[l];
  if m.kind = M_PACK then
    undefine w;
    k := 0;
    for i: slot_t do
      if s.list[l].valid[m.first][i] then
        w[k] := m.rfirst[i];
        k := k + 1;
      endif;
    endfor;
    s.list[l].data[m.first] := w;
    for i: slot_t do
      s.list[l].valid[m.first][i] := i < k;
    endfor;
    s.list[l].fill := k;
    undefine s.merge[l];
    s.merge[l].kind := M_IDLE;

  elsif m.step = 1 then
    s.merge[l].rsecond := o.list[l].data[m.second];
    s.merge[l].step := 2;

  elsif m.step = 2 then
    undefine w;
    k := 0;
    for i: slot_t do
      if s.list[l].valid[m.first][i] then
        w[k] := m.rfirst[i];
        k := k + 1;
      endif;
    endfor;
    for i: slot_t do
      if s.list[l].valid[m.second][i] & k < SLOTS then
        w[k] := m.rsecond[i];
        k := k + 1;
        s.list[l].valid[m.second][i] := false;
      endif;
    endfor;
    s.list[l].data[m.first] := w;
    for i: slot_t do
      s.list[l].valid[m.first][i] := i < k;
    endfor;
    -- restart positions and waiting reads follow the moved entries
    move_positions(l, m.second, m.first);
    if m.kind = M_MERGE | live_in(s, l, m.second) = 0 then
      s.list[l].next[m.first] := s.list[l].next[m.second];
      if s.list[l].tail = m.second then
        s.list[l].tail := m.first;
        s.list[l].fill := k;
      endif;
      s.list[l].free[m.second] := true;
      undefine s.merge[l];
      s.merge[l].kind := M_IDLE;
    else
      s.merge[l].step := 3;
    endif;

  else
    undefine w;
    k := 0;
    for i: slot_t do
      if s.list[l].valid[m.second][i] then
        w[k] := m.rsecond[i];
        k := k + 1;
      endif;
    endfor;
    s.list[l].data[m.second] := w;
    for i: slot_t do
      s.list[l].valid[m.second][i] := i < k;
    endfor;
    if s.list[l].tail = m.second then
      s.list[l].fill := k;
    endif;
    undefine s.merge[l];
    s.merge[l].kind := M_IDLE;
  endif;
end;

-- a context read takes the bucket, the generation and the mask of the entries found by older walks
procedure read_bucket(o: lane_r; l: list_t; c: ctx_t; b: bkt_t);
var x: op_t;
    a: append_r;
begin
  x := o.ctx[l][c].op;
  a := o.app[l];
  s.ctx[l][c].bkt := b;
  s.ctx[l][c].rdata := o.list[l].data[b];
  s.ctx[l][c].gen := o.gen[l];
  for i: slot_t do
    if o.list[l].valid[b][i] then
      s.ctx[l][c].mask[i] := marked(o, l, x, o.list[l].data[b][i]);
    elsif a.busy & !a.taken & a.bkt = b & a.slot = i then
      s.ctx[l][c].mask[i] := marked(o, l, x, a.item);
    else
      s.ctx[l][c].mask[i] := false;
    endif;
  endfor;
  s.ctx[l][c].phase := X_CMP;
end;

procedure port(o: lane_r; l: list_t; start: boolean);
var c: ctx_t;
    b: bkt_t;
    w: words_t;
    mk: 0..3;
    reading: boolean;
begin
  c := o.parity;
  reading := false;
  if o.ctx[l][c].phase = X_READ then
    b := o.ctx[l][c].bkt;
    if !merge_pinned(o, l, b) then
      if passable(o, l, o.ctx[l][c].op, b) then
        b := o.list[l].next[b];
      endif;
      if !merge_pinned(o, l, b) then
        read_bucket(o, l, c, b);
        reading := true;
      endif;
    endif;
  endif;

  if reading then
    -- port taken by the context
  elsif o.app[l].busy then
    b := o.app[l].bkt;
    if !o.app[l].read then
      s.app[l].rdata := o.list[l].data[b];
      s.app[l].read := true;
    else
      w := o.app[l].rdata;
      w[o.app[l].slot] := o.app[l].item;
      s.list[l].data[b] := w;
      if !s.app[l].taken then
        s.list[l].valid[b][o.app[l].slot] := true;
      endif;
      undefine s.app[l];
      s.app[l].busy := false;
    endif;

  elsif o.merge[l].kind != M_IDLE then
    merge_step(o, l);

  elsif start then
    mk := merge_kind(o, l);
    if mk = 3 then
      s.merge[l].kind := M_PACK;
      s.merge[l].first := o.list[l].tail;
      s.merge[l].rfirst := o.list[l].data[o.list[l].tail];
    else
      if mk = 1 then
        s.merge[l].kind := M_MERGE;
      else
        s.merge[l].kind := M_COMPACT;
      endif;
      s.merge[l].first := o.list[l].head;
      s.merge[l].second := o.list[l].next[o.list[l].head];
      s.merge[l].rfirst := o.list[l].data[o.list[l].head];
    endif;
    s.merge[l].step := 1;
  endif;
end;

function oldest_open(st: lane_r): opx_t;
begin
  for z: op_t do
    if z <= st.arrived & st.ophase[z] != O_DONE then
      return z;
    endif;
  endfor;
  return 0;
end;

-- one walk start a list each cycle, oldest first; a cancel starts only as the oldest operation
procedure allocate(l: list_t);
var x: opx_t;
    c: 0..CONTEXTS;
begin
  x := 0;
  for y: op_t do
    if x = 0 & s.ophase[y] = O_QUEUED & list_of(y) = l & (kind[y] != K_CANCEL | oldest_open(s) = y) then
      x := y;
    endif;
  endfor;
  c := CONTEXTS;
  for d: ctx_t do
    if c = CONTEXTS & s.ctx[l][d].phase = X_IDLE then
      c := d;
    endif;
  endfor;
  if x = 0 | c = CONTEXTS then
    return;
  endif;

  if !isundefined(s.opos[x]) then
    s.ophase[x] := O_WALK;
    s.ctx[l][c].phase := X_READ;
    s.ctx[l][c].op := x;
    s.ctx[l][c].bkt := s.opos[x];
    undefine s.opos[x];
  elsif s.list[l].head = BUCKETS then
    s.ophase[x] := O_END;
    s.ogen[x] := s.gen[l];
  else
    s.ophase[x] := O_WALK;
    s.ctx[l][c].phase := X_READ;
    s.ctx[l][c].op := x;
    s.ctx[l][c].bkt := s.list[l].head;
  endif;
end;

-- a merge started in this cycle keeps the list until it ends
function can_append(o: lane_r; l: list_t): boolean;
begin
  if o.app[l].busy | o.merge[l].kind != M_IDLE | s.merge[l].kind != M_IDLE then
    return false;
  endif;
  if o.list[l].tail != BUCKETS & o.list[l].fill < SLOTS then
    return true;
  endif;
  return exists b: bkt_t do o.list[l].free[b] endexists;
end;

procedure append(l: list_t; x: op_t);
var b: bkt_t;
    i: slot_t;
    found: boolean;
begin
  if s.list[l].tail != BUCKETS & s.list[l].fill < SLOTS then
    b := s.list[l].tail;
    i := s.list[l].fill;
    s.list[l].fill := s.list[l].fill + 1;
  else
    found := false;
    for y: bkt_t do
      if !found & s.list[l].free[y] then
        found := true;
        b := y;
      endif;
    endfor;
    s.list[l].free[b] := false;
    if s.list[l].head = BUCKETS then
      s.list[l].head := b;
    else
      s.list[l].next[s.list[l].tail] := b;
    endif;
    s.list[l].tail := b;
    s.list[l].fill := 1;
    i := 0;
  endif;
  s.app[l].busy := true;
  s.app[l].item := x;
  s.app[l].bkt := b;
  s.app[l].slot := i;
  s.app[l].read := false;
  s.app[l].taken := false;
  s.gen[l] := s.gen[l] + 1;
end;

-- walk again from the bucket read last, because the list has grown since
function stale(o: lane_r; x: op_t): boolean;
begin
  return GENERATION_CHECK = 1 & o.ogen[x] != o.gen[list_of(x)];
end;

procedure commit(o: lane_r; var taken: array [item_t] of boolean);
var x: opx_t;
    e: item_t;
    b: bkt_t;
    found: boolean;
begin
  x := oldest_open(o);
  if x = 0 then
    return;
  endif;
  if o.ophase[x] != O_END & o.ophase[x] != O_WON then
    return;
  endif;
  found := !isundefined(o.ocand[x]);
  if found then
    e := o.ocand[x];
  endif;

  switch kind[x]
  case K_HEADER:
    if o.ophase[x] = O_WON then
      result(s, copy_op, x);
      finish(x);
    elsif found then
      b := bucket_of(s, PRQ, e);
      take(s, PRQ, e, taken);
      result(s, e, x);
      removed(e, b);
      finish(x);
    elsif stale(o, x) then
      redo(x);
    elsif live_count(o, UMQ) = CAPACITY then
      -- a held entry can still go to the claim's receive
      if !exists u: item_t do o.held[u] endexists then
        assert CHECK_DATA = 0 | exp_refused[x] "data: header refused where the sequential order appends it";
        s.refused[x] := true;
        finish(x);
      endif;
    elsif can_append(o, UMQ) then
      assert CHECK_DATA = 0 | !exp_refused[x] "data: header appended where the sequential order refuses it";
      append(UMQ, x);
      finish(x);
    endif;

  case K_POST:
    if found then
      if !(o.held[e] & HELD_WAIT = 1) then
        b := bucket_of(s, UMQ, e);
        take(s, UMQ, e, taken);
        result(s, x, e);
        removed(e, b);
        finish(x);
      endif;
    elsif stale(o, x) then
      redo(x);
    elsif can_append(o, PRQ) then
      append(PRQ, x);
      finish(x);
    endif;

  case K_COPY:
    if !found & stale(o, x) then
      redo(x);
    elsif can_append(o, PRQ) & s.upcount < UPQ then
      if found then
        assert !taken[e] "ownership: entry held and taken in one cycle";
        assert !o.held[e] "ownership: entry held twice";
        taken[e] := true;
        s.held[e] := true;
      endif;
      append(PRQ, x);
      send_up(s, CU_SEARCH_RESULT, x, found);
      s.claim := CP_LIVE;
      finish(x);
    endif;

  case K_CANCEL:
    if found then
      b := bucket_of(s, PRQ, e);
      take(s, PRQ, e, taken);
      assert CHECK_DATA = 0 | exp_cancelled[x] "data: cancel takes a receive that the sequential order does not";
      s.cancelled[x] := true;
      removed(e, b);
      finish(x);
    elsif stale(o, x) then
      redo(x);
    else
      assert CHECK_DATA = 0 | !exp_cancelled[x] "data: cancel finds nothing where the sequential order takes a receive";
      finish(x);
    endif;
  endswitch;
end;

procedure apply_decision(o: lane_r; var taken: array [item_t] of boolean);
var u: item_t;
    w: opx_t;
    b: bkt_t;
    found: boolean;
begin
  assert o.claim = CP_LIVE "unexpected decision: no live copy";
  s.down := false;
  undefine s.down_outcome;
  undefine s.down_op;

  found := false;
  for e: item_t do
    if s.held[e] then
      found := true;
      u := e;
    endif;
  endfor;

  -- the winner is the lane's oldest header waiting on the claim
  w := 0;
  for x: op_t do
    if w = 0 & s.ophase[x] = O_CLAIM then
      w := x;
    endif;
  endfor;

  switch o.down_outcome
  case CD_WON_SEARCH:
    assert found "unexpected decision: won search without a held entry";
    b := bucket_of(s, UMQ, u);
    take(s, UMQ, u, taken);
    result(s, copy_op, u);
    removed(u, b);
  case CD_LOST:
    if found then
      s.held[u] := false;
    endif;
  case CD_WON_HEADER:
    assert !found "unexpected decision: header won while a search hit is held";
    assert w != 0 & w = o.down_op "unexpected decision: winner is not the oldest header waiting on the copy";
    s.ophase[w] := O_WON;
    s.ohit[w] := false;
    undefine s.opos[w];
  endswitch;

  -- the copy leaves, and every other header waiting on it walks again from its bucket
  b := bucket_of(s, PRQ, copy_op);
  take(s, PRQ, copy_op, taken);
  for x: op_t do
    if s.ophase[x] = O_CLAIM then
      requeue(x, b);
    endif;
  endfor;
  s.claim := CP_GONE;
  send_up(s, CU_CANCEL_ACK, copy_op, false);
end;

-- hits of waiting headers go out oldest first; the last place is kept for the oldest unsettled header
procedure send_hit();
var x: opx_t;
    out: 0..NOPS;
begin
  x := 0;
  out := 0;
  for y: op_t do
    if s.ophase[y] = O_CLAIM then
      if s.ohit[y] then
        out := out + 1;
      elsif x = 0 then
        x := y;
      endif;
    endif;
  endfor;
  if x != 0 & s.upcount < UPQ then
    if out + 1 < hit_places | (HIT_RESERVE = 1 & oldest_unsettled(s) = x) then
      s.ohit[x] := true;
      send_up(s, CU_HEADER_HIT, x, true);
    endif;
  endif;
end;

procedure normalize();
begin
  for l: list_t do
    for b: bkt_t do
      if s.list[l].free[b] then
        s.list[l].next[b] := BUCKETS;
      endif;
      for i: slot_t do
        if !s.list[l].valid[b][i] then
          undefine s.list[l].data[b][i];
        endif;
      endfor;
    endfor;
    if s.list[l].tail = BUCKETS then
      s.list[l].fill := 0;
    endif;
  endfor;
  if s.cu != CU_OPEN then
    undefine s.cu_best;
  endif;
end;


ruleset deliver: boolean; decide: boolean; start_prq: boolean; start_umq: boolean do
  rule "cycle"
    valid_scenario &
    (!deliver | s.arrived < NOPS) &
    (!decide | decision_of(s) != 0) &
    (!start_prq | (merge_kind(s, PRQ) != 0 & !(s.ctx[PRQ][s.parity].phase = X_READ))) &
    (!start_umq | (merge_kind(s, UMQ) != 0 & !(s.ctx[UMQ][s.parity].phase = X_READ)))
  ==>
  var o: lane_r;
      taken: array [item_t] of boolean;
      shared: array [op_t] of boolean;
      back: array [op_t] of boolean;
  begin
    -- walk ends whose candidate an older walk end also holds, from the registers at the start of the cycle
    for x: op_t do
      shared[x] := false;
      back[x] := false;
    endfor;
    for z: op_t do
      for y: op_t do
        if shares(z, y) then
          shared[y] := true;
          if REQUEUE_YOUNGER = 1 then
            back[y] := true;
          else
            back[z] := true;
          endif;
        endif;
      endfor;
    endfor;

    o := s;
    for e: item_t do
      taken[e] := false;
    endfor;

    claims_unit(o, decide);

    for l: list_t do
      compare(o, l);
    endfor;

    for l: list_t do
      port(o, l, (l = PRQ & start_prq) | (l = UMQ & start_umq));
    endfor;

    for l: list_t do
      allocate(l);
    endfor;

    -- the younger walks again at once rather than at the older commit; the walks that its find hid
    -- are younger than the older finder too
    for x: op_t do
      if back[x] & s.ophase[x] = O_END then
        requeue(x, s.opos[x]);
      endif;
    endfor;

    commit(o, taken);

    if o.down then
      apply_decision(o, taken);
    endif;

    send_hit();

    if deliver then
      s.arrived := s.arrived + 1;
      s.ophase[s.arrived] := O_QUEUED;
    endif;

    -- a find is given up only when its entry leaves or an older walk end holds it too
    for x: op_t do
      if s.ophase[x] = O_QUEUED & (o.ophase[x] = O_END | o.ophase[x] = O_CLAIM) then
        if !isundefined(o.ocand[x]) then
          assert taken[o.ocand[x]] | shared[x] "order: a find given up to a younger walk";
        endif;
      endif;
    endfor;

    normalize();
    s.parity := 1 - o.parity;
  endrule;
endruleset;


-- properties

invariant "data: quiet state equals the sequential reference"
  (CHECK_DATA = 1 & valid_scenario & quiet()) ->
  (forall e: item_t do
     (isundefined(s.partner[e]) = isundefined(exp_partner[e])) &
     (!isundefined(s.partner[e]) -> s.partner[e] = exp_partner[e]) &
     (e <= NOPS -> (s.refused[e] = exp_refused[e] & s.cancelled[e] = exp_cancelled[e])) &
     (kind[e] = K_HEADER -> is_entry(s, UMQ, e) = exp_live[e]) &
     (kind[e] = K_POST -> is_entry(s, PRQ, e) = exp_live[e]) &
     (kind[e] = K_COPY -> (is_entry(s, PRQ, e) & s.claim = CP_LIVE) = exp_live[e])
   endforall);

invariant "order: messages and receives of one source pair in order"
  forall m1: item_t do forall m2: item_t do
    (kind[m1] = K_HEADER & kind[m2] = K_HEADER & rank[m1] < rank[m2] & source[m1] = source[m2] &
     !isundefined(s.partner[m1]) & !isundefined(s.partner[m2]) & tag[m1] = tag[m2])
    -> rank[s.partner[m1]] < rank[s.partner[m2]]
  endforall endforall;

invariant "ownership: a valid slot holds one entry"
  forall l: list_t do forall b: bkt_t do forall i: slot_t do
    (s.list[l].valid[b][i] & !s.list[l].free[b]) ->
    (!isundefined(s.list[l].data[b][i]) &
     forall b2: bkt_t do forall i2: slot_t do
       (s.list[l].valid[b2][i2] & !s.list[l].free[b2] & (b2 != b | i2 != i)) -> s.list[l].data[b2][i2] != s.list[l].data[b][i]
     endforall endforall)
  endforall endforall endforall;

invariant "ownership: a candidate is a live entry of its list"
  forall x: op_t do
    has_candidate(s, x) -> is_entry(s, list_of(x), s.ocand[x])
  endforall;

-- scenarios each configuration must reach

function comparing(st: lane_r; l: list_t): boolean;
begin
  return st.ctx[l][1 - st.parity].phase = X_CMP;
end;

function hidden_at_compare(st: lane_r; l: list_t): itemx_t;
begin
  if !comparing(st, l) then
    return 0;
  endif;
  return first_hidden(st, l, 1 - st.parity);
end;

-- the compare finds an entry that a younger operation holds as its candidate
function finds_younger_candidate(st: lane_r; l: list_t; k: kind_t): boolean;
var c: ctx_t;
    e: itemx_t;
begin
  c := 1 - st.parity;
  if !comparing(st, l) | first_match(st, l, c) = SLOTS | kind[st.ctx[l][c].op] != k then
    return false;
  endif;
  e := entry_at(st, l, c, first_match(st, l, c));
  return exists z: op_t do
    z > st.ctx[l][c].op & has_candidate(st, z) & st.ocand[z] = e
  endexists;
end;

function passes_found_bucket(st: lane_r; l: list_t): boolean;
var c: ctx_t;
    b: bkt_t;
begin
  c := st.parity;
  if st.ctx[l][c].phase != X_READ then
    return false;
  endif;
  b := st.ctx[l][c].bkt;
  return passable(st, l, st.ctx[l][c].op, b) & live_in(st, l, b) > 0;
end;

-- the oldest operation found nothing, and the list has grown since its last read
function commit_redo(st: lane_r; k: kind_t): boolean;
var x: opx_t;
begin
  x := oldest_open(st);
  return x != 0 & kind[x] = k & st.ophase[x] = O_END & isundefined(st.ocand[x]) & stale(st, x);
end;

cover "walk passes a receive found by an older header"
  COVERS = 0 | (config = 6 & hidden_at_compare(s, PRQ) != 0);

cover "third header of one key passes both receives"
  COVERS = 0 | (config = 6 & comparing(s, PRQ) & s.ctx[PRQ][1 - s.parity].op = 3 &
                first_match(s, PRQ, 1 - s.parity) = SLOTS & hidden_at_compare(s, PRQ) != 0);

cover "bucket of found entries passed over"
  COVERS = 0 | (config = 6 & passes_found_bucket(s, PRQ));

cover "find of the cycle before hidden by the bypass"
  COVERS = 0 | (exists l: list_t do comparing(s, l) & first_hidden(s, l, 1 - s.parity) != 0 &
                  bypassed(s, l, s.ctx[l][1 - s.parity].op, first_hidden(s, l, 1 - s.parity)) endexists);

cover "older cancel finds the receive a younger header found"
  COVERS = 0 | (config = 5 & finds_younger_candidate(s, PRQ, K_CANCEL));

cover "cancel takes the receive of a younger header, which walks again"
  COVERS = 0 | (config = 5 & exists x: op_t do exists y: op_t do
                 kind[x] = K_CANCEL & s.cancelled[x] & kind[y] = K_HEADER & y > x &
                 s.ophase[y] = O_QUEUED & !isundefined(s.opos[y]) endexists endexists);

cover "older header walking again finds a younger header's receive"
  COVERS = 0 | ((config = 0 | config = 6) & finds_younger_candidate(s, PRQ, K_HEADER));

cover "younger walk end sent back before the older commits"
  COVERS = 0 | exists z: op_t do exists y: op_t do
                 shares(z, y) & oldest_open(s) != z endexists endexists;

cover "header passes a copy found by an older header"
  COVERS = 0 | (config = 1 & hidden_at_compare(s, PRQ) = copy_op & copy_op != 0);

cover "older header finds a copy a younger header waits on"
  COVERS = 0 | ((config = 1 | config = 4) & finds_younger_candidate(s, PRQ, K_HEADER) &
                entry_at(s, PRQ, 1 - s.parity, first_match(s, PRQ, 1 - s.parity)) = copy_op);

cover "post and search share a message"
  COVERS = 0 | (config = 3 & exists x: op_t do exists y: op_t do
                 kind[x] = K_COPY & kind[y] = K_POST & has_candidate(s, x) & has_candidate(s, y) &
                 s.ocand[x] = s.ocand[y] endexists endexists);

cover "header walks again after an append"
  COVERS = 0 | (config = 0 & commit_redo(s, K_HEADER));

cover "post walks again after an append"
  COVERS = 0 | (config = 0 & commit_redo(s, K_POST));

cover "walk compares the append register"
  COVERS = 0 | (config = 0 & (exists l: list_t do
    comparing(s, l) & s.app[l].busy & !s.app[l].taken & s.app[l].bkt = s.ctx[l][1 - s.parity].bkt
  endexists));

cover "post commits while a header compares"
  COVERS = 0 | (config = 0 & ((oldest_open(s) != 0 & kind[oldest_open(s)] = K_POST & comparing(s, PRQ) &
                 s.ophase[oldest_open(s)] = O_END)));

cover "header refused with the unexpected list full"
  COVERS = 0 | (config = 0 & (exists x: op_t do s.refused[x] endexists));

cover "merge"
  COVERS = 0 | (config = 2 & (exists l: list_t do s.merge[l].kind = M_MERGE endexists));

cover "compaction"
  COVERS = 0 | (config = 2 & (exists l: list_t do s.merge[l].kind = M_COMPACT & s.merge[l].step = 3 endexists));

cover "tail packed in place"
  COVERS = 0 | (config = 2 & (exists l: list_t do s.merge[l].kind = M_PACK endexists));

cover "append waits for compaction"
  COVERS = 0 | (config = 2 & (exists l: list_t do
    s.merge[l].kind = M_COMPACT & oldest_open(s) != 0 & s.ophase[oldest_open(s)] = O_END
  endexists));

cover "restart position follows a merge"
  COVERS = 0 | (config = 2 & (exists l: list_t do s.merge[l].kind != M_IDLE & s.merge[l].step = 2 &
                 exists x: op_t do s.ophase[x] = O_QUEUED & !isundefined(s.opos[x]) endexists endexists));

cover "two headers wait on one copy"
  COVERS = 0 | (config = 1 & (exists x: op_t do exists y: op_t do
                 x < y & s.ophase[x] = O_CLAIM & s.ophase[y] = O_CLAIM endexists endexists));

cover "late header hit"
  COVERS = 0 | (config = 1 & ((s.cu = CU_DECIDED & s.upcount > 0 & s.up[0].kind = CU_HEADER_HIT)));

cover "header hit wins"
  COVERS = 0 | (config = 1 & ((s.down & s.down_outcome = CD_WON_HEADER)));

cover "claim lost"
  COVERS = 0 | ((config = 1 | config = 3) & ((s.down & s.down_outcome = CD_LOST)));

cover "header won while an older header of another key walks"
  COVERS = 0 | (config = 7 & s.down & s.down_outcome = CD_WON_HEADER & exists x: op_t do
                 x < s.down_op & kind[x] = K_HEADER & tag[x] != tag[copy_op] &
                 (s.ophase[x] = O_QUEUED | s.ophase[x] = O_WALK) endexists);

cover "won header waits for an older commit"
  COVERS = 0 | (config = 7 & exists y: op_t do s.ophase[y] = O_WON & oldest_open(s) != y endexists);

cover "oldest header takes the kept hit place"
  COVERS = 0 | (config = 4 & exists x: op_t do exists y: op_t do
                 x < y & s.ophase[x] = O_CLAIM & s.ohit[x] & s.ophase[y] = O_CLAIM & s.ohit[y] endexists endexists);

cover "search hit wins"
  COVERS = 0 | (config = 3 & ((s.down & s.down_outcome = CD_WON_SEARCH)));

cover "post waits at commit at a held entry"
  COVERS = 0 | (config = 3 & oldest_open(s) != 0 & kind[oldest_open(s)] = K_POST &
                has_candidate(s, oldest_open(s)) & s.held[s.ocand[oldest_open(s)]]);

cover "held entry released to a waiting post"
  COVERS = 0 | (config = 3 & s.down & s.down_outcome = CD_LOST & exists x: op_t do
                 kind[x] = K_POST & has_candidate(s, x) & s.held[s.ocand[x]] endexists);

cover "held entry taken while a post waits"
  COVERS = 0 | (config = 3 & s.down & s.down_outcome = CD_WON_SEARCH & exists x: op_t do
                 kind[x] = K_POST & has_candidate(s, x) & s.held[s.ocand[x]] endexists);

liveness "deadlock: every state can reach quiescence"
  quiet();
