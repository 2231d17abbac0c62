-- channel context read-modify-write as built, one firing of "cycle" for each core cycle

const
  VCCS: 2;
  SLOTS: 2;
  WINDOW: SLOTS;
  SEQUENCES: 2 * SLOTS;
  LOCK_THRESHOLD: 2;
  PERIOD: 2;
  -- cycles from a release to the reader's last ring read of a packet of one ring word
  READ_CYCLES: 3;
  -- a further VCC that carries only packets of other channels (VCC_COUNT of 3 or more)
  THIRD_VCC: false;
  -- a header may reach P5 while its VCC still has an open packet, without an abort before it
  REPLACE: false;
  -- a release still in the scheduler's write queue keeps its slot from being claimed, as the RTL
  -- does since the fix of rule 1 (false gives the design as frozen)
  HOLD_UNTIL_WRITTEN: true;

type
  vcc_t: scalarset(VCCS);
  slot_t: 0..SLOTS-1;
  sequence_t: 0..SEQUENCES-1;
  lock_t: 0..LOCK_THRESHOLD;
  timer_t: 0..PERIOD;
  -- a sequence number, a header that fails the lookup checks (rule 1), or a packet of another
  -- channel
  choice_t: 0..SEQUENCES+1;

  kind_t: enum {HEADER, LAST, ABORT, THIRD_HEADER, THIRD_END};
  end_t: enum {NO_END, LAST_END, ABORT_END};
  phase_t: enum {IDLE, READ1, READ2};
  -- requesters below the receive pipeline and the queued scheduler write
  other_t: enum {NOBODY, SCHEDULER, TABLE};

  -- the hardware fields of the channel's context, enable and period are constant
  context_record: record
    timer: timer_t;
    playout: sequence_t;
    lock: lock_t;
    full: array[slot_t] of boolean;
  end;

  stage_record: record
    valid: boolean;
    kind: kind_t;
    vcc: vcc_t;
  end;

  -- in-flight table entry of playout_writer, with the two reference fields at the end
  entry_record: record
    valid: boolean;
    foreign: boolean;
    accepted: boolean;
    slot: slot_t;
    update: boolean;
    newest: boolean;
    relock: boolean;
    lock: lock_t;
    playout: sequence_t;
    cancel_tick: boolean;
    cancel_table: boolean;
    aborted: boolean;
    holds: boolean;
    locker: boolean;
  end;

  -- scheduler write queue entry of channel_context
  write_record: record
    valid: boolean;
    release: boolean;
    slot: slot_t;
    timer: timer_t;
    playout: sequence_t;
    lock: lock_t;
  end;

  cancel_record: record
    valid: boolean;
    slot: slot_t;
  end;

const
  DISCARDED: SEQUENCES;
  FOREIGN: SEQUENCES + 1;

var
  sram: context_record;
  p3: stage_record;
  p4: stage_record;
  p5: stage_record;
  p6_end: end_t;
  open: array[vcc_t] of entry_record;
  p6: entry_record;
  p7: entry_record;
  queue: write_record;
  cancel: cancel_record;
  phase: phase_t;
  reader: array[slot_t] of boolean;
  reader_wait: array[slot_t] of 0..READ_CYCLES;
  front_open: array[vcc_t] of boolean;
  third_open: boolean;

  -- the channel's context as the specification defines it
  reference: context_record;

-- context values

procedure context_clear(var c: context_record);
begin
  c.timer := 0;
  c.playout := 0;
  c.lock := 0;
  for s: slot_t do
    c.full[s] := false;
  end;
end;

-- completion write: lock byte and own slot byte, and at a lock also the timer and every slot
procedure apply_completion(var c: context_record; e: entry_record; fill: boolean);
begin
  if e.relock then
    c.timer := PERIOD;
    for s: slot_t do
      c.full[s] := false;
    end;
  end;
  if e.update then
    c.playout := e.playout;
    c.lock := e.lock;
  end;
  if e.accepted then
    c.full[e.slot] := fill;
  end;
end;

-- scheduler write: timer, lock byte and the released slot
procedure apply_write(var c: context_record; w: write_record);
begin
  c.timer := w.timer;
  c.playout := w.playout;
  c.lock := w.lock;
  if w.release then
    c.full[w.slot] := false;
  end;
