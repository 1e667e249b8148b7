-- HDMB request pipeline S1 and S2, one rule firing per core_clk edge

const
  PAGES : 2;
  LINES : 2;
  FLIPS : 2;
  QUEUE : 3;
  RESERVE : 1;
  HOST_REQUESTS : 3;
  DEVICE_REQUESTS : 2;
  BYPASS : false;
  CHECK_S2_HIT_ON_FREE : true;
  MARK_AFTER_GO : true;
  MARK_ON_REARM : true;
  STEAL_AHEAD : true;
  REASSIGN_CHECKS_S2 : true;
  GRANT_DELAY : false;

type
  page_t : 0..PAGES-1;
  line_t : 0..LINES-1;
  addr_t : 0..PAGES*LINES-1;
  flip_t : 0..FLIPS-1;
  slot_t : 0..QUEUE-1;
  count_t : 0..QUEUE;

  kind_t : enum { READ, WRITE, DEVICE };

  flip_state_t : enum { FREE, TD_ACTIVE, TD_WAITWR, TD_CANCEL, TD_BIASWR,
                        TH_RECALL, TH_BIASWR, DRAIN };

  bit_t : enum { CLEARED, PENDING, ISSUED };

  request_t : record
    valid : boolean;
    kind : kind_t;
    page : page_t;
    line : line_t;
  end;

  -- S2 holds what S1 registered for it
  stage2_t : record
    request : request_t;
    match_flip : array [flip_t] of boolean;
    match_queue : array [slot_t] of boolean;
    match_previous : boolean;
    bit : array [flip_t] of boolean;
    flip_candidate : flip_t;
    queue_candidate : slot_t;
  end;

  flip_entry_t : record
    state : flip_state_t;
    page : page_t;
    bits : array [line_t] of bit_t;
    snapshot : array [addr_t] of boolean;
    written : boolean;
  end;

  queue_entry_t : record
    valid : boolean;
    kind : kind_t;
    page : page_t;
    line : line_t;
    flip : flip_t;
    waiting : boolean;
    marked : boolean;
  end;

  -- what the last edge changed, for the S2 correction
  last_edge_t : record
    flip_allocated : boolean;
    flip : flip_t;
    to_device : boolean;
    queue_allocated : boolean;
    queue : slot_t;
    flip_freed : array [flip_t] of boolean;
    queue_freed : array [slot_t] of boolean;
    rearmed : array [flip_t] of boolean;
  end;

var
  stage1 : request_t;
  stage2 : stage2_t;
  last : last_edge_t;
  flip : array [flip_t] of flip_entry_t;
  queue : array [slot_t] of queue_entry_t;
  older : array [slot_t] of array [slot_t] of boolean;
  -- both pages sit in one bank, one row each
  bias : array [page_t] of boolean;
  bank_valid : boolean;
  bank_row : page_t;
  bank_bit : boolean;
  steal_phase : 0..2;
  steal_flip : flip_t;
  release_slot : slot_t;
  release_scheduled : boolean;
  release_s2 : boolean;
  write_in_flight : array [addr_t] of boolean;
  all_busy : boolean;
  owns : array [page_t] of boolean;
  requested : array [page_t] of boolean;
  recall : array [page_t] of boolean;
  device_input : page_t;
  device_input_full : boolean;
  host_budget : 0..HOST_REQUESTS;
  device_budget : 0..DEVICE_REQUESTS;
  idle : boolean;
  grant_wait : array [flip_t] of boolean;

function addr_of(p : page_t; l : line_t) : addr_t;
begin
  return p * LINES + l;
end;

function page_of(a : addr_t) : page_t;
begin
  return a / LINES;
end;

function bitmap_state(s : flip_state_t) : boolean;
begin
  return s = TD_ACTIVE | s = TD_CANCEL;
end;

function under(q : slot_t; f : flip_t) : boolean;
begin
  return queue[q].valid & !queue[q].waiting & queue[q].flip = f;
end;

function queue_under(f : flip_t) : boolean;
begin
  return exists q : slot_t do under(q, f) end;
end;

function marked_write_under(f : flip_t) : boolean;
begin
  return exists q : slot_t do under(q, f) & queue[q].marked & queue[q].kind = WRITE end;
end;

