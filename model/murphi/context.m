const
  CONNECTIONS: 3;
  THREADS: 2;
  SLOTS: 2;
  LATENCY: 3;
  QUEUE_DEPTH: 2;
  SEGMENTS: 3;
  COMMANDS: 2;
  MAX_BEATS: 2;
  VERSIONS: 7;
  PATIENCE: 10;

type
  connection_t: 0..CONNECTIONS-1;
  thread_t: 0..THREADS-1;
  slot_t: 0..SLOTS-1;
  stage_t: 1..LATENCY;
  version_t: 0..VERSIONS;
  beats_t: 0..MAX_BEATS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  segment_count_t: 0..SEGMENTS;
  command_count_t: 0..COMMANDS;
  wait_t: 0..PATIENCE;

  entry_kind_t: enum { ENTRY_SEGMENT, ENTRY_INIT, ENTRY_READ, ENTRY_MARKER };

  entry_t: record
    kind: entry_kind_t;
    connection: connection_t;
    beats: beats_t;
  end;

  -- a context is reduced to a version that grows at every segment end and CONN_INIT
  context_t: record
    connection: connection_t;
    value: version_t;
  end;

  slot_state_t: record
    valid: boolean;
    dirty: boolean;
    context: context_t;
  end;

  -- the thread control: a context slot is written back, loaded or used by a command
  control_t: enum { CONTROL_IDLE, CONTROL_WRITE, CONTROL_READ, CONTROL_FLIGHT, CONTROL_COMMAND, CONTROL_MARKER };

  -- one walk in progress and one job queued behind it, each on a context slot
  job_t: record
    valid: boolean;
    slot: slot_t;
    beats_left: beats_t;
  end;

  thread_state_t: record
    queue: array [queue_index_t] of entry_t;
    queued: queue_count_t;
    control: control_t;
    target: slot_t;
    loading: connection_t;
    slots: array [slot_t] of slot_state_t;
    newer: slot_t;
    walk: job_t;
    next: job_t;
    storing: boolean;
    store_slot: slot_t;
    store_value: version_t;
    last_valid: boolean;
    last_slot: slot_t;
    waited: wait_t;
  end;

  access_t: record
    valid: boolean;
    write: boolean;
    port: thread_t;
    context: context_t;
  end;

  -- ingress choice: nothing, a segment of one or two beats, CONN_INIT, CONN_READ, CONN_REBIND
  input_kind_t: enum { INPUT_NONE, INPUT_SEGMENT, INPUT_INIT, INPUT_READ, INPUT_REBIND };

var
  -- context memory and arbiter
  memory: array [connection_t] of version_t;
  pipe: array [stage_t] of access_t;
  pointer: thread_t;

  -- threads, one per engine
  threads: array [thread_t] of thread_state_t;

  -- dispatcher
  map: array [connection_t] of thread_t;
  pending: boolean;
  pending_connection: connection_t;
  pending_thread: thread_t;
  refuse: boolean;
  marker_done: boolean;

  -- ingress budget and the last value written per connection
  sent: segment_count_t;
  commands: command_count_t;
  latest: array [connection_t] of version_t;

procedure pop(t: thread_t);
begin
  alias thread: threads[t] do
    for i: queue_index_t do
      if i + 1 < thread.queued then
        thread.queue[i] := thread.queue[i + 1];
      endif;
    end;
    thread.queued := thread.queued - 1;
    undefine thread.queue[thread.queued];
  end;
end;

procedure push(t: thread_t; entry: entry_t);
begin
  alias thread: threads[t] do
    assert thread.queued < QUEUE_DEPTH "thread queue overflow";
    thread.queue[thread.queued] := entry;
    thread.queued := thread.queued + 1;
  end;
end;

-- a slot is in use while a walk runs on it, a job waits for it or its store waits
function in_use(t: thread_t; s: slot_t): boolean;
begin
  return (threads[t].walk.valid & threads[t].walk.slot = s) |
         (threads[t].next.valid & threads[t].next.slot = s) |
         (threads[t].storing & threads[t].store_slot = s);
