const
  NOPS: 4;
  NPRE: 3;
  ITEMS: NOPS + NPRE;
  BUCKETS: 2;
  SLOTS: 2;
  CAPACITY: BUCKETS * SLOTS;
  CONTEXTS: 2;
  CLAIM_WAITS: 2;
  UPQ: 4;
  LAYOUTS: 7;
  CONFIGS: 5;
  -- one configuration, or all of them at -1
  CONFIG: -1;

  -- scenario covers and the reference comparison, off only in runs that show a check failing
  COVERS: 1;
  CHECK_DATA: 1;

  -- rule choices, 1 = the rule as this model checks it
  ORDERING_RULE: 1;
  CROSS_CHECK: 1;
  APPEND_BYPASS: 1;
  HELD_WAIT: 1;
  COPY_STAYS_VISIBLE: 1;
  MERGE_HOLDOFF: 1;
  RESERVE_FOR_OLDER: 1;
  HIT_WHEN_WAITING: 1;
  PACK_TAIL: 1;

type
  item_t: 1..ITEMS;
  op_t: 1..NOPS;
  opx_t: 0..NOPS;
  bkt_t: 0..BUCKETS-1;
  ptr_t: 0..BUCKETS;
  slot_t: 0..SLOTS-1;
  from_t: 0..SLOTS;
  count_t: 0..CAPACITY;
  ctx_t: 0..CONTEXTS-1;
  cw_t: 0..CLAIM_WAITS-1;
  tag_t: 0..1;
  code_t: 0..4;
  layout_t: 0..LAYOUTS-1;
  fate_code_t: 0..NOPS+2;
  config_t: 0..CONFIGS-1;

  list_t: enum { PRQ, UMQ };
  kind_t: enum { K_NONE, K_HEADER, K_POST, K_COPY };
  op_phase_t: enum { O_NONE, O_QUEUED, O_WALK, O_CWAIT, O_MATCH, O_END, O_DONE };
  ctx_phase_t: enum { X_IDLE, X_READ, X_CMP, X_WAIT };
  claim_phase_t: enum { CP_NONE, CP_LIVE, CP_DRAIN, CP_GONE };
  cu_state_t: enum { CU_NONE, CU_OPEN, CU_DECIDED, CU_ACKED };
  up_kind_t: enum { CU_SEARCH_RESULT, CU_HEADER_HIT, CU_CANCEL_ACK };
  outcome_t: enum { CD_LOST, CD_WON_SEARCH, CD_WON_HEADER };
  fate_t: enum { F_NONE, F_ELSEWHERE, F_AT };
  merge_kind_t: enum { M_IDLE, M_MERGE, M_COMPACT, M_PACK };

  words_t: array [slot_t] of item_t;

  list_r: record
    data: array [bkt_t] of words_t;
    valid: array [bkt_t] of array [slot_t] of boolean;
    next: array [bkt_t] of ptr_t;
    head: ptr_t;
    tail: ptr_t;
    fill: from_t;
    free: array [bkt_t] of boolean;
  end;

  context_r: record
    phase: ctx_phase_t;
    op: op_t;
    bkt: bkt_t;
    from: from_t;
    wait: slot_t;
    witem: item_t;
    rdata: words_t;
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
    omatch: array [op_t] of item_t;
    obegun: array [op_t] of boolean;
    xseen: array [op_t] of array [op_t] of boolean;
    oresume: array [op_t] of boolean;
    ocommit: array [op_t] of boolean;
    oxfrom: array [op_t] of boolean;
    ohit: array [op_t] of boolean;
    oloc_bkt: array [op_t] of bkt_t;
    oloc_from: array [op_t] of from_t;
    list: array [list_t] of list_r;
    ctx: array [list_t] of array [ctx_t] of context_r;
    app: array [list_t] of append_r;
    merge: array [list_t] of merge_r;
    held: array [item_t] of boolean;
    cw: array [cw_t] of op_t;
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
  wait_limit: 1..CLAIM_WAITS;

  -- sequential reference
  exp_partner: array [item_t] of item_t;
  exp_refused: array [op_t] of boolean;
  exp_live: array [item_t] of boolean;

  s: lane_r;


