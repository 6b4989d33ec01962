const
  LANES: 2;
  HEADERS: 2;
  ANYS: 2;
  NUMBERS: 2;
  CLAIM_WAITS: 1;
  TAGS: 2;
  POSTS: 1;
  CANCELS: 1;
  DEPTH: 3;
  NOPS: HEADERS + ANYS + POSTS + CANCELS;

  -- scenario covers and the reference comparison, off only in runs that show a check failing
  COVERS: 1;
  CHECK_DATA: 1;

  -- rule choices, 1 = the rule as this model checks it
  HIT_FROM_CONTEXT: 1;
  REPORT_UNTIL_SEEN: 1;
  SEARCH_WAITS_ON_HELD: 1;
  CANCEL_COVERS_POSITION: 1;
  REFUSE_BEFORE_SEARCH: 1;
  FREE_AFTER_ACKS: 1;
  WAIT_FOR_OLDER: 1;
  KEY_WAIT: 1;
  RECORD_SHADOW: 1;
  BLOCK_BEFORE_PICK: 1;
  BLOCK_FROM_CANDIDATE: 1;
  LANE_ORDER: 1;
  HELD_WAIT: 1;
  ONE_WINNER: 1;

type
  lane_t: 0..LANES-1;
  tag_t: 0..TAGS-1;
  hdr_t: 0..HEADERS-1;
  any_t: 0..ANYS-1;
  num_t: 0..NUMBERS-1;
  acc_t: 0..NOPS-1;
  bound_t: 0..NOPS;
  count_t: 0..HEADERS;
  -- receives: any-source posts 0..ANYS-1, the specific post ANYS, none ANYS+1
  rcv_t: 0..ANYS+1;
  wait_t: 0..CLAIM_WAITS;

  hdr_phase_t: enum { H_IDLE, H_DISP, H_WALK, H_WREG, H_CWAIT, H_MATCHED, H_DONE, H_UNEXP, H_GONE };
  copy_phase_t: enum { C_IDLE, C_DISP, C_SEARCH, C_SDONE, C_LIVE, C_GONE };
  post_phase_t: enum { P_IDLE, P_DISP, P_WALK, P_MATCHED, P_DONE, P_LIVE, P_GONE };
  claim_state_t: enum { CL_FREE, CL_ACTIVE, CL_DECIDED };
  search_t: enum { S_NONE, S_MISS, S_HIT };
  up_kind_t: enum { CU_SEARCH_RESULT, CU_HEADER_HIT, CU_CANCEL_ACK };
  outcome_t: enum { CD_LOST, CD_WON_SEARCH, CD_WON_HEADER };
  cancel_result_t: enum { CR_NONE, CR_CANCELLED, CR_NOT_FOUND };

  up_t: record
    kind: up_kind_t;
    num: num_t;
    hit: boolean;
    stamp: hdr_t;
    -- not sent by the lane: the post whose copy was hit, so that a hit counted for the wrong claim is seen
    post: any_t;
  end;

  down_t: record
    num: num_t;
    outcome: outcome_t;
    stamp: hdr_t;
  end;

  up_queue_t: record
    item: array [0..DEPTH-1] of up_t;
    count: 0..DEPTH;
  end;

  down_queue_t: record
    item: array [0..DEPTH-1] of down_t;
    count: 0..DEPTH;
  end;

  claim_t: record
    state: claim_state_t;
    post: any_t;
    search: array [lane_t] of search_t;
    search_stamp: array [lane_t] of hdr_t;
    best: hdr_t;
    best_lane: lane_t;
    cancel: boolean;
    cancel_pos: count_t;
    ack: array [lane_t] of boolean;
  end;

var
  -- operations accepted so far
  accepted: bound_t;
  headers: count_t;
  anys: 0..ANYS;
  post_taken: boolean;
  cancel_taken: boolean;

  -- headers
  hlane: array [hdr_t] of lane_t;
  htag: array [hdr_t] of tag_t;
  hacc: array [hdr_t] of acc_t;
  hphase: array [hdr_t] of hdr_phase_t;
  hpos: array [hdr_t] of bound_t;
  hwait: array [hdr_t] of any_t;
  hhit: array [hdr_t] of boolean;
  hmatch: array [hdr_t] of rcv_t;
  hheld: array [hdr_t] of any_t;
  hreport: array [hdr_t] of boolean;
  hrecord: array [hdr_t] of boolean;

  -- any-source posts and their copies
  atag: array [any_t] of tag_t;
  aacc: array [any_t] of acc_t;
  anum: array [any_t] of num_t;
  cphase: array [lane_t] of array [any_t] of copy_phase_t;
  cpos: array [lane_t] of array [any_t] of count_t;
  chit: array [lane_t] of array [any_t] of hdr_t;

  -- specific post, always in lane 0
  ptag: tag_t;
  pacc: acc_t;
  pphase: post_phase_t;
  ppos: count_t;
  pmatch: hdr_t;

  -- claims unit
  claim: array [num_t] of claim_t;
  seen_oldest: array [lane_t] of count_t;
  up: array [lane_t] of up_queue_t;
  down: array [lane_t] of down_queue_t;

  -- results
  ihr: array [hdr_t] of rcv_t;
  irh: array [rcv_t] of hdr_t;
  irefused: array [any_t] of boolean;
  icancel: cancel_result_t;
  icancelled: array [any_t] of boolean;

  -- sequential reference
  rhr: array [hdr_t] of rcv_t;
  rrh: array [rcv_t] of hdr_t;
  rumq: array [hdr_t] of boolean;
  rlive: array [rcv_t] of boolean;
  rrefused: array [any_t] of boolean;
  rcancel: cancel_result_t;
  rcancelled: array [any_t] of boolean;


