const
  FAULT : 0;        -- 0 is the protocol as specified, 1 to 6 each break one rule
  ENGINES : 2;
  TARGETS : 2;
  STRIPES : 4;
  ENTRIES : 2;
  DEPTH : 2;        -- request register and bank input register

type
  EngineId : 0..ENGINES-1;
  TargetIndex : 0..TARGETS-1;
  TargetCount : 0..TARGETS;
  Stripe : 0..STRIPES-1;
  EntryIndex : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  Slot : 0..DEPTH-1;
  SlotCount : 0..DEPTH;
  Value : 0..1;

  Config : enum { SELF_ALIAS, CROSSWISE, SHARED };
  Phase : enum { ACQUIRE, READ, WRITE, RESTORE, RELEASE, DONE };
  Status : enum { COMMITTED, COMPARE_FAIL, LOCK_TIMEOUT, READ_ERROR, WRITE_ERROR };
  LockOp : enum { LOCK_ACQUIRE, LOCK_RELEASE };
  MemOp : enum { MEM_READ, MEM_WRITE, MEM_RESTORE };

  LockRequest : record
    op : LockOp;
    entry : EntryIndex;
    tag : Stripe;
  end;

  LockResponse : record
    op : LockOp;
    granted : boolean;      -- acquire granted, or release matched
  end;

  MemRequest : record
    op : MemOp;
    target : TargetIndex;
    value : Value;
  end;

  MemResponse : record
    op : MemOp;
    target : TargetIndex;
    value : Value;
    okay : boolean;
  end;

  LockRequestQueue : record
    count : SlotCount;
    slot : array [Slot] of LockRequest;
  end;

  LockResponseQueue : record
    count : SlotCount;
    slot : array [Slot] of LockResponse;
  end;

  MemRequestQueue : record
    count : SlotCount;
    slot : array [Slot] of MemRequest;
  end;

  MemResponseQueue : record
    count : SlotCount;
    slot : array [Slot] of MemResponse;
  end;

  LockEntry : record
    valid : boolean;
    tag : Stripe;
    owner : EngineId;
  end;

  Engine : record
    phase : Phase;
    target : array [TargetIndex] of Stripe;     -- ascending
    expected : array [TargetIndex] of Value;
    new_value : array [TargetIndex] of Value;

    -- acquire phase
    next : TargetCount;
    started : boolean;
    outstanding : boolean;
    expired : boolean;

    held : array [EntryIndex] of boolean;
    held_tag : array [EntryIndex] of Stripe;

    -- read, write and restore phases
    issued : TargetCount;
    returned : TargetCount;
    failed : boolean;
    snapshot : array [TargetIndex] of Value;
    write_failed : array [TargetIndex] of boolean;
    restores : TargetCount;

    releasing : EntryCount;
    status : Status;
  end;

var
  config : Config;
  entry_of : array [Stripe] of EntryIndex;
  bank : array [EntryIndex] of LockEntry;
  memory : array [Stripe] of Value;
  engine : array [EngineId] of Engine;
  lock_request : array [EngineId] of LockRequestQueue;
  lock_response : array [EngineId] of LockResponseQueue;
  mem_request : array [EngineId] of MemRequestQueue;
  mem_response : array [EngineId] of MemResponseQueue;
  crossed : boolean;       -- each engine has held one entry while waiting for the other

-- QUEUES