-- scenario helpers

function list_of(x: op_t): list_t;
begin
  if kind[x] = K_HEADER then
    return PRQ;
  else
    return UMQ;
  endif;
end;

function receive_matches(r: item_t; h: item_t): boolean;
begin
  return kind[h] = K_HEADER & kind[r] != K_HEADER & tag[r] = tag[h] &
         (kind[r] = K_COPY | source[r] = source[h]);
end;

-- entry e matches the key of operation x
function key_matches(x: op_t; e: item_t): boolean;
begin
  if kind[x] = K_HEADER then
    return receive_matches(e, x);
  else
    return receive_matches(x, e);
  endif;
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

function bucket_rank(st: lane_r; l: list_t; b: bkt_t): 0..BUCKETS;
var x: ptr_t;
    n: 0..BUCKETS;
begin
  n := 0;
  x := st.list[l].head;
  while x != BUCKETS & n < BUCKETS do
    if x = b then
      return n;
    endif;
    x := st.list[l].next[x];
    n := n + 1;
  endwhile;
  return BUCKETS;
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

procedure locate(st: lane_r; l: list_t; e: item_t; var b: bkt_t; var i: slot_t; var found: boolean);
begin
  found := false;
  for x: bkt_t do
    for y: slot_t do
      if !found & !st.list[l].free[x] & st.list[l].valid[x][y] & st.list[l].data[x][y] = e then
        found := true;
        b := x;
        i := y;
      endif;
    endfor;
  endfor;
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
var b: bkt_t;
    i: slot_t;
    found: boolean;
begin
  assert !taken[e] "ownership: entry taken twice in one cycle";
  taken[e] := true;
  if st.app[l].busy & st.app[l].item = e & !st.app[l].taken then
    st.app[l].taken := true;
  else
    locate(st, l, e, b, i, found);
    assert found "ownership: taken entry is not in its list";
    st.list[l].valid[b][i] := false;
    undefine st.list[l].data[b][i];
  endif;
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


-- claims unit seen from this lane

function header_pending(st: lane_r; bound: opx_t): boolean;
begin
  return exists x: op_t do
    kind[x] = K_HEADER & hrank[x] < bound &
    (st.ophase[x] = O_NONE | st.ophase[x] = O_QUEUED | st.ophase[x] = O_WALK |
     st.ophase[x] = O_CWAIT | st.ophase[x] = O_END)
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
    if header_pending(st, hrank[st.cu_best]) then
      return 0;
    endif;
    return 3;
  endif;
  return 0;
end;


-- context state

-- an entry committed after an older operation's walk began belongs to that operation's cross-check;
-- a copy is shared through the claims unit instead
function reserved(st: lane_r; x: op_t; e: item_t): boolean;
begin
  if RESERVE_FOR_OLDER = 0 | e > NOPS | kind[e] = K_COPY then
    return false;
  endif;
  return exists z: op_t do
    z < x & list_of(z) = list_of(x) & st.xseen[z][e] & key_matches(z, e) &
    st.ophase[z] != O_MATCH & st.ophase[z] != O_DONE
  endexists;
end;

function stands_at(c: context_r): boolean;
begin
  return c.phase = X_READ | c.phase = X_CMP | c.phase = X_WAIT;
end;

function free_wait(st: lane_r): 0..CLAIM_WAITS;
begin
  for r: cw_t do
    if r < wait_limit & isundefined(st.cw[r]) then
      return r;
    endif;
  endfor;
  return CLAIM_WAITS;
end;

function copy_waiters(st: lane_r): boolean;
begin
  if exists r: cw_t do !isundefined(st.cw[r]) endexists then
    return true;
  endif;
  if exists c: ctx_t do st.ctx[PRQ][c].phase = X_WAIT endexists then
    return true;
  endif;
  return exists x: op_t do
    (st.ophase[x] = O_QUEUED & st.oresume[x]) | (st.ophase[x] = O_END & st.ocommit[x])
  endexists;
end;