-- matching

function matches(h: hdr_t; r: rcv_t): boolean;
begin
  if r = ANYS then
    return hlane[h] = 0 & htag[h] = ptag;
  else
    return htag[h] = atag[r];
  endif;
end;

function rcv_acc(r: rcv_t): acc_t;
begin
  if r = ANYS then
    return pacc;
  else
    return aacc[r];
  endif;
end;

function in_lane(h: hdr_t; l: lane_t): boolean;
begin
  return hphase[h] != H_IDLE & hlane[h] = l;
end;

function post_in_lane(l: lane_t): boolean;
begin
  return pphase != P_IDLE & l = 0;
end;


-- channels

function up_space(l: lane_t): boolean;
begin
  return up[l].count < DEPTH;
end;

procedure send_up(l: lane_t; kind: up_kind_t; n: num_t; hit: boolean; stamp: hdr_t; a: any_t);
var m: up_t;
begin
  assert up[l].count < DEPTH "claim_up overflow";
  undefine m;
  m.kind := kind;
  m.num := n;
  m.hit := hit;
  if kind != CU_CANCEL_ACK & (kind = CU_HEADER_HIT | hit) then
    m.stamp := stamp;
  endif;
  m.post := a;
  up[l].item[up[l].count] := m;
  up[l].count := up[l].count + 1;
end;

procedure pop_up(l: lane_t);
begin
  for i: 0..DEPTH-2 do
    up[l].item[i] := up[l].item[i+1];
  endfor;
  undefine up[l].item[DEPTH-1];
  up[l].count := up[l].count - 1;
end;

procedure send_down(l: lane_t; n: num_t; outcome: outcome_t; stamp: hdr_t);
var m: down_t;
begin
  assert down[l].count < DEPTH "claim_down overflow";
  undefine m;
  m.num := n;
  m.outcome := outcome;
  if outcome = CD_WON_HEADER then
    m.stamp := stamp;
  endif;
  down[l].item[down[l].count] := m;
  down[l].count := down[l].count + 1;
end;

procedure pop_down(l: lane_t);
begin
  for i: 0..DEPTH-2 do
    down[l].item[i] := down[l].item[i+1];
  endfor;
  undefine down[l].item[DEPTH-1];
  down[l].count := down[l].count - 1;
end;


-- results against the reference

procedure result_matched(r: rcv_t; h: hdr_t);
begin
  assert isundefined(ihr[h]) "ownership: header matched twice";
  assert isundefined(irh[r]) "ownership: receive matched twice";
  if r != ANYS then
    assert !icancelled[r] & !irefused[r] "ownership: any-source receive completed twice";
  endif;
  assert CHECK_DATA = 0 | (!isundefined(rhr[h]) & rhr[h] = r) "data: match differs from the sequential order";
  ihr[h] := r;
  irh[r] := h;
end;


-- sequential reference, applied at acceptance

procedure ref_header(h: hdr_t);
var best: rcv_t;
begin
  best := ANYS + 1;
  for r: rcv_t do
    if r <= ANYS then
      if rlive[r] & matches(h, r) then
        if best = ANYS + 1 then
          best := r;
        elsif rcv_acc(r) < rcv_acc(best) then
          best := r;
        endif;
      endif;
    endif;
  endfor;
  if best = ANYS + 1 then
    rumq[h] := true;
  else
    rlive[best] := false;
    rhr[h] := best;
    rrh[best] := h;
  endif;
end;

procedure ref_receive(r: rcv_t);
var found: boolean;
begin
  found := false;
  for h: hdr_t do
    if !found & rumq[h] & matches(h, r) then
      found := true;
      rumq[h] := false;
      rhr[h] := r;
      rrh[r] := h;
    endif;
  endfor;
  if !found then
    rlive[r] := true;
  endif;
end;

function ref_any_would_match(a: any_t): boolean;
begin
  return exists h: hdr_t do rumq[h] & htag[h] = atag[a] endexists;
end;


-- lane state

function unfinished(h: hdr_t): boolean;
begin
  return hphase[h] = H_WALK | hphase[h] = H_WREG | hphase[h] = H_CWAIT;
end;

function lane_oldest(l: lane_t): count_t;
begin
  for h: hdr_t do
    if in_lane(h, l) & unfinished(h) then
      return h;
    endif;
  endfor;
  return HEADERS;
end;

function report_oldest(): count_t;
begin
  for h: hdr_t do
    if hphase[h] != H_IDLE & hreport[h] then
      return h;
    endif;
  endfor;
  return HEADERS;
