-- HDMB bias protocol at message level

const
  PAGES : 2;
  LINES : 2;
  FLIPS : 2;
  QUEUE : 3;
  RESERVE : 1;
  -- requests per run: host reads and stores, device page requests and line reads
  HOST_OPS : 3;
  DEVICE_OPS : 3;
  BYPASS : false;
  HOST_WAITS_FOR_WRITE : false;
  GO_OVERTAKES_WRITE : false;
  LIVE_FROM_ARRIVAL : true;
  CANCEL_ON_ANY_WRITE : true;

type
  page_t : 0..PAGES-1;
  line_t : 0..LINES-1;
  addr_t : 0..PAGES*LINES-1;
  flip_t : 0..FLIPS-1;
  slot_t : 0..QUEUE-1;
  count_t : 0..QUEUE;

  cache_t : enum { INVALID, CLEAN, DIRTY };

  -- one host transaction per line, tracked from the M2S channel to the response
  txn_t : enum { IDLE,
                 RD_SENT, RD_QUEUED, RD_ISSUED,
                 WR_SENT, WR_QUEUED, WR_ISSUED, WR_DONE };

  flip_state_t : enum { FREE, TD_ACTIVE, TD_WAITWR, TD_CANCEL, TD_BIASWR,
                        TH_RECALL, TH_BIASWR, DRAIN };

  -- bitmap bit: PENDING is set and not yet sent, ISSUED is set with RdOwnNoData out
  bit_t : enum { CLEARED, PENDING, ISSUED };

  -- RdOwnNoData and its GO, keyed by CQID
  snoop_t : enum { NO_SNOOP, AT_HOST, GO };

  host_line_t : record
    cache : cache_t;
    current : boolean;
    txn : txn_t;
    data_current : boolean;
    no_fill : boolean;
  end;

  flip_entry_t : record
    state : flip_state_t;
    page : page_t;
    bits : array [line_t] of bit_t;
    snapshot : array [addr_t] of boolean;
  end;

  queue_entry_t : record
    addr : addr_t;
    flip : flip_t;
    waiting : boolean;
    marked : boolean;
  end;

  device_t : record
    owns : array [page_t] of boolean;
    requested : array [page_t] of boolean;
    input : page_t;
    input_full : boolean;
    cache : array [addr_t] of cache_t;
    current : array [addr_t] of boolean;
    grant : array [page_t] of boolean;
    recall : array [page_t] of boolean;
    recall_id : array [page_t] of flip_t;
    ack : array [flip_t] of boolean;
  end;

var
  host : array [addr_t] of host_line_t;
  snoop : array [flip_t] of array [line_t] of snoop_t;
  host_budget : 0..HOST_OPS;
  device_budget : 0..DEVICE_OPS;
  bias : array [page_t] of boolean;
  flip : array [flip_t] of flip_entry_t;
  queue : array [slot_t] of queue_entry_t;
  queued : count_t;
  -- M2S credits in the host's hand
  read_held : count_t;
  write_held : count_t;
  memory : array [addr_t] of boolean;
  device : device_t;

-- address helpers

function page_of(a : addr_t) : page_t;
begin
  return a / LINES;
end;

function line_of(a : addr_t) : line_t;
begin
  return a % LINES;
end;

function addr_of(p : page_t; l : line_t) : addr_t;
begin
  return p * LINES + l;
end;

function is_write(t : txn_t) : boolean;
begin
  return t = WR_SENT | t = WR_QUEUED | t = WR_ISSUED | t = WR_DONE;
end;

function write_issued(a : addr_t) : boolean;
begin
  return host[a].txn = WR_ISSUED | host[a].txn = WR_DONE;
end;

-- flip table lookup

function flip_hit(p : page_t) : boolean;
begin
  return exists f : flip_t do flip[f].state != FREE & flip[f].page = p end;
end;

function flip_for(p : page_t) : flip_t;
begin
  for f : flip_t do
    if flip[f].state != FREE & flip[f].page = p then
      return f;
    end;
  end;
  error "flip_for without a hit";
end;

function flip_free() : boolean;
begin
  return exists f : flip_t do flip[f].state = FREE end;
end;