function copy_in_bucket(st: lane_r; b: bkt_t): boolean;
begin
  return copy_op != 0 & (st.claim = CP_LIVE | st.claim = CP_DRAIN) &
         exists i: slot_t do st.list[PRQ].valid[b][i] & st.list[PRQ].data[b][i] = copy_op endexists;
end;

function bucket_pinned(st: lane_r; l: list_t; b: bkt_t): boolean;
begin
  if MERGE_HOLDOFF = 0 then
    return false;
  endif;
  if exists c: ctx_t do stands_at(st.ctx[l][c]) & st.ctx[l][c].bkt = b endexists then
    return true;
  endif;
  return l = PRQ & copy_waiters(st) & copy_in_bucket(st, b);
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
  if s.claim = CP_DRAIN | decision_of(s) != 0 then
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
    if kind[x] = K_HEADER then
      competitor(prq, np, copy_live, headers);
      hrank[x] := headers;
      headers := headers + 1;
      found := false;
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
    else
      if kind[x] = K_COPY then
        copy_rank := headers;
      endif;
      found := false;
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
    endif;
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

function code_allowed(g: config_t; c1: code_t; c2: code_t; c3: code_t; c4: code_t; n: layout_t; f: fate_code_t): boolean;
var copies: 0..NOPS;
    headers: 0..NOPS;
    copy_at: 0..NOPS;
begin
  copies := 0;
  headers := 0;
  copy_at := 0;
  if c1 = 4 then copies := copies + 1; endif;
  if c2 = 4 then copies := copies + 1; endif;
  if c3 = 4 then copies := copies + 1; endif;
  if c4 = 4 then copies := copies + 1; endif;
  if copies > 1 then
    return false;
  endif;
  if f > 0 & copies = 0 then
    return false;
  endif;

  if CONFIG != -1 & CONFIG != g then
    return false;
  endif;
  switch g
  case 0:
    -- walks, contexts, commit order and cross-check: headers and posts on the posted list
    return copies = 0 & (n = 0 | n = 1 | n = 4 | n = 5 | n = 6);
  case 1, 4:
    -- claim copy, claim-wait registers and resumption (4: one claim-wait register)
    return c1 = 4 & (c2 = 0 | c2 = 2) & c3 = 0 & (c4 = 0 | c4 = 2) & c2 + c4 <= 2 & (n = 0 | n = 5 | n = 6);
  case 2:
    -- merge and compaction under walks and appends
    return copies = 0 & (n = 2 | n = 3);
  case 3:
    -- held unexpected entry
    return (c1 = 4 | c2 = 4) & (n = 4 | n = 5 | n = 6) & c1 != 1 & c2 != 1 & c3 != 1 & c4 != 1 & c1 != 3 & c3 != 3 & c4 != 3;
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
    wait_limit := CLAIM_WAITS;
    if g = 4 then
      wait_limit := 1;
    endif;
    copy_op := 0;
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
      for c: ctx_t do
        s.ctx[l][c].phase := X_IDLE;
      endfor;
      s.app[l].busy := false;
      s.merge[l].kind := M_IDLE;
    endfor;
    for e: item_t do
      s.held[e] := false;
    endfor;
    for x: op_t do
      s.ophase[x] := O_NONE;
      s.obegun[x] := false;
      s.oresume[x] := false;
      s.ocommit[x] := false;
      s.oxfrom[x] := false;
      s.ohit[x] := false;
      s.refused[x] := false;
      exp_refused[x] := false;
      for y: op_t do
        s.xseen[x][y] := false;
      endfor;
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

function entry_at(st: lane_r; l: list_t; c: ctx_t; i: slot_t): 0..ITEMS;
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

-- first slot, in posting order, whose entry matches the context's key
function first_match(st: lane_r; l: list_t; c: ctx_t): from_t;
var e: 0..ITEMS;
begin
  for i: slot_t do
    if i >= st.ctx[l][c].from then
      e := entry_at(st, l, c, i);
      if e != 0 then
        if key_matches(st.ctx[l][c].op, e) then
          return i;
        endif;
      endif;
    endif;
  endfor;
  return SLOTS;
end;