end;

function waits_in_lane(l: lane_t): wait_t;
var n: wait_t;
begin
  n := 0;
  for h: hdr_t do
    if in_lane(h, l) & hphase[h] = H_CWAIT then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- acceptance index of the oldest operation in the lane that has arrived and not committed
function lane_head(l: lane_t): bound_t;
var best: bound_t;
begin
  best := NOPS;
  for h: hdr_t do
    if in_lane(h, l) & (unfinished(h) | hphase[h] = H_MATCHED) & hacc[h] < best then
      best := hacc[h];
    endif;
  endfor;
  for a: any_t do
    if (cphase[l][a] = C_SEARCH | cphase[l][a] = C_SDONE) & aacc[a] < best then
      best := aacc[a];
    endif;
  endfor;
  if post_in_lane(l) & (pphase = P_WALK | pphase = P_MATCHED) & pacc < best then
    best := pacc;
  endif;
  return best;
end;

-- acceptance index of the next item that dispatch hands to the lane
function lane_next(l: lane_t): bound_t;
var best: bound_t;
begin
  best := NOPS;
  for h: hdr_t do
    if in_lane(h, l) & hphase[h] = H_DISP & hacc[h] < best then
      best := hacc[h];
    endif;
  endfor;
  for a: any_t do
    if cphase[l][a] = C_DISP & aacc[a] < best then
      best := aacc[a];
    endif;
  endfor;
  if post_in_lane(l) & pphase = P_DISP & pacc < best then
    best := pacc;
  endif;
  return best;
end;

-- first posted-list entry of the lane at or after position x
function prq_next(l: lane_t; x: bound_t): rcv_t;
var best: rcv_t;
begin
  best := ANYS + 1;
  for a: any_t do
    if cphase[l][a] = C_LIVE & aacc[a] >= x then
      if best = ANYS + 1 then
        best := a;
      elsif aacc[a] < rcv_acc(best) then
        best := a;
      endif;
    endif;
  endfor;
  if post_in_lane(l) & pphase = P_LIVE & pacc >= x then
    if best = ANYS + 1 then
      best := ANYS;
    elsif pacc < rcv_acc(best) then
      best := ANYS;
    endif;
  endif;
  return best;
end;

-- first unexpected entry of the lane at or after stamp s
function umq_next(l: lane_t; s: count_t): count_t;
begin
  for h: hdr_t do
    if h >= s & in_lane(h, l) & hphase[h] = H_UNEXP then
      return h;
    endif;
  endfor;
  return HEADERS;
end;

-- a younger header compares an entry only behind every older header still walking
function header_may_compare(h: hdr_t; x: acc_t): boolean;
begin
  if LANE_ORDER = 0 then
    return true;
  endif;
  return forall o: hdr_t do
    (o < h & hlane[o] = hlane[h] & (hphase[o] = H_WALK | hphase[o] = H_WREG)) -> x < hpos[o]
  endforall;
end;

-- the same rule for walks of the unexpected list (specific post and copy searches)
function umq_may_compare(l: lane_t; x: acc_t; s: hdr_t): boolean;
var ok: boolean;
begin
  ok := true;
  for a: any_t do
    if cphase[l][a] = C_SEARCH & aacc[a] < x & !(s < cpos[l][a]) then
      ok := false;
    endif;
  endfor;
  if post_in_lane(l) & pphase = P_WALK & pacc < x & !(s < ppos) then
    ok := false;
  endif;
  return ok;
end;

function copy_of(l: lane_t; n: num_t): rcv_t;
begin
  for a: any_t do
    if cphase[l][a] = C_LIVE & anum[a] = n then
      return a;
    endif;
  endfor;
  return ANYS + 1;
end;


-- the claims unit's decision

function older_than_bound(b: -1..HEADERS): boolean;
var o: count_t;
begin
  if WAIT_FOR_OLDER = 0 then
    return false;
  endif;
  for l: lane_t do
    o := seen_oldest[l];
    if o < b then
      return true;
    endif;
  endfor;
  return report_oldest() < b;
end;

function all_down_space(): boolean;
begin
  return forall l: lane_t do down[l].count < DEPTH endforall;
end;

-- the key of a header is its tag, with the communicator folded in
function recorded_older_of_key(b: hdr_t): boolean;
begin
  if WAIT_FOR_OLDER = 0 | KEY_WAIT = 0 then
    return false;
  endif;
  return exists h: hdr_t do
    h < b & hphase[h] != H_IDLE & hrecord[h] & htag[h] = htag[b]
  endexists;
end;

function cancel_blocks(b: hdr_t): boolean;
begin
  return exists n: num_t do
    claim[n].state = CL_ACTIVE & claim[n].cancel &
    (BLOCK_FROM_CANDIDATE = 1 -> b >= claim[n].cancel_pos) &
    (BLOCK_FROM_CANDIDATE = 0 -> !older_than_bound(claim[n].cancel_pos))
  endexists;
end;

-- all search results in, none a hit, and a header hit
function candidate(n: num_t): boolean;
begin
  return claim[n].state = CL_ACTIVE & !isundefined(claim[n].best) &
         (forall l: lane_t do claim[n].search[l] = S_MISS endforall);
