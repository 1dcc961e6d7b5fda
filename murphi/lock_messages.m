const
  REQUESTERS : 3;
  ENTRIES : 2;
  SLOTS : 4;
  RESERVE : 1;
  QUOTA : 1;
  REQUESTS : 4;
  VALUES : 4;

  -- 1 lets a lock holder wait for ordinary requests of its own before it unlocks,
  -- and SOFTWARE_RULE 0 lets those requests break the rule of the interface
  HOLDER_ACCESS : 1;
  SOFTWARE_RULE : 1;

  -- injected faults, 0 for the real rules
  FAULT : 0;
  FAULT_NO_SLOT_DEPENDENCY : 1;
  FAULT_FIRST_ENTRY_ONLY : 2;
  FAULT_NO_WIDENING : 3;
  FAULT_SHARED_UNLOCK : 4;
  FAULT_WIDENED_REQUEST : 5;
  FAULT_NO_RECHECK : 6;

type
  requester : scalarset(REQUESTERS);
  entry_index : 0..ENTRIES - 1;
  granule : 0..3;
  value : 0..VALUES - 1;
  menu_index : 0..11;

  command_kind : enum { READ, WRITE, ADD, READ_LOCK, UNLOCK, WRITE_UNLOCK };
  status_kind : enum { OK, NOT_LOCKED, UNCORRECTABLE };
  request_stage : enum { ORDINARY_CHANNEL, UNLOCK_CHANNEL, WAITING, QUEUED, PARKED, RESPONSE };
  entry_kind : enum { SW, RMW };

  request_record : record
    stage : request_stage;
    command : command_kind;
    granules : 0..15;
    rmw : boolean;
    entry : entry_index;
    data : array[granule] of value;
    status : status_kind;
    dependency_entry : array[entry_index] of boolean;
    dependency_waiter : array[requester] of boolean;
    dependency_quota : boolean;
    dependency_full : boolean;
    ahead : array[requester] of boolean;
  end;

  entry_record : record
    kind : entry_kind;
    granules : 0..15;
  end;

var
  request : array[requester] of request_record;
  entry : array[entry_index] of entry_record;
  ordinary_channel : array[0..REQUESTERS - 1] of requester;
  unlock_channel : array[0..REQUESTERS - 1] of requester;
  waiter_order : array[0..SLOTS - 1] of requester;
  bank_queue : array[0..REQUESTERS - 1] of requester;
  holds : array[requester] of 0..15;
  memory : array[granule] of value;
  reference : array[granule] of value;
  issued : 0..REQUESTS;

-- masks

function columns_of(granules : 0..15) : 0..15;
var result : 0..15;
begin
  result := 0;
  if (granules & 3) != 0 then result := result | 3; end;
  if (granules & 12) != 0 then result := result | 12; end;
  return result;
end;

function overlaps(a : 0..15; b : 0..15) : boolean;
begin
  return (a & b) != 0;
end;

function covers(granules : 0..15; g : 0..3) : boolean;
begin
  return (granules & (1 << g)) != 0;
end;

function is_partial(granules : 0..15) : boolean;
begin
  return columns_of(granules) != granules;
end;

function lookup_mask(r : requester) : 0..15;
begin
  if request[r].rmw & FAULT = FAULT_WIDENED_REQUEST then
    return columns_of(request[r].granules);
  end;
  return request[r].granules;
end;

function both_reads(a : command_kind; b : command_kind) : boolean;
begin
  return a = READ & b = READ;
end;

-- request menu

function menu_command(m : menu_index) : command_kind;
begin
  switch m
  case 0, 1, 2 : return READ;
  case 3, 4, 5 : return WRITE;
  case 6, 7, 8 : return ADD;
  case 9, 10 : return READ_LOCK;
  else return UNLOCK;
  end;
end;

function menu_granules(m : menu_index) : 0..15;
begin
  switch m
  case 0, 6, 9 : return 1;
  case 1, 4, 7, 11 : return 2;
  case 2 : return 7;
  case 3 : return 3;
  case 5 : return 6;
  else return 4;
  end;