function blocked(st: lane_r; l: list_t; c: ctx_t): boolean;
begin
  if ORDERING_RULE = 0 then
    return false;
  endif;
  return exists d: ctx_t do
    d != c & stands_at(st.ctx[l][d]) & st.ctx[l][d].op < st.ctx[l][c].op &
    bucket_rank(st, l, st.ctx[l][d].bkt) <= bucket_rank(st, l, st.ctx[l][c].bkt)
  endexists;
end;


-- pipeline stages, each reading the registers as they stood at the start of the cycle (o)

procedure make_idle(l: list_t; c: ctx_t);
begin
  undefine s.ctx[l][c];
  s.ctx[l][c].phase := X_IDLE;
end;

procedure resume(y: op_t);
begin
  s.ohit[y] := false;
  if s.ocommit[y] then
    -- stopped by the commit cross-check: go on checking past the copy
    s.ocommit[y] := false;
    s.oxfrom[y] := true;
    s.ophase[y] := O_END;
  else
    s.ophase[y] := O_QUEUED;
    s.oresume[y] := true;
  endif;
end;

procedure finish(x: op_t);
begin
  s.ophase[x] := O_DONE;
  undefine s.omatch[x];
  undefine s.oloc_bkt[x];
  undefine s.oloc_from[x];
  s.oresume[x] := false;
  s.ocommit[x] := false;
  s.oxfrom[x] := false;
  s.ohit[x] := false;
  for y: op_t do
    s.xseen[x][y] := false;
  endfor;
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

procedure compare(o: lane_r; l: list_t; var taken: array [item_t] of boolean);
var c: ctx_t;
    cx: context_r;
    x: op_t;
    e: item_t;
    m: item_t;
    found: boolean;
    hit: from_t;
    r: 0..CLAIM_WAITS;
begin
  c := 1 - o.parity;
  cx := o.ctx[l][c];

  if cx.phase = X_CMP then
    x := cx.op;

    if blocked(o, l, c) then
      s.ctx[l][c].phase := X_READ;
      undefine s.ctx[l][c].rdata;
      return;
    endif;

    -- first match in posting order under the current valid bits
    hit := SLOTS;
    found := false;
    if first_match(o, l, c) < SLOTS then
      found := true;
      hit := first_match(o, l, c);
      m := entry_at(o, l, c, hit);
    endif;

    if found & reserved(o, x, m) then
      s.ctx[l][c].phase := X_READ;
      undefine s.ctx[l][c].rdata;
    elsif !found then
      if o.list[l].next[cx.bkt] = BUCKETS then
        s.ophase[x] := O_END;
        make_idle(l, c);
      else
        s.ctx[l][c].phase := X_READ;
        s.ctx[l][c].bkt := o.list[l].next[cx.bkt];
        s.ctx[l][c].from := 0;
        undefine s.ctx[l][c].rdata;
      endif;

    elsif kind[x] = K_HEADER & kind[m] = K_POST then
      take(s, PRQ, m, taken);
      s.ophase[x] := O_MATCH;
      s.omatch[x] := m;
      make_idle(l, c);

    elsif kind[x] = K_HEADER then
      s.oloc_bkt[x] := cx.bkt;
      s.oloc_from[x] := hit + 1;
      if o.claim = CP_DRAIN then
        -- decided copy: queue behind the waiters already resuming
        s.ophase[x] := O_QUEUED;
        s.oresume[x] := true;
        make_idle(l, c);
      else
        assert o.claim = CP_LIVE "header reaches a copy that is not live";
        r := free_wait(s);
        if r < CLAIM_WAITS then
          s.cw[r] := x;
          s.ophase[x] := O_CWAIT;
          send_up(s, CU_HEADER_HIT, x, true);
          make_idle(l, c);
        else
          s.ctx[l][c].phase := X_WAIT;
          s.ctx[l][c].wait := hit;
          if HIT_WHEN_WAITING = 1 then
            s.ohit[x] := true;
            send_up(s, CU_HEADER_HIT, x, true);
          endif;
        endif;
      endif;

    elsif kind[x] = K_POST then
      if o.held[m] & HELD_WAIT = 1 then
        s.ctx[l][c].phase := X_WAIT;
        s.ctx[l][c].wait := hit;
        s.ctx[l][c].witem := m;
      else
        take(s, UMQ, m, taken);
        s.ophase[x] := O_MATCH;
        s.omatch[x] := m;
        make_idle(l, c);
      endif;

    else
      assert !taken[m] "ownership: entry held and taken in one cycle";
      taken[m] := true;
      s.held[m] := true;
      s.ophase[x] := O_MATCH;
      s.omatch[x] := m;
      make_idle(l, c);
    endif;

  elsif cx.phase = X_WAIT then
    x := cx.op;
    if kind[x] = K_POST then
      if is_entry(o, l, cx.witem) then
        if !o.held[cx.witem] & !reserved(o, x, cx.witem) then
          take(s, UMQ, cx.witem, taken);
          s.ophase[x] := O_MATCH;
          s.omatch[x] := cx.witem;
          make_idle(l, c);
        endif;
      else
        s.ctx[l][c].phase := X_READ;
        s.ctx[l][c].from := cx.wait + 1;
        undefine s.ctx[l][c].wait;
        undefine s.ctx[l][c].witem;
        undefine s.ctx[l][c].rdata;
      endif;
    elsif o.claim = CP_LIVE then
      r := free_wait(s);
      if r < CLAIM_WAITS then
        s.cw[r] := x;
        s.ophase[x] := O_CWAIT;
        if !o.ohit[x] then
          s.ohit[x] := true;
          send_up(s, CU_HEADER_HIT, x, true);
        endif;
        make_idle(l, c);
      endif;
    endif;
  endif;