end;

-- the view takes only the playout sequence from the lock byte of a queued write
procedure overlay_write(var c: context_record; w: write_record);
begin
  c.timer := w.timer;
  c.playout := w.playout;
  if w.release then
    c.full[w.slot] := false;
  end;
end;

function in_window(n: sequence_t; playout: sequence_t): boolean;
var distance: sequence_t;
begin
  distance := (n + SEQUENCES - playout) % SEQUENCES;
  return distance != 0 & distance <= WINDOW;
end;

function next_lock(lock: lock_t): lock_t;
begin
  if lock >= LOCK_THRESHOLD then
    return 0;
  end;
  return lock + 1;
end;

-- in-flight table

procedure entry_clear(var e: entry_record);
begin
  e.valid := false;
  undefine e.foreign;
  undefine e.accepted;
  undefine e.slot;
  undefine e.update;
  undefine e.newest;
  undefine e.relock;
  undefine e.lock;
  undefine e.playout;
  undefine e.cancel_tick;
  undefine e.cancel_table;
  undefine e.aborted;
  undefine e.holds;
  undefine e.locker;
end;

-- an entry of another channel only completes, and takes the port for it
procedure entry_foreign(var e: entry_record);
begin
  entry_clear(e);
  e.valid := true;
  e.foreign := true;
end;

-- an entry of this channel
function mine(e: entry_record): boolean;
begin
  return e.valid & !e.foreign;
end;

-- fields that no later cycle reads are cleared, so that equal behaviour gives one state
procedure entry_normalize(var e: entry_record);
begin
  if !e.valid then
    entry_clear(e);
    return;
  end;
  if e.foreign then
    return;
  end;
  if !e.accepted then
    undefine e.slot;
    e.cancel_tick := false;
    e.cancel_table := false;
    e.aborted := false;
  end;
  if !e.update then
    undefine e.lock;
    undefine e.playout;
  end;
end;

function cancel_hit(e: entry_record): boolean;
begin
  return cancel.valid & mine(e) & e.accepted & !e.relock & e.slot = cancel.slot;
end;

function live_claim(e: entry_record): boolean;
begin
  return mine(e) & e.accepted & !e.cancel_tick & !e.cancel_table & !e.aborted;
end;

function holds_slot(e: entry_record; s: slot_t): boolean;
begin
  return mine(e) & e.holds & e.slot = s;
end;

-- snoops of the port write, the tick cancel and the table write
procedure entry_snoop(var e: entry_record; playout_hit: boolean; playout: sequence_t;
                      tick_hit: boolean; table_hit: boolean);
begin
  if playout_hit then
    e.playout := playout;
  end;
  if tick_hit then
    e.cancel_tick := true;
  end;
  if table_hit then
    e.cancel_table := true;
    e.update := false;
    e.newest := false;
    e.relock := false;
    e.holds := false;
    e.locker := false;
  end;
end;

function holders(s: slot_t): 0..VCCS+2;
var count: 0..VCCS+2;
begin
  count := 0;
  for u: vcc_t do
    if holds_slot(open[u], s) then
      count := count + 1;
    end;
  end;
  if holds_slot(p6, s) then
    count := count + 1;
  end;
  if holds_slot(p7, s) then
    count := count + 1;
  end;
  return count;
end;

function completion_now(): boolean;
begin
  return p7.valid & (p7.foreign | p7.update | p7.relock | p7.accepted);
end;

function header_kind(st: stage_record): boolean;
begin
  return st.valid & (st.kind = HEADER | st.kind = THIRD_HEADER);
end;

-- the reader and the queued write both hold a released slot
function released(s: slot_t): boolean;
begin
  return reader[s] | HOLD_UNTIL_WRITTEN & queue.valid & queue.release & queue.slot = s;
end;

-- sequence rotation
-- Turning every sequence number by k and every slot by k mod SLOTS maps a run onto another run,
-- because each new sequence number is chosen freely. Every state is turned so that its reference
-- playout sequence (or, while the reference is unlocked, the one in the macro) is 0.