end;

-- waiter bookkeeping

function waiter_count() : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for i : 0..SLOTS - 1 do
    if !isundefined(waiter_order[i]) then count := count + 1; end;
  end;
  return count;
end;

procedure add_waiter(r : requester);
var placed : boolean;
begin
  placed := false;
  for i : 0..SLOTS - 1 do
    if !placed & isundefined(waiter_order[i]) then
      waiter_order[i] := r;
      placed := true;
    end;
  end;
  assert placed "waiter slot overflow";
  request[r].stage := WAITING;
end;

procedure remove_waiter(r : requester);
var found : boolean;
begin
  found := false;
  for i : 0..SLOTS - 2 do
    if !isundefined(waiter_order[i]) then
      if waiter_order[i] = r then found := true; end;
    end;
    if found then
      if isundefined(waiter_order[i + 1]) then undefine waiter_order[i]; else waiter_order[i] := waiter_order[i + 1]; end;
    end;
  end;
  undefine waiter_order[SLOTS - 1];
  for s : requester do
    if !isundefined(request[s].stage) then
      if request[s].stage = WAITING then
        request[s].dependency_waiter[r] := false;
      end;
    end;
  end;
end;

function is_waiting(s : requester) : boolean;
begin
  if isundefined(request[s].stage) then return false; end;
  return request[s].stage = WAITING;
end;

function vector_empty(r : requester) : boolean;
begin
  if request[r].dependency_quota | request[r].dependency_full then return false; end;
  for e : entry_index do
    if request[r].dependency_entry[e] then return false; end;
  end;
  for s : requester do
    if request[r].dependency_waiter[s] then return false; end;
  end;
  return true;
end;

-- entries

function sw_count() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_index do
    if !isundefined(entry[e].kind) then
      if entry[e].kind = SW then count := count + 1; end;
    end;
  end;
  return count;
end;

function free_entry_exists() : boolean;
begin
  for e : entry_index do
    if isundefined(entry[e].kind) then return true; end;
  end;
  return false;
end;

procedure take_entry(r : requester);
var taken : boolean;
begin
  taken := false;
  for e : entry_index do
    if !taken & isundefined(entry[e].kind) then
      if request[r].command = READ_LOCK then
        entry[e].kind := SW;
        entry[e].granules := request[r].granules;
      else
        entry[e].kind := RMW;
        entry[e].granules := columns_of(request[r].granules);
        if FAULT = FAULT_NO_WIDENING then entry[e].granules := request[r].granules; end;
      end;
      request[r].entry := e;
      taken := true;
    end;
  end;
  assert taken "no free entry";
end;

procedure release_entry(e : entry_index);
var was_sw : boolean;
begin
  was_sw := entry[e].kind = SW;
  undefine entry[e];
  for s : requester do
    if is_waiting(s) then
      request[s].dependency_entry[e] := false;
      request[s].dependency_full := false;
      if was_sw then request[s].dependency_quota := false; end;
    end;
  end;
end;

procedure swap_to_rmw(r : requester);
begin
  entry[request[r].entry].kind := RMW;
  entry[request[r].entry].granules := columns_of(request[r].granules);
  for s : requester do
    if is_waiting(s) then request[s].dependency_quota := false; end;
  end;
end;

-- conflict test

function entry_conflict(r : requester; e : entry_index) : boolean;
begin
  if isundefined(entry[e].kind) then return false; end;
  return overlaps(lookup_mask(r), entry[e].granules);
end;

function waiter_conflict(r : requester; s : requester) : boolean;
begin
  return overlaps(request[r].granules, request[s].granules) & !both_reads(request[r].command, request[s].command);
end;

function recheck_conflict(r : requester; e : entry_index) : boolean;
begin
  if !entry_conflict(r, e) then return false; end;
  if request[r].command != WRITE_UNLOCK then return true; end;
  return entry[e].kind = RMW;