end;

procedure merge_step(o: lane_r; l: list_t);
var m: merge_r;
    w: words_t;
    k: 0..SLOTS;
    keep: 0..SLOTS;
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
    keep := k;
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

procedure port(o: lane_r; l: list_t; start: boolean);
var c: ctx_t;
    b: bkt_t;
    w: words_t;
    mk: 0..3;
begin
  c := o.parity;
  if o.ctx[l][c].phase = X_READ & !merge_pinned(o, l, o.ctx[l][c].bkt) then
    s.ctx[l][c].rdata := o.list[l].data[o.ctx[l][c].bkt];
    s.ctx[l][c].phase := X_CMP;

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

procedure allocate(l: list_t);
var x: opx_t;
begin
  for c: ctx_t do
    if s.ctx[l][c].phase = X_IDLE then
      x := 0;
      for y: op_t do
        if x = 0 & s.ophase[y] = O_QUEUED & list_of(y) = l then
          x := y;
        endif;
      endfor;
      if x != 0 then
        s.obegun[x] := true;
        if s.oresume[x] then
          s.oresume[x] := false;
          s.ophase[x] := O_WALK;
          s.ctx[l][c].phase := X_READ;
          s.ctx[l][c].op := x;
          s.ctx[l][c].bkt := s.oloc_bkt[x];
          s.ctx[l][c].from := s.oloc_from[x];
          undefine s.oloc_bkt[x];
          undefine s.oloc_from[x];
        elsif s.list[l].head = BUCKETS then
          s.ophase[x] := O_END;
        else
          s.ophase[x] := O_WALK;
          s.ctx[l][c].phase := X_READ;
          s.ctx[l][c].op := x;
          s.ctx[l][c].bkt := s.list[l].head;
          s.ctx[l][c].from := 0;
        endif;
      endif;
    endif;
  endfor;
end;


-- cross-check at commit: first entry, in posting order, committed since the walk began
function cross_candidate(st: lane_r; x: op_t): opx_t;
begin
  if CROSS_CHECK = 0 then
    return 0;
  endif;
  for z: op_t do
    if st.xseen[x][z] & key_matches(x, z) & is_entry(st, list_of(x), z) then
      if kind[x] = K_HEADER then
        if !(st.oxfrom[x] & z <= copy_op) & !(kind[z] = K_COPY & st.claim = CP_DRAIN) then
          return z;
        endif;
      elsif kind[x] = K_POST | !st.held[z] then
        return z;
      endif;
    endif;
  endfor;
  return 0;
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

  -- entries committed since a walk began are checked again at its commit
  for z: op_t do
    if z > x & s.obegun[z] & s.ophase[z] != O_DONE & list_of(z) = l then
      s.xseen[z][x] := true;
    endif;
  endfor;
