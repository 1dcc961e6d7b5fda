const
  TAGS : 4;
  ENTRIES : 2;
  SLOTS : 3;
  RESERVE : 1;
  QUOTA : 1;
  DEPTH : 2;
  WRITE_THRESHOLD : 3;
  REQUESTS : 4;
  VALUES : 4;
  FIXED_SLOT : 2;
  RESULT_DELAY : 3;

  FAULT : 0;
  FAULT_NO_BYPASS : 1;
  FAULT_SINGLE_DEPENDENCY : 2;
  FAULT_THRESHOLD_BATCH : 3;
  FAULT_NO_RECHECK : 4;

type
  tag : 0..TAGS - 1;
  slot : 0..SLOTS - 1;
  entry_index : 0..ENTRIES - 1;
  value : 0..VALUES - 1;
  menu_index : 0..9;

  command_kind : enum { READ, WRITE, ADD, READ_LOCK, UNLOCK, WRITE_UNLOCK };
  request_stage : enum { CAPTURE, DECODE, LOOKUP, WAITING, QUEUED, ATOMIC, WRITTEN, PARKED };
  entry_kind : enum { SW, RMW };

  request_record : record
    stage : request_stage;
    command : command_kind;
    granules : 0..15;
    rmw : boolean;
    entry : entry_index;
    slot : slot;
    data : array[0..2] of value;
    uncorrectable : boolean;
    fixed : boolean;
    timer : 0..RESULT_DELAY;
    ahead : array[tag] of boolean;
  end;

  waiter_record : record
    tag : tag;
    dependency_entry : array[entry_index] of boolean;
    dependency_slot : array[slot] of boolean;
    quota : boolean;
    full : boolean;
  end;

  entry_record : record
    kind : entry_kind;
    granules : 0..15;
  end;

  conflict_vector : record
    dependency_entry : array[entry_index] of boolean;
    dependency_slot : array[slot] of boolean;
    any : boolean;
  end;

var
  request : array[tag] of request_record;
  waiter : array[slot] of waiter_record;
  waiter_order : array[slot] of slot;
  entry : array[entry_index] of entry_record;
  ordinary_capture : tag;
  ordinary_decode : tag;
  unlock_capture : tag;
  unlock_decode : tag;
  lookup : tag;
  bank_queue : array[0..DEPTH - 1] of tag;
  batch : boolean;
  memory : array[0..2] of value;
  reference : array[0..2] of value;
  held : 0..15;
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

function menu_command(m : menu_index) : command_kind;
begin
  switch m
  case 0, 1, 2 : return READ;
  case 3, 4 : return WRITE;
  case 5, 6 : return ADD;
  else return READ_LOCK;
  end;
end;

function menu_granules(m : menu_index) : 0..15;
begin
  switch m
  case 0, 5, 7 : return 1;
  case 1, 4, 6 : return 2;
  case 2 : return 7;
  case 3 : return 3;
  else return 4;
  end;
end;

function write_value(command : command_kind) : value;
begin
  if command = WRITE_UNLOCK then return 3; end;
  return 2;
end;

function stage_is(t : tag; stage : request_stage) : boolean;
begin
  if isundefined(request[t].stage) then return false; end;
  return request[t].stage = stage;
end;

function both_reads(a : tag; b : tag) : boolean;
begin
  return request[a].command = READ & request[b].command = READ;
end;

function is_lock_taker(t : tag) : boolean;
begin
  return request[t].command = READ_LOCK | (request[t].rmw & request[t].command != WRITE_UNLOCK);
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

procedure take_entry(t : tag);
var taken : boolean;
begin
  taken := false;
  for e : entry_index do
    if !taken & isundefined(entry[e].kind) then
      if request[t].command = READ_LOCK then
        entry[e].kind := SW;
        entry[e].granules := request[t].granules;
      else
        entry[e].kind := RMW;
        entry[e].granules := columns_of(request[t].granules);
      end;
      request[t].entry := e;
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
  for w : slot do
    if !isundefined(waiter[w].tag) then
      waiter[w].dependency_entry[e] := false;
      waiter[w].full := false;
      if was_sw then waiter[w].quota := false; end;
    end;
  end;