end;

-- software rule of a holder

function pending_ordinary(s : requester) : boolean;
begin
  if isundefined(request[s].stage) then return false; end;
  return request[s].stage != RESPONSE & request[s].command != UNLOCK & request[s].command != WRITE_UNLOCK;
end;

function ordered(a : 0..15; a_command : command_kind; b : 0..15; b_command : command_kind) : boolean;
begin
  return overlaps(a, b) & !both_reads(a_command, b_command);
end;

-- the model ignores arrival order here, which makes the rule stricter than needed
function holder_may_send(r : requester; m : menu_index) : boolean;
var blocked : array[requester] of boolean;
begin
  if holds[r] = 0 | SOFTWARE_RULE = 0 | m = 11 then return true; end;

  for s : requester do
    blocked[s] := false;
    if s != r & pending_ordinary(s) then
      blocked[s] := overlaps(request[s].granules, holds[r]) | request[s].command = READ_LOCK;
    end;
  end;

  for pass : 2..REQUESTERS do
    for s : requester do
      if s != r & pending_ordinary(s) & !blocked[s] then
        for o : requester do
          if blocked[o] then
            if ordered(request[s].granules, request[s].command, request[o].granules, request[o].command) then
              blocked[s] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  for s : requester do
    if blocked[s] then
      if ordered(request[s].granules, request[s].command, menu_granules(m), menu_command(m)) then return false; end;
    end;
  end;
  return true;
end;

-- queues

procedure append(var queue : array[0..REQUESTERS - 1] of requester; r : requester);
var placed : boolean;
begin
  placed := false;
  for i : 0..REQUESTERS - 1 do
    if !placed & isundefined(queue[i]) then
      queue[i] := r;
      placed := true;
    end;
  end;
  assert placed "queue overflow";
end;

procedure pop(var queue : array[0..REQUESTERS - 1] of requester; position : 0..REQUESTERS - 1);
begin
  for i : 0..REQUESTERS - 2 do
    if i >= position then
      if isundefined(queue[i + 1]) then undefine queue[i]; else queue[i] := queue[i + 1]; end;
    end;
  end;
  undefine queue[REQUESTERS - 1];
end;

procedure enqueue_bank(r : requester);
begin
  append(bank_queue, r);
  request[r].stage := QUEUED;
end;

-- completion checks

procedure complete(r : requester; status : status_kind);
begin
  for s : requester do
    assert !request[r].ahead[s] "same-granule order broken";
  end;
  for s : requester do
    if !isundefined(request[s].stage) then
      request[s].ahead[r] := false;
    end;
    if s != r & status = OK then
      assert !overlaps(holds[s], request[r].granules) "access to bytes locked by another requester";
    end;
  end;
  request[r].status := status;
  request[r].stage := RESPONSE;
end;

procedure record_arrival(r : requester);
begin
  if request[r].command != UNLOCK & request[r].command != WRITE_UNLOCK then
    for s : requester do
      if s != r & !isundefined(request[s].stage) then
        if request[s].stage != ORDINARY_CHANNEL & request[s].stage != UNLOCK_CHANNEL & request[s].stage != RESPONSE
           & request[s].command != UNLOCK & request[s].command != WRITE_UNLOCK
           & overlaps(request[s].granules, request[r].granules)
           & !both_reads(request[s].command, request[r].command) then
          request[r].ahead[s] := true;
        end;
      end;
    end;
  end;
end;

procedure clear_dependencies(r : requester);
begin
  for e : entry_index do request[r].dependency_entry[e] := false; end;
  for s : requester do request[r].dependency_waiter[s] := false; end;
  request[r].dependency_quota := false;
  request[r].dependency_full := false;
end;