end;

function key_eligible(n: num_t): boolean;
begin
  return candidate(n) & !recorded_older_of_key(claim[n].best);
end;

-- one pick order: the youngest candidate that its key allows
function youngest_pick(n: num_t): boolean;
begin
  return forall m: num_t do key_eligible(m) -> claim[m].best <= claim[n].best endforall;
end;

function header_decidable(n: num_t): boolean;
begin
  return key_eligible(n) & !cancel_blocks(claim[n].best) &
         (BLOCK_BEFORE_PICK = 1 | youngest_pick(n));
end;

-- 0 none, 1 search hit, 2 cancel, 3 header hit
function decision_of(n: num_t): 0..3;
begin
  if claim[n].state != CL_ACTIVE | exists l: lane_t do claim[n].search[l] = S_NONE endexists then
    return 0;
  endif;
  if exists l: lane_t do claim[n].search[l] = S_HIT endexists then
    return 1;
  endif;
  if claim[n].cancel & (isundefined(claim[n].best) | claim[n].best >= claim[n].cancel_pos) &
     !older_than_bound(claim[n].cancel_pos + CANCEL_COVERS_POSITION - 1) then
    return 2;
  endif;
  if !isundefined(claim[n].best) & header_decidable(n) then
    return 3;
  endif;
  return 0;
end;


-- quiescence and the final comparison

function quiet(): boolean;
begin
  if accepted < NOPS then
    return false;
  endif;
  if exists l: lane_t do up[l].count != 0 | down[l].count != 0 endexists then
    return false;
  endif;
  if exists h: hdr_t do hphase[h] != H_DONE & hphase[h] != H_UNEXP & hphase[h] != H_GONE endexists then
    return false;
  endif;
  if exists l: lane_t do exists a: any_t do
      cphase[l][a] = C_DISP | cphase[l][a] = C_SEARCH | cphase[l][a] = C_SDONE endexists endexists then
    return false;
  endif;
  if pphase != P_DONE & pphase != P_LIVE & pphase != P_GONE then
    return false;
  endif;
  return forall n: num_t do
    claim[n].state = CL_FREE |
    (claim[n].state = CL_ACTIVE & !claim[n].cancel & isundefined(claim[n].best) &
     forall l: lane_t do claim[n].search[l] = S_MISS endforall)
  endforall;
end;


startstate
begin
  accepted := 0;
  headers := 0;
  anys := 0;
  post_taken := false;
  cancel_taken := false;
  for h: hdr_t do
    hphase[h] := H_IDLE;
    hreport[h] := false;
    hrecord[h] := false;
    hhit[h] := false;
    rumq[h] := false;
  endfor;
  for l: lane_t do
    for a: any_t do
      cphase[l][a] := C_IDLE;
    endfor;
    seen_oldest[l] := HEADERS;
    up[l].count := 0;
    down[l].count := 0;
  endfor;
  for a: any_t do
    irefused[a] := false;
    icancelled[a] := false;
    rrefused[a] := false;
    rcancelled[a] := false;
  endfor;
  for r: rcv_t do
    rlive[r] := false;
  endfor;
  for n: num_t do
    claim[n].state := CL_FREE;
  endfor;
  pphase := P_IDLE;
  if POSTS = 0 then
    post_taken := true;
    pphase := P_DONE;
  endif;
  if CANCELS = 0 then
    cancel_taken := true;
  endif;
  icancel := CR_NONE;
  rcancel := CR_NONE;
end;


-- header link

ruleset l: lane_t; t: tag_t do
  rule "accept header"
    headers < HEADERS & (POSTS = 1 | headers > 0 | l = 0)
  ==>
  var h: hdr_t;
  begin
    h := headers;
    hlane[h] := l;
    htag[h] := t;
    hacc[h] := accepted;
    hphase[h] := H_DISP;
    hreport[h] := true;
    hrecord[h] := true;
    accepted := accepted + 1;
    headers := headers + 1;
    ref_header(h);
  endrule;
endruleset;


-- host link

ruleset t: tag_t do
  rule "accept post"
    POSTS = 1 & !post_taken
  ==>
  begin
    post_taken := true;
    ptag := t;
    pacc := accepted;
    pphase := P_DISP;
    accepted := accepted + 1;
    ref_receive(ANYS);
  endrule;
endruleset;

ruleset t: tag_t do
  rule "accept any-source post"
    anys < ANYS & (anys > 0 | t = 0)
  ==>
  var a: any_t;
      free: boolean;
      n: num_t;
  begin
    a := anys;
    atag[a] := t;
    aacc[a] := accepted;
    accepted := accepted + 1;
    anys := anys + 1;

    free := false;
    for k: num_t do
      if !free & claim[k].state = CL_FREE then
        free := true;
        n := k;
      endif;
    endfor;

    if free then
      anum[a] := n;
      undefine claim[n];
      claim[n].state := CL_ACTIVE;
      claim[n].post := a;
      for l: lane_t do
        claim[n].search[l] := S_NONE;
        claim[n].ack[l] := false;
        cphase[l][a] := C_DISP;
      endfor;
      claim[n].cancel := false;
      ref_receive(a);
    else
      irefused[a] := true;
      if REFUSE_BEFORE_SEARCH = 1 | !ref_any_would_match(a) then
        rrefused[a] := true;
      else
        ref_receive(a);
      endif;
      assert CHECK_DATA = 0 | rrefused[a] "data: any-source post refused although a message waits";
    endif;
  endrule;