function oldest_under(f : flip_t; skip : boolean; skipped : slot_t) : slot_t;
begin
  for q : slot_t do
    if under(q, f) & !(skip & q = skipped)
       & !(exists r : slot_t do under(r, f) & !(skip & r = skipped) & older[r][q] end) then
      return q;
    end;
  end;
  error "no queue entry under flip";
end;

function waiting_exists() : boolean;
begin
  return exists q : slot_t do queue[q].valid & queue[q].waiting end;
end;

function oldest_waiting_page() : page_t;
begin
  for q : slot_t do
    if queue[q].valid & queue[q].waiting
       & !(exists r : slot_t do queue[r].valid & queue[r].waiting & older[r][q] end) then
      return queue[q].page;
    end;
  end;
  error "no waiting entry";
end;

function queue_used() : count_t;
var n : count_t;
begin
  n := 0;
  for q : slot_t do
    if queue[q].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- reference for marked: the line's bit in the flip table at the start of the S2 cycle
function true_marked(p : page_t; l : line_t) : boolean;
begin
  return exists f : flip_t do
    flip[f].state != FREE & flip[f].page = p & bitmap_state(flip[f].state) & flip[f].bits[l] != CLEARED
  end;
end;

function quiet() : boolean;
begin
  return !stage1.valid & !stage2.request.valid & !release_scheduled & !release_s2
    & steal_phase = 0 & !device_input_full
    & (forall f : flip_t do flip[f].state = FREE end)
    & (forall q : slot_t do !queue[q].valid end)
    & (forall a : addr_t do !write_in_flight[a] end)
    & (forall p : page_t do !recall[p] & !requested[p] end);
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.page;
  undefine r.line;
end;

procedure clear_stage2();
begin
  clear_request(stage2.request);
  undefine stage2.match_flip;
  undefine stage2.match_queue;
  undefine stage2.match_previous;
  undefine stage2.bit;
  undefine stage2.flip_candidate;
  undefine stage2.queue_candidate;
end;

procedure free_flip(f : flip_t);
begin
  flip[f].state := FREE;
  undefine flip[f].page;
  undefine flip[f].bits;
  undefine flip[f].snapshot;
  undefine flip[f].written;
end;

procedure clear_last();
begin
  last.flip_allocated := false;
  undefine last.flip;
  undefine last.to_device;
  last.queue_allocated := false;
  undefine last.queue;
  for f : flip_t do
    last.flip_freed[f] := false;
    last.rearmed[f] := false;
  end;
  for q : slot_t do
    last.queue_freed[q] := false;
  end;
end;

startstate "reset"
begin
  clear_request(stage1);
  clear_stage2();
  clear_last();
  for f : flip_t do
    free_flip(f);
  end;
  for q : slot_t do
    queue[q].valid := false;
    undefine queue[q].kind;
    undefine queue[q].page;
    undefine queue[q].line;
    undefine queue[q].flip;
    undefine queue[q].waiting;
    undefine queue[q].marked;
    for r : slot_t do
      older[q][r] := false;
    end;
  end;
  for p : page_t do
    bias[p] := false;
    owns[p] := false;
    requested[p] := false;
    recall[p] := false;
  end;
  bank_valid := false;
  undefine bank_row;
  undefine bank_bit;
  steal_phase := 0;
  undefine steal_flip;
  release_scheduled := false;
  undefine release_slot;
  release_s2 := false;
  for a : addr_t do
    write_in_flight[a] := false;
  end;
  all_busy := false;
  undefine device_input;
  device_input_full := false;
  host_budget := HOST_REQUESTS;
  device_budget := DEVICE_REQUESTS;
  idle := false;
  for f : flip_t do
    grant_wait[f] := false;
  end;
end;

-- One clock edge. Inputs: a host request offered to S1 or a device request put in the dev_
-- input register (input), one GO, write response or recall acknowledge (response), and
-- whether a waiting bias write takes the bank (steal).
ruleset input : 0..2*PAGES*LINES+PAGES; response : 0..FLIPS*LINES+PAGES*LINES+PAGES;
        steal : boolean do