procedure new_request(r : requester; command : command_kind; granules : 0..15);
begin
  undefine request[r];
  request[r].command := command;
  request[r].granules := granules;
  request[r].rmw := (command = ADD) | ((command = WRITE | command = WRITE_UNLOCK) & is_partial(granules));
  for s : requester do request[r].ahead[s] := false; end;
  clear_dependencies(r);
  if command = UNLOCK | command = WRITE_UNLOCK then
    if FAULT = FAULT_SHARED_UNLOCK then
      request[r].stage := ORDINARY_CHANNEL;
      append(ordinary_channel, r);
    else
      request[r].stage := UNLOCK_CHANNEL;
      append(unlock_channel, r);
    end;
  else
    request[r].stage := ORDINARY_CHANNEL;
    append(ordinary_channel, r);
  end;
end;

function write_value(command : command_kind) : value;
begin
  if command = WRITE_UNLOCK then return 3; end;
  return 2;
end;

procedure lookup_ordinary(r : requester);
var conflict : boolean;
begin
  record_arrival(r);
  conflict := false;
  for e : entry_index do
    if entry_conflict(r, e) then
      if !conflict | FAULT != FAULT_FIRST_ENTRY_ONLY then
        request[r].dependency_entry[e] := true;
      end;
      conflict := true;
    end;
  end;
  if FAULT != FAULT_NO_SLOT_DEPENDENCY then
    for s : requester do
      if is_waiting(s) then
        if waiter_conflict(r, s) then
          request[r].dependency_waiter[s] := true;
          conflict := true;
        end;
      end;
    end;
  end;
  if request[r].command = READ_LOCK & sw_count() >= QUOTA then
    request[r].dependency_quota := true;
    conflict := true;
  end;
  if (request[r].command = READ_LOCK | request[r].rmw) & !free_entry_exists() then
    request[r].dependency_full := true;
    conflict := true;
  end;

  if conflict then
    add_waiter(r);
  else
    if request[r].command = READ_LOCK | request[r].rmw then take_entry(r); end;
    enqueue_bank(r);
  end;
end;

function sw_entry_named(r : requester) : 0..ENTRIES;
begin
  for e : entry_index do
    if !isundefined(entry[e].kind) then
      if entry[e].kind = SW & entry[e].granules = request[r].granules then return e; end;
    end;
  end;
  return ENTRIES;
end;

procedure lookup_unlock(r : requester);
var found : 0..ENTRIES;
var conflict : boolean;
begin
  found := sw_entry_named(r);
  if found = ENTRIES then
    complete(r, NOT_LOCKED);
  elsif request[r].command = UNLOCK then
    release_entry(found);
    complete(r, OK);
  else
    request[r].entry := found;
    conflict := false;
    for e : entry_index do
      if !isundefined(entry[e].kind) then
        if entry[e].kind = RMW & entry_conflict(r, e) then
          request[r].dependency_entry[e] := true;
          conflict := true;
        end;
      end;
    end;
    if conflict then
      add_waiter(r);
    else
      if request[r].rmw then
        swap_to_rmw(r);
      else
        release_entry(found);
        undefine request[r].entry;
      end;
      enqueue_bank(r);
    end;
  end;
end;

startstate
begin
  undefine request;
  undefine entry;
  undefine ordinary_channel;
  undefine unlock_channel;
  undefine waiter_order;
  undefine bank_queue;
  for r : requester do holds[r] := 0; end;
  for g : 0..3 do
    memory[g] := 0;
    reference[g] := 0;
  end;
  issued := 0;
end;

-- requesters

ruleset r : requester; m : menu_index do
  rule "send request"
    isundefined(request[r].stage) & issued < REQUESTS
    & (holds[r] = 0 | HOLDER_ACCESS = 1)
    & !(holds[r] != 0 & menu_command(m) = READ_LOCK)
    & !overlaps(holds[r], menu_granules(m))
    & holder_may_send(r, m)
  ==>
  begin
    if m = 11 then
      new_request(r, UNLOCK, menu_granules(m));
    else
      issued := issued + 1;
      new_request(r, menu_command(m), menu_granules(m));
    end;
  end;