endruleset;

ruleset a: any_t do
  rule "accept any-source cancel"
    CANCELS = 1 & !cancel_taken
  ==>
  var n: num_t;
  begin
    cancel_taken := true;
    accepted := accepted + 1;

    if rlive[a] then
      rlive[a] := false;
      rcancel := CR_CANCELLED;
      rcancelled[a] := true;
    else
      rcancel := CR_NOT_FOUND;
    endif;

    if a < anys & !irefused[a] then
      n := anum[a];
      if claim[n].state = CL_ACTIVE & claim[n].post = a then
        claim[n].cancel := true;
        claim[n].cancel_pos := headers;
      else
        icancel := CR_NOT_FOUND;
      endif;
    else
      icancel := CR_NOT_FOUND;
    endif;
    if icancel != CR_NONE then
      assert CHECK_DATA = 0 | icancel = rcancel "data: any-source cancel result differs";
    endif;
  endrule;
endruleset;


-- record of headers from dispatch until finished

-- a header the lane has taken is still in its spine's shadow
function in_shadow(l: lane_t): boolean;
begin
  return exists h: hdr_t do in_lane(h, l) & hphase[h] != H_DISP & hreport[h] endexists;
end;

-- entries leave in dispatch order, on a valid report younger than them, or on an invalid report
-- once the shadow has passed
procedure retire(l: lane_t);
begin
  for h: hdr_t do
    if in_lane(h, l) & hphase[h] != H_DISP & hrecord[h] then
      if seen_oldest[l] < HEADERS then
        if h < seen_oldest[l] then
          hrecord[h] := false;
          cover "record entry leaves on a valid report" true;
        endif;
      elsif RECORD_SHADOW = 0 | !in_shadow(l) then
        hrecord[h] := false;
        cover "record entry leaves on an invalid report" true;
      endif;
    endif;
  endfor;
end;


-- dispatch to lanes

ruleset l: lane_t do
  rule "lane accepts from dispatch"
    lane_next(l) < NOPS
  ==>
  var x: bound_t;
  begin
    x := lane_next(l);
    for h: hdr_t do
      if in_lane(h, l) & hphase[h] = H_DISP & hacc[h] = x then
        hphase[h] := H_WALK;
        hpos[h] := 0;
        if REPORT_UNTIL_SEEN = 0 then
          hreport[h] := false;
        endif;
      endif;
    endfor;
    for a: any_t do
      if cphase[l][a] = C_DISP & aacc[a] = x then
        cphase[l][a] := C_SEARCH;
        cpos[l][a] := 0;
      endif;
    endfor;
    if post_in_lane(l) & pphase = P_DISP & pacc = x then
      pphase := P_WALK;
      ppos := 0;
    endif;
    retire(l);
  endrule;
endruleset;

-- claim_oldest through its output and spine registers
ruleset l: lane_t do
  rule "claims unit samples claim_oldest"
    seen_oldest[l] != lane_oldest(l) |
    (REPORT_UNTIL_SEEN = 1 & exists h: hdr_t do in_lane(h, l) & hreport[h] & hphase[h] != H_DISP endexists)
  ==>
  begin
    seen_oldest[l] := lane_oldest(l);
    if REPORT_UNTIL_SEEN = 1 then
      for h: hdr_t do
        if in_lane(h, l) & hphase[h] != H_DISP then
          hreport[h] := false;
        endif;
      endfor;
    endif;
    retire(l);
  endrule;
endruleset;


-- lane: header walks of the posted list

ruleset h: hdr_t do
  rule "header compares"
    hphase[h] = H_WALK & up_space(hlane[h]) &
    prq_next(hlane[h], hpos[h]) != ANYS + 1 &
    header_may_compare(h, rcv_acc(prq_next(hlane[h], hpos[h])))
  ==>
  var l: lane_t;
      r: rcv_t;
  begin
    l := hlane[h];
    r := prq_next(l, hpos[h]);
    if !matches(h, r) then
      hpos[h] := rcv_acc(r) + 1;
    elsif r = ANYS then
      pphase := P_GONE;
      hmatch[h] := r;
      hphase[h] := H_MATCHED;
      undefine hpos[h];
    else
      hwait[h] := r;
      if waits_in_lane(l) < CLAIM_WAITS then
        hphase[h] := H_CWAIT;
        undefine hpos[h];
        hhit[h] := true;
        send_up(l, CU_HEADER_HIT, anum[r], true, h, r);
      else
        -- no register free: the context stands at the copy
        hphase[h] := H_WREG;
        hpos[h] := aacc[r];
        if HIT_FROM_CONTEXT = 1 then
          hhit[h] := true;
          send_up(l, CU_HEADER_HIT, anum[r], true, h, r);
        endif;
      endif;
    endif;
  endrule;
