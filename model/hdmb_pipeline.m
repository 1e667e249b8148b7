-- HDMB request pipeline S1 and S2, one rule firing per core_clk edge

const
  PAGES : 2;
  LINES : 2;
  FLIPS : 2;
  QUEUE : 3;
  RESERVE : 1;
  DRAIN_LIMIT : 1;
  HOST_REQUESTS : 3;
  DEVICE_REQUESTS : 2;
  BYPASS : false;
  WRITE_BACKS : 0;
  WRITE_FIFO : 0;
  HOST_WAITS_FOR_WRITE : false;
  CANCEL_ON_ANY_WRITE : true;
  EARLY_CANCEL : true;
  CHECK_S2_HIT_ON_FREE : true;
  MARK_AFTER_GO : true;
  MARK_ON_REARM : true;
  STEAL_AHEAD : true;
  HANDOVER_WAITS_FOR_EMPTY : true;
  HOLD_WHILE_OWED : false;
  GRANT_DELAY : false;

type
  page_t : 0..PAGES-1;
  line_t : 0..LINES-1;
  addr_t : 0..PAGES*LINES-1;
  flip_t : 0..FLIPS-1;
  slot_t : 0..QUEUE-1;
  count_t : 0..QUEUE;
  signed_t : -2*QUEUE..2*QUEUE;
  drain_t : 0..DRAIN_LIMIT+1;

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
    drain : drain_t;
    grant_wait : boolean;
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

  -- a released request on its way to S3
  released_t : record
    valid : boolean;
    kind : kind_t;
    addr : addr_t;
  end;

  -- what the last edge changed, for the S2 correction
  last_edge_t : record
    flip_allocated : boolean;
    flip : flip_t;
    to_device : boolean;
    queue_allocated : boolean;
    queue : slot_t;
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
  release_scheduled : boolean;
  release_slot : slot_t;
  release_pending : released_t;
  release_valid : released_t;
  write_issued : array [addr_t] of boolean;
  sent : array [addr_t] of boolean;
  dirty : array [addr_t] of boolean;
  all_busy : boolean;
  host_hold : boolean;
  handover_request : boolean;
  -- M2S credit pools and the early-cancel flag
  free_count : count_t;
  pending_read : count_t;
  pending_write : count_t;
  read_held : count_t;
  write_held : count_t;
  decided_read : boolean;
  decided_write : boolean;
  read_credit : boolean;
  write_credit : boolean;
  queue_low : boolean;
  owns : array [page_t] of boolean;
  requested : array [page_t] of boolean;
  recall : array [page_t] of boolean;
  device_input : page_t;
  device_input_full : boolean;
  host_budget : 0..HOST_REQUESTS;
  device_budget : 0..DEVICE_REQUESTS;
  idle : boolean;
  bypassed : boolean;

function addr_of(p : page_t; l : line_t) : addr_t;
begin
  return p * LINES + l;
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

function write_under(f : flip_t) : boolean;
begin
  return exists q : slot_t do under(q, f) & queue[q].kind = WRITE end;
end;

function marked_write_under(f : flip_t) : boolean;
begin
  return exists q : slot_t do under(q, f) & queue[q].marked & queue[q].kind = WRITE end;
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

-- a chain head under a draining or cancelled flip, as the release pick sees it
function release_ready(q : slot_t) : boolean;
begin
  return queue[q].valid & !queue[q].waiting
    & (flip[queue[q].flip].state = DRAIN | flip[queue[q].flip].state = TD_CANCEL)
    & !(exists r : slot_t do queue[r].valid & queue[r].page = queue[q].page & older[r][q] end)
    & !(release_scheduled & release_slot = q);
end;

function is_write_at(r : request_t; a : addr_t) : boolean;
begin
  return r.valid & r.kind = WRITE & addr_of(r.page, r.line) = a;
end;

-- live bit of a write: from arrival until S2 queues it, and again from release to response
function live(a : addr_t) : boolean;
begin
  return sent[a] | is_write_at(stage1, a) | is_write_at(stage2.request, a) | write_issued[a];
end;