end;

ruleset r : requester; write : boolean do
  rule "send unlock"
    isundefined(request[r].stage) & holds[r] != 0
  ==>
  begin
    if write then
      new_request(r, WRITE_UNLOCK, holds[r]);
    else
      new_request(r, UNLOCK, holds[r]);
    end;
    holds[r] := 0;
  end;
end;

ruleset r : requester do
  rule "receive response"
    !isundefined(request[r].stage) & request[r].stage = RESPONSE
  ==>
  begin
    switch request[r].status
    case OK :
      if request[r].command = READ_LOCK then
        assert holds[r] = 0 "lock granted to a holder";
        holds[r] := request[r].granules;
      end;
    case NOT_LOCKED :
      assert request[r].command = UNLOCK | request[r].command = WRITE_UNLOCK "NOT_LOCKED on a request that does not unlock";
    case UNCORRECTABLE :
      assert request[r].rmw "uncorrectable status on a request without read-modify-write";
    end;
    undefine request[r];
  end;
end;

-- vault lookup

rule "lookup ordinary request"
  !isundefined(ordinary_channel[0])
==>
var r : requester;
begin
  r := ordinary_channel[0];
  if request[r].command = UNLOCK | request[r].command = WRITE_UNLOCK then
    assert FAULT = FAULT_SHARED_UNLOCK "unlock on the ordinary channel";
  end;
  if SLOTS - waiter_count() >= RESERVE + 1 then
    pop(ordinary_channel, 0);
    if request[r].command = UNLOCK | request[r].command = WRITE_UNLOCK then
      lookup_unlock(r);
    else
      lookup_ordinary(r);
    end;
  end;
end;

rule "lookup unlock request"
  !isundefined(unlock_channel[0])
==>
var r : requester;
begin
  r := unlock_channel[0];
  assert request[r].command = UNLOCK | request[r].command = WRITE_UNLOCK "ordinary request on the unlock channel";
  assert waiter_count() < SLOTS "unlock channel without a waiter slot";
  pop(unlock_channel, 0);
  lookup_unlock(r);
end;

-- waiter dispatch, oldest first

rule "dispatch waiter"
  exists i : 0..SLOTS - 1 do
    !isundefined(waiter_order[i]) & vector_empty(waiter_order[i])
  end
==>
var r : requester;
var chosen : boolean;
var dependent : array[requester] of boolean;
begin
  chosen := false;
  for i : 0..SLOTS - 1 do
    if !chosen & !isundefined(waiter_order[i]) then
      if vector_empty(waiter_order[i]) then
        r := waiter_order[i];
        chosen := true;
      end;
    end;
  end;

  -- a request of the other granule of a column can take the column after the lookup
  -- of this waiter, so a lock-taker compares again and keeps its slot on any hit
  if (request[r].command = READ_LOCK | request[r].rmw) & FAULT != FAULT_NO_RECHECK then
    for e : entry_index do
      if recheck_conflict(r, e) then request[r].dependency_entry[e] := true; end;
    end;
  end;

  -- a second waiter woken by the same release can find the entry or the quota gone,
  -- and it must then keep its slot so that the waiters behind it stay behind it
  if (request[r].command = READ_LOCK | request[r].rmw) & request[r].command != WRITE_UNLOCK
     & !free_entry_exists() then
    request[r].dependency_full := true;
  end;
  if request[r].command = READ_LOCK & sw_count() >= QUOTA then
    request[r].dependency_quota := true;
  end;

  if vector_empty(r) then
    for s : requester do
      dependent[s] := is_waiting(s) & request[s].dependency_waiter[r];
    end;
    remove_waiter(r);

    if request[r].command = WRITE_UNLOCK then
      if request[r].rmw then
        swap_to_rmw(r);
      else
        release_entry(request[r].entry);
        undefine request[r].entry;
      end;
    elsif request[r].command = READ_LOCK | request[r].rmw then
      take_entry(r);
      for s : requester do
        if dependent[s] then
          request[s].dependency_entry[request[r].entry] := true;
        end;
      end;
    end;
    enqueue_bank(r);
  end;