endruleset;

ruleset h: hdr_t do
  rule "header enters claim-wait register"
    hphase[h] = H_WREG & waits_in_lane(hlane[h]) < CLAIM_WAITS & (hhit[h] | up_space(hlane[h]))
  ==>
  begin
    hphase[h] := H_CWAIT;
    undefine hpos[h];
    if !hhit[h] then
      hhit[h] := true;
      send_up(hlane[h], CU_HEADER_HIT, anum[hwait[h]], true, h, hwait[h]);
    endif;
  endrule;
endruleset;

ruleset h: hdr_t do
  rule "header commits"
    (hphase[h] = H_MATCHED | (hphase[h] = H_WALK & prq_next(hlane[h], hpos[h]) = ANYS + 1)) &
    lane_head(hlane[h]) = hacc[h]
  ==>
  begin
    if hphase[h] = H_MATCHED then
      result_matched(hmatch[h], h);
      hphase[h] := H_DONE;
      undefine hmatch[h];
    else
      hphase[h] := H_UNEXP;
    endif;
    undefine hpos[h];
    undefine hwait[h];
  endrule;
endruleset;


-- lane: walks of the unexpected list

-- a post whose first match is held waits there
rule "post compares"
  pphase = P_WALK & umq_next(0, ppos) < HEADERS & umq_may_compare(0, pacc, umq_next(0, ppos)) &
  !(HELD_WAIT = 1 & htag[umq_next(0, ppos)] = ptag & !isundefined(hheld[umq_next(0, ppos)]))
==>
var u: hdr_t;
begin
  u := umq_next(0, ppos);
  if htag[u] != ptag then
    ppos := u + 1;
  else
    hphase[u] := H_GONE;
    pmatch := u;
    pphase := P_MATCHED;
    undefine ppos;
  endif;
endrule;

rule "post commits"
  (pphase = P_MATCHED | (pphase = P_WALK & umq_next(0, ppos) = HEADERS)) & lane_head(0) = pacc
==>
begin
  if pphase = P_MATCHED then
    result_matched(ANYS, pmatch);
    pphase := P_DONE;
    undefine pmatch;
  else
    pphase := P_LIVE;
    undefine ppos;
  endif;
endrule;

ruleset l: lane_t; a: any_t do
  rule "search compares"
    cphase[l][a] = C_SEARCH & umq_next(l, cpos[l][a]) < HEADERS &
    umq_may_compare(l, aacc[a], umq_next(l, cpos[l][a])) &
    !(SEARCH_WAITS_ON_HELD = 1 & htag[umq_next(l, cpos[l][a])] = atag[a] &
      !isundefined(hheld[umq_next(l, cpos[l][a])]))
  ==>
  var u: hdr_t;
  begin
    u := umq_next(l, cpos[l][a]);
    if htag[u] != atag[a] | !isundefined(hheld[u]) then
      cpos[l][a] := u + 1;
    else
      hheld[u] := a;
      chit[l][a] := u;
      cphase[l][a] := C_SDONE;
      undefine cpos[l][a];
    endif;
  endrule;
endruleset;

ruleset l: lane_t; a: any_t do
  rule "copy commits"
    (cphase[l][a] = C_SDONE | (cphase[l][a] = C_SEARCH & umq_next(l, cpos[l][a]) = HEADERS)) &
    lane_head(l) = aacc[a] & up_space(l)
  ==>
  begin
    if cphase[l][a] = C_SDONE then
      send_up(l, CU_SEARCH_RESULT, anum[a], true, chit[l][a], a);
    else
      send_up(l, CU_SEARCH_RESULT, anum[a], false, 0, a);
    endif;
    cphase[l][a] := C_LIVE;
    undefine cpos[l][a];
    undefine chit[l][a];
  endrule;
endruleset;


-- lane: decisions

ruleset l: lane_t do
  rule "lane applies decision"
    down[l].count > 0 & up_space(l)
  ==>
  var m: down_t;
      r: rcv_t;
      a: any_t;
      held: boolean;
      u: hdr_t;
  begin
    m := down[l].item[0];
    pop_down(l);
    r := copy_of(l, m.num);
    assert r != ANYS + 1 "unexpected decision: no copy of the claim in the lane";
    a := r;

    held := false;
    for h: hdr_t do
      if in_lane(h, l) & hphase[h] = H_UNEXP & !isundefined(hheld[h]) then
        if hheld[h] = a then
          held := true;
          u := h;
        endif;
      endif;
    endfor;

    switch m.outcome
    case CD_WON_SEARCH:
      assert held "unexpected decision: won search without a held entry";
      hphase[u] := H_GONE;
      undefine hheld[u];
      result_matched(a, u);
    case CD_LOST:
      if held then
        undefine hheld[u];
      endif;
    case CD_WON_HEADER:
      assert !held "unexpected decision: header won while a search hit is held";
      assert in_lane(m.stamp, l) & (hphase[m.stamp] = H_CWAIT | (hphase[m.stamp] = H_WREG & hhit[m.stamp]))
             & hwait[m.stamp] = a "unexpected decision: winning header is not waiting on the copy";
      cover "header wins from its context" COVERS = 0 | (CLAIM_WAITS > 1 | ANYS = 1 | NUMBERS = 1 | hphase[m.stamp] = H_WREG);
      hmatch[m.stamp] := a;
      hphase[m.stamp] := H_MATCHED;
      hhit[m.stamp] := false;
      undefine hwait[m.stamp];
      undefine hpos[m.stamp];
    endswitch;

    for h: hdr_t do
      if in_lane(h, l) & (hphase[h] = H_CWAIT | hphase[h] = H_WREG) & hwait[h] = a then
        hphase[h] := H_WALK;
        hpos[h] := aacc[a] + 1;
        hhit[h] := false;
        undefine hwait[h];
      endif;
    endfor;

    cphase[l][a] := C_GONE;
    send_up(l, CU_CANCEL_ACK, m.num, false, 0, a);
  endrule;