rule "clock"
  (input > 0 & input <= 2*PAGES*LINES -> host_budget > 0)
  & (input > 2*PAGES*LINES ->
       (device_budget > 0 & !device_input_full
        & !owns[input-2*PAGES*LINES-1] & !requested[input-2*PAGES*LINES-1]))
  & ((response > 0 & response <= FLIPS*LINES) ->
       (flip[(response-1)/LINES].state != FREE & bitmap_state(flip[(response-1)/LINES].state)
        & flip[(response-1)/LINES].bits[(response-1)%LINES] = ISSUED))
  & ((response > FLIPS*LINES & response <= FLIPS*LINES+PAGES*LINES) ->
       write_in_flight[response-FLIPS*LINES-1])
  & (response > FLIPS*LINES+PAGES*LINES -> recall[response-FLIPS*LINES-PAGES*LINES-1])
  & (steal -> (steal_phase = 0 & exists f : flip_t do
                 (flip[f].state = TD_BIASWR | flip[f].state = TH_BIASWR) & !flip[f].written end))
==>
var
  offer : 0..2*PAGES*LINES;
  go : 0..FLIPS*LINES;
  event : 0..PAGES*LINES+PAGES;
  ask : 0..PAGES;
  -- S2
  hit_flip : array [flip_t] of boolean;
  hit_queue : array [slot_t] of boolean;
  flip_hit : boolean;
  hit : flip_t;
  queue_hit : boolean;
  queue_flip : flip_t;
  queue_waiting : boolean;
  enqueue_waiting : boolean;
  reassign : boolean;
  marked : boolean;
  device_bias : boolean;
  pass : boolean;
  enqueue : boolean;
  enqueue_flip : flip_t;
  allocate : boolean;
  allocate_to_device : boolean;
  grant_now : boolean;
  -- S1
  next2 : stage2_t;
  -- edge bookkeeping
  next_last : last_edge_t;
  go_flip : flip_t;
  go_line : line_t;
  issued : boolean;
  q : slot_t;
  p : page_t;
  found : boolean;
  next_release : boolean;
  next_release_slot : slot_t;
  next_steal : 0..2;
  free_after : 0..QUEUE;
  undecided : 0..1;
  admit : boolean;