function turn_sequence(x: sequence_t; k: sequence_t): sequence_t;
begin
  return (x + SEQUENCES - k) % SEQUENCES;
end;

function turn_slot(s: slot_t; k: sequence_t): slot_t;
begin
  return (s + SLOTS - k % SLOTS) % SLOTS;
end;

procedure turn_context(var c: context_record; k: sequence_t);
var before: array[slot_t] of boolean;
begin
  if !isundefined(c.playout) then
    c.playout := turn_sequence(c.playout, k);
  end;
  before := c.full;
  for s: slot_t do
    c.full[s] := before[(s + k) % SLOTS];
  end;
end;

procedure turn_entry(var e: entry_record; k: sequence_t);
begin
  if !mine(e) then
    return;
  end;
  if e.accepted then
    e.slot := turn_slot(e.slot, k);
  end;
  if e.update then
    e.playout := turn_sequence(e.playout, k);
  end;
end;

procedure turn(k: sequence_t);
var
  reader_before: array[slot_t] of boolean;
  wait_before: array[slot_t] of 0..READ_CYCLES;
begin
  turn_context(sram, k);
  turn_context(reference, k);
  for u: vcc_t do
    turn_entry(open[u], k);
  end;
  turn_entry(p6, k);
  turn_entry(p7, k);
  if queue.valid then
    queue.playout := turn_sequence(queue.playout, k);
    if queue.release then
      queue.slot := turn_slot(queue.slot, k);
    end;
  end;
  if cancel.valid then
    cancel.slot := turn_slot(cancel.slot, k);
  end;
  reader_before := reader;
  wait_before := reader_wait;
  for s: slot_t do
    reader[s] := reader_before[(s + k) % SLOTS];
    reader_wait[s] := wait_before[(s + k) % SLOTS];
  end;
end;

-- one core cycle
-- Every unit reads the state at the start of the cycle, and every register and macro write takes
-- effect at its end. The reference applies a table write and a completion before the decision of
-- the same cycle, because the decision sees both through forwarding.

procedure cycle(enter: boolean; enter_kind: kind_t; var enter_vcc: vcc_t; n: choice_t;
                other: other_t);
var
  next_open: array[vcc_t] of entry_record;
  next_p6: entry_record;
  next_p7: entry_record;
  fresh: entry_record;
  next_queue: write_record;

  c7_valid: boolean;
  c7_fill: boolean;

  lookup_read: boolean;
  queue_go: boolean;
  table_go: boolean;
  port_write: boolean;
  port_playout_valid: boolean;
  port_playout: sequence_t;
  port_lock: lock_t;
  port_override: boolean;

  view: context_record;

  v: vcc_t;
  own_open: boolean;
  newest_found: boolean;
  newest_lock: lock_t;
  newest_relock: boolean;
  newest_playout: sequence_t;
  newest_written: boolean;
  busy: boolean;
  checked: boolean;
  k: slot_t;
  queued: boolean;
  under_relock: boolean;
  lock_now: lock_t;
  playout_now: sequence_t;
  full_now: boolean;
  locking: boolean;
  accept: boolean;
  update: boolean;
  decided_lock: lock_t;
  decided_playout: sequence_t;
  header_update: boolean;

  expected_accept: boolean;
  expected_update: boolean;
  expected_relock: boolean;
  expected: context_record;

  claim_mask: array[slot_t] of boolean;
  relock_pending: boolean;
  unlock_pending: boolean;
  running: boolean;
  j: slot_t;
  release: boolean;
  cancel_now: boolean;
  write_timer: timer_t;
  write_playout: sequence_t;
  served: boolean;
  expected_timer: timer_t;
  expected_playout: sequence_t;
  expected_release: boolean;
  late: boolean;