endruleset;


-- claims unit: messages up

ruleset l: lane_t do
  rule "claims unit receives"
    up[l].count > 0
  ==>
  var m: up_t;
      n: num_t;
  begin
    m := up[l].item[0];
    pop_up(l);
    n := m.num;
    switch m.kind
    case CU_SEARCH_RESULT:
      assert claim[n].state = CL_ACTIVE & claim[n].post = m.post & claim[n].search[l] = S_NONE
             "unexpected search result";
      if m.hit then
        claim[n].search[l] := S_HIT;
        claim[n].search_stamp[l] := m.stamp;
      else
        claim[n].search[l] := S_MISS;
      endif;
    case CU_HEADER_HIT:
      assert claim[n].state != CL_FREE "unexpected header hit: claim number is free";
      assert claim[n].post = m.post "unexpected header hit: counted for a later claim on the number";
      cover "late header hit ignored" COVERS = 0 | claim[n].state = CL_DECIDED;
      if claim[n].state = CL_ACTIVE then
        if isundefined(claim[n].best) then
          claim[n].best := m.stamp;
          claim[n].best_lane := l;
        elsif m.stamp < claim[n].best then
          claim[n].best := m.stamp;
          claim[n].best_lane := l;
        endif;
      endif;
    case CU_CANCEL_ACK:
      if FREE_AFTER_ACKS = 1 then
        assert claim[n].state = CL_DECIDED & claim[n].post = m.post & !claim[n].ack[l] "unexpected cancel acknowledge";
        claim[n].ack[l] := true;
        if forall k: lane_t do claim[n].ack[k] endforall then
          undefine claim[n];
          claim[n].state := CL_FREE;
        endif;
      endif;
    endswitch;
  endrule;
endruleset;


-- claims unit: decision

ruleset n: num_t do
  rule "claims unit decides"
    decision_of(n) != 0 & all_down_space()
  ==>
  var winner: lane_t;
      found: boolean;
      a: any_t;
      d: 0..3;
  begin
    a := claim[n].post;
    d := decision_of(n);
    if d = 1 then
      found := false;
      for l: lane_t do
        if claim[n].search[l] = S_HIT then
          if !found then
            found := true;
            winner := l;
          elsif claim[n].search_stamp[l] < claim[n].search_stamp[winner] then
            winner := l;
          endif;
        endif;
      endfor;
      cover "search hit wins" true;
      for l: lane_t do
        if l = winner | (ONE_WINNER = 0 & claim[n].search[l] = S_HIT) then
          send_down(l, n, CD_WON_SEARCH, 0);
        else
          send_down(l, n, CD_LOST, 0);
        endif;
      endfor;
      if claim[n].cancel then
        icancel := CR_NOT_FOUND;
        assert CHECK_DATA = 0 | icancel = rcancel "data: any-source cancel result differs";
      endif;
    elsif d = 2 then
      cover "cancel wins" true;
      for l: lane_t do
        send_down(l, n, CD_LOST, 0);
      endfor;
      assert !icancelled[a] & isundefined(irh[a]) "ownership: any-source receive completed twice";
      icancelled[a] := true;
      icancel := CR_CANCELLED;
      assert CHECK_DATA = 0 | (icancel = rcancel & rcancelled[a]) "data: any-source cancel result differs";
    else
      cover "header hit wins" true;
      cover "header hit wins over a pending cancel" COVERS = 0 | claim[n].cancel;
      cover "header decided past an older header of another key"
        COVERS = 0 | exists h: hdr_t do
          h < claim[n].best & (unfinished(h) | hphase[h] = H_DISP) & htag[h] != htag[claim[n].best]
        endexists;
      for l: lane_t do
        if l = claim[n].best_lane then
          send_down(l, n, CD_WON_HEADER, claim[n].best);
        else
          send_down(l, n, CD_LOST, 0);
        endif;
      endfor;
      if claim[n].cancel then
        icancel := CR_NOT_FOUND;
        assert CHECK_DATA = 0 | icancel = rcancel "data: any-source cancel result differs";
      endif;
    endif;
    claim[n].state := CL_DECIDED;
    if FREE_AFTER_ACKS = 0 then
      undefine claim[n];
      claim[n].state := CL_FREE;
    endif;
  endrule;