end;

procedure commit(o: lane_r; var taken: array [item_t] of boolean);
var x: opx_t;
    y: opx_t;
    r: 0..CLAIM_WAITS;
    hit: boolean;
begin
  x := oldest_open(o);
  if x = 0 then
    return;
  endif;
  if o.ophase[x] != O_MATCH & o.ophase[x] != O_END then
    return;
  endif;

  if kind[x] = K_HEADER then
    if o.ophase[x] = O_MATCH then
      result(s, o.omatch[x], x);
      finish(x);
      return;
    endif;

    y := cross_candidate(o, x);

    if y != 0 & kind[y] = K_POST then
      take(s, PRQ, y, taken);
      result(s, y, x);
      finish(x);
    elsif y != 0 then
      -- the hit goes out at once, even while the header waits here for a claim-wait register
      r := free_wait(s);
      s.ocommit[x] := true;
      if !o.ohit[x] & (r < CLAIM_WAITS | HIT_WHEN_WAITING = 1) then
        s.ohit[x] := true;
        send_up(s, CU_HEADER_HIT, x, true);
      endif;
      if r < CLAIM_WAITS then
        s.cw[r] := x;
        s.ophase[x] := O_CWAIT;
      endif;
    elsif live_count(o, UMQ) = CAPACITY then
      assert CHECK_DATA = 0 | exp_refused[x] "data: header refused where the sequential order appends it";
      s.refused[x] := true;
      finish(x);
    elsif can_append(o, UMQ) then
      append(UMQ, x);
      finish(x);
    endif;

  elsif kind[x] = K_POST then
    if o.ophase[x] = O_MATCH then
      result(s, x, o.omatch[x]);
      finish(x);
      return;
    endif;

    y := cross_candidate(o, x);
    if y != 0 then
      if !(o.held[y] & HELD_WAIT = 1) then
        take(s, UMQ, y, taken);
        result(s, x, y);
        finish(x);
      endif;
    elsif can_append(o, PRQ) then
      append(PRQ, x);
      finish(x);
    endif;

  else
    hit := o.ophase[x] = O_MATCH;
    y := 0;
    if !hit then
      y := cross_candidate(o, x);
    endif;
    if can_append(o, PRQ) & s.upcount < UPQ then
      if y != 0 then
        assert !taken[y] "ownership: entry held and taken in one cycle";
        taken[y] := true;
        s.held[y] := true;
        hit := true;
      endif;
      append(PRQ, x);
      send_up(s, CU_SEARCH_RESULT, x, hit);
      s.claim := CP_LIVE;
      finish(x);
    endif;
  endif;
end;