function line_marked(f : flip_t; l : line_t) : boolean;
begin
  return (flip[f].state = TD_ACTIVE | flip[f].state = TD_CANCEL) & flip[f].bits[l] != CLEARED;
end;

-- queue lookup

function queue_hit(p : page_t) : boolean;
begin
  return exists i : slot_t do i < queued & page_of(queue[i].addr) = p end;
end;

function queue_under(f : flip_t) : boolean;
begin
  return exists i : slot_t do i < queued & !queue[i].waiting & queue[i].flip = f end;
end;

function marked_write_under(f : flip_t) : boolean;
begin
  return exists i : slot_t do
    i < queued & !queue[i].waiting & queue[i].flip = f & queue[i].marked
    & is_write(host[queue[i].addr].txn)
  end;
end;

function write_under(f : flip_t) : boolean;
begin
  return exists i : slot_t do
    i < queued & !queue[i].waiting & queue[i].flip = f & is_write(host[queue[i].addr].txn)
  end;
end;

function oldest_under(f : flip_t) : slot_t;
begin
  for i : slot_t do
    if i < queued & !queue[i].waiting & queue[i].flip = f then
      return i;
    end;
  end;
  error "oldest_under on an empty flip";
end;

-- M2S credits. A credit is pending from the cycle it is given until its request is decided in S2.

function undecided(t : txn_t) : count_t;
var n : count_t;
begin
  n := 0;
  for a : addr_t do
    if host[a].txn = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function pending_read() : 0..2*QUEUE;
begin
  return read_held + undecided(RD_SENT);
end;

function pending_write() : 0..2*QUEUE;
begin
  return write_held + undecided(WR_SENT);
end;

-- free queue entries less one for every pending read
function available() : -2*QUEUE..QUEUE;
begin
  return QUEUE - queued - pending_read();
end;

function give_write() : boolean;
begin
  return available() > pending_write();
end;

function give_read() : boolean;
begin
  if pending_write() < RESERVE then
    return available() > RESERVE;
  else
    return available() > pending_write() + 1;
  end;
end;

-- The early-cancel flag needs every RwD credit used and at most the reserve of queue entries
-- promised to no credit. The model has no S1, so a sent write counts as held until S2 decides it.
function queue_low() : boolean;
begin
  return pending_write() = 0 & available() <= RESERVE;
end;

function cancel_trigger(f : flip_t) : boolean;
begin
  if CANCEL_ON_ANY_WRITE then
    return write_under(f);
  else
    return marked_write_under(f);
  end;
end;

function waiting_exists() : boolean;
begin
  return exists i : slot_t do i < queued & queue[i].waiting end;
end;

-- GO rule of the host

-- a dirty line's write-back is sent before the GO
function go_allowed(a : addr_t) : boolean;
begin
  if host[a].cache = DIRTY then
    return false;
  elsif HOST_WAITS_FOR_WRITE then
    return !is_write(host[a].txn);
  elsif GO_OVERTAKES_WRITE then
    return true;
  else
    return host[a].txn != WR_SENT;
  end;
end;

-- quiet point

function quiet() : boolean;
begin
  return (forall a : addr_t do host[a].txn = IDLE end)
       & (forall f : flip_t do flip[f].state = FREE & !device.ack[f] end)
       & (forall f : flip_t do forall l : line_t do snoop[f][l] = NO_SNOOP end end)
       & queued = 0
       & !device.input_full
       & (forall p : page_t do !device.requested[p] & !device.grant[p] & !device.recall[p] end);
end;

-- queue operations

procedure enqueue(a : addr_t; f : flip_t; waiting : boolean; marked : boolean);
begin
  assert queued < QUEUE "S2 found no free queue entry";
  queue[queued].addr := a;
  if waiting then
    undefine queue[queued].flip;
  else
    queue[queued].flip := f;
  end;
  queue[queued].waiting := waiting;
  queue[queued].marked := marked;
  queued := queued + 1;
  if is_write(host[a].txn) then
    host[a].txn := WR_QUEUED;
  else
    host[a].txn := RD_QUEUED;
  end;
end;

procedure issue(a : addr_t);
begin
  assert !device.owns[page_of(a)] "host access sent to memory of a device-owned page";
  if is_write(host[a].txn) then
    host[a].txn := WR_ISSUED;
  else
    host[a].txn := RD_ISSUED;
  end;