begin
  offer := 0;
  ask := 0;
  if input > 2*PAGES*LINES then
    ask := input - 2*PAGES*LINES;
  else
    offer := input;
  end;
  go := 0;
  event := 0;
  if response > FLIPS*LINES then
    event := response - FLIPS*LINES;
  else
    go := response;
  end;

  next_last.flip_allocated := false;
  next_last.queue_allocated := false;
  for f : flip_t do
    next_last.flip_freed[f] := false;
    next_last.rearmed[f] := false;
  end;
  for r : slot_t do
    next_last.queue_freed[r] := false;
  end;
  if go > 0 then
    go_flip := (go-1)/LINES;
    go_line := (go-1)%LINES;
  end;

  ---------------------------------------------------------------- S1
  -- match against this cycle's tables and against the request in S2
  next2.request := stage1;
  if stage1.valid then
    if stage2.request.valid then
      next2.match_previous := stage2.request.page = stage1.page;
    else
      next2.match_previous := false;
    end;
    for f : flip_t do
      next2.match_flip[f] := flip[f].state != FREE & flip[f].page = stage1.page;
      next2.bit[f] := false;
      if stage1.kind != DEVICE & next2.match_flip[f] & bitmap_state(flip[f].state) then
        if flip[f].bits[stage1.line] != CLEARED then
          next2.bit[f] := true;
        end;
        -- the bit is taken after this cycle's GO clear
        if MARK_AFTER_GO & go > 0 then
          if go_flip = f & go_line = stage1.line then
            next2.bit[f] := false;
          end;
        end;
      end;
    end;
    for r : slot_t do
      next2.match_queue[r] := queue[r].valid & queue[r].page = stage1.page;
    end;

    -- free candidates, skipping the ones S2 may take now; waiting pages go first
    found := waiting_exists();
    for f : flip_t do
      if !found & flip[f].state = FREE
         & !(stage2.request.valid & !isundefined(stage2.flip_candidate) & stage2.flip_candidate = f) then
        found := true;
        next2.flip_candidate := f;
      end;
    end;
    if !found then
      undefine next2.flip_candidate;
    end;
    -- device requests never enqueue, so they hold no queue entry
    found := stage1.kind = DEVICE;
    for r : slot_t do
      if !found & !queue[r].valid
         & !(stage2.request.valid & !isundefined(stage2.queue_candidate) & stage2.queue_candidate = r) then
        found := true;
        next2.queue_candidate := r;
      end;
    end;
    if !found then
      undefine next2.queue_candidate;
    end;
  else
    undefine next2.match_previous;
    undefine next2.match_flip;
    undefine next2.bit;
    undefine next2.match_queue;
    undefine next2.flip_candidate;
    undefine next2.queue_candidate;
  end;

  ---------------------------------------------------------------- S2
  pass := false;
  enqueue := false;
  enqueue_waiting := false;
  allocate := false;
  grant_now := false;
  if stage2.request.valid then
    -- correct the registered vectors for the last edge
    for f : flip_t do
      hit_flip[f] := stage2.match_flip[f] & !last.flip_freed[f];
      if stage2.match_previous & last.flip_allocated then
        if last.flip = f then
          hit_flip[f] := true;
        end;
      end;
    end;
    for r : slot_t do
      hit_queue[r] := stage2.match_queue[r] & !last.queue_freed[r];
      if stage2.match_previous & last.queue_allocated then
        if last.queue = r then
          hit_queue[r] := true;
        end;
      end;
    end;
    flip_hit := exists f : flip_t do hit_flip[f] end;
    queue_hit := exists r : slot_t do hit_queue[r] end;
    if flip_hit then
      for f : flip_t do
        if hit_flip[f] then
          hit := f;
        end;
      end;
      assert flip[hit].state != FREE & flip[hit].page = stage2.request.page "S2 matched a stale flip entry";
    end;
    for r : slot_t do
      if hit_queue[r] then
        assert queue[r].valid & queue[r].page = stage2.request.page "S2 matched a stale queue entry";
        queue_waiting := queue[r].waiting;
        if !queue[r].waiting then
          queue_flip := queue[r].flip;
        end;
      end;
    end;

    -- bias bit with the flip override
    if flip_hit then
      device_bias := flip[hit].state = TD_BIASWR | flip[hit].state = TH_RECALL;
    else
      assert bank_valid "bank read of the request was lost";
      assert bank_row = stage2.request.page "bit select used another request's row";
      device_bias := bank_bit;
    end;

    if stage2.request.kind != DEVICE then
      marked := false;
      for f : flip_t do
        if hit_flip[f] & stage2.bit[f] then
          marked := true;
        end;
        -- a to-device flip allocated or re-armed at the last edge is marked on every line
        if hit_flip[f] & stage2.match_previous & last.flip_allocated then
          if last.flip = f & last.to_device then
            marked := true;
          end;
        end;
        if MARK_ON_REARM & hit_flip[f] & last.rearmed[f] then
          marked := true;
        end;
      end;
      assert marked = true_marked(stage2.request.page, stage2.request.line)
        "marked differs from the line's ownership";

      if BYPASS & marked & stage2.request.kind = WRITE then
        pass := true;
      elsif flip_hit then
        enqueue := true;
        enqueue_flip := hit;
      elsif queue_hit then
        enqueue := true;
        enqueue_waiting := queue_waiting;
        if !queue_waiting then
          enqueue_flip := queue_flip;
        end;
      elsif !device_bias then
        pass := true;
      elsif isundefined(stage2.flip_candidate) then
        enqueue := true;
        enqueue_waiting := true;
      else
        allocate := true;
        allocate_to_device := false;
        enqueue := true;
        enqueue_flip := stage2.flip_candidate;
      end;
    else
      -- A request with no free candidate is dropped like a hit, because S1 kept the last free
      -- entry for the request ahead of it.
      if flip_hit | queue_hit then
      elsif device_bias then
        grant_now := true;
      elsif isundefined(stage2.flip_candidate) then
      else
        allocate := true;
        allocate_to_device := true;
      end;
    end;

    if pass then
      assert !owns[stage2.request.page] "host request passed to a device-owned page";
      if !(BYPASS & marked & stage2.request.kind = WRITE) then
        assert !(exists r : slot_t do queue[r].valid & queue[r].page = stage2.request.page end)
          "request passed a queued request of its page";
      end;
      assert !release_s2 "S3 taken by a release and a passing request";
    end;
  end;

  ---------------------------------------------------------------- release in S1 slot
  if release_scheduled then
    q := release_slot;
    assert queue[q].valid "release of an empty queue entry";
    assert !(exists r : slot_t do queue[r].valid & queue[r].page = queue[q].page & older[r][q] end)
      "release out of arrival order";
    assert !owns[queue[q].page] "queued request released to a device-owned page";
    assert flip[queue[q].flip].state = DRAIN | flip[queue[q].flip].state = TD_CANCEL
      "release from a flip that is not draining";
  end;

  ---------------------------------------------------------------- flip engine
  -- GO
  if go > 0 then
    flip[go_flip].bits[go_line] := CLEARED;
  end;

  -- one RdOwnNoData per cycle over all entries
  issued := false;
  for f : flip_t do
    for l : line_t do
      if !issued & flip[f].state = TD_ACTIVE then
        if flip[f].bits[l] = PENDING then
          issued := true;
          flip[f].bits[l] := ISSUED;
        end;
      end;
    end;
  end;

  -- write responses and recall acknowledges
  if event > 0 & event <= PAGES*LINES then
    write_in_flight[event-1] := false;
    for f : flip_t do
      if flip[f].state = TD_WAITWR then
        flip[f].snapshot[event-1] := false;
      end;
    end;
  end;

  for f : flip_t do
    switch flip[f].state
    case TD_ACTIVE:
      if marked_write_under(f) & QUEUE - queue_used() <= RESERVE then
        flip[f].state := TD_CANCEL;
      elsif forall l : line_t do flip[f].bits[l] = CLEARED end then
        flip[f].state := TD_WAITWR;
        undefine flip[f].bits;
        for b : addr_t do
          flip[f].snapshot[b] := write_in_flight[b];
        end;
      end;
    case TD_WAITWR:
      if forall b : addr_t do !flip[f].snapshot[b] end then
        undefine flip[f].snapshot;
        if marked_write_under(f) then
          flip[f].state := TD_CANCEL;
          for l : line_t do
            flip[f].bits[l] := CLEARED;
          end;
        else
          flip[f].state := TD_BIASWR;
          flip[f].written := false;
        end;
      end;
    case TD_CANCEL:
      if !queue_under(f)
         & !(stage2.request.valid & stage2.match_flip[f])
         & (forall l : line_t do flip[f].bits[l] != ISSUED end) then
        flip[f].state := TD_ACTIVE;
        for l : line_t do
          flip[f].bits[l] := PENDING;
        end;
        next_last.rearmed[f] := true;
      end;
    case TD_BIASWR:
      -- with GRANT_DELAY the grant edge comes a cycle after the row write, as with a registered grant
      if GRANT_DELAY & flip[f].written & !grant_wait[f] then
        grant_wait[f] := true;
      elsif flip[f].written then
        grant_wait[f] := false;
        -- grant edge
        p := flip[f].page;
        assert requested[p] & !owns[p] "grant not asked for";
        owns[p] := true;
        requested[p] := false;
        if queue_under(f) | (CHECK_S2_HIT_ON_FREE & stage2.request.valid & stage2.match_flip[f]) then
          flip[f].state := TH_RECALL;
          undefine flip[f].written;
          recall[p] := true;
        else
          free_flip(f);
          next_last.flip_freed[f] := true;
        end;
      end;
    case TH_RECALL:
      if event > PAGES*LINES then
        if event-PAGES*LINES-1 = flip[f].page then
          recall[flip[f].page] := false;
          owns[flip[f].page] := false;
          flip[f].state := TH_BIASWR;
          flip[f].written := false;
        end;
      end;
    case TH_BIASWR:
      if flip[f].written then
        flip[f].state := DRAIN;
        undefine flip[f].written;
      end;
    case DRAIN:
      if !queue_under(f) & !(CHECK_S2_HIT_ON_FREE & stage2.request.valid & stage2.match_flip[f]) then
        free_flip(f);
        next_last.flip_freed[f] := true;
      end;
    else
    end;

  end;

  -- A free entry goes to the oldest waiting page, but not one S2 may take now, and not while S2
  -- may still enqueue behind a waiting entry, since that request would miss the new flip. The
  -- S2 match used here must include the queue entry allocated at the last edge.
  reassign := waiting_exists();
  if REASSIGN_CHECKS_S2 & stage2.request.valid then
    if exists r : slot_t do hit_queue[r] & queue[r].valid & queue[r].waiting end then
      reassign := false;
    end;
  end;
  for f : flip_t do
    if reassign & flip[f].state = FREE
       & !(stage2.request.valid & !isundefined(stage2.flip_candidate) & stage2.flip_candidate = f) then
      reassign := false;
      p := oldest_waiting_page();
      flip[f].state := TH_RECALL;
      flip[f].page := p;
      assert bias[p] & owns[p] "waiting page is not held by the device";
      recall[p] := true;
      for r : slot_t do
        if queue[r].valid & queue[r].waiting & queue[r].page = p then
          queue[r].waiting := false;
          queue[r].flip := f;
        end;
      end;
    end;
  end;

  -- bias row write, two bank cycles
  if steal_phase = 2 then
    if flip[steal_flip].state = TD_BIASWR then
      bias[flip[steal_flip].page] := true;
    else
      assert flip[steal_flip].state = TH_BIASWR "bias write without a flip";
      bias[flip[steal_flip].page] := false;
    end;
    flip[steal_flip].written := true;
  end;

  ---------------------------------------------------------------- S2 writes
  if grant_now then
    owns[stage2.request.page] := true;
    requested[stage2.request.page] := false;
  end;
  if stage2.request.valid & stage2.request.kind = DEVICE & (grant_now | allocate) then
    device_input_full := false;
    undefine device_input;
  end;
  if allocate then
    assert flip[stage2.flip_candidate].state = FREE "flip candidate already taken";
    flip[stage2.flip_candidate].page := stage2.request.page;
    if allocate_to_device then
      flip[stage2.flip_candidate].state := TD_ACTIVE;
      for l : line_t do
        flip[stage2.flip_candidate].bits[l] := PENDING;
      end;
      requested[stage2.request.page] := true;
    else
      flip[stage2.flip_candidate].state := TH_RECALL;
      recall[stage2.request.page] := true;
    end;
    next_last.flip_allocated := true;
    next_last.flip := stage2.flip_candidate;
    next_last.to_device := allocate_to_device;
  end;
  if enqueue then
    assert !isundefined(stage2.queue_candidate) "no queue entry reserved for the request";
    q := stage2.queue_candidate;
    assert !queue[q].valid "queue candidate already taken";
    queue[q].valid := true;
    queue[q].kind := stage2.request.kind;
    queue[q].page := stage2.request.page;
    queue[q].line := stage2.request.line;
    if enqueue_waiting then
      undefine queue[q].flip;
    else
      queue[q].flip := enqueue_flip;
    end;
    queue[q].waiting := enqueue_waiting;
    queue[q].marked := marked;
    for r : slot_t do
      older[r][q] := queue[r].valid & r != q;
      older[q][r] := false;
    end;
    next_last.queue_allocated := true;
    next_last.queue := q;
  end;
  if pass & stage2.request.kind = WRITE then
    write_in_flight[addr_of(stage2.request.page, stage2.request.line)] := true;
  end;

  -- released entry leaves the queue
  release_s2 := release_scheduled;
  if release_scheduled then
    q := release_slot;
    if queue[q].kind = WRITE then
      write_in_flight[addr_of(queue[q].page, queue[q].line)] := true;
    end;
    queue[q].valid := false;
    undefine queue[q].kind;
    undefine queue[q].page;
    undefine queue[q].line;
    undefine queue[q].flip;
    undefine queue[q].waiting;
    undefine queue[q].marked;
    for r : slot_t do
      older[r][q] := false;
      older[q][r] := false;
    end;
    next_last.queue_freed[q] := true;
  end;

  ---------------------------------------------------------------- schedule next cycle
  next_release := false;
  for f : flip_t do
    if !next_release & (flip[f].state = DRAIN | flip[f].state = TD_CANCEL) & queue_under(f) then
      next_release := true;
      next_release_slot := oldest_under(f, false, 0);
    end;
  end;

  if steal_phase = 1 then
    next_steal := 2;
  elsif steal then
    next_steal := 1;
    for f : flip_t do
      if (flip[f].state = TD_BIASWR | flip[f].state = TH_BIASWR) & !flip[f].written then
        steal_flip := f;
      end;
    end;
  else
    next_steal := 0;
  end;

  -- bank output for the next S2
  if steal_phase = 1 then
    bank_valid := true;
    bank_row := flip[steal_flip].page;
    bank_bit := bias[flip[steal_flip].page];
  elsif steal_phase = 2 then
    bank_valid := false;
    undefine bank_row;
    undefine bank_bit;
  elsif stage1.valid then
    bank_valid := true;
    bank_row := stage1.page;
    bank_bit := bias[stage1.page];
  else
    bank_valid := false;
    undefine bank_row;
    undefine bank_bit;
  end;
  if steal_phase = 2 then
    undefine steal_flip;
  end;
  steal_phase := next_steal;

  -- admission to S1: releases and bank steals leave it empty
  free_after := QUEUE - queue_used();
  if stage1.valid & stage1.kind != DEVICE then
    undecided := 1;
  else
    undecided := 0;
  end;
  admit := !next_release & !(STEAL_AHEAD & next_steal != 0);
  if admit & offer > 0 then
    p := ((offer-1)/LINES) % PAGES;
    if (offer-1) >= PAGES*LINES then
      stage1.kind := WRITE;
    else
      stage1.kind := READ;
    end;
    if (stage1.kind = WRITE & undecided < free_after)
       | (stage1.kind = READ & undecided + RESERVE < free_after) then
      host_budget := host_budget - 1;
      stage1.valid := true;
      stage1.page := p;
      stage1.line := (offer-1) % LINES;
    else
      clear_request(stage1);
    end;
  elsif admit & device_input_full & !all_busy
        & !(stage1.valid & stage1.kind = DEVICE)
        & !(stage2.request.valid & stage2.request.kind = DEVICE) then
    stage1.valid := true;
    stage1.kind := DEVICE;
    stage1.page := device_input;
    undefine stage1.line;
  else
    clear_request(stage1);
  end;

  if ask > 0 then
    device_budget := device_budget - 1;
    device_input := ask-1;
    device_input_full := true;
  end;

  release_scheduled := next_release;
  if next_release then
    release_slot := next_release_slot;
  else
    undefine release_slot;
  end;

  all_busy := forall f : flip_t do flip[f].state != FREE end;
  if next2.request.valid then
    stage2 := next2;
  else
    clear_stage2();
  end;
  last := next_last;