begin
  next_open := open;
  next_p6 := p6;
  next_p7 := p7;
  next_queue := queue;

  -- completion at P7
  c7_valid := false;
  c7_fill := false;
  if mine(p7) then
    c7_fill := p7.accepted & !(p7.cancel_tick | cancel_hit(p7)) & !p7.cancel_table & !p7.aborted;
    c7_valid := p7.update | p7.relock | p7.accepted;
  end;

  -- context port: completion, lookup, queued scheduler write, scheduler read, table
  lookup_read := header_kind(p3);
  if completion_now() & lookup_read then
    error "completion and lookup request the context port in one cycle";
  end;
  if header_kind(p5) & phase = READ2 then
    error "P5 and the scheduler decide in one cycle";
  end;
  queue_go := !completion_now() & !lookup_read & queue.valid;
  table_go := other = TABLE;

  port_write := c7_valid | queue_go | table_go;
  port_playout_valid := false;
  port_override := false;
  if c7_valid then
    port_playout_valid := p7.update;
    if p7.update then
      port_playout := p7.playout;
      port_lock := p7.lock;
    end;
    port_override := p7.relock;
  elsif queue_go then
    port_playout_valid := true;
    port_playout := queue.playout;
    port_lock := queue.lock;
  elsif table_go then
    port_playout_valid := true;
    port_playout := 0;
    port_lock := 0;
    port_override := true;
  end;

  -- read view: the macro with the last write, the completion now, then the queued write
  view := sram;
  if c7_valid then
    apply_completion(view, p7, c7_fill);
  end;
  if queue.valid & !(c7_valid & p7.relock) then
    overlay_write(view, queue);
  end;

  -- reference: table write, then completion
  if table_go then
    reference.lock := 0;
    undefine reference.playout;
    undefine reference.timer;
    for s: slot_t do
      reference.full[s] := false;
    end;
  end;
  if mine(p7) then
    if p7.holds & !c7_fill then
      error "packet that owns its slot completes into no slot";
    end;
    if c7_fill & !p7.holds then
      error "completion fills a slot that the packet does not own";
    end;
    if p7.holds then
      reference.full[p7.slot] := true;
    end;
  end;

  -- snoops
  for u: vcc_t do
    if mine(open[u]) then
      entry_snoop(next_open[u], port_write & port_playout_valid & !open[u].relock, port_playout,
                  cancel_hit(open[u]), table_go);
    end;
  end;
  if mine(p6) then
    entry_snoop(next_p6, port_write & port_playout_valid & !p6.relock, port_playout,
                cancel_hit(p6), table_go);
  end;
  if mine(p7) then
    entry_snoop(next_p7, port_write & port_playout_valid & !p7.relock, port_playout,
                cancel_hit(p7), table_go);
  end;

  -- slot decision at P5
  header_update := false;
  if p5.valid & p5.kind = HEADER then
    v := p5.vcc;
    own_open := open[v].valid;

    newest_found := false;
    newest_written := false;
    for u: vcc_t do
      if mine(open[u]) then
        if open[u].newest then
          newest_found := true;
          newest_lock := open[u].lock;
          newest_relock := open[u].relock;
          newest_playout := open[u].playout;
        end;
      end;
    end;
    if mine(p6) then
      if p6.newest then
        newest_found := true;
        newest_lock := p6.lock;
        newest_relock := p6.relock;
        newest_playout := p6.playout;
      end;
    end;
    if mine(p7) then
      if p7.newest then
        newest_found := true;
        newest_lock := p7.lock;
        newest_relock := p7.relock;
        newest_playout := p7.playout;
        newest_written := true;
      end;
    end;

    busy := exists u: vcc_t do u != v & mine(open[u]) end;
    checked := n < SEQUENCES & !busy;
    if n < SEQUENCES then
      k := n % SLOTS;
      queued := released(k);
    else
      k := 0;
      queued := false;
    end;

    under_relock := newest_found & newest_relock;
    if newest_found then
      lock_now := newest_lock;
    else
      lock_now := view.lock;
    end;
    if under_relock then
      playout_now := newest_playout;
    else
      playout_now := view.playout;
    end;
    full_now := !(under_relock & !newest_written) & view.full[k];

    locking := checked & lock_now = 0 & !queued;
    accept := locking;
    if checked & lock_now != 0 then
      accept := in_window(n, playout_now) & !queued & !full_now;
    end;
    update := locking | checked & lock_now != 0;
    header_update := update;
    if update then
      if locking then
        decided_lock := 1;
        decided_playout := (n + SEQUENCES - 1) % SEQUENCES;
      else
        if in_window(n, playout_now) then
          decided_lock := 1;
        else
          decided_lock := next_lock(lock_now);
        end;
        decided_playout := playout_now;
      end;
    end;

    -- reference: the VCC's open packet ends, then rules 1 to 4
    if mine(open[v]) then
      next_open[v].holds := false;
      next_open[v].locker := false;
    end;
    expected := reference;
    expected_accept := false;
    expected_update := false;
    expected_relock := false;
    if n >= SEQUENCES | busy then
    elsif reference.lock = 0 then
      if !released(k) then
        if exists s: slot_t do holds_slot(p6, s)
                               | exists u: vcc_t do u != v & holds_slot(open[u], s) end end then
          error "lock with an open claim on the channel";
        end;
        expected_accept := true;
        expected_update := true;
        expected_relock := true;
        expected.lock := 1;
        expected.playout := (n + SEQUENCES - 1) % SEQUENCES;
        expected.timer := PERIOD;
        for s: slot_t do
          expected.full[s] := false;
        end;
      end;
    else
      expected_update := true;
      if in_window(n, reference.playout) then
        expected.lock := 1;
        expected_accept := !reference.full[k] & !released(k) & !holds_slot(p6, k)
                           & !exists u: vcc_t do u != v & holds_slot(open[u], k) end;
      else
        expected.lock := next_lock(reference.lock);
        if expected.lock = 0 then
          undefine expected.playout;
          undefine expected.timer;
        end;
      end;
    end;

    if accept != expected_accept | update != expected_update | locking != expected_relock then
      error "header decision differs from the sequential model";
    end;
    if update then
      if decided_lock != expected.lock then
        error "decided lock state differs from the sequential model";
      end;
      if decided_lock != 0 & decided_playout != expected.playout then
        error "decided playout sequence differs from the sequential model";
      end;
    end;
    reference := expected;

    -- new entry of the VCC
    if n = FOREIGN then
      entry_foreign(fresh);
    elsif update then
      fresh.valid := true;
      fresh.foreign := false;
      fresh.accepted := accept;
      if accept then
        fresh.slot := k;
      else
        undefine fresh.slot;
      end;
      fresh.update := true;
      fresh.newest := true;
      fresh.relock := locking;
      fresh.lock := decided_lock;
      fresh.playout := decided_playout;
      fresh.cancel_tick := false;
      fresh.cancel_table := false;
      fresh.aborted := false;
      fresh.holds := expected_accept;
      fresh.locker := expected_relock;
    else
      entry_clear(fresh);
    end;
  end;

  -- scheduler decision, two cycles after its read
  if phase = READ2 then
    for s: slot_t do
      claim_mask[s] := false;
    end;
    relock_pending := false;
    unlock_pending := false;
    for u: vcc_t do
      if mine(open[u]) then
        if open[u].newest & open[u].lock = 0 then
          unlock_pending := true;
        end;
        if open[u].relock then
          relock_pending := true;
        elsif open[u].accepted then
          claim_mask[open[u].slot] := true;
        end;
      end;
    end;
    if mine(p6) then
      if p6.newest & p6.lock = 0 then
        unlock_pending := true;
      end;
      if p6.relock then
        relock_pending := true;
      elsif p6.accepted then
        claim_mask[p6.slot] := true;
      end;
    end;
    if mine(p7) then
      if p7.newest & p7.lock = 0 then
        unlock_pending := true;
      end;
      if p7.relock then
        relock_pending := true;
      elsif p7.accepted & !c7_fill then
        claim_mask[p7.slot] := true;
      end;
    end;

    running := view.lock != 0 & !relock_pending & !unlock_pending;
    release := false;
    cancel_now := false;
    if running then
      if view.timer <= 1 then
        write_timer := PERIOD;
        write_playout := (view.playout + 1) % SEQUENCES;
        j := write_playout % SLOTS;
        release := view.full[j];
        cancel_now := !view.full[j] & claim_mask[j];
      else
        write_timer := view.timer - 1;
        write_playout := view.playout;
      end;
    end;

    -- reference tick: a channel whose lock packet has not completed is not served
    served := reference.lock != 0
              & !(exists u: vcc_t do mine(next_open[u]) & next_open[u].locker end)
              & !(mine(next_p6) & next_p6.locker)
              & !(mine(next_p7) & next_p7.locker);
    if running != served then
      error "scheduler serves the channel differently from the sequential model";
    end;
    if served then
      expected_release := false;
      late := false;
      if reference.timer <= 1 then
        expected_timer := PERIOD;
        expected_playout := (reference.playout + 1) % SEQUENCES;
        expected_release := reference.full[expected_playout % SLOTS];
        late := holds_slot(p6, expected_playout % SLOTS)
                | exists u: vcc_t do holds_slot(open[u], expected_playout % SLOTS) end;
      else
        expected_timer := reference.timer - 1;
        expected_playout := reference.playout;
      end;
      if write_timer != expected_timer | write_playout != expected_playout
         | release != expected_release then
        error "tick decision differs from the sequential model";
      end;
      if late & !cancel_now then
        error "tick leaves the claim of a late packet";
      end;

      reference.timer := expected_timer;
      reference.playout := expected_playout;
      if release then
        if claim_mask[j] | reader[j] then
          error "release of a slot that has another owner";
        end;
        reference.full[j] := false;
      end;
      if late then
        for u: vcc_t do
          if holds_slot(next_open[u], j) then
            next_open[u].holds := false;
          end;
        end;
        if holds_slot(next_p6, j) then
          next_p6.holds := false;
        end;
      end;
    end;
  end;

  -- in-flight table: a newer decision supersedes, the completion pipeline moves, and the event at
  -- P5 opens or ends its VCC's entry
  if header_update then
    for u: vcc_t do
      if u != p5.vcc & mine(open[u]) then
        next_open[u].newest := false;
      end;
    end;
    if mine(p6) then
      next_p6.newest := false;
    end;
    if mine(p7) then
      next_p7.newest := false;
    end;
  end;
  next_p7 := next_p6;
  entry_clear(next_p6);
  if p5.valid then
    switch p5.kind
    case HEADER:
      next_open[p5.vcc] := fresh;
    case LAST, ABORT:
      v := p5.vcc;
      if open[v].valid then
        next_p6 := next_open[v];
        if mine(open[v]) then
          next_p6.aborted := p5.kind = ABORT;
          if p5.kind = ABORT then
            next_p6.holds := false;
          end;
        end;
        entry_clear(next_open[v]);
      end;
    case THIRD_END:
      entry_foreign(next_p6);
    else
    end;
  end;

  -- context macro write
  if c7_valid then
    apply_completion(sram, p7, c7_fill);
  elsif queue_go then
    apply_write(sram, queue);
  elsif table_go then
    context_clear(sram);
  end;

  -- scheduler write queue
  if queue_go | port_write & port_override then
    next_queue.valid := false;
  elsif port_write & port_playout_valid & queue.valid then
    next_queue.lock := port_lock;
  end;
  if phase = READ2 & running then
    if next_queue.valid then
      error "scheduler write queue overflow";
    end;
    next_queue.valid := true;
    next_queue.release := release;
    if release then
      next_queue.slot := j;
    else
      undefine next_queue.slot;
    end;
    next_queue.timer := write_timer;
    next_queue.playout := write_playout;
    next_queue.lock := view.lock;
  end;
  if !next_queue.valid then
    undefine next_queue.release;
    undefine next_queue.slot;
    undefine next_queue.timer;
    undefine next_queue.playout;
    undefine next_queue.lock;
  end;

  -- ring write port: the second write of a last word at P7 must find P6 free
  if p6_end = LAST_END & p5.valid then
    if p5.kind = HEADER & accept | p5.kind = LAST & mine(open[p5.vcc]) then
      error "two ring writes in one cycle";
    end;
  end;

  -- registers
  open := next_open;
  p6 := next_p6;
  p7 := next_p7;
  queue := next_queue;
  if phase = READ2 & cancel_now then
    cancel.valid := true;
    cancel.slot := j;
  else
    cancel.valid := false;
    undefine cancel.slot;
  end;
  for s: slot_t do
    if reader_wait[s] > 0 then
      reader_wait[s] := reader_wait[s] - 1;
    end;
  end;
  if phase = READ2 & release then
    reader[j] := true;
    reader_wait[j] := READ_CYCLES;
  end;
  switch phase
  case IDLE:
    if other = SCHEDULER then
      phase := READ1;
    end;
  case READ1:
    phase := READ2;
  case READ2:
    phase := IDLE;
  end;

  p6_end := NO_END;
  if p5.valid then
    if p5.kind = LAST then
      p6_end := LAST_END;
    elsif p5.kind = ABORT | p5.kind = THIRD_END then
      p6_end := ABORT_END;
    end;
  end;
  p5 := p4;
  p4 := p3;
  if enter then
    p3.valid := true;
    p3.kind := enter_kind;
    if enter_kind = THIRD_HEADER | enter_kind = THIRD_END then
      undefine p3.vcc;
      third_open := enter_kind = THIRD_HEADER;
    else
      p3.vcc := enter_vcc;
      front_open[enter_vcc] := enter_kind = HEADER;
    end;
  else
    p3.valid := false;
    undefine p3.kind;
    undefine p3.vcc;
  end;

  for u: vcc_t do
    entry_normalize(open[u]);
  end;
  entry_normalize(p6);
  entry_normalize(p7);
  if reference.lock = 0 then
    undefine reference.playout;
    undefine reference.timer;
    turn(sram.playout);
  else
    turn(reference.playout);
  end;