end;

procedure swap_to_rmw(t : tag);
begin
  entry[request[t].entry].kind := RMW;
  entry[request[t].entry].granules := columns_of(request[t].granules);
  for w : slot do
    if !isundefined(waiter[w].tag) then waiter[w].quota := false; end;
  end;
end;

-- waiter slots

function free_slots() : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for w : slot do
    if isundefined(waiter[w].tag) then count := count + 1; end;
  end;
  return count;
end;

function vector_empty(w : slot) : boolean;
begin
  if waiter[w].quota | waiter[w].full then return false; end;
  for e : entry_index do
    if waiter[w].dependency_entry[e] then return false; end;
  end;
  for v : slot do
    if waiter[w].dependency_slot[v] then return false; end;
  end;
  return true;
end;

procedure insert_waiter(t : tag; conflict : conflict_vector);
var placed : boolean;
begin
  placed := false;
  for w : slot do
    if !placed & isundefined(waiter[w].tag) then
      waiter[w].tag := t;
      waiter[w].dependency_entry := conflict.dependency_entry;
      waiter[w].dependency_slot := conflict.dependency_slot;
      waiter[w].quota := request[t].command = READ_LOCK & sw_count() >= QUOTA;
      waiter[w].full := is_lock_taker(t) & !free_entry_exists();
      request[t].slot := w;
      request[t].stage := WAITING;
      placed := true;
      for i : slot do
        if isundefined(waiter_order[i]) then
          waiter_order[i] := w;
          return;
        end;
      end;
    end;
  end;
  assert placed "no free waiter slot";
end;

procedure remove_waiter(w : slot);
var found : boolean;
begin
  undefine waiter[w];
  for v : slot do
    if !isundefined(waiter[v].tag) then waiter[v].dependency_slot[w] := false; end;
  end;
  found := false;
  for i : 0..SLOTS - 2 do
    if !isundefined(waiter_order[i]) then
      if waiter_order[i] = w then found := true; end;
    end;
    if found then
      if isundefined(waiter_order[i + 1]) then undefine waiter_order[i]; else waiter_order[i] := waiter_order[i + 1]; end;
    end;
  end;
  undefine waiter_order[SLOTS - 1];
end;

-- bank queue

function queue_free() : 0..DEPTH;
var count : 0..DEPTH;
begin
  count := 0;
  for i : 0..DEPTH - 1 do
    if isundefined(bank_queue[i]) then count := count + 1; end;
  end;
  return count;
end;

function queue_room() : boolean;
begin
  return isundefined(bank_queue[DEPTH - 1]);
end;

procedure enqueue_bank(t : tag);
var placed : boolean;
begin
  placed := false;
  for i : 0..DEPTH - 1 do
    if !placed & isundefined(bank_queue[i]) then
      bank_queue[i] := t;
      placed := true;
    end;
  end;
  assert placed "bank queue overflow";
  request[t].stage := QUEUED;
end;

procedure dequeue_bank(position : 0..DEPTH - 1);
begin
  for i : 0..DEPTH - 2 do
    if i >= position then
      if isundefined(bank_queue[i + 1]) then undefine bank_queue[i]; else bank_queue[i] := bank_queue[i + 1]; end;
    end;
  end;
  undefine bank_queue[DEPTH - 1];
end;

function column_free_ahead(position : 0..DEPTH - 1) : boolean;
begin
  for i : 0..DEPTH - 1 do
    if i < position & !isundefined(bank_queue[i]) then
      if overlaps(columns_of(request[bank_queue[i]].granules), columns_of(request[bank_queue[position]].granules)) then
        return false;
      end;
    end;
  end;
  return true;
end;

