const
  FAULT : 0;          -- 0 is the pipeline as specified, 1 to 6 each break one rule
  REQUESTERS : 2;
  ENTRIES : 2;
  TAGS : 2;
  IN_FLIGHT : 4;      -- input register, read, check and response stages

type
  RequesterId : 0..REQUESTERS-1;
  EntryIndex : 0..ENTRIES-1;
  ClearIndex : 0..ENTRIES;
  Tag : 0..TAGS-1;
  FlightIndex : 0..IN_FLIGHT-1;
  FlightCount : 0..IN_FLIGHT;
  Input : 0..8;       -- 0 no new request, else op, index and tag

  LockOp : enum { LOCK_ACQUIRE, LOCK_RELEASE };

  LockEntry : record
    valid : boolean;
    tag : Tag;
    owner : RequesterId;
  end;

  Table : array [EntryIndex] of LockEntry;

  Request : record
    valid : boolean;
    requester : RequesterId;
    op : LockOp;
    index : EntryIndex;
    tag : Tag;
  end;

  ReadStage : record
    request : Request;
    stalled : boolean;
  end;

  CheckStage : record
    request : Request;
    data : LockEntry;         -- SRAM read data
  end;

  Response : record
    valid : boolean;
    requester : RequesterId;
    op : LockOp;
    granted : boolean;
  end;

  Expected : record
    requester : RequesterId;
    op : LockOp;
    granted : boolean;
  end;

var
  sram : Table;
  clear_index : ClearIndex;
  ready : boolean;

  last_winner : RequesterId;

  input_stage : Request;
  input_held : boolean;
  read_stage : ReadStage;
  check_stage : CheckStage;
  response_stage : Response;

  reference : Table;             -- requests applied at arbitration
  committed : Table;             -- requests applied as they leave the check stage
  expected_count : FlightCount;
  expected : array [FlightIndex] of Expected;

-- HELPERS

procedure clear_request(var request : Request);
begin
  request.valid := false;
  undefine request.requester;
  undefine request.op;
  undefine request.index;
  undefine request.tag;
end;

procedure clear_entry(var entry : LockEntry);
begin
  entry.valid := false;
  undefine entry.tag;
  undefine entry.owner;
end;

function same_entry(a : LockEntry; b : LockEntry) : boolean;
begin
  return a.valid = b.valid
         & (!a.valid | (a.tag = b.tag & a.owner = b.owner));
end;

-- Atomic lock operation as the interface defines it. Returns the response bit.
function apply(var table : Table; request : Request) : boolean;
begin
  alias entry : table[request.index] do
    if request.op = LOCK_ACQUIRE then
      if !entry.valid then
        entry.valid := true;
        entry.tag := request.tag;
        entry.owner := request.requester;
        return true;
      end;
      return entry.owner = request.requester & entry.tag = request.tag;
    else
      if entry.valid & entry.owner = request.requester & entry.tag = request.tag then
        clear_entry(entry);
        return true;
      end;
      return false;
    end;
  end;
end;

procedure decode_input(var request : Request; requester : RequesterId; input : Input);
begin
  request.valid := true;
  request.requester := requester;
  if (input - 1) % 2 = 0 then
    request.op := LOCK_ACQUIRE;
  else
    request.op := LOCK_RELEASE;
  end;
  request.index := ((input - 1) / 2) % 2;
  request.tag := ((input - 1) / 4) % 2;
end;

procedure reset_pipeline();
begin
  clear_index := 0;
  ready := false;
  last_winner := REQUESTERS - 1;
  clear_request(input_stage);
  input_held := false;
  clear_request(read_stage.request);
  undefine read_stage.stalled;
  clear_request(check_stage.request);
  undefine check_stage.data;
  response_stage.valid := false;
  undefine response_stage.requester;
  undefine response_stage.op;
  undefine response_stage.granted;
  for x : EntryIndex do
    clear_entry(reference[x]);
    clear_entry(committed[x]);
  end;
  expected_count := 0;
  undefine expected;
end;

-- START

-- The SRAM holds any contents at power-up.
ruleset initial0 : 0..4; initial1 : 0..4 do
startstate "power-up"
begin
  for x : EntryIndex do
    if (x = 0 & initial0 = 0) | (x = 1 & initial1 = 0) then
      clear_entry(sram[x]);
    else
      sram[x].valid := true;
      if x = 0 then
        sram[x].tag := (initial0 - 1) % 2;
        sram[x].owner := (initial0 - 1) / 2;
      else
        sram[x].tag := (initial1 - 1) % 2;
        sram[x].owner := (initial1 - 1) / 2;
      end;
    end;
  end;
  reset_pipeline();
end;
end;

-- CLOCK

-- Each requester offers any request or none in every cycle. An offer that is
-- not accepted need not be repeated, which covers engines that hold theirs.
ruleset input0 : Input; input1 : Input do
rule "clock"
  true
==>
var
  clearing : boolean;
  write_enable : boolean;
  write_data : LockEntry;
  granted : boolean;
  stall : boolean;
  read_enable : boolean;
  full : boolean;
  accept : boolean;
  winner : RequesterId;
  contender : array [RequesterId] of boolean;
  offered : array [RequesterId] of Request;
  result : Table;
  next_response : Response;
  ignored : boolean;