end;

-- bank, in order per column

ruleset position : 0..REQUESTERS - 1; uncorrectable : boolean do
  rule "bank column command"
    !isundefined(bank_queue[position])
    & !exists older : 0..REQUESTERS - 1 do
        older < position & !isundefined(bank_queue[older])
        & overlaps(columns_of(request[bank_queue[older]].granules), columns_of(request[bank_queue[position]].granules))
      end
    & (!uncorrectable | request[bank_queue[position]].rmw)
  ==>
  var r : requester;
  begin
    r := bank_queue[position];
    pop(bank_queue, position);
    assert request[r].command != UNLOCK "UNLOCK reached the bank";

    if request[r].rmw then
      for g : 0..3 do
        if covers(columns_of(request[r].granules), g) & g != 3 then
          request[r].data[g] := memory[g];
        end;
      end;
      if uncorrectable then
        release_entry(request[r].entry);
        complete(r, UNCORRECTABLE);
      else
        for g : 0..3 do
          if covers(request[r].granules, g) & g != 3 then
            if request[r].command = ADD then
              request[r].data[g] := (memory[g] + 1) % VALUES;
            else
              request[r].data[g] := write_value(request[r].command);
            end;
          end;
        end;
        request[r].stage := PARKED;
      end;
    elsif request[r].command = READ | request[r].command = READ_LOCK then
      for g : 0..3 do
        if covers(request[r].granules, g) & g != 3 then
          assert memory[g] = reference[g] "read returns a value other than the latest write";
          request[r].data[g] := memory[g];
        end;
      end;
      complete(r, OK);
    else
      for g : 0..3 do
        if covers(request[r].granules, g) & g != 3 then
          memory[g] := write_value(request[r].command);
          reference[g] := write_value(request[r].command);
        end;
      end;
      complete(r, OK);
    end;
  end;
end;

ruleset r : requester do
  rule "atomic write-back"
    !isundefined(request[r].stage) & request[r].stage = PARKED
  ==>
  begin
    for g : 0..3 do
      if covers(request[r].granules, g) & g != 3 then
        if request[r].command = ADD then
          reference[g] := (reference[g] + 1) % VALUES;
        else
          reference[g] := write_value(request[r].command);
        end;
      end;
    end;
    for g : 0..3 do
      if covers(columns_of(request[r].granules), g) & g != 3 then
        memory[g] := request[r].data[g];
        assert memory[g] = reference[g] "update lost in a read-modify-write";
      end;
    end;
    release_entry(request[r].entry);
    complete(r, OK);
  end;
end;

-- properties

invariant "one owner per software lock"
  forall a : requester do forall b : requester do
    a = b | !overlaps(holds[a], holds[b])
  end end;

invariant "one read-modify-write in flight per column"
  forall a : requester do forall b : requester do
    a = b | isundefined(request[a].stage) | isundefined(request[b].stage)
    | request[a].stage != PARKED | request[b].stage != PARKED
    | !overlaps(columns_of(request[a].granules), columns_of(request[b].granules))
  end end;

invariant "software lock quota"
  sw_count() <= QUOTA;

function holder_write_answered(r : requester) : boolean;
begin
  if holds[r] != 1 | isundefined(request[r].stage) then return false; end;
  return request[r].stage = RESPONSE & request[r].command = WRITE & request[r].granules = 6;
end;

-- rumur skips the liveness check after a missed cover, so broken runs pass this one
cover "holder of 0x100 answered on WRITE 0x110 of 32 bytes"
  HOLDER_ACCESS = 0 | FAULT != 0 | exists r : requester do holder_write_answered(r) end;

liveness "every request answered and every lock released"
  forall r : requester do
    isundefined(request[r].stage) & holds[r] = 0
  end;