procedure push_lock_request(var queue : LockRequestQueue; message : LockRequest);
begin
  assert queue.count < DEPTH "lock request queue overflow";
  queue.slot[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop_lock_request(var queue : LockRequestQueue);
begin
  for i : Slot do
    if i < DEPTH - 1 then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  undefine queue.slot[DEPTH - 1];
  queue.count := queue.count - 1;
end;

procedure push_lock_response(var queue : LockResponseQueue; message : LockResponse);
begin
  assert queue.count < DEPTH "lock response queue overflow";
  queue.slot[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop_lock_response(var queue : LockResponseQueue);
begin
  for i : Slot do
    if i < DEPTH - 1 then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  undefine queue.slot[DEPTH - 1];
  queue.count := queue.count - 1;
end;

procedure push_mem_request(var queue : MemRequestQueue; message : MemRequest);
begin
  assert queue.count < DEPTH "memory request queue overflow";
  queue.slot[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop_mem_request(var queue : MemRequestQueue);
begin
  for i : Slot do
    if i < DEPTH - 1 then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  undefine queue.slot[DEPTH - 1];
  queue.count := queue.count - 1;
end;

procedure push_mem_response(var queue : MemResponseQueue; message : MemResponse);
begin
  assert queue.count < DEPTH "memory response queue overflow";
  queue.slot[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop_mem_response(var queue : MemResponseQueue);
begin
  for i : Slot do
    if i < DEPTH - 1 then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  undefine queue.slot[DEPTH - 1];
  queue.count := queue.count - 1;
end;

-- ENGINE STEPS

procedure begin_phase(var unit : Engine; phase : Phase);
begin
  unit.phase := phase;
  unit.issued := 0;
  unit.returned := 0;
  unit.failed := false;
end;

procedure begin_release(var unit : Engine; status : Status);
begin
  undefine unit.next;
  undefine unit.started;
  undefine unit.outstanding;
  undefine unit.expired;
  undefine unit.issued;
  undefine unit.returned;
  undefine unit.failed;
  undefine unit.snapshot;
  undefine unit.write_failed;
  undefine unit.restores;
  unit.status := status;
  unit.phase := RELEASE;
  unit.releasing := 0;
end;

function all_match(unit : Engine) : boolean;
begin
  return forall i : TargetIndex do unit.snapshot[i] = unit.expected[i] endforall;
end;

-- Each engine has held one entry while the other engine holds the one it needs next.
function is_crossed() : boolean;
begin
  return forall e : EngineId do
           engine[e].phase = ACQUIRE
           & engine[e].next < TARGETS
           & exists x : EntryIndex do engine[e].held[x] endexists
         endforall;
end;

-- Serial execution from the initial memory, first then second. A transaction
-- that timed out, failed a read or restored its writes has no effect.
function serial_matches(first : EngineId; second : EngineId) : boolean;
var
  state : array [Stripe] of Value;
  match : boolean;
  e : EngineId;
begin
  for s : Stripe do
    state[s] := 0;
  end;
  for step : 0..1 do
    if step = 0 then
      e := first;
    else
      e := second;
    end;
    if engine[e].status = COMMITTED | engine[e].status = COMPARE_FAIL then
      match := forall i : TargetIndex do state[engine[e].target[i]] = engine[e].expected[i] endforall;
      if match != (engine[e].status = COMMITTED) then
        return false;
      end;
      if match then
        for i : TargetIndex do
          state[engine[e].target[i]] := engine[e].new_value[i];
        end;
      end;
    end;
  end;
  return forall s : Stripe do state[s] = memory[s] endforall;
end;

function holds_for_access(e : EngineId; s : Stripe) : boolean;
begin
  return bank[entry_of[s]].valid
         & bank[entry_of[s]].owner = e
         & engine[e].held[entry_of[s]];
end;

-- START

ruleset c : Config; choice0 : 0..15; choice1 : 0..15 do
startstate "configuration"
  var choice : 0..15;
begin
  config := c;
  crossed := false;

  switch c
  case SELF_ALIAS:
    -- stripes 0 and 1 share entry 0 with different tags
    entry_of[0] := 0;
    entry_of[1] := 0;
    entry_of[2] := 1;
    entry_of[3] := 1;
    engine[0].target[0] := 0;
    engine[0].target[1] := 1;
    engine[1].target[0] := 1;
    engine[1].target[1] := 2;
  case CROSSWISE:
    -- engine 0 takes entry 0 then 1, engine 1 takes entry 1 then 0
    entry_of[0] := 0;
    entry_of[1] := 1;
    entry_of[2] := 1;
    entry_of[3] := 0;
    engine[0].target[0] := 0;
    engine[0].target[1] := 2;
    engine[1].target[0] := 1;
    engine[1].target[1] := 3;
  case SHARED:
    entry_of[0] := 0;
    entry_of[1] := 1;
    entry_of[2] := 0;
    entry_of[3] := 1;
    engine[0].target[0] := 0;
    engine[0].target[1] := 1;
    engine[1].target[0] := 0;
    engine[1].target[1] := 1;
  endswitch;

  for x : EntryIndex do
    bank[x].valid := false;
    undefine bank[x].tag;
    undefine bank[x].owner;
  end;

  for s : Stripe do
    memory[s] := 0;
  end;

  for e : EngineId do
    if e = 0 then
      choice := choice0;
    else
      choice := choice1;
    end;
    engine[e].expected[0] := choice % 2;
    engine[e].new_value[0] := (choice / 2) % 2;
    engine[e].expected[1] := (choice / 4) % 2;
    engine[e].new_value[1] := (choice / 8) % 2;

    engine[e].phase := ACQUIRE;
    engine[e].next := 0;
    engine[e].started := false;
    engine[e].outstanding := false;
    engine[e].expired := false;
    for x : EntryIndex do
      engine[e].held[x] := false;
      undefine engine[e].held_tag[x];
    end;
    undefine engine[e].issued;
    undefine engine[e].returned;
    undefine engine[e].failed;
    undefine engine[e].snapshot;
    undefine engine[e].write_failed;
    undefine engine[e].restores;
    undefine engine[e].releasing;
    undefine engine[e].status;

    lock_request[e].count := 0;
    undefine lock_request[e].slot;
    lock_response[e].count := 0;
    undefine lock_response[e].slot;
    mem_request[e].count := 0;
    undefine mem_request[e].slot;
    mem_response[e].count := 0;
    undefine mem_response[e].slot;
  end;
end;
end;

-- ENGINE

ruleset e : EngineId do

  -- An entry that the engine already holds is not requested again, because
  -- the bank would deny it against the engine's own lock with another tag.
  rule "skip held entry"
    engine[e].phase = ACQUIRE
    & !engine[e].expired
    & !engine[e].outstanding
    & engine[e].next < TARGETS
    & FAULT != 1
    & engine[e].held[entry_of[engine[e].target[engine[e].next]]]
  ==>
  begin
    engine[e].next := engine[e].next + 1;
  end;

  rule "issue acquire"
    engine[e].phase = ACQUIRE
    & !engine[e].expired
    & !engine[e].outstanding
    & engine[e].next < TARGETS
    & (FAULT = 1 | !engine[e].held[entry_of[engine[e].target[engine[e].next]]])
    & lock_request[e].count < DEPTH
  ==>
  var message : LockRequest;
  begin
    message.op := LOCK_ACQUIRE;
    message.entry := entry_of[engine[e].target[engine[e].next]];
    message.tag := engine[e].target[engine[e].next];
    push_lock_request(lock_request[e], message);
    engine[e].outstanding := true;
    engine[e].started := true;
  end;

  rule "all locks held"
    engine[e].phase = ACQUIRE
    & !engine[e].expired
    & !engine[e].outstanding
    & engine[e].next = TARGETS
  ==>
  begin
    undefine engine[e].next;
    undefine engine[e].started;
    undefine engine[e].outstanding;
    undefine engine[e].expired;
    begin_phase(engine[e], READ);
  end;

  -- The timeout may expire in any cycle after the first lock request. With an
  -- acquire in flight it only marks the engine, which releases after the response.
  rule "lock timeout"
    engine[e].phase = ACQUIRE
    & engine[e].started
    & !engine[e].expired
    & FAULT != 6
  ==>
  begin
    engine[e].expired := true;
    if !engine[e].outstanding | FAULT = 2 then
      begin_release(engine[e], LOCK_TIMEOUT);
    end;
  end;

  rule "lock response"
    lock_response[e].count > 0
  ==>
  var message : LockResponse;
      entry : EntryIndex;
  begin
    message := lock_response[e].slot[0];
    pop_lock_response(lock_response[e]);

    if message.op = LOCK_ACQUIRE then
      if FAULT = 2 & engine[e].phase != ACQUIRE then
        return;
      end;
      if engine[e].phase != ACQUIRE | !engine[e].outstanding then
        error "acquire response not expected";
      end;
      engine[e].outstanding := false;
      if message.granted then
        entry := entry_of[engine[e].target[engine[e].next]];
        engine[e].held[entry] := true;
        engine[e].held_tag[entry] := engine[e].target[engine[e].next];
        engine[e].next := engine[e].next + 1;
        if is_crossed() then
          crossed := true;
        end;
      end;
      if engine[e].expired then
        begin_release(engine[e], LOCK_TIMEOUT);
      end;
    else
      if engine[e].phase != RELEASE | engine[e].releasing = 0 then
        error "release acknowledge not expected";
      end;
      assert message.granted "release did not match the entry";
      engine[e].releasing := engine[e].releasing - 1;
    end;
  end;

  -- READ AND COMPARE

  rule "issue read"
    engine[e].phase = READ
    & engine[e].issued < TARGETS
    & mem_request[e].count < DEPTH
  ==>
  var message : MemRequest;
  begin
    message.op := MEM_READ;
    message.target := engine[e].issued;
    undefine message.value;
    push_mem_request(mem_request[e], message);
    engine[e].issued := engine[e].issued + 1;
  end;

  -- WRITE

  rule "issue write"
    engine[e].phase = WRITE
    & engine[e].issued < TARGETS
    & mem_request[e].count < DEPTH
  ==>
  var message : MemRequest;
  begin
    message.op := MEM_WRITE;
    message.target := engine[e].issued;
    message.value := engine[e].new_value[engine[e].issued];
    push_mem_request(mem_request[e], message);
    engine[e].issued := engine[e].issued + 1;
  end;

  -- RESTORE

  rule "issue restore"
    engine[e].phase = RESTORE
    & engine[e].issued < TARGETS
    & mem_request[e].count < DEPTH
  ==>
  var message : MemRequest;
  begin
    if FAULT = 5 & engine[e].write_failed[engine[e].issued] then
      engine[e].issued := engine[e].issued + 1;
    else
      message.op := MEM_RESTORE;
      message.target := engine[e].issued;
      message.value := engine[e].snapshot[engine[e].issued];
      push_mem_request(mem_request[e], message);
      engine[e].issued := engine[e].issued + 1;
      engine[e].restores := engine[e].restores + 1;
    end;
  end;

  rule "memory response"
    mem_response[e].count > 0
  ==>
  var message : MemResponse;
  begin
    message := mem_response[e].slot[0];
    pop_mem_response(mem_response[e]);

    switch message.op
    case MEM_READ:
      if engine[e].phase != READ then
        error "read response not expected";
      end;
      if message.okay then
        engine[e].snapshot[message.target] := message.value;
      else
        engine[e].failed := true;
      end;
      engine[e].returned := engine[e].returned + 1;
      if engine[e].returned = TARGETS then
        if engine[e].failed then
          begin_release(engine[e], READ_ERROR);
        elsif all_match(engine[e]) then
          begin_phase(engine[e], WRITE);
          for i : TargetIndex do
            engine[e].write_failed[i] := false;
          end;
        else
          begin_release(engine[e], COMPARE_FAIL);
        end;
      end;
    case MEM_WRITE:
      if engine[e].phase != WRITE then
        error "write response not expected";
      end;
      if !message.okay then
        engine[e].failed := true;
        engine[e].write_failed[message.target] := true;
      end;
      engine[e].returned := engine[e].returned + 1;
      if engine[e].returned = TARGETS then
        if engine[e].failed then
          begin_phase(engine[e], RESTORE);
          engine[e].restores := 0;
        else
          begin_release(engine[e], COMMITTED);
        end;
      end;
    case MEM_RESTORE:
      if engine[e].phase != RESTORE then
        error "restore response not expected";
      end;
      engine[e].returned := engine[e].returned + 1;
    endswitch;
  end;

  rule "restore done"
    engine[e].phase = RESTORE
    & engine[e].issued = TARGETS
    & engine[e].returned = engine[e].restores
  ==>
  begin
    begin_release(engine[e], WRITE_ERROR);
  end;

  -- RELEASE AND COMPLETE

  ruleset x : EntryIndex do
    rule "issue release"
      engine[e].phase = RELEASE
      & engine[e].held[x]
      & lock_request[e].count < DEPTH
    ==>
    var message : LockRequest;
    begin
      message.op := LOCK_RELEASE;
      message.entry := x;
      if FAULT = 3 then
        -- tag of the last target on the entry instead of the granted one
        for i : TargetIndex do
          if entry_of[engine[e].target[i]] = x then
            message.tag := engine[e].target[i];
          end;
        end;
      else
        message.tag := engine[e].held_tag[x];
      end;
      push_lock_request(lock_request[e], message);
      engine[e].held[x] := false;
      undefine engine[e].held_tag[x];
      engine[e].releasing := engine[e].releasing + 1;
    end;
  end;

  rule "queue completion"
    engine[e].phase = RELEASE
    & (forall x : EntryIndex do !engine[e].held[x] endforall)
    & (engine[e].releasing = 0 | FAULT = 4)
  ==>
  begin
    assert forall x : EntryIndex do !(bank[x].valid & bank[x].owner = e) endforall
      "completion while the engine owns an entry";
    assert lock_request[e].count = 0 & lock_response[e].count = 0
      "completion with a lock message in flight";
    assert mem_request[e].count = 0 & mem_response[e].count = 0
      "completion with a memory access in flight";
    undefine engine[e].releasing;
    engine[e].phase := DONE;
  end;

end;

-- LOCK BANK

ruleset e : EngineId do
  rule "bank request"
    lock_request[e].count > 0
    & lock_response[e].count < DEPTH
  ==>
  var request : LockRequest;
      response : LockResponse;
  begin
    request := lock_request[e].slot[0];
    pop_lock_request(lock_request[e]);
    response.op := request.op;

    alias entry : bank[request.entry] do
      if request.op = LOCK_ACQUIRE then
        if !entry.valid then
          entry.valid := true;
          entry.tag := request.tag;
          entry.owner := e;
          response.granted := true;
        elsif entry.owner = e & entry.tag = request.tag then
          response.granted := true;
        else
          assert entry.owner != e "acquire denied against the engine's own lock";
          response.granted := false;
        end;
      else
        if entry.valid & entry.owner = e & entry.tag = request.tag then
          entry.valid := false;
          undefine entry.tag;
          undefine entry.owner;
          response.granted := true;
        else
          response.granted := false;
        end;
      end;
    end;

    push_lock_response(lock_response[e], response);
  end;
end;

-- MEMORY

ruleset e : EngineId; okay : boolean; written : boolean do
  rule "memory access"
    mem_request[e].count > 0
    & mem_response[e].count < DEPTH
    & (okay | mem_request[e].slot[0].op != MEM_RESTORE)
    & (!written | (!okay & mem_request[e].slot[0].op = MEM_WRITE))
  ==>
  var request : MemRequest;
      response : MemResponse;
      stripe : Stripe;
  begin
    request := mem_request[e].slot[0];
    pop_mem_request(mem_request[e]);
    stripe := engine[e].target[request.target];
    assert holds_for_access(e, stripe) "memory access without the stripe's lock";

    response.op := request.op;
    response.target := request.target;
    response.okay := okay;
    if request.op = MEM_READ & okay then
      response.value := memory[stripe];
    else
      undefine response.value;
    end;

    -- a write that fails may still have reached memory
    if request.op != MEM_READ & (okay | written) then
      memory[stripe] := request.value;
    end;

    push_mem_response(mem_response[e], response);
  end;
end;

-- END OF RUN

rule "engines idle"
  forall e : EngineId do engine[e].phase = DONE endforall
==>
begin
end;

-- PROPERTIES

invariant "one owner per entry"
  forall x : EntryIndex do
    !(engine[0].phase != DONE & engine[1].phase != DONE
      & engine[0].held[x] & engine[1].held[x])
  endforall;

invariant "engine's held entries are owned at the bank"
  forall e : EngineId do
    engine[e].phase = DONE
    | forall x : EntryIndex do
        !engine[e].held[x] | (bank[x].valid & bank[x].owner = e)
      endforall
  endforall;

invariant "no entry owned after both complete"
  (exists e : EngineId do engine[e].phase != DONE endexists)
  | forall x : EntryIndex do !bank[x].valid endforall;

invariant "memory is a serial order of the transactions"
  (exists e : EngineId do engine[e].phase != DONE endexists)
  | serial_matches(0, 1)
  | serial_matches(1, 0);

invariant "crosswise wait ends in a timeout"
  !crossed
  | (exists e : EngineId do engine[e].phase != DONE endexists)
  | (exists e : EngineId do engine[e].status = LOCK_TIMEOUT endexists);

liveness "every transaction completes"
  forall e : EngineId do engine[e].phase = DONE endforall;

cover "self-aliasing request commits"
  config = SELF_ALIAS & engine[0].phase = DONE & engine[0].status = COMMITTED;

cover "crosswise wait, one commits"
  crossed
  & (exists e : EngineId do engine[e].phase = DONE & engine[e].status = COMMITTED endexists);

cover "timeout with a grant in flight"
  exists e : EngineId do
    engine[e].phase = ACQUIRE & engine[e].expired & engine[e].outstanding
    & lock_response[e].count > 0 & lock_response[e].slot[0].granted
  endexists;