endruleset;


-- the only state without a next step is quiescence, so a stuck state is a deadlock
rule "idle"
  quiet()
==>
begin
endrule;


-- properties

-- an unfinished header older than the candidate, with its key
function holds_back(n: num_t; h: hdr_t): boolean;
begin
  return candidate(n) & h < claim[n].best & hrecord[h] & htag[h] = htag[claim[n].best] &
         (unfinished(h) | hphase[h] = H_DISP);
end;

cover "candidate held back by an older header of its key walking"
  COVERS = 0 | exists n: num_t do exists h: hdr_t do
    holds_back(n, h) & hphase[h] = H_WALK & seen_oldest[hlane[h]] = h
  endexists endexists;

cover "candidate held back by a header in dispatch"
  COVERS = 0 | exists n: num_t do exists h: hdr_t do
    holds_back(n, h) & hphase[h] = H_DISP
  endexists endexists;

-- the lane was idle when its report was sampled and has taken a header of the claim's key since
cover "candidate held back by a header in its lane's shadow"
  COVERS = 0 | exists n: num_t do exists h: hdr_t do
    holds_back(n, h) & hphase[h] != H_DISP & seen_oldest[hlane[h]] = HEADERS & hreport[h]
  endexists endexists;

cover "finished header kept behind an older unfinished one of its lane"
  COVERS = 0 | exists h: hdr_t do exists k: hdr_t do
    k < h & hrecord[h] & hphase[h] != H_DISP & !unfinished(h) & in_lane(k, hlane[h]) & unfinished(k)
  endexists endexists;

cover "cancel held back by the dispatch report"
  COVERS = 0 | exists n: num_t do
    claim[n].state = CL_ACTIVE & claim[n].cancel &
    (forall l: lane_t do claim[n].search[l] = S_MISS & seen_oldest[l] >= claim[n].cancel_pos endforall) &
    report_oldest() < claim[n].cancel_pos
  endexists;

-- headers A and B of different keys, the cancel accepted between them
cover "two candidates of different keys eligible around a cancel"
  COVERS = 0 | ANYS = 1 | NUMBERS = 1 |
  exists n: num_t do exists m: num_t do
    key_eligible(n) & key_eligible(m) & htag[claim[n].best] != htag[claim[m].best] &
    exists k: num_t do
      claim[k].state = CL_ACTIVE & claim[k].cancel &
      claim[n].best < claim[k].cancel_pos & claim[m].best >= claim[k].cancel_pos
    endexists
  endexists endexists;

cover "post waits at a held entry"
  COVERS = 0 | POSTS = 0 |
  (pphase = P_WALK & umq_next(0, ppos) < HEADERS &
   htag[umq_next(0, ppos)] = ptag & !isundefined(hheld[umq_next(0, ppos)]));

cover "search waits at a held entry"
  COVERS = 0 | ANYS = 1 | NUMBERS = 1 |
  exists l: lane_t do exists a: any_t do
    cphase[l][a] = C_SEARCH & umq_next(l, cpos[l][a]) < HEADERS &
    htag[umq_next(l, cpos[l][a])] = atag[a] & !isundefined(hheld[umq_next(l, cpos[l][a])])
  endexists endexists;

cover "claim number reused"
  COVERS = 0 | ANYS = 1 |
  (anys = ANYS & !irefused[0] & !irefused[1] & anum[0] = anum[1]);

cover "any-source post refused"
  COVERS = 0 | NUMBERS > 1 | exists a: any_t do irefused[a] endexists;

cover "header resumes after a lost claim and waits on another"
  COVERS = 0 | ANYS = 1 |
  exists h: hdr_t do
    (hphase[h] = H_CWAIT | hphase[h] = H_WREG) & hwait[h] = 1 & aacc[0] < aacc[1] &
    htag[h] = atag[0] & cphase[hlane[h]][0] = C_GONE
  endexists;

invariant "order: one source matches receives in posting order"
  forall h1: hdr_t do forall h2: hdr_t do
    (h1 < h2 & !isundefined(ihr[h1]) & !isundefined(ihr[h2]) &
     hlane[h1] = hlane[h2] & matches(h1, ihr[h2]) & matches(h2, ihr[h1]))
    -> rcv_acc(ihr[h1]) < rcv_acc(ihr[h2])
  endforall endforall;

invariant "data: quiet state equals the sequential reference"
  (CHECK_DATA = 1 & quiet()) ->
  ((forall h: hdr_t do
     (isundefined(rhr[h]) = isundefined(ihr[h])) &
     (!isundefined(rhr[h]) -> rhr[h] = ihr[h]) &
     (rumq[h] = (hphase[h] = H_UNEXP))
   endforall) &
   (rlive[ANYS] = (pphase = P_LIVE)) &
   (forall a: any_t do
     (rlive[a] = (!irefused[a] & !icancelled[a] & isundefined(irh[a]))) &
     (rrefused[a] = irefused[a]) &
     (rcancelled[a] = icancelled[a])
   endforall) &
   (rcancel = icancel));