function write_outstanding(a : addr_t) : boolean;
begin
  return live(a)
    | (exists q : slot_t do queue[q].valid & queue[q].kind = WRITE & addr_of(queue[q].page, queue[q].line) = a end)
    | (release_pending.valid & release_pending.kind = WRITE & release_pending.addr = a)
    | (release_valid.valid & release_valid.kind = WRITE & release_valid.addr = a);
end;

-- reference for marked: the line's bit in the flip table at the start of the S2 cycle
function true_marked(p : page_t; l : line_t) : boolean;
begin
  return exists f : flip_t do
    flip[f].state != FREE & flip[f].page = p & bitmap_state(flip[f].state) & flip[f].bits[l] != CLEARED
  end;
end;

-- RdOwnNoData goes to the lowest active entry, lowest pending line first
function issue_flip() : flip_t;
begin
  for f : flip_t do
    if flip[f].state = TD_ACTIVE & exists l : line_t do flip[f].bits[l] = PENDING end then
      return f;
    end;
  end;
  error "nothing to issue";
end;

function issue_pending() : boolean;
begin
  return exists f : flip_t do
    flip[f].state = TD_ACTIVE & exists l : line_t do flip[f].bits[l] = PENDING end
  end;
end;

function issue_line(f : flip_t) : line_t;
begin
  for l : line_t do
    if flip[f].bits[l] = PENDING then
      return l;
    end;
  end;
  error "no pending line";
end;

-- a write-back was paid for when its line was found dirty
function budget_used(input : 0..(2+WRITE_FIFO)*PAGES*LINES+PAGES) : 0..1;
begin
  if input > 0 & input <= PAGES*LINES then
    return 1;
  elsif input > PAGES*LINES & input <= 2*PAGES*LINES then
    if dirty[input-PAGES*LINES-1] then
      return 0;
    else
      return 1;
    end;
  else
    return 0;
  end;
end;

function sent_writes() : count_t;
var n : count_t;
begin
  n := 0;
  for a : addr_t do
    if sent[a] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- S1 takes nothing on an edge that a release, a bias write or a hand-over stops
function admission_open(steal : boolean) : boolean;
begin
  return !release_scheduled & !(STEAL_AHEAD & (steal | steal_phase = 1)) & !handover_request;
end;

function quiet() : boolean;
begin
  return !stage1.valid & !stage2.request.valid & !release_scheduled
    & !release_pending.valid & !release_valid.valid
    & steal_phase = 0 & !device_input_full
    & (forall f : flip_t do flip[f].state = FREE end)
    & (forall q : slot_t do !queue[q].valid end)
    & (forall a : addr_t do !write_issued[a] & !sent[a] & !dirty[a] end)
    & (forall p : page_t do !recall[p] & !requested[p] end);
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.page;
  undefine r.line;
end;