end;

startstate "core reset and channel configured"
begin
  context_clear(sram);
  context_clear(reference);
  undefine reference.playout;
  undefine reference.timer;
  p3.valid := false;
  p4.valid := false;
  p5.valid := false;
  p6_end := NO_END;
  for u: vcc_t do
    entry_clear(open[u]);
    front_open[u] := false;
  end;
  entry_clear(p6);
  entry_clear(p7);
  third_open := false;
  queue.valid := false;
  cancel.valid := false;
  phase := IDLE;
  for s: slot_t do
    reader[s] := false;
    reader_wait[s] := 0;
  end;
end;

-- choices of one cycle
-- The event queue and the two CID map stages are folded into the choice of the event that reaches
-- P3. A parser that times its events freely gives every issue pattern that the two issue holds
-- allow: nothing follows a last payload in the next cycle, and no header is issued while a packet
-- end is at P5, which is two cycles before P7. In the same way a tick or a table request can
-- arrive just before any cycle in which the arbiter would grant it, so the grant is chosen there.

function useful_choice(n: choice_t): boolean;
begin
  if !p5.valid | p5.kind != HEADER then
    return n = 0;
  end;
  if n = FOREIGN then
    return true;
  end;
  -- a header that fails the checks differs from a busy channel only for a VCC with an open packet
  if n = DISCARDED then
    return REPLACE;
  end;
  if reference.lock = 0 then
    return true;
  end;
  -- after the turn the window starts at 1, and one number outside it stands for all of them
  return n >= 1 & n <= WINDOW + 1;