begin
  clearing := clear_index < ENTRIES;

  -- CYCLE 3 CHECK AND WRITE-BACK
  write_enable := false;
  undefine write_data;
  granted := false;
  if check_stage.request.valid then
    alias request : check_stage.request; data : check_stage.data do
      if request.op = LOCK_ACQUIRE then
        if !data.valid then
          write_enable := true;
          write_data.valid := true;
          write_data.tag := request.tag;
          write_data.owner := request.requester;
          granted := true;
        else
          granted := data.owner = request.requester & data.tag = request.tag;
        end;
      else
        if data.valid & data.owner = request.requester & (data.tag = request.tag | FAULT = 5) then
          write_enable := true;
          clear_entry(write_data);
          granted := true;
        end;
      end;
    end;
    ignored := apply(committed, check_stage.request);
  end;

  -- CYCLE 2 READ, HELD ONE CYCLE BEHIND A WRITE
  stall := write_enable & read_stage.request.valid & FAULT != 1;
  read_enable := read_stage.request.valid & !stall;
  if stall then
    assert !read_stage.stalled "request stalled twice";
  end;

  -- SINGLE PORT
  assert !(clearing & (read_enable | write_enable)) "access during the clear";
  assert !(read_enable & write_enable) "read and write in one cycle";

  -- RESPONSE OUT
  if response_stage.valid then
    assert expected_count > 0 "response without a request";
    assert response_stage.requester = expected[0].requester
           & response_stage.op = expected[0].op
           & response_stage.granted = expected[0].granted
      "response differs from the reference";
    for i : FlightIndex do
      if i < IN_FLIGHT - 1 then
        expected[i] := expected[i + 1];
      end;
    end;
    undefine expected[IN_FLIGHT - 1];
    expected_count := expected_count - 1;
  end;

  -- ARBITER
  clear_request(offered[0]);
  clear_request(offered[1]);
  if input0 != 0 then
    decode_input(offered[0], 0, input0);
  end;
  if input1 != 0 then
    decode_input(offered[1], 1, input1);
  end;
  for r : RequesterId do
    contender[r] := offered[r].valid;
  end;
  -- A request is declined only while the input, read and check stages are all
  -- full, since only then can the stall hold the input register. The decision
  -- comes from registers alone, never from the check of the SRAM read data.
  full := input_stage.valid & read_stage.request.valid & check_stage.request.valid;
  accept := ready
            & (!full | FAULT = 3)
            & (contender[0] | contender[1]);
  if contender[0] & contender[1] then
    if FAULT = 4 then
      winner := 0;
    else
      winner := (last_winner + 1) % REQUESTERS;
    end;
  elsif contender[0] then
    winner := 0;
  else
    winner := 1;
  end;
  if accept then
    assert clear_index = ENTRIES "request accepted before the clear finished";
    assert expected_count < IN_FLIGHT "more requests in flight than stages";
    expected[expected_count].requester := winner;
    expected[expected_count].op := offered[winner].op;
    expected[expected_count].granted := apply(reference, offered[winner]);
    if contender[0] & contender[1] then
      assert winner != last_winner "arbiter is not round-robin";
    end;
    expected_count := expected_count + 1;
  end;

  -- REGISTERS
  next_response.valid := check_stage.request.valid;
  if check_stage.request.valid then
    next_response.requester := check_stage.request.requester;
    next_response.op := check_stage.request.op;
    next_response.granted := granted;
  else
    undefine next_response.requester;
    undefine next_response.op;
    undefine next_response.granted;
  end;

  result := sram;
  if clearing then
    clear_entry(result[clear_index]);
  elsif write_enable then
    result[check_stage.request.index] := write_data;
  end;

  if read_enable then
    check_stage.request := read_stage.request;
    check_stage.data := sram[read_stage.request.index];
  else
    clear_request(check_stage.request);
    undefine check_stage.data;
  end;

  if stall then
    read_stage.stalled := true;
    if input_stage.valid then
      assert !input_held "request held twice in the input register";
      input_held := true;
    end;
  else
    read_stage.request := input_stage;
    if input_stage.valid then
      read_stage.stalled := false;
    else
      undefine read_stage.stalled;
    end;
    clear_request(input_stage);
    input_held := false;
  end;

  if accept & !(stall & FAULT = 6) then
    input_stage := offered[winner];
    input_held := false;
  end;
  if accept then
    last_winner := winner;
  end;

  response_stage := next_response;
  sram := result;

  if clearing then
    clear_index := clear_index + 1;
  end;
  ready := clear_index = ENTRIES;
  if FAULT = 2 & clear_index = ENTRIES - 1 then
    ready := true;
  end;
end;
end;

-- PROPERTIES

invariant "entry array equals the reference"
  clear_index < ENTRIES
  | forall x : EntryIndex do same_entry(sram[x], committed[x]) endforall;

invariant "no request lost"
  expected_count = (input_stage.valid ? 1 : 0)
                 + (read_stage.request.valid ? 1 : 0)
                 + (check_stage.request.valid ? 1 : 0)
                 + (response_stage.valid ? 1 : 0);

cover "stall behind a write"
  read_stage.request.valid & read_stage.stalled;

cover "request held in the input register by a stall"
  input_held;

cover "request accepted while the read stage stalls"
  input_stage.valid & !input_held & read_stage.request.valid & read_stage.stalled;

cover "input, read and check stages full"
  input_stage.valid & read_stage.request.valid & check_stage.request.valid;