end;

function holds(t: thread_t; s: slot_t; c: connection_t): boolean;
begin
  return threads[t].slots[s].valid & threads[t].slots[s].context.connection = c;
end;

-- returns true when the thread raises its marker done flag
function step_thread(t: thread_t; write_granted: boolean; read_granted: boolean;
                     data_valid: boolean; data: context_t; stall: boolean; plain: boolean;
                     owner: thread_t): boolean;
var
  entry: entry_t;
  c: connection_t;
  raise: boolean;
  progress: boolean;
  hit: boolean;
  h: slot_t;
  found: boolean;
  v: slot_t;
  was_storing: boolean;
begin
  raise := false;
  progress := false;
  alias thread: threads[t] do
    was_storing := thread.storing;

    -- arbiter handshakes
    if write_granted then
      assert thread.control = CONTROL_WRITE | thread.control = CONTROL_MARKER "grant without a write request";
      thread.slots[thread.target].valid := false;
      thread.slots[thread.target].dirty := false;
      undefine thread.slots[thread.target].context;
      if thread.control = CONTROL_MARKER then
        raise := true;
        thread.control := CONTROL_IDLE;
        undefine thread.target;
      else
        thread.control := CONTROL_READ;
      endif;
      progress := true;
    elsif read_granted then
      assert thread.control = CONTROL_READ "grant without a read request";
      thread.control := CONTROL_FLIGHT;
      progress := true;
    endif;
    if data_valid then
      assert thread.control = CONTROL_FLIGHT & thread.loading = data.connection "unexpected read data";
      thread.slots[thread.target].valid := true;
      thread.slots[thread.target].dirty := false;
      thread.slots[thread.target].context := data;
      thread.newer := thread.target;
      thread.control := CONTROL_IDLE;
      undefine thread.target;
      undefine thread.loading;
      progress := true;
    endif;

    -- a waiting store goes in when the control writes no slot, because both share one write path
    if thread.storing & !data_valid then
      alias s: thread.slots[thread.store_slot] do
        assert s.valid & s.dirty "store into a slot that was given up";
        s.context.value := thread.store_value;
      end;
      thread.storing := false;
      undefine thread.store_slot;
      undefine thread.store_value;
      progress := true;
    endif;

    -- The walk stores its context at its last beat, and the queued job starts in the next cycle. A plain
    -- walk with a job of the other slot queued keeps its image for a later store, and that job starts at once.
    if thread.walk.valid then
      progress := true;
      if !stall then
        thread.walk.beats_left := thread.walk.beats_left - 1;
        if thread.walk.beats_left = 0 then
          alias s: thread.slots[thread.walk.slot] do
            assert s.valid "walk on an empty slot";
            c := s.context.connection;
            latest[c] := latest[c] + 1;
            s.dirty := true;
            if plain & !was_storing & thread.next.valid & thread.next.slot != thread.walk.slot then
              thread.storing := true;
              thread.store_slot := thread.walk.slot;
              thread.store_value := latest[c];
            else
              s.context.value := latest[c];
            endif;
          end;
          if thread.storing & !was_storing then
            thread.walk := thread.next;
            thread.next.valid := false;
            undefine thread.next.slot;
            thread.next.beats_left := 0;
          else
            thread.walk.valid := false;
            undefine thread.walk.slot;
            thread.walk.beats_left := 0;
          endif;
        endif;
      endif;
    elsif thread.next.valid then
      thread.walk := thread.next;
      thread.next.valid := false;
      undefine thread.next.slot;
      thread.next.beats_left := 0;
      progress := true;
    endif;

    if thread.last_valid & !in_use(t, thread.last_slot) then
      thread.last_valid := false;
      undefine thread.last_slot;
    endif;

    -- the control serves the head of the queue
    if thread.control = CONTROL_IDLE & thread.queued > 0 then
      entry := thread.queue[0];
      c := entry.connection;
      assert owner = t "entry served by a thread that does not own its connection";

      hit := false;
      undefine h;
      for s: slot_t do
        if holds(t, s, c) then
          assert !hit "a connection in two slots";
          hit := true;
          h := s;
        endif;
      end;

      if entry.kind = ENTRY_SEGMENT & thread.last_valid & hit & h = thread.last_slot then
        -- back-to-back segment of the connection in the walk: the walk keeps its context
        if !thread.next.valid then
          thread.next.valid := true;
          thread.next.slot := h;
          thread.next.beats_left := entry.beats;
          pop(t);
          progress := true;
        endif;
      elsif hit then
        if !in_use(t, h) then
          assert thread.slots[h].context.value = latest[c] "load misses the latest context write";
          switch entry.kind
          case ENTRY_SEGMENT:
            if !thread.next.valid then
              thread.next.valid := true;
              thread.next.slot := h;
              thread.next.beats_left := entry.beats;
              thread.newer := h;
              thread.last_valid := true;
              thread.last_slot := h;
              pop(t);
              progress := true;
            endif;
          case ENTRY_INIT:
            -- commands take effect once the earlier jobs of the thread are done
            if !thread.walk.valid & !thread.next.valid & !thread.storing then
              latest[c] := latest[c] + 1;
              thread.slots[h].context.value := latest[c];
              thread.slots[h].dirty := true;
              thread.newer := h;
              thread.last_valid := false;
              undefine thread.last_slot;
              pop(t);
              progress := true;
            endif;
          case ENTRY_READ:
            if !thread.walk.valid & !thread.next.valid & !thread.storing then
              thread.newer := h;
              thread.last_valid := false;
              undefine thread.last_slot;
              pop(t);
              progress := true;
            endif;
          case ENTRY_MARKER:
            if !thread.walk.valid & !thread.next.valid & !thread.storing then
              thread.control := CONTROL_MARKER;
              thread.target := h;
              thread.last_valid := false;
              undefine thread.last_slot;
              pop(t);
              progress := true;
            endif;
          endswitch;
        endif;
      else
        -- an empty slot first, then the one used less recently, never one in use
        found := false;
        undefine v;
        for s: slot_t do
          if !found & !in_use(t, s) & !thread.slots[s].valid then
            found := true;
            v := s;
          endif;
        end;
        if !found & !in_use(t, 1 - thread.newer) then
          found := true;
          v := 1 - thread.newer;
        endif;
        if !found & !in_use(t, thread.newer) then
          found := true;
          v := thread.newer;
        endif;
        if found then
          thread.target := v;
          thread.loading := c;
          if thread.slots[v].valid & thread.slots[v].dirty then
            thread.control := CONTROL_WRITE;
          else
            thread.control := CONTROL_READ;
          endif;
          progress := true;
        endif;
      endif;
    elsif thread.control = CONTROL_IDLE then
      progress := true;
    endif;

    if progress then
      thread.waited := 0;
    else
      assert thread.waited + 1 < PATIENCE "thread waits without end";
      thread.waited := thread.waited + 1;
    endif;
  end;
  return raise;