procedure apply_decision(o: lane_r; var taken: array [item_t] of boolean);
var u: item_t;
    w: op_t;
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

  switch o.down_outcome
  case CD_WON_SEARCH:
    assert found "unexpected decision: won search without a held entry";
    take(s, UMQ, u, taken);
    result(s, copy_op, u);
  case CD_LOST:
    if found then
      s.held[u] := false;
    endif;
  case CD_WON_HEADER:
    w := o.down_op;
    assert !found "unexpected decision: header won while a search hit is held";
    assert (exists r: cw_t do !isundefined(s.cw[r]) & s.cw[r] = w endexists) |
           (exists c: ctx_t do s.ctx[PRQ][c].phase = X_WAIT & s.ctx[PRQ][c].op = w endexists) |
           (s.ophase[w] = O_END & s.ocommit[w] & s.ohit[w])
           "unexpected decision: winning header is not waiting on the copy";
    for r: cw_t do
      if !isundefined(s.cw[r]) then
        if s.cw[r] = w then
          undefine s.cw[r];
        endif;
      endif;
    endfor;
    for c: ctx_t do
      if s.ctx[PRQ][c].phase = X_WAIT & s.ctx[PRQ][c].op = w then
        make_idle(PRQ, c);
      endif;
    endfor;
    s.ophase[w] := O_MATCH;
    s.omatch[w] := copy_op;
    s.ocommit[w] := false;
    s.ohit[w] := false;
    undefine s.oloc_bkt[w];
    undefine s.oloc_from[w];
  endswitch;

  -- every other waiter resumes after the copy, oldest first when contexts are handed out
  for x: op_t do
    if s.ophase[x] = O_END & s.ocommit[x] then
      resume(x);
    endif;
  endfor;
  for r: cw_t do
    if !isundefined(s.cw[r]) then
      resume(s.cw[r]);
      undefine s.cw[r];
    endif;
  endfor;
  for c: ctx_t do
    if s.ctx[PRQ][c].phase = X_WAIT then
      resume(s.ctx[PRQ][c].op);
      make_idle(PRQ, c);
    endif;
  endfor;

  if COPY_STAYS_VISIBLE = 1 then
    s.claim := CP_DRAIN;
  else
    take(s, PRQ, copy_op, taken);
    s.claim := CP_GONE;
    send_up(s, CU_CANCEL_ACK, copy_op, false);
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
  begin
    o := s;
    for e: item_t do
      taken[e] := false;
    endfor;

    claims_unit(o, decide);

    for l: list_t do
      compare(o, l, taken);
    endfor;

    for l: list_t do
      port(o, l, (l = PRQ & start_prq) | (l = UMQ & start_umq));
    endfor;

    for l: list_t do
      allocate(l);
    endfor;

    commit(o, taken);

    if o.down then
      apply_decision(o, taken);
    endif;

    -- the copy leaves the list once every header waiting on it has resumed
    if s.claim = CP_DRAIN & !copy_waiters(s) then
      take(s, PRQ, copy_op, taken);
      s.claim := CP_GONE;
      send_up(s, CU_CANCEL_ACK, copy_op, false);
    endif;

    if deliver then
      s.arrived := s.arrived + 1;
      s.ophase[s.arrived] := O_QUEUED;
    endif;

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
     (e <= NOPS -> s.refused[e] = exp_refused[e]) &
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

-- scenarios each configuration must reach

function comparing(st: lane_r; l: list_t): boolean;
begin
  return st.ctx[l][1 - st.parity].phase = X_CMP;
end;

function wait_kind(st: lane_r; k: kind_t): boolean;
begin
  return exists c: ctx_t do
    st.ctx[UMQ][c].phase = X_WAIT & kind[st.ctx[UMQ][c].op] = k
  endexists;
end;

cover "ordering rule holds a younger walk"
  COVERS = 0 | (config = 0 & (exists l: list_t do comparing(s, l) & blocked(s, l, 1 - s.parity) endexists));

cover "walk compares the append register"
  COVERS = 0 | (config = 0 & (exists l: list_t do
    comparing(s, l) & s.app[l].busy & !s.app[l].taken & s.app[l].bkt = s.ctx[l][1 - s.parity].bkt
  endexists));

cover "walk waits for an older cross-check"
  COVERS = 0 | (config = 0 & (exists l: list_t do
    comparing(s, l) & !blocked(s, l, 1 - s.parity) & first_match(s, l, 1 - s.parity) < SLOTS &
    reserved(s, s.ctx[l][1 - s.parity].op,
             entry_at(s, l, 1 - s.parity, first_match(s, l, 1 - s.parity)))
  endexists));

cover "cross-check finds a receive"
  COVERS = 0 | (config = 0 & ((oldest_open(s) != 0 & kind[oldest_open(s)] = K_HEADER &
                 s.ophase[oldest_open(s)] = O_END & cross_candidate(s, oldest_open(s)) != 0)));

cover "cross-check finds a message"
  COVERS = 0 | (config = 0 & ((oldest_open(s) != 0 & kind[oldest_open(s)] = K_POST &
                 s.ophase[oldest_open(s)] = O_END & cross_candidate(s, oldest_open(s)) != 0)));