end;

-- the scheduler's read and an AHB table write are granted only while the port is free, and a
-- table write also not in a cycle in which a read returns
function other_allowed(other: other_t): boolean;
var free: boolean;
begin
  free := !completion_now() & !header_kind(p3) & !queue.valid;
  switch other
  case SCHEDULER:
    return free & phase = IDLE;
  case TABLE:
    return free & !header_kind(p5) & phase != READ2;
  else
    return true;
  end;
end;

function event_allowed(kind: kind_t; u: vcc_t): boolean;
begin
  if p3.valid & p3.kind = LAST then
    return false;
  end;
  switch kind
  case HEADER:
    return p6_end = NO_END & (REPLACE | !front_open[u]);
  case LAST, ABORT:
    return front_open[u];
  else
    return false;
  end;
end;

function third_allowed(kind: kind_t): boolean;
begin
  if !THIRD_VCC | p3.valid & p3.kind = LAST then
    return false;
  end;
  switch kind
  case THIRD_HEADER:
    return !third_open & p6_end = NO_END;
  case THIRD_END:
    return third_open;
  else
    return false;
  end;
end;

ruleset n: choice_t; other: other_t do
  rule "cycle"
    useful_choice(n) & other_allowed(other)
  ==>
  var none: vcc_t;
  begin
    undefine none;
    cycle(false, HEADER, none, n, other);
  end;

  ruleset kind: kind_t do
    rule "cycle with an event of the third VCC"
      useful_choice(n) & other_allowed(other) & third_allowed(kind)
    ==>
    var none: vcc_t;
    begin
      undefine none;
      cycle(true, kind, none, n, other);
    end;
  end;

  ruleset kind: kind_t; u: vcc_t do
    rule "cycle with an event"
      useful_choice(n) & other_allowed(other) & event_allowed(kind, u)
    ==>
    var event_vcc: vcc_t;
    begin
      event_vcc := u;
      cycle(true, kind, event_vcc, n, other);
    end;
  end;