end;

function input_ok(kind: input_kind_t; c: connection_t; beats: beats_t): boolean;
begin
  switch kind
  case INPUT_NONE:
    return c = 0 & beats = 1;
  case INPUT_SEGMENT:
    return sent < SEGMENTS & beats > 0 & threads[map[c]].queued < QUEUE_DEPTH;
  case INPUT_REBIND:
    return commands < COMMANDS & beats = 1 & !pending & threads[map[c]].queued < QUEUE_DEPTH;
  else
    return commands < COMMANDS & beats = 1 & threads[map[c]].queued < QUEUE_DEPTH;
  endswitch;
end;

function walking(t: thread_t): boolean;
begin
  return threads[t].walk.valid;
end;

-- a walk whose last beat can leave an image for a later store
function ending(t: thread_t): boolean;
begin
  return threads[t].walk.valid & threads[t].walk.beats_left = 1 & threads[t].next.valid &
         threads[t].next.slot != threads[t].walk.slot & !threads[t].storing;
end;

-- One rule is one clock cycle. Every unit computes its next state from the registers
-- at the start of the cycle.
ruleset kind: input_kind_t; c: connection_t; beats: beats_t; stall_0: boolean; stall_1: boolean;
        plain_0: boolean; plain_1: boolean do
  rule "cycle"
    input_ok(kind, c, beats) & (!stall_0 | walking(0)) & (!stall_1 | walking(1)) &
    (!plain_0 | ending(0)) & (!plain_1 | ending(1))
  ==>
  var
    requesting: array [thread_t] of boolean;
    request: array [thread_t] of access_t;
    granted: thread_t;
    any_grant: boolean;
    data: context_t;
    data_valid: array [thread_t] of boolean;
    raise: array [thread_t] of boolean;
    owner: array [connection_t] of thread_t;
    next_map: array [connection_t] of thread_t;
    entry: entry_t;
  begin
    owner := map;
    next_map := map;

    -- read data leaves the last stage
    for t: thread_t do
      data_valid[t] := pipe[LATENCY].valid & !pipe[LATENCY].write & pipe[LATENCY].port = t;
    end;
    if pipe[LATENCY].valid & !pipe[LATENCY].write then
      data := pipe[LATENCY].context;
    else
      undefine data;
    endif;

    -- memory access in the first stage
    if pipe[1].valid then
      alias access: pipe[1] do
        if access.write then
          assert access.context.value >= memory[access.context.connection] "write-back overwrites a newer context";
          memory[access.context.connection] := access.context.value;
        else
          access.context.value := memory[access.context.connection];
        endif;
      end;
    endif;

    -- port requests: a write-back of a slot, then the load into it
    for t: thread_t do
      undefine request[t];
      alias thread: threads[t] do
        requesting[t] := thread.control = CONTROL_WRITE | thread.control = CONTROL_MARKER |
                         thread.control = CONTROL_READ;
        if thread.control = CONTROL_WRITE | thread.control = CONTROL_MARKER then
          request[t].valid := true;
          request[t].write := true;
          request[t].port := t;
          request[t].context := thread.slots[thread.target].context;
        elsif thread.control = CONTROL_READ then
          request[t].valid := true;
          request[t].write := false;
          request[t].port := t;
          request[t].context.connection := thread.loading;
        endif;
      end;
    end;

    -- round robin grant
    any_grant := true;
    if requesting[pointer] then
      granted := pointer;
    elsif requesting[(pointer + 1) % THREADS] then
      granted := (pointer + 1) % THREADS;
    else
      any_grant := false;
      undefine granted;
    endif;

    for s: stage_t do
      if s < LATENCY then
        pipe[LATENCY - s + 1] := pipe[LATENCY - s];
      endif;
    end;
    if any_grant then
      pipe[1] := request[granted];
      pointer := (granted + 1) % THREADS;
    else
      undefine pipe[1];
      pipe[1].valid := false;
    endif;

    -- rebind decision, counting an entry of the connection that arrives in this cycle
    if marker_done then
      assert pending "marker done without a pending rebind";
      if !(refuse | (kind != INPUT_NONE & c = pending_connection)) then
        next_map[pending_connection] := pending_thread;
      endif;
      pending := false;
      undefine pending_connection;
      undefine pending_thread;
      undefine refuse;
      marker_done := false;
    endif;

    -- threads
    for t: thread_t do
      raise[t] := step_thread(t,
        any_grant & granted = t & request[t].write,
        any_grant & granted = t & !request[t].write,
        data_valid[t], data, (t = 0 & stall_0) | (t = 1 & stall_1), (t = 0 & plain_0) | (t = 1 & plain_1),
        owner[threads[t].queued > 0 ? threads[t].queue[0].connection : 0]);
      if raise[t] then
        assert pending & !marker_done "marker done without a pending rebind";
        marker_done := true;
      endif;
    end;

    -- ingress, routed by the map at the start of the cycle
    if kind != INPUT_NONE then
      undefine entry;
      entry.connection := c;
      entry.beats := 0;
      switch kind
      case INPUT_SEGMENT:
        entry.kind := ENTRY_SEGMENT;
        entry.beats := beats;
        sent := sent + 1;
      case INPUT_INIT:
        entry.kind := ENTRY_INIT;
        commands := commands + 1;
      case INPUT_READ:
        entry.kind := ENTRY_READ;
        commands := commands + 1;
      case INPUT_REBIND:
        entry.kind := ENTRY_MARKER;
        commands := commands + 1;
      endswitch;
      if pending & pending_connection = c then
        refuse := true;
      endif;
      if kind = INPUT_REBIND then
        pending := true;
        pending_connection := c;
        pending_thread := (map[c] + 1) % THREADS;
        refuse := false;
      endif;
      push(map[c], entry);
    endif;

    map := next_map;
  end;