cover "post commits while a header compares"
  COVERS = 0 | (config = 0 & ((oldest_open(s) != 0 & kind[oldest_open(s)] = K_POST & comparing(s, PRQ) &
                 (s.ophase[oldest_open(s)] = O_END | s.ophase[oldest_open(s)] = O_MATCH))));

cover "merge"
  COVERS = 0 | (config = 2 & (exists l: list_t do s.merge[l].kind = M_MERGE endexists));

cover "compaction"
  COVERS = 0 | (config = 2 & (exists l: list_t do s.merge[l].kind = M_COMPACT & s.merge[l].step = 3 endexists));

cover "tail packed in place"
  COVERS = 0 | (config = 2 & (exists l: list_t do s.merge[l].kind = M_PACK endexists));

cover "append waits for compaction"
  COVERS = 0 | (config = 2 & (exists l: list_t do
    s.merge[l].kind = M_COMPACT & oldest_open(s) != 0 &
    (s.ophase[oldest_open(s)] = O_END | s.ophase[oldest_open(s)] = O_MATCH)
  endexists));

cover "two headers wait on one copy"
  COVERS = 0 | (config = 1 & (forall r: cw_t do !isundefined(s.cw[r]) endforall));

cover "header stopped at commit by the copy"
  COVERS = 0 | (config = 1 & (exists x: op_t do s.ophase[x] = O_CWAIT & s.ocommit[x] endexists));

cover "header reaches a decided copy"
  COVERS = 0 | (config = 1 & ((s.claim = CP_DRAIN & comparing(s, PRQ) & first_match(s, PRQ, 1 - s.parity) < SLOTS &
                 entry_at(s, PRQ, 1 - s.parity, first_match(s, PRQ, 1 - s.parity)) = copy_op)));

cover "waiter resumes behind the decided copy"
  COVERS = 0 | (config = 1 & ((s.claim = CP_DRAIN & exists x: op_t do s.ophase[x] = O_WALK & kind[x] = K_HEADER endexists)));

cover "late header hit"
  COVERS = 0 | (config = 1 & ((s.cu = CU_DECIDED & s.upcount > 0 & s.up[0].kind = CU_HEADER_HIT)));

cover "header refused with the unexpected list full"
  COVERS = 0 | (config = 0 & (exists x: op_t do s.refused[x] endexists));

cover "header waits at the copy in its context"
  COVERS = 0 | (config = 4 & (exists c: ctx_t do s.ctx[PRQ][c].phase = X_WAIT endexists));

cover "header waits at the commit stage for a claim-wait register"
  COVERS = 0 | (config = 4 & (exists x: op_t do s.ophase[x] = O_END & s.ocommit[x] & s.ohit[x] endexists));

cover "header at the commit stage wins the claim"
  COVERS = 0 | (config = 4 & ((s.down & s.down_outcome = CD_WON_HEADER &
                               s.ophase[s.down_op] = O_END & s.ocommit[s.down_op])));

cover "header hit wins"
  COVERS = 0 | (config = 1 & ((s.down & s.down_outcome = CD_WON_HEADER)));

cover "claim lost"
  COVERS = 0 | ((config = 1 | config = 3) & ((s.down & s.down_outcome = CD_LOST)));

cover "search hit wins"
  COVERS = 0 | (config = 3 & ((s.down & s.down_outcome = CD_WON_SEARCH)));

cover "post waits at a held entry"
  COVERS = 0 | (config = 3 & (wait_kind(s, K_POST)));

cover "held entry released to a waiting post"
  COVERS = 0 | (config = 3 & ((wait_kind(s, K_POST) & s.down & s.down_outcome = CD_LOST)));

cover "held entry taken while a post waits"
  COVERS = 0 | (config = 3 & ((wait_kind(s, K_POST) & s.down & s.down_outcome = CD_WON_SEARCH)));

cover "search cross-check holds a message"
  COVERS = 0 | (config = 3 & ((oldest_open(s) != 0 & kind[oldest_open(s)] = K_COPY &
                 s.ophase[oldest_open(s)] = O_END & cross_candidate(s, oldest_open(s)) != 0)));

liveness "deadlock: every state can reach quiescence"
  quiet();