function queued_is_write(position : 0..DEPTH - 1) : boolean;
var t : tag;
begin
  t := bank_queue[position];
  return (request[t].command = WRITE | request[t].command = WRITE_UNLOCK) & !request[t].rmw;
end;

function pending_writes() : 0..TAGS;
var count : 0..TAGS;
begin
  count := 0;
  for t : tag do
    if stage_is(t, PARKED) then count := count + 1; end;
  end;
  for i : 0..DEPTH - 1 do
    if !isundefined(bank_queue[i]) then
      if queued_is_write(i) then count := count + 1; end;
    end;
  end;
  return count;
end;

function read_can_run() : boolean;
begin
  for i : 0..DEPTH - 1 do
    if !isundefined(bank_queue[i]) then
      if !queued_is_write(i) & column_free_ahead(i) then return true; end;
    end;
  end;
  return false;
end;

function vault_idle(except : tag) : boolean;
begin
  for i : 0..DEPTH - 1 do
    if !isundefined(bank_queue[i]) then return false; end;
  end;
  for t : tag do
    if t != except & (stage_is(t, ATOMIC) | stage_is(t, PARKED)) then return false; end;
  end;
  return true;
end;

-- completion checks

procedure order_point(t : tag);
begin
  for s : tag do
    assert !request[t].ahead[s] "same-granule order broken";
  end;
  for s : tag do
    if !isundefined(request[s].stage) then request[s].ahead[t] := false; end;
  end;
  if request[t].command != WRITE_UNLOCK & request[t].command != UNLOCK then
    assert !overlaps(held, request[t].granules) "access to locked bytes";
  end;
end;

procedure respond(t : tag; failed : boolean);
begin
  if request[t].command = READ_LOCK & !failed then
    assert held = 0 "second software lock held";
    held := request[t].granules;
  end;
  undefine request[t];
end;

procedure complete(t : tag; failed : boolean);
begin
  order_point(t);
  respond(t, failed);
end;

procedure record_arrival(t : tag);
begin
  for s : tag do
    request[t].ahead[s] := false;
  end;
  if request[t].command != UNLOCK & request[t].command != WRITE_UNLOCK then
    for s : tag do
      if s != t & !isundefined(request[s].stage) then
        if request[s].stage != CAPTURE & request[s].stage != DECODE & request[s].stage != LOOKUP & request[s].stage != WRITTEN
           & request[s].command != UNLOCK & request[s].command != WRITE_UNLOCK
           & overlaps(request[s].granules, request[t].granules) & !both_reads(s, t) then
          request[t].ahead[s] := true;
        end;
      end;
    end;
  end;
end;

-- lookup compare

function compare(t : tag) : conflict_vector;
var result : conflict_vector;
var mask : 0..15;
begin
  result.any := false;
  mask := request[t].granules;
  for e : entry_index do
    result.dependency_entry[e] := false;
    if !isundefined(entry[e].kind) then
      if overlaps(mask, entry[e].granules) then
        if !result.any | FAULT != FAULT_SINGLE_DEPENDENCY then
          result.dependency_entry[e] := true;
        end;
        result.any := true;
      end;
    end;
  end;
  for w : slot do
    result.dependency_slot[w] := false;
    if !isundefined(waiter[w].tag) then
      if overlaps(mask, request[waiter[w].tag].granules) & !both_reads(t, waiter[w].tag) then
        if !result.any | FAULT != FAULT_SINGLE_DEPENDENCY then
          result.dependency_slot[w] := true;
        end;
        result.any := true;
      end;
    end;
  end;
  return result;
end;

function recheck_conflict(t : tag; e : entry_index) : boolean;
begin
  if isundefined(entry[e].kind) then return false; end;
  if !overlaps(request[t].granules, entry[e].granules) then return false; end;
  if request[t].command != WRITE_UNLOCK then return true; end;
  return entry[e].kind = RMW;
end;

function sw_entry_named(t : tag) : 0..ENTRIES;
begin
  for e : entry_index do
    if !isundefined(entry[e].kind) then
      if entry[e].kind = SW & entry[e].granules = request[t].granules then return e; end;
    end;
  end;
  return ENTRIES;