end;

ruleset s: slot_t do
  rule "reader issues the last read of a slot"
    reader[s] & reader_wait[s] = 0
  ==>
  begin
    reader[s] := false;
  end;
end;

-- checks between cycles

function pending(): boolean;
begin
  return queue.valid | mine(p6) | mine(p7) | exists u: vcc_t do mine(open[u]) end;
end;

invariant "without a pending write the macro holds the sequential context"
  pending()
  | sram.lock = reference.lock
    & sram.full = reference.full
    & (reference.lock != 0 -> sram.playout = reference.playout & sram.timer = reference.timer);

invariant "every slot has at most one owner"
  forall s: slot_t do
    holders(s) + (reference.full[s] ? 1 : 0) + (reader[s] ? 1 : 0) <= 1
  end;

invariant "every slot that the sequential model gives a packet is claimed in the table"
  (forall u: vcc_t do mine(open[u]) & open[u].holds -> live_claim(open[u]) end)
  & (mine(p6) & p6.holds -> live_claim(p6))
  & (mine(p7) & p7.holds -> live_claim(p7));

function newest_count(): 0..VCCS+2;
var count: 0..VCCS+2;
begin
  count := 0;
  for u: vcc_t do
    if mine(open[u]) then
      if open[u].newest then
        count := count + 1;
      end;
    end;
  end;
  if mine(p6) then
    if p6.newest then
      count := count + 1;
    end;
  end;
  if mine(p7) then
    if p7.newest then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "at most one newest decision on the channel"
  newest_count() <= 1;