procedure clear_released(var r : released_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.addr;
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
  flip[f].grant_wait := false;
end;

procedure clear_last();
begin
  last.flip_allocated := false;
  undefine last.flip;
  undefine last.to_device;
  last.queue_allocated := false;
  undefine last.queue;
  for f : flip_t do
    last.rearmed[f] := false;
  end;
end;

startstate "reset"
begin
  clear_request(stage1);
  clear_stage2();
  clear_last();
  for f : flip_t do
    free_flip(f);
    flip[f].drain := 0;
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
  clear_released(release_pending);
  clear_released(release_valid);
  for a : addr_t do
    write_issued[a] := false;
    sent[a] := false;
    dirty[a] := false;
  end;
  all_busy := false;
  host_hold := false;
  handover_request := false;
  free_count := QUEUE;
  pending_read := 0;
  pending_write := 0;
  read_held := 0;
  write_held := 0;
  decided_read := false;
  decided_write := false;
  read_credit := false;
  write_credit := false;
  queue_low := false;
  undefine device_input;
  device_input_full := false;
  host_budget := HOST_REQUESTS;
  device_budget := DEVICE_REQUESTS;
  idle := false;
  bypassed := false;
end;

-- One clock edge. Inputs: a host read offered to S1, a host write sent into the RwD header FIFO,
-- a device request put in the dev_ input register, or a sent write offered to S1 (input), one
-- GO, write response or recall acknowledge (response), whether a waiting bias write takes the
-- bank (steal), and whether the line that RdOwnNoData claims on this edge is dirty at the host
-- (dirty_line). The FIFO is kept as a set of sent writes, one per line. Without WRITE_FIFO a write
-- enters S1 on the edge it is sent, which keeps the runs without write-backs within five minutes.
ruleset input : 0..(2+WRITE_FIFO)*PAGES*LINES+PAGES; response : 0..FLIPS*LINES+PAGES*LINES+PAGES;
        steal : boolean; dirty_line : 0..WRITE_BACKS do

rule "clock"
  -- a host request is offered only when S1 can take it, with a credit in hand
  (input > 0 & input <= PAGES*LINES ->
     (host_budget > 0 & !host_hold & admission_open(steal)
      & read_held > (read_credit ? 1 : 0)))
  & (input > PAGES*LINES & input <= 2*PAGES*LINES ->
     ((host_budget > 0 | dirty[input-PAGES*LINES-1])
      & write_held > (write_credit ? 1 : 0) + sent_writes()
      & (WRITE_FIFO = 1 | (!host_hold & admission_open(steal)))
      & !write_outstanding(input-PAGES*LINES-1)))
  & (input > 2*PAGES*LINES+PAGES -> (sent[input-2*PAGES*LINES-PAGES-1] & !host_hold & admission_open(steal)))
  & (input > 2*PAGES*LINES & input <= 2*PAGES*LINES+PAGES ->
       (device_budget > 0 & !device_input_full
        & !owns[input-2*PAGES*LINES-1] & !requested[input-2*PAGES*LINES-1]))
  & ((response > 0 & response <= FLIPS*LINES) ->
       (flip[(response-1)/LINES].state != FREE & bitmap_state(flip[(response-1)/LINES].state)
        & flip[(response-1)/LINES].bits[(response-1)%LINES] = ISSUED
        & !dirty[addr_of(flip[(response-1)/LINES].page, (response-1)%LINES)]
        & !(HOST_WAITS_FOR_WRITE
            & write_outstanding(addr_of(flip[(response-1)/LINES].page, (response-1)%LINES)))))
  & ((response > FLIPS*LINES & response <= FLIPS*LINES+PAGES*LINES) ->
       write_issued[response-FLIPS*LINES-1])
  & (response > FLIPS*LINES+PAGES*LINES -> recall[response-FLIPS*LINES-PAGES*LINES-1])
  & (steal -> (steal_phase = 0 & exists f : flip_t do
                 (flip[f].state = TD_BIASWR & !flip[f].grant_wait) | flip[f].state = TH_BIASWR end))
  & (dirty_line = 1 -> (host_budget > budget_used(input) & issue_pending()
                    & !dirty[addr_of(flip[issue_flip()].page, issue_line(issue_flip()))]
                    & !write_outstanding(addr_of(flip[issue_flip()].page, issue_line(issue_flip())))))
==>
var
  offer : 0..PAGES*LINES;
  send : 0..PAGES*LINES;
  pop : 0..PAGES*LINES;
  go : 0..FLIPS*LINES;
  event : 0..PAGES*LINES+PAGES;
  ask : 0..PAGES;
  -- S2
  hit_flip : array [flip_t] of boolean;
  hit_queue : array [slot_t] of boolean;
  flip_hit : boolean;
  hit : flip_t;
  queue_hit : boolean;
  marked : boolean;
  device_bias : boolean;
  bypass : boolean;
  pass : boolean;
  enqueue : boolean;
  enqueue_flip : flip_t;
  enqueue_waiting : boolean;
  allocate : boolean;
  allocate_to_device : boolean;
  grant_now : boolean;
  -- S1
  next2 : stage2_t;
  -- flip engine, from the registers before the edge
  next_last : last_edge_t;
  go_flip : flip_t;
  go_line : line_t;
  bitmap_empty : array [flip_t] of boolean;
  owed_none : array [flip_t] of boolean;
  snapshot_empty : array [flip_t] of boolean;
  has_queue : array [flip_t] of boolean;
  has_write : array [flip_t] of boolean;
  cancel_trigger : array [flip_t] of boolean;
  s2_match : array [flip_t] of boolean;
  done : array [flip_t] of boolean;
  live_before : array [addr_t] of boolean;
  pipe_empty : boolean;
  waiting : boolean;
  any_free : boolean;
  handover : boolean;
  handover_flip : flip_t;
  handover_page : page_t;
  issuing : boolean;
  issue_entry : flip_t;
  issue_at : line_t;
  hold : boolean;
  long_drain : boolean;
  steal_candidate : flip_t;
  write_page : page_t;
  write_value : boolean;
  -- credits
  available : signed_t;
  unpromised : signed_t;
  write_keep : signed_t;
  give_read : boolean;
  give_write : boolean;
  used_before : count_t;
  -- edge bookkeeping
  q : slot_t;
  p : page_t;
  found : boolean;
  next_release : boolean;
  next_release_slot : slot_t;
  next_steal : 0..2;
  admit : boolean;
  admit_read : boolean;
  admit_write : boolean;
  released_now : released_t;
begin
  offer := 0;
  send := 0;
  ask := 0;
  pop := 0;
  if input > 2*PAGES*LINES+PAGES then
    pop := input - 2*PAGES*LINES - PAGES;
  elsif input > 2*PAGES*LINES then
    ask := input - 2*PAGES*LINES;
  elsif input > PAGES*LINES then
    send := input - PAGES*LINES;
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
  if go > 0 then
    go_flip := (go-1)/LINES;
    go_line := (go-1)%LINES;
  end;

  next_last.flip_allocated := false;
  next_last.queue_allocated := false;
  for f : flip_t do
    next_last.rearmed[f] := false;
  end;

  ---------------------------------------------------------------- registers before the edge
  pipe_empty := !stage1.valid & !stage2.request.valid;
  admit := admission_open(steal);
  waiting := waiting_exists();
  any_free := exists f : flip_t do flip[f].state = FREE end;
  used_before := queue_used();
  for a : addr_t do
    live_before[a] := live(a);
  end;
  for f : flip_t do
    bitmap_empty[f] := bitmap_state(flip[f].state) & forall l : line_t do flip[f].bits[l] = CLEARED end;
    owed_none[f] := bitmap_state(flip[f].state) & forall l : line_t do flip[f].bits[l] != ISSUED end;
    snapshot_empty[f] := flip[f].state = TD_WAITWR & forall a : addr_t do !flip[f].snapshot[a] end;
    has_queue[f] := queue_under(f);
    has_write[f] := write_under(f);
    if CANCEL_ON_ANY_WRITE then
      cancel_trigger[f] := write_under(f);
    else
      cancel_trigger[f] := marked_write_under(f);
    end;
    -- only a host request holds an entry through the registered S2 match
    s2_match[f] := stage2.request.valid & stage2.request.kind != DEVICE & stage2.match_flip[f];
    done[f] := steal_phase = 2 & steal_flip = f;
  end;

  -- bias write owner, lowest entry first
  if steal_phase = 2 then
    assert flip[steal_flip].state = TD_BIASWR | flip[steal_flip].state = TH_BIASWR "bias write without a flip";
    write_page := flip[steal_flip].page;
    write_value := flip[steal_flip].state = TD_BIASWR;
  end;
  found := false;
  for f : flip_t do
    if !found & ((flip[f].state = TD_BIASWR & !flip[f].grant_wait) | flip[f].state = TH_BIASWR) then
      found := true;
      steal_candidate := f;
    end;
  end;

  -- hand-over to the oldest waiting page, lowest free entry
  handover := false;
  if handover_request & waiting & (pipe_empty | !HANDOVER_WAITS_FOR_EMPTY) then
    for f : flip_t do
      if !handover & flip[f].state = FREE then
        handover := true;
        handover_flip := f;
      end;
    end;
    if handover then
      handover_page := oldest_waiting_page();
    end;
  end;

  -- release pick for the next edge, lowest ready queue entry
  next_release := false;
  for r : slot_t do
    if !next_release & release_ready(r) then
      next_release := true;
      next_release_slot := r;
    end;
  end;

  -- credit pools
  available := free_count - pending_read;
  if pending_write < RESERVE then
    write_keep := RESERVE;
  else
    write_keep := pending_write + 1;
  end;
  give_write := available >= 0 & available > pending_write;
  give_read := available >= 0 & available > write_keep;
  unpromised := available - pending_write;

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
    found := waiting;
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
         & !(stage2.request.valid & stage2.request.kind != DEVICE
             & !isundefined(stage2.queue_candidate) & stage2.queue_candidate = r) then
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
  bypass := false;
  enqueue := false;
  enqueue_waiting := false;
  allocate := false;
  grant_now := false;
  marked := false;
  if stage2.request.valid then
    -- freed entries drop out with the live valid bits, and last edge's allocation joins
    for f : flip_t do
      hit_flip[f] := stage2.match_flip[f] & flip[f].state != FREE;
      if stage2.match_previous & last.flip_allocated then
        if last.flip = f then
          hit_flip[f] := true;
        end;
      end;
    end;
    for r : slot_t do
      hit_queue[r] := stage2.match_queue[r] & queue[r].valid;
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
      end;
    end;

    if !flip_hit then
      assert bank_valid "bank read of the request was lost";
      assert bank_row = stage2.request.page "bit select used another request's row";
      device_bias := bank_bit;
    end;

    if stage2.request.kind != DEVICE then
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

      bypass := BYPASS & marked & stage2.request.kind = WRITE;
      if bypass then
        pass := true;
      elsif flip_hit then
        enqueue := true;
        enqueue_flip := hit;
      elsif queue_hit then
        enqueue := true;
        enqueue_waiting := true;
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
      if bypass then
        assert !(exists r : slot_t do queue[r].valid & queue[r].kind = WRITE
                 & queue[r].page = stage2.request.page & queue[r].line = stage2.request.line end)
          "bypassing write overtook a queued write of its line";
      else
        assert !(exists r : slot_t do queue[r].valid & queue[r].page = stage2.request.page end)
          "request passed a queued request of its page";
      end;
      assert !release_valid.valid "S3 taken by a release and a passing request";
    end;
  end;

  ---------------------------------------------------------------- release
  clear_released(released_now);
  if release_scheduled then
    q := release_slot;
    assert queue[q].valid "release of an empty queue entry";
    assert !(exists r : slot_t do queue[r].valid & queue[r].page = queue[q].page & older[r][q] end)
      "release out of arrival order";
    assert !owns[queue[q].page] "queued request released to a device-owned page";
    assert flip[queue[q].flip].state = DRAIN | flip[queue[q].flip].state = TD_CANCEL
      "release from a flip that is not draining";
    released_now.valid := true;
    released_now.kind := queue[q].kind;
    released_now.addr := addr_of(queue[q].page, queue[q].line);
  end;

  ---------------------------------------------------------------- flip engine
  -- one RdOwnNoData per cycle, decided on the state before the edge
  issuing := issue_pending();
  if issuing then
    issue_entry := issue_flip();
    issue_at := issue_line(issue_entry);
  end;

  if go > 0 then
    flip[go_flip].bits[go_line] := CLEARED;
  end;
  if issuing then
    flip[issue_entry].bits[issue_at] := ISSUED;
    if dirty_line = 1 then
      dirty[addr_of(flip[issue_entry].page, issue_at)] := true;
      host_budget := host_budget - 1;
    end;
  end;

  if event > 0 & event <= PAGES*LINES then
    write_issued[event-1] := false;
  end;

  -- A cancelled entry holds the host only once no GO is owed, since the host may keep a GO until its
  -- write-back has an RwD credit, and the hold keeps the credits from coming. HOLD_WHILE_OWED holds on
  -- any count past the bound, whatever the state.
  long_drain := false;
  for f : flip_t do
    if flip[f].drain > DRAIN_LIMIT
       & (HOLD_WHILE_OWED | flip[f].state = DRAIN | (flip[f].state = TD_CANCEL & owed_none[f])) then
      long_drain := true;
    end;
    if flip[f].state = DRAIN | flip[f].state = TD_CANCEL then
      if flip[f].drain <= DRAIN_LIMIT then
        flip[f].drain := flip[f].drain + 1;
      end;
    else
      flip[f].drain := 0;
    end;
  end;

  for f : flip_t do
    hold := has_queue[f] | (CHECK_S2_HIT_ON_FREE & s2_match[f]);
    switch flip[f].state
    case FREE:
      if handover & handover_flip = f then
        flip[f].state := TH_RECALL;
        flip[f].page := handover_page;
        assert bias[handover_page] & owns[handover_page] "waiting page is not held by the device";
        recall[handover_page] := true;
      end;
    case TD_ACTIVE:
      if EARLY_CANCEL & cancel_trigger[f] & queue_low then
        flip[f].state := TD_CANCEL;
      elsif bitmap_empty[f] then
        flip[f].state := TD_WAITWR;
        undefine flip[f].bits;
        for a : addr_t do
          flip[f].snapshot[a] := live_before[a];
        end;
      end;
    case TD_WAITWR:
      -- any write queued at commit cancels, marked or not
      if (EARLY_CANCEL & cancel_trigger[f] & queue_low) | (snapshot_empty[f] & has_write[f]) then
        flip[f].state := TD_CANCEL;
        undefine flip[f].snapshot;
        for l : line_t do
          flip[f].bits[l] := CLEARED;
        end;
      elsif snapshot_empty[f] then
        flip[f].state := TD_BIASWR;
        undefine flip[f].snapshot;
      else
        for a : addr_t do
          flip[f].snapshot[a] := flip[f].snapshot[a] & live_before[a];
        end;
      end;
    case TD_CANCEL:
      if !(has_queue[f] | s2_match[f]) & owed_none[f] then
        flip[f].state := TD_ACTIVE;
        for l : line_t do
          flip[f].bits[l] := PENDING;
        end;
        next_last.rearmed[f] := true;
      end;
    case TD_BIASWR:
      -- with GRANT_DELAY the grant edge comes a cycle after the row write, as with a registered grant
      if GRANT_DELAY & done[f] then
        flip[f].grant_wait := true;
      elsif done[f] | flip[f].grant_wait then
        p := flip[f].page;
        assert requested[p] & !owns[p] "grant not asked for";
        owns[p] := true;
        requested[p] := false;
        if hold then
          flip[f].state := TH_RECALL;
          flip[f].grant_wait := false;
          recall[p] := true;
        else
          free_flip(f);
        end;
      end;
    case TH_RECALL:
      if event > PAGES*LINES then
        if event-PAGES*LINES-1 = flip[f].page then
          recall[flip[f].page] := false;
          owns[flip[f].page] := false;
          flip[f].state := TH_BIASWR;
        end;
      end;
    case TH_BIASWR:
      if done[f] then
        flip[f].state := DRAIN;
      end;
    case DRAIN:
      if !hold then
        free_flip(f);
      end;
    else
    end;
  end;

  -- waiting entries of the handed-over page join the new flip
  if handover then
    for r : slot_t do
      if queue[r].valid & queue[r].waiting & queue[r].page = handover_page then
        queue[r].waiting := false;
        queue[r].flip := handover_flip;
      end;
    end;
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
    write_issued[addr_of(stage2.request.page, stage2.request.line)] := true;
  end;

  -- a released entry leaves the queue on the edge of its go and reaches S3 two edges later
  if release_valid.valid & release_valid.kind = WRITE then
    write_issued[release_valid.addr] := true;
  end;
  release_valid := release_pending;
  release_pending := released_now;
  if release_scheduled then
    q := release_slot;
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
  end;

  ---------------------------------------------------------------- bias row write
  -- The row is read in phase 1 and written in phase 2, and the owner's state moves on the write edge.
  if steal_phase = 2 then
    bias[write_page] := write_value;
  end;

  if steal_phase = 1 then
    next_steal := 2;
  elsif steal then
    next_steal := 1;
    steal_flip := steal_candidate;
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

  ---------------------------------------------------------------- admission to S1
  admit_read := false;
  admit_write := false;
  if send > 0 then
    if dirty[send-1] then
      dirty[send-1] := false;
    else
      host_budget := host_budget - 1;
    end;
    if WRITE_FIFO = 1 then
      sent[send-1] := true;
    else
      pop := send;
    end;
  end;
  if admit & offer > 0 then
    stage1.valid := true;
    stage1.kind := READ;
    stage1.page := (offer-1) / LINES;
    stage1.line := (offer-1) % LINES;
    admit_read := true;
    host_budget := host_budget - 1;
  elsif admit & pop > 0 then
    stage1.valid := true;
    stage1.kind := WRITE;
    stage1.page := (pop-1) / LINES;
    stage1.line := (pop-1) % LINES;
    if WRITE_FIFO = 1 then
      sent[pop-1] := false;
    end;
    admit_write := true;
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

  ---------------------------------------------------------------- registers after the edge
  -- The early-cancel flag needs every RwD credit used and at most the reserve of queue entries
  -- promised to no credit. The free count and the flag are both registered, as in the RTL.
  queue_low := write_held = 0 & unpromised <= RESERVE;
  read_held := read_held + (give_read ? 1 : 0) - (admit_read ? 1 : 0);
  write_held := write_held + (give_write ? 1 : 0) - (admit_write ? 1 : 0);
  pending_read := pending_read + (give_read ? 1 : 0) - (decided_read ? 1 : 0);
  pending_write := pending_write + (give_write ? 1 : 0) - (decided_write ? 1 : 0);
  decided_read := stage2.request.valid & stage2.request.kind = READ;
  decided_write := stage2.request.valid & stage2.request.kind = WRITE;
  read_credit := give_read;
  write_credit := give_write;
  free_count := QUEUE - used_before;

  host_hold := long_drain;
  handover_request := waiting & any_free & !handover;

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
  bypassed := bypass;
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

invariant "no marked write queued under the bypass"
  BYPASS -> !(exists q : slot_t do queue[q].valid & queue[q].marked & queue[q].kind = WRITE end);

-- a count is left for one edge after DRAIN or TD_CANCEL
invariant "drain count outside the releasing states"
  forall f : flip_t do
    flip[f].drain > 0 -> (flip[f].state = DRAIN | flip[f].state = TD_CANCEL | flip[f].state = FREE
                          | flip[f].state = TD_ACTIVE)
  end;


-- reached cases

cover "flip would free under a request in S2"
  exists f : flip_t do
    (flip[f].state = DRAIN | flip[f].state = TD_BIASWR) & !queue_under(f)
    & stage2.request.valid & stage2.request.kind != DEVICE & stage2.match_flip[f]
  end;

cover "request follows a to-device allocation"
  stage2.request.valid & stage2.match_previous & last.flip_allocated & last.to_device;

-- these need a second page flipped by the device
cover "release and bank steal together"
  DEVICE_REQUESTS < 2 | release_scheduled & steal_phase != 0;

cover "to-device flip cancelled"
  exists f : flip_t do flip[f].state = TD_CANCEL end;

-- no marked write is ever queued under the bypass, so only a cancel on any write can be early there
cover "early cancel with GOs owed"
  (BYPASS & !CANCEL_ON_ANY_WRITE) | exists f : flip_t do flip[f].state = TD_CANCEL & exists l : line_t do flip[f].bits[l] = ISSUED end end;

cover "early-cancel flag set"
  queue_low;

cover "grant turns into recall"
  exists f : flip_t do flip[f].state = TH_RECALL & requested[flip[f].page] end
  | exists p : page_t do owns[p] & recall[p] end;

cover "request waiting for a flip entry"
  DEVICE_REQUESTS < 2 | exists q : slot_t do queue[q].valid & queue[q].waiting end;

cover "hand-over held for the pipeline"
  DEVICE_REQUESTS < 2 | handover_request & !(!stage1.valid & !stage2.request.valid);

cover "host held by the drain bound"
  host_hold;

cover "cancelled entry past the drain bound with a GO owed"
  HOLD_WHILE_OWED | exists f : flip_t do
    flip[f].state = TD_CANCEL & flip[f].drain > DRAIN_LIMIT & exists l : line_t do flip[f].bits[l] = ISSUED end
  end;

cover "write snapshot waited on"
  exists f : flip_t do flip[f].state = TD_WAITWR & exists a : addr_t do flip[f].snapshot[a] end end;

cover "marked write bypassed the queue"
  !BYPASS | bypassed;

cover "write-back owed before a GO"
  WRITE_BACKS = 0 | exists a : addr_t do dirty[a] end;