end;

function next_free_tag() : 0..TAGS;
begin
  for t : tag do
    if isundefined(request[t].stage) then return t; end;
  end;
  return TAGS;
end;

procedure new_request(t : tag; command : command_kind; granules : 0..15);
begin
  request[t].stage := CAPTURE;
  request[t].command := command;
  request[t].granules := granules;
  request[t].rmw := command = ADD | ((command = WRITE | command = WRITE_UNLOCK) & columns_of(granules) != granules);
  for s : tag do request[t].ahead[s] := false; end;
end;

startstate
begin
  undefine request;
  undefine waiter;
  undefine waiter_order;
  undefine entry;
  undefine ordinary_capture;
  undefine ordinary_decode;
  undefine unlock_capture;
  undefine unlock_decode;
  undefine lookup;
  undefine bank_queue;
  batch := false;
  for g : 0..2 do
    memory[g] := 0;
    reference[g] := 0;
  end;
  held := 0;
  issued := 0;
end;

-- one clock cycle: input choice m (9 for none), unlock choice u (0 none, 1 UNLOCK, 2 WRITE_UNLOCK),
-- and the error status of an atomic read issued in this cycle
ruleset m : menu_index; u : 0..2; uncorrectable : boolean do
  rule "cycle"
    (m = 9 | issued < REQUESTS & isundefined(ordinary_capture) & next_free_tag() < TAGS)
    & (u = 0 | held != 0 & isundefined(unlock_capture) & next_free_tag() < TAGS)
    & !(m != 9 & u != 0)
  ==>
  var snapshot : array[tag] of conflict_vector;
  var conflict : conflict_vector;
  var issued_command : boolean;
  var t : tag;
  var chosen : boolean;
  var found : 0..ENTRIES;
  var dependent : array[slot] of boolean;
  var w : slot;
  var took_slot : boolean;
  begin
    -- lookup compare from the cycle start, used only without the bypass
    if !isundefined(lookup) then
      if request[lookup].command != UNLOCK & request[lookup].command != WRITE_UNLOCK then
        snapshot[lookup] := compare(lookup);
      end;
    end;

    -- atomic timers
    for a : tag do
      if stage_is(a, ATOMIC) | stage_is(a, WRITTEN) then
        request[a].timer := request[a].timer + 1;
      end;
    end;

    -- bank command
    issued_command := false;
    for a : tag do
      if !issued_command & stage_is(a, ATOMIC) then
        if request[a].fixed & request[a].timer = FIXED_SLOT then
          for g : 0..2 do
            if covers(request[a].granules, g) & !request[a].uncorrectable then
              if request[a].command = ADD then
                reference[g] := (reference[g] + 1) % VALUES;
              else
                reference[g] := write_value(request[a].command);
              end;
            end;
          end;
          for g : 0..2 do
            if covers(columns_of(request[a].granules), g) then
              memory[g] := request[a].data[g];
              assert memory[g] = reference[g] "update lost in a read-modify-write";
            end;
          end;
          release_entry(request[a].entry);
          order_point(a);
          request[a].stage := WRITTEN;
          issued_command := true;
        end;
      end;
    end;
    if !issued_command & batch then
      for a : tag do
        if !issued_command & stage_is(a, PARKED) then
          for g : 0..2 do
            if covers(request[a].granules, g) then
              if request[a].command = ADD then
                reference[g] := (reference[g] + 1) % VALUES;
              else
                reference[g] := write_value(request[a].command);
              end;
            end;
          end;
          for g : 0..2 do
            if covers(columns_of(request[a].granules), g) then
              memory[g] := request[a].data[g];
              assert memory[g] = reference[g] "update lost in a read-modify-write";
            end;
          end;
          release_entry(request[a].entry);
          complete(a, false);
          issued_command := true;
        end;
      end;
      for i : 0..DEPTH - 1 do
        if !issued_command & !isundefined(bank_queue[i]) then
          if queued_is_write(i) & column_free_ahead(i) then
            t := bank_queue[i];
            dequeue_bank(i);
            for g : 0..2 do
              if covers(request[t].granules, g) then
                memory[g] := write_value(request[t].command);
                reference[g] := write_value(request[t].command);
              end;
            end;
            complete(t, false);
            issued_command := true;
          end;
        end;
      end;
    end;
    for i : 0..DEPTH - 1 do
      if !issued_command & !isundefined(bank_queue[i]) then
        if !queued_is_write(i) & column_free_ahead(i) then
          t := bank_queue[i];
          dequeue_bank(i);
          issued_command := true;
          if request[t].rmw then
            for g : 0..2 do
              if covers(columns_of(request[t].granules), g) then
                request[t].data[g] := memory[g];
                if covers(request[t].granules, g) & !uncorrectable then
                  if request[t].command = ADD then
                    request[t].data[g] := (memory[g] + 1) % VALUES;
                  else
                    request[t].data[g] := write_value(request[t].command);
                  end;
                end;
              end;
            end;
            request[t].uncorrectable := uncorrectable;
            request[t].fixed := vault_idle(t);
            request[t].timer := 0;
            request[t].stage := ATOMIC;
          else
            for g : 0..2 do
              if covers(request[t].granules, g) then
                assert memory[g] = reference[g] "read returns a value other than the latest write";
              end;
            end;
            complete(t, false);
          end;
        end;
      end;
    end;

    -- atomic results reach the end of the datapath
    for a : tag do
      if stage_is(a, WRITTEN) then
        if request[a].timer = RESULT_DELAY then respond(a, request[a].uncorrectable); end;
      elsif stage_is(a, ATOMIC) then
        if request[a].timer = RESULT_DELAY then
          assert !request[a].fixed "fixed write-back slot missed";
          if request[a].uncorrectable then
            release_entry(request[a].entry);
            complete(a, true);
          else
            request[a].stage := PARKED;
          end;
        end;
      end;
    end;

    -- write batch
    if pending_writes() = 0 then
      batch := false;
    elsif pending_writes() >= WRITE_THRESHOLD then
      batch := true;
    elsif FAULT != FAULT_THRESHOLD_BATCH & (queue_free() < 2 | !read_can_run()) then
      batch := true;
    end;

    -- waiter dispatch, oldest first
    chosen := false;
    for i : slot do
      if !chosen & !isundefined(waiter_order[i]) then
        if vector_empty(waiter_order[i]) then
          w := waiter_order[i];
          chosen := true;
        end;
      end;
    end;
    if chosen & queue_room() then
      t := waiter[w].tag;

      -- a request of the other granule of a column can take the column after the lookup
      -- of this waiter, so a lock-taker compares again and keeps its slot on any hit
      if (is_lock_taker(t) | request[t].command = WRITE_UNLOCK & request[t].rmw) & FAULT != FAULT_NO_RECHECK then
        for e : entry_index do
          if recheck_conflict(t, e) then waiter[w].dependency_entry[e] := true; end;
        end;
      end;
      if is_lock_taker(t) & !free_entry_exists() then
        waiter[w].full := true;
      end;
      if request[t].command = READ_LOCK & sw_count() >= QUOTA then
        waiter[w].quota := true;
      end;

      if vector_empty(w) then
        for v : slot do
          dependent[v] := false;
          if !isundefined(waiter[v].tag) then dependent[v] := waiter[v].dependency_slot[w]; end;
        end;
        remove_waiter(w);
        undefine request[t].slot;
        if request[t].command = WRITE_UNLOCK then
          if request[t].rmw then
            swap_to_rmw(t);
          else
            release_entry(request[t].entry);
            undefine request[t].entry;
          end;
        elsif is_lock_taker(t) then
          take_entry(t);
          for v : slot do
            if dependent[v] then waiter[v].dependency_entry[request[t].entry] := true; end;
          end;
        end;
        enqueue_bank(t);
      end;
    end;

    -- lookup, seeing every change made above in this cycle
    took_slot := false;
    if !isundefined(lookup) then
      t := lookup;
      if request[t].command = UNLOCK | request[t].command = WRITE_UNLOCK then
        found := sw_entry_named(t);
        if found = ENTRIES then
          complete(t, true);
          undefine lookup;
        elsif request[t].command = UNLOCK then
          release_entry(found);
          complete(t, false);
          undefine lookup;
        else
          request[t].entry := found;
          for e : entry_index do
            conflict.dependency_entry[e] := false;
            if !isundefined(entry[e].kind) then
              if entry[e].kind = RMW & overlaps(request[t].granules, entry[e].granules) then
                conflict.dependency_entry[e] := true;
              end;
            end;
          end;
          for v : slot do conflict.dependency_slot[v] := false; end;
          if exists e : entry_index do conflict.dependency_entry[e] end then
            record_arrival(t);
            insert_waiter(t, conflict);
            undefine lookup;
          elsif queue_room() then
            if request[t].rmw then
              swap_to_rmw(t);
            else
              release_entry(found);
              undefine request[t].entry;
            end;
            record_arrival(t);
            enqueue_bank(t);
            undefine lookup;
          end;
        end;
      else
        if FAULT = FAULT_NO_BYPASS then
          conflict := snapshot[t];
        else
          conflict := compare(t);
        end;
        if conflict.any
           | request[t].command = READ_LOCK & sw_count() >= QUOTA
           | is_lock_taker(t) & !free_entry_exists() then
          record_arrival(t);
          insert_waiter(t, conflict);
          undefine lookup;
          took_slot := true;
        elsif queue_room() then
          if is_lock_taker(t) then take_entry(t); end;
          record_arrival(t);
          enqueue_bank(t);
          undefine lookup;
        end;
      end;
    end;

    -- pipeline advance, unlock channel first into lookup
    if isundefined(lookup) then
      if !isundefined(unlock_decode) then
        assert free_slots() >= 1 "unlock reserve lost";
        lookup := unlock_decode;
        request[lookup].stage := LOOKUP;
        undefine unlock_decode;
      elsif !isundefined(ordinary_decode) & free_slots() >= RESERVE + 1 then
        lookup := ordinary_decode;
        request[lookup].stage := LOOKUP;
        undefine ordinary_decode;
      end;
    end;
    if isundefined(unlock_decode) & !isundefined(unlock_capture) then
      unlock_decode := unlock_capture;
      request[unlock_decode].stage := DECODE;
      undefine unlock_capture;
    end;
    if isundefined(ordinary_decode) & !isundefined(ordinary_capture) then
      ordinary_decode := ordinary_capture;
      request[ordinary_decode].stage := DECODE;
      undefine ordinary_capture;
    end;

    -- inputs
    if m != 9 then
      t := next_free_tag();
      new_request(t, menu_command(m), menu_granules(m));
      ordinary_capture := t;
      issued := issued + 1;
    end;
    if u != 0 then
      t := next_free_tag();
      if u = 1 then
        new_request(t, UNLOCK, held);
      else
        new_request(t, WRITE_UNLOCK, held);
      end;
      unlock_capture := t;
      held := 0;
    end;
  end;
end;

-- properties

invariant "one read-modify-write in flight per column"
  forall a : tag do forall b : tag do
    a = b | !(stage_is(a, ATOMIC) | stage_is(a, PARKED)) | !(stage_is(b, ATOMIC) | stage_is(b, PARKED))
    | !overlaps(columns_of(request[a].granules), columns_of(request[b].granules))
  end end;

invariant "software lock quota"
  sw_count() <= QUOTA;

invariant "waiter slots hold waiting requests"
  forall w : slot do
    isundefined(waiter[w].tag) | stage_is(waiter[w].tag, WAITING)
  end;

liveness "every request answered and every lock released"
  held = 0 & forall t : tag do isundefined(request[t].stage) end;