function claims(s: slot_t): 0..VCCS+2;
var count: 0..VCCS+2;
begin
  count := 0;
  for u: vcc_t do
    if live_claim(open[u]) then
      if open[u].slot = s then
        count := count + 1;
      end;
    end;
  end;
  if live_claim(p6) then
    if p6.slot = s then
      count := count + 1;
    end;
  end;
  if live_claim(p7) then
    if p7.slot = s then
      count := count + 1;
    end;
  end;
  return count;
end;

function accepted_on(e: entry_record; s: slot_t): boolean;
begin
  return mine(e) & e.accepted & e.slot = s;
end;

invariant "no two live claims on one slot, and no claim on a released slot"
  forall s: slot_t do
    claims(s) <= 1
    & (reader[s] -> !accepted_on(p6, s) & !accepted_on(p7, s)
                    & forall u: vcc_t do !accepted_on(open[u], s) end)
  end;

-- a cancelled packet goes on writing its payload into its old slot, which no other packet may own
function ring_write_safe(e: entry_record): boolean;
var others: 0..VCCS+4;
begin
  if !mine(e) then
    return true;
  end;
  if !e.accepted | e.aborted then
    return true;
  end;
  others := holders(e.slot) + (reference.full[e.slot] ? 1 : 0) + (reader[e.slot] ? 1 : 0);
  return others <= (e.holds ? 1 : 0);
end;

invariant "a packet that still writes the ring shares its slot with no other owner"
  (forall u: vcc_t do ring_write_safe(open[u]) end)
  & ring_write_safe(p6)
  & ring_write_safe(p7);

-- from every state the pipeline can empty, so no pending write is held for ever
liveness "the pipeline drains"
  !pending() & phase = IDLE & !p3.valid & !p4.valid & !p5.valid;