end;

startstate
begin
  for c: connection_t do
    memory[c] := 0;
    latest[c] := 0;
    -- two connections share thread 0, so a third one there after a rebind needs a slot back
    if c < 2 then
      map[c] := 0;
    else
      map[c] := 1;
    endif;
  end;
  for s: stage_t do
    undefine pipe[s];
    pipe[s].valid := false;
  end;
  pointer := 0;
  for t: thread_t do
    undefine threads[t].queue;
    threads[t].queued := 0;
    threads[t].control := CONTROL_IDLE;
    undefine threads[t].target;
    undefine threads[t].loading;
    for s: slot_t do
      threads[t].slots[s].valid := false;
      threads[t].slots[s].dirty := false;
      undefine threads[t].slots[s].context;
    end;
    threads[t].newer := 0;
    threads[t].walk.valid := false;
    undefine threads[t].walk.slot;
    threads[t].walk.beats_left := 0;
    threads[t].next.valid := false;
    undefine threads[t].next.slot;
    threads[t].next.beats_left := 0;
    threads[t].storing := false;
    undefine threads[t].store_slot;
    undefine threads[t].store_value;
    threads[t].last_valid := false;
    undefine threads[t].last_slot;
    threads[t].waited := 0;
  end;
  pending := false;
  undefine pending_connection;
  undefine pending_thread;
  undefine refuse;
  marker_done := false;
  sent := 0;
  commands := 0;
end;

-- ownership

invariant "one thread holds a connection context"
  forall c: connection_t do
    forall t: thread_t do
      forall u: thread_t do
        t = u |
        !((exists s: slot_t do holds(t, s, c) end) &
          ((exists s: slot_t do holds(u, s, c) end) |
           ((threads[u].control = CONTROL_READ | threads[u].control = CONTROL_FLIGHT) & threads[u].loading = c)))
      end
    end
  end;

invariant "a connection in one slot of its thread"
  forall t: thread_t do
    forall c: connection_t do
      !(holds(t, 0, c) & holds(t, 1, c)) &
      !((threads[t].control = CONTROL_READ | threads[t].control = CONTROL_FLIGHT) & threads[t].loading = c &
        exists s: slot_t do holds(t, s, c) end)
    end
  end;

-- data

invariant "no write-back lost"
  forall c: connection_t do
    memory[c] = latest[c] |
    exists t: thread_t do
      exists s: slot_t do
        holds(t, s, c) & threads[t].slots[s].dirty
      end
    end |
    exists s: stage_t do
      pipe[s].valid & pipe[s].write & pipe[s].context.connection = c & s = 1
    end
  end;