end;

procedure release(i : slot_t);
var a : addr_t;
begin
  a := queue[i].addr;
  for j : slot_t do
    if j < i then
      assert page_of(queue[j].addr) != page_of(a) "release out of arrival order";
    end;
  end;
  for j : slot_t do
    if j >= i & j + 1 < queued then
      queue[j] := queue[j + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
  issue(a);
end;

procedure send_recall(f : flip_t; p : page_t);
begin
  assert !device.recall[p] "second recall for one page";
  device.recall[p] := true;
  device.recall_id[p] := f;
end;

procedure free_entry(f : flip_t);
begin
  flip[f].state := FREE;
  undefine flip[f].page;
  undefine flip[f].bits;
  undefine flip[f].snapshot;
end;

-- a new write makes every other copy of the line old
procedure supersede(a : addr_t);
begin
  memory[a] := false;
  if host[a].cache != INVALID then
    host[a].current := false;
  end;
  if is_write(host[a].txn) & host[a].txn != WR_DONE then
    host[a].data_current := false;
  end;
  if device.cache[a] != INVALID then
    device.current[a] := false;
  end;
end;

startstate "reset"
begin
  for a : addr_t do
    host[a].cache := INVALID;
    undefine host[a].current;
    host[a].txn := IDLE;
    undefine host[a].data_current;
    undefine host[a].no_fill;
    memory[a] := true;
    device.cache[a] := INVALID;
    undefine device.current[a];
  end;
  for f : flip_t do
    for l : line_t do
      snoop[f][l] := NO_SNOOP;
    end;
    flip[f].state := FREE;
    undefine flip[f].page;
    undefine flip[f].bits;
    undefine flip[f].snapshot;
    device.ack[f] := false;
  end;
  for p : page_t do
    bias[p] := false;
    device.owns[p] := false;
    device.requested[p] := false;
    device.grant[p] := false;
    device.recall[p] := false;
    undefine device.recall_id[p];
  end;
  undefine device.input;
  device.input_full := false;
  undefine queue;
  queued := 0;
  read_held := 0;
  write_held := 0;
  host_budget := HOST_OPS;
  device_budget := DEVICE_OPS;
end;

-- host cache

ruleset a : addr_t do

  rule "host read miss"
    host_budget > 0 & host[a].cache = INVALID & host[a].txn = IDLE & read_held > 0
  ==>
  begin
    host_budget := host_budget - 1;
    read_held := read_held - 1;
    host[a].txn := RD_SENT;
    host[a].no_fill := false;
  end;

  rule "host store"
    host_budget > 0 & host[a].cache = CLEAN
  ==>
  begin
    host_budget := host_budget - 1;
    supersede(a);
    host[a].cache := DIRTY;
    host[a].current := true;
  end;

  rule "host drops clean line"
    host[a].cache = CLEAN
  ==>
  begin
    host[a].cache := INVALID;
    undefine host[a].current;
  end;

  rule "host writes back dirty line"
    host[a].cache = DIRTY & host[a].txn = IDLE & write_held > 0
  ==>
  begin
    write_held := write_held - 1;
    host[a].txn := WR_SENT;
    host[a].data_current := host[a].current;
    host[a].cache := INVALID;
    undefine host[a].current;
  end;

endruleset;

-- The bridge gives credits whether or not the host will use them, one of each kind at most, both
-- decided on the same counts as in the RTL.
rule "bridge gives credits"
  give_read() | give_write()
==>
var read, write : boolean;
begin
  read := give_read();
  write := give_write();
  if read then
    read_held := read_held + 1;
  end;
  if write then
    write_held := write_held + 1;
  end;
end;

-- S2 decision for a host request

ruleset a : addr_t do

  rule "S2 host request"
    host[a].txn = RD_SENT | host[a].txn = WR_SENT
  ==>
  var p : page_t;
      f : flip_t;
      marked : boolean;
  begin
    p := page_of(a);
    marked := false;
    if flip_hit(p) then
      f := flip_for(p);
      marked := line_marked(f, line_of(a));
    end;

    if BYPASS & marked & host[a].txn = WR_SENT then
      issue(a);
    elsif flip_hit(p) then
      enqueue(a, f, false, marked);
    elsif queue_hit(p) then
      -- only waiting entries can be queued without a flip
      enqueue(a, 0, true, false);
    elsif !bias[p] then
      issue(a);
    elsif flip_free() & !waiting_exists() then
      for g : flip_t do
        if flip[g].state = FREE & !flip_hit(p) then
          flip[g].state := TH_RECALL;
          flip[g].page := p;
          send_recall(g, p);
          enqueue(a, g, false, false);
        end;
      end;
    else
      enqueue(a, 0, true, false);
    end;

    if LIVE_FROM_ARRIVAL & host[a].txn = WR_QUEUED then
      for g : flip_t do
        if flip[g].state = TD_WAITWR then
          flip[g].snapshot[a] := false;
        end;
      end;
    end;
  end;

endruleset;

-- device memory

ruleset a : addr_t do

  rule "memory write"
    host[a].txn = WR_ISSUED
  ==>
  begin
    assert !device.owns[page_of(a)] "host write reached memory of a device-owned page";
    memory[a] := host[a].data_current;
    host[a].txn := WR_DONE;
  end;

  -- the slot frees and the NDR goes out on the same response
  rule "memory write response"
    host[a].txn = WR_DONE
  ==>
  begin
    host[a].txn := IDLE;
    undefine host[a].data_current;
    for f : flip_t do
      if flip[f].state = TD_WAITWR then
        flip[f].snapshot[a] := false;
      end;
    end;
  end;

  rule "memory read and DRS"
    host[a].txn = RD_ISSUED
  ==>
  begin
    -- a read that passed S2 before a to-device flip may land after the grant; its fill is dropped
    if !device.owns[page_of(a)] then
      assert memory[a] "host read returned old data";
      if !host[a].no_fill then
        host[a].cache := CLEAN;
        host[a].current := memory[a];
      end;
    else
      assert host[a].no_fill "host read of a device-owned page would be cached";
    end;
    host[a].txn := IDLE;
    undefine host[a].data_current;
    undefine host[a].no_fill;
  end;

endruleset;

-- flip engine

ruleset f : flip_t; l : line_t do

  -- A dirty line stays at the host until it has an RwD credit for the write-back, and the GO waits
  -- for that write-back.
  rule "send RdOwnNoData"
    flip[f].state = TD_ACTIVE & flip[f].bits[l] = PENDING
  ==>
  var a : addr_t;
  begin
    assert snoop[f][l] = NO_SNOOP "CQID reused while busy";
    flip[f].bits[l] := ISSUED;
    a := addr_of(flip[f].page, l);
    if host[a].cache = CLEAN then
      host[a].cache := INVALID;
      undefine host[a].current;
    end;
    if host[a].txn = RD_SENT | host[a].txn = RD_QUEUED | host[a].txn = RD_ISSUED then
      host[a].no_fill := true;
    end;
    if go_allowed(a) then
      snoop[f][l] := GO;
    else
      snoop[f][l] := AT_HOST;
    end;
  end;

  rule "host sends GO"
    snoop[f][l] = AT_HOST & go_allowed(addr_of(flip[f].page, l))
  ==>
  begin
    snoop[f][l] := GO;
  end;

  rule "GO"
    snoop[f][l] = GO
  ==>
  begin
    assert flip[f].state = TD_ACTIVE | flip[f].state = TD_CANCEL "GO for an entry that expects none";
    assert flip[f].bits[l] = ISSUED "GO for a line not asked for";
    flip[f].bits[l] := CLEARED;
    snoop[f][l] := NO_SNOOP;
  end;

endruleset;

ruleset f : flip_t do

  rule "bitmap empty"
    flip[f].state = TD_ACTIVE & (forall l : line_t do flip[f].bits[l] = CLEARED end)
  ==>
  begin
    flip[f].state := TD_WAITWR;
    undefine flip[f].bits;
    -- live bits also cover writes that have arrived and are not yet decided
    for a : addr_t do
      flip[f].snapshot[a] := write_issued(a) | (LIVE_FROM_ARRIVAL & host[a].txn = WR_SENT);
    end;
  end;

  rule "writes drained"
    flip[f].state = TD_WAITWR & (forall a : addr_t do !flip[f].snapshot[a] end)
  ==>
  begin
    undefine flip[f].snapshot;
    if marked_write_under(f) | (LIVE_FROM_ARRIVAL & write_under(f)) then
      flip[f].state := TD_CANCEL;
      for l : line_t do
        flip[f].bits[l] := CLEARED;
      end;
    else
      flip[f].state := TD_BIASWR;
    end;
  end;

  rule "early cancel"
    (flip[f].state = TD_ACTIVE | flip[f].state = TD_WAITWR)
    & cancel_trigger(f) & queue_low()
  ==>
  begin
    if flip[f].state = TD_WAITWR then
      undefine flip[f].snapshot;
      for l : line_t do
        flip[f].bits[l] := CLEARED;
      end;
    end;
    flip[f].state := TD_CANCEL;
  end;

  rule "cancel release"
    flip[f].state = TD_CANCEL & queue_under(f)
  ==>
  begin
    release(oldest_under(f));
  end;

  rule "re-arm"
    flip[f].state = TD_CANCEL & !queue_under(f)
    & (forall l : line_t do flip[f].bits[l] != ISSUED end)
  ==>
  begin
    flip[f].state := TD_ACTIVE;
    for l : line_t do
      flip[f].bits[l] := PENDING;
    end;
  end;

  rule "device bias written, grant"
    flip[f].state = TD_BIASWR
  ==>
  var p : page_t;
  begin
    p := flip[f].page;
    bias[p] := true;
    assert device.requested[p] & !device.grant[p] "grant not asked for";
    device.grant[p] := true;
    if queue_under(f) then
      flip[f].state := TH_RECALL;
      send_recall(f, p);
    else
      free_entry(f);
    end;
  end;

  rule "recall acknowledge"
    device.ack[f]
  ==>
  begin
    assert flip[f].state = TH_RECALL "recall acknowledge not expected";
    device.ack[f] := false;
    flip[f].state := TH_BIASWR;
  end;

  rule "host bias written"
    flip[f].state = TH_BIASWR
  ==>
  begin
    bias[flip[f].page] := false;
    flip[f].state := DRAIN;
  end;

  rule "drain release"
    flip[f].state = DRAIN & queue_under(f)
  ==>
  begin
    release(oldest_under(f));
  end;

  rule "drain done"
    flip[f].state = DRAIN & !queue_under(f)
  ==>
  begin
    free_entry(f);
  end;

  -- The lowest free entry goes to the oldest waiting page, in a step of its own after the free.
  rule "hand-over"
    flip[f].state = FREE & waiting_exists()
    & !(exists g : flip_t do g < f & flip[g].state = FREE end)
  ==>
  var p : page_t;
      found : boolean;
  begin
    found := false;
    for i : slot_t do
      if !found & i < queued & queue[i].waiting then
        found := true;
        p := page_of(queue[i].addr);
      end;
    end;
    assert bias[p] "waiting page is not device bias";
    flip[f].state := TH_RECALL;
    flip[f].page := p;
    for i : slot_t do
      if i < queued & queue[i].waiting & page_of(queue[i].addr) = p then
        queue[i].waiting := false;
        queue[i].flip := f;
      end;
    end;
    send_recall(f, p);
  end;

endruleset;

-- accelerator

ruleset p : page_t do

  rule "device asks for page"
    device_budget > 0 & !device.input_full & !device.owns[p] & !device.requested[p]
  ==>
  begin
    device_budget := device_budget - 1;
    device.input := p;
    device.input_full := true;
  end;

  -- a request that hits a flip or queue entry stays in the input register
  -- S1 offers no flip candidate while a page waits, so only a grant at once gets through then
  rule "S2 device request"
    device.input_full & device.input = p & !flip_hit(p) & !queue_hit(p) & flip_free()
    & (bias[p] | !waiting_exists())
  ==>
  var done : boolean;
  begin
    device.input_full := false;
    undefine device.input;
    device.requested[p] := true;
    if bias[p] then
      device.grant[p] := true;
    else
      done := false;
      for f : flip_t do
        if !done & flip[f].state = FREE then
          done := true;
          flip[f].state := TD_ACTIVE;
          flip[f].page := p;
          for l : line_t do
            flip[f].bits[l] := PENDING;
          end;
        end;
      end;
    end;
  end;

  rule "device takes grant"
    device.grant[p]
  ==>
  begin
    assert device.requested[p] & !device.owns[p] "grant not expected";
    device.grant[p] := false;
    device.requested[p] := false;
    device.owns[p] := true;
  end;

  rule "device takes recall"
    device.recall[p] & !device.grant[p]
  ==>
  var a : addr_t;
  begin
    assert device.owns[p] "recall for a page the device does not hold";
    for l : line_t do
      a := addr_of(p, l);
      if device.cache[a] = DIRTY then
        memory[a] := device.current[a];
      end;
      device.cache[a] := INVALID;
      undefine device.current[a];
    end;
    device.owns[p] := false;
    assert !device.ack[device.recall_id[p]] "second recall acknowledge";
    device.ack[device.recall_id[p]] := true;
    device.recall[p] := false;
    undefine device.recall_id[p];
  end;

endruleset;

ruleset a : addr_t do

  rule "device reads line"
    device_budget > 0 & device.owns[page_of(a)] & device.cache[a] = INVALID
  ==>
  begin
    device_budget := device_budget - 1;
    assert memory[a] "device read old data";
    device.cache[a] := CLEAN;
    device.current[a] := true;
  end;

  rule "device store"
    device.cache[a] = CLEAN
  ==>
  begin
    supersede(a);
    device.cache[a] := DIRTY;
    device.current[a] := true;
  end;

endruleset;

-- a quiet point with nothing left to do is the end of a run, not a deadlock
rule "quiet"
  quiet()
==>
begin
end;

-- properties

invariant "one flip per page"
  forall f : flip_t do forall g : flip_t do
    (f != g & flip[f].state != FREE & flip[g].state != FREE) -> flip[f].page != flip[g].page
  end end;

invariant "host and accelerator never both own a line"
  forall a : addr_t do
    host[a].cache != INVALID -> (!device.owns[page_of(a)] & device.cache[a] = INVALID)
  end;

invariant "cached copies are current"
  forall a : addr_t do
    (host[a].cache != INVALID -> host[a].current)
    & (device.cache[a] != INVALID -> device.current[a])
  end;

invariant "latest data is kept"
  forall a : addr_t do
    memory[a] | host[a].cache = DIRTY | device.cache[a] = DIRTY
    | ((host[a].txn = WR_SENT | host[a].txn = WR_QUEUED | host[a].txn = WR_ISSUED)
       & host[a].data_current)
  end;

invariant "queue entries point at their page's flip"
  forall i : slot_t do
    i < queued ->
      ((host[queue[i].addr].txn = RD_QUEUED | host[queue[i].addr].txn = WR_QUEUED)
       & (!queue[i].waiting ->
           (flip[queue[i].flip].state != FREE & flip[queue[i].flip].page = page_of(queue[i].addr))))
  end;

liveness "quiet point reachable"
  quiet();


-- reached cases

-- B0 bypasses marked writes, so it never cancels
cover "to-device flip cancelled"
  BYPASS | exists f : flip_t do flip[f].state = TD_CANCEL end;

cover "marked write queued"
  BYPASS | exists i : slot_t do i < queued & queue[i].marked & is_write(host[queue[i].addr].txn) end;

cover "marked write bypassed the queue"
  !BYPASS | exists f : flip_t do exists l : line_t do
    flip[f].state = TD_ACTIVE & flip[f].bits[l] != CLEARED
    & host[addr_of(flip[f].page, l)].txn = WR_ISSUED
  end end;

cover "grant and recall in flight together"
  exists p : page_t do device.grant[p] & device.recall[p] end;

-- waiting needs more pages than flip entries
cover "request waiting for a flip entry"
  FLIPS >= PAGES | exists i : slot_t do i < queued & queue[i].waiting end;

cover "host read reaches memory after the grant"
  exists a : addr_t do host[a].txn = RD_ISSUED & device.owns[page_of(a)] end;

cover "write snapshot waited on"
  exists f : flip_t do flip[f].state = TD_WAITWR & (exists a : addr_t do flip[f].snapshot[a] end) end;

cover "queue down to the write reserve"
  QUEUE - queued <= RESERVE;