end;

endruleset;

-- A clock edge that changes nothing is a deadlock unless the pipeline is quiet, so a quiet
-- pipeline gets a rule of its own.
rule "quiet"
  quiet()
==>
begin
  idle := !idle;
end;

-- properties

invariant "one flip per page"
  forall f : flip_t do forall g : flip_t do
    (f != g & flip[f].state != FREE & flip[g].state != FREE) -> flip[f].page != flip[g].page
  end end;

invariant "queue entry points at a free flip"
  forall q : slot_t do
    (queue[q].valid & !queue[q].waiting) -> (flip[queue[q].flip].state != FREE & flip[queue[q].flip].page = queue[q].page)
  end;

invariant "waiting page has no flip"
  forall q : slot_t do
    (queue[q].valid & queue[q].waiting) ->
      !(exists f : flip_t do flip[f].state != FREE & flip[f].page = queue[q].page end)
  end;

invariant "device owns only device-bias pages"
  forall p : page_t do
    owns[p] -> (bias[p] | exists f : flip_t do
                  flip[f].state != FREE & flip[f].page = p & flip[f].state = TH_RECALL end)
  end;

invariant "host-bias page with no flip is not owned"
  forall p : page_t do
    (!bias[p] & !(exists f : flip_t do flip[f].state != FREE & flip[f].page = p end)) -> !owns[p]
  end;


-- reached cases

cover "flip would free under a request in S2"
  exists f : flip_t do
    (flip[f].state = DRAIN | flip[f].state = TD_BIASWR) & !queue_under(f)
    & stage2.request.valid & stage2.match_flip[f]
  end;

cover "request follows a to-device allocation"
  stage2.request.valid & stage2.match_previous & last.flip_allocated & last.to_device;

cover "release and bank steal together"
  release_scheduled & steal_phase != 0;

cover "to-device flip cancelled"
  BYPASS | exists f : flip_t do flip[f].state = TD_CANCEL end;

cover "grant turns into recall"
  exists f : flip_t do flip[f].state = TH_RECALL & requested[flip[f].page] end
  | exists p : page_t do owns[p] & recall[p] end;

cover "request waiting for a flip entry"
  exists q : slot_t do queue[q].valid & queue[q].waiting end;
