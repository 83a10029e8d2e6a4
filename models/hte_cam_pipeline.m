-- HTE CAM pipeline by cycle

const
  ENTRIES : 2;
  KEYS : 2;
  NH_VALUES : 2;
  SLOTS : 1;
  DROP_DEPTH : 3;
  FLIGHT_DEPTH : 2;
  RETRY_LIMIT : 2;
  RETRY_TIMEOUT : 2;
  TICK_PATTERNS : 1 << ENTRIES;

  -- Broken variants for the checks. The Makefile sets a nonzero value to remove one guard.
  MUTANT : 0;
  NO_SAME_CYCLE_REPLY : 1;
  EXPIRY_OVER_REPLY : 2;
  SOL_ANY_STATE : 3;
  OCCUPANCY_AT_TAKE : 4;
  DEDUPE_MISSES_ISSUED : 5;
  REPLY_IN_INSTALL : 6;
  CAM_FULL_SILENT : 7;
  FORWARD_NH_FROM_REPLY : 8;
  NO_LIMIT_EXPIRY : 9;
  EXPIRY_ON_TICK : 10;

type
  entry_t : 0..ENTRIES-1;
  key_t : scalarset(KEYS);
  nh_t : 0..NH_VALUES-1;
  slot_t : 0..SLOTS-1;
  ticks_t : 0..TICK_PATTERNS-1;
  entry_set_t : array [entry_t] of boolean;

  cam_state_t : enum { FREE, REQUEST, WAIT, INSTALL, ISSUED };
  cam_entry_t : record
    state : cam_state_t;
    key : key_t;
    nh : nh_t;
    sent : 0..RETRY_LIMIT;
    timer : 0..RETRY_TIMEOUT;
  end;

  op_t : enum { OP_INSTALL, OP_PURGE };

  reply_t : record
    valid : boolean;
    key : key_t;
    nh : nh_t;
  end;

  glean_t : record
    valid : boolean;
    key : key_t;
  end;

  solicitation_t : record
    valid : boolean;
    entry : entry_t;
    key : key_t;
  end;

  install_t : record
    valid : boolean;
    entry : entry_t;
    op : op_t;
    slot : slot_t;
    key : key_t;
    nh : nh_t;
  end;

  release_t : record
    valid : boolean;
    key : key_t;
    nh : nh_t;
  end;

var
  cam : array [entry_t] of cam_entry_t;
  reply : reply_t;
  bus : glean_t;
  glean : glean_t;
  sol : solicitation_t;
  sol_above : entry_set_t;
  install : install_t;
  install_above : entry_set_t;
  forward : release_t;
  flight_count : 0..FLIGHT_DEPTH;
  flight : array [0..FLIGHT_DEPTH-1] of entry_t;
  drop_count : 0..DROP_DEPTH;
  drop : array [0..DROP_DEPTH-1] of key_t;
  occupied : array [slot_t] of boolean;
  table_valid : array [slot_t] of boolean;
  table_key : array [slot_t] of key_t;
  table_nh : array [slot_t] of nh_t;
  owed : array [key_t] of boolean;
  draining : boolean;

-- Queries

function entries_in_use() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if cam[e].state != FREE then n := n + 1; end;
  end;
  return n;
end;

-- Every CAM entry in use may still need a drop release, so it holds a drop queue slot.
function drop_free() : -ENTRIES..DROP_DEPTH;
begin
  return DROP_DEPTH - drop_count - entries_in_use();
end;

function gleans_in_flight() : 0..2;
var n : 0..2;
begin
  n := 0;
  if bus.valid then n := n + 1; end;
  if glean.valid then n := n + 1; end;
  return n;
end;

function in_table(k : key_t) : boolean;
begin
  return exists s : slot_t do table_valid[s] & table_key[s] = k end;
end;

function issued_for(k : key_t) : boolean;
begin
  return exists e : entry_t do cam[e].state = ISSUED & cam[e].key = k end;
end;

-- A lane sends a glean for an installed key only before its own wr_done, and the equal depth of the
-- glean and acknowledge paths brings that glean to the CAM no later than the dn.
function glean_possible(k : key_t) : boolean;
begin
  return !in_table(k) | issued_for(k);
end;

function release_pending(k : key_t) : boolean;
begin
  if exists e : entry_t do cam[e].state != FREE & cam[e].key = k end then return true; end;
  if forward.valid & forward.key = k then return true; end;
  return exists i : 0..DROP_DEPTH-1 do i < drop_count & drop[i] = k end;
end;

-- Bit e of the tick pattern is the prescaler tick of entry e.
function tick(ticks : ticks_t; e : entry_t) : boolean;
begin
  return ((ticks >> e) & 1) = 1;
end;

-- Load the timer for the captured SCALE
function timer_start(scaled : boolean) : 0..RETRY_TIMEOUT;
begin
  if scaled | RETRY_TIMEOUT = 0 then
    return RETRY_TIMEOUT;
  end;
  return RETRY_TIMEOUT - 1;
end;

function quiescent() : boolean;
begin
  return (forall e : entry_t do cam[e].state = FREE end)
         & !reply.valid & !bus.valid & !glean.valid & !sol.valid & !install.valid & !forward.valid
         & flight_count = 0 & drop_count = 0
         & (forall k : key_t do !owed[k] end);
end;

-- Take candidates in turn. The first candidate above the entry taken last goes next, else the lowest.
function in_turn(candidate : entry_set_t; above : entry_set_t) : entry_t;
begin
  for e : entry_t do
    if candidate[e] & above[e] then return e; end;
  end;
  for e : entry_t do
    if candidate[e] then return e; end;
  end;
  error "no candidate to take";
end;

-- State helpers

procedure move_turn(var above : entry_set_t; taken : entry_t);
begin
  for e : entry_t do
    above[e] := e > taken;
  end;
end;

procedure free_entry(e : entry_t);
begin
  cam[e].state := FREE;
  undefine cam[e].key;
  undefine cam[e].nh;
  undefine cam[e].sent;
  undefine cam[e].timer;
end;

procedure push_drop(k : key_t);
begin
  assert drop_count < DROP_DEPTH "drop queue overflow: a drop release is lost";
  drop[drop_count] := k;
  drop_count := drop_count + 1;
end;

procedure pop_drop();
begin
  for i := 0 to DROP_DEPTH-1 do
    if i + 1 < drop_count then
      drop[i] := drop[i + 1];
    end;
  end;
  drop_count := drop_count - 1;
  undefine drop[drop_count];
end;

function unchanged(a : cam_entry_t; b : cam_entry_t) : boolean;
begin
  if a.state != b.state then return false; end;
  if a.state = FREE then return true; end;
  if a.key != b.key | a.sent != b.sent then return false; end;
  if a.state = WAIT & a.timer != b.timer then return false; end;
  if a.state = REQUEST | a.state = WAIT then return true; end;
  return a.nh = b.nh;
end;

startstate
begin
  for e : entry_t do
    free_entry(e);
  end;
  reply.valid := false;
  undefine reply.key;
  undefine reply.nh;
  bus.valid := false;
  undefine bus.key;
  glean.valid := false;
  undefine glean.key;
  sol.valid := false;
  undefine sol.entry;
  undefine sol.key;
  install.valid := false;
  undefine install.entry;
  undefine install.op;
  undefine install.slot;
  undefine install.key;
  undefine install.nh;
  for e : entry_t do
    sol_above[e] := false;
    install_above[e] := false;
  end;
  forward.valid := false;
  undefine forward.key;
  undefine forward.nh;
  flight_count := 0;
  undefine flight;
  drop_count := 0;
  undefine drop;
  for s : slot_t do
    occupied[s] := false;
    table_valid[s] := false;
    undefine table_key[s];
    undefine table_nh[s];
  end;
  for k : key_t do
    owed[k] := false;
  end;
  draining := false;
end;

-- One clock cycle. Every decision reads the registers as they stood at the clock edge (old), and
-- the new values are written into the state at the end.

ruleset reply_valid : boolean; reply_key : key_t; reply_nh : nh_t;
        grant : boolean; grant_key : key_t;
        sol_ready : boolean; credit_ok : boolean; dn_now : boolean;
        ticks : ticks_t; scaled : boolean do

-- The guard holds the tick of an entry outside WAIT at 1, and SCALE at 0 outside an acceptance,
-- because neither changes anything there and each would only repeat a successor.
rule "clock"
  (!scaled | (sol.valid & sol_ready))
  & (forall e : entry_t do cam[e].state != WAIT -> tick(ticks, e) end)
  & (!draining | (!reply_valid & !grant & sol_ready & credit_ok & dn_now
                  & ticks = TICK_PATTERNS-1 & !scaled))
  & (!grant | (glean_possible(grant_key) & drop_free() > gleans_in_flight()))
  & !(grant & in_table(grant_key) & dn_now)
  & !(draining & quiescent())
==>
var old : array [entry_t] of cam_entry_t;
    old_occupied : array [slot_t] of boolean;
    before : cam_entry_t;
    hit : array [entry_t] of boolean;
    candidate : entry_set_t;
    taken : entry_t;
    matched : boolean;
    placed : boolean;
    allocated : boolean;
    new_entry : entry_t;
    forward_go : boolean;
    install_go : boolean;
    drop_go : boolean;
    dn_go : boolean;
    dn_entry : entry_t;
    accepted : boolean;
    k : key_t;
    slot_found : boolean;
    chosen_slot : slot_t;
begin
  old := cam;
  old_occupied := occupied;
  for e : entry_t do
    hit[e] := false;
  end;

  -- Arbitrate the broadcast pipeline
  forward_go := forward.valid;
  install_go := !forward_go & install.valid & credit_ok;
  drop_go := !forward_go & !install_go & drop_count > 0;

  -- Send releases
  if forward_go then
    for s : slot_t do
      if table_valid[s] & table_key[s] = forward.key then
        assert table_nh[s] = forward.nh "forward release carries another next hop than the table";
      end;
    end;
    owed[forward.key] := false;
    forward.valid := false;
    undefine forward.key;
    undefine forward.nh;
  end;
  if drop_go then
    owed[drop[0]] := false;
    pop_drop();
  end;

  -- Take the install command
  if install_go then
    if install.op = OP_INSTALL then
      assert !in_table(install.key) "key installed twice";
      assert !table_valid[install.slot] "two installs in one slot";
      table_valid[install.slot] := true;
      table_key[install.slot] := install.key;
      table_nh[install.slot] := install.nh;
      if MUTANT = OCCUPANCY_AT_TAKE then
        occupied[install.slot] := true;
      end;
    end;
    assert flight_count < FLIGHT_DEPTH "more installs in flight than modelled";
    flight[flight_count] := install.entry;
    flight_count := flight_count + 1;
  end;

  -- Hold dn back while a glean for its key is still on the bus
  dn_go := dn_now & flight_count > 0
           & !(bus.valid & old[flight[0]].state != FREE & bus.key = old[flight[0]].key);
  if install_go & flight_count = 1 then
    dn_go := false;
  end;

  -- Apply dn
  if dn_go then
    dn_entry := flight[0];
    assert old[dn_entry].state = ISSUED "dn for an entry not waiting for one";
    for i := 0 to FLIGHT_DEPTH-1 do
      if i + 1 < flight_count then
        flight[i] := flight[i + 1];
      end;
    end;
    flight_count := flight_count - 1;
    undefine flight[flight_count];
    forward.valid := true;
    forward.key := old[dn_entry].key;
    if MUTANT = FORWARD_NH_FROM_REPLY & reply.valid then
      forward.nh := reply.nh;
    else
      forward.nh := old[dn_entry].nh;
    end;
    free_entry(dn_entry);
  end;

  -- Match the registered glean
  allocated := false;
  if glean.valid then
    owed[glean.key] := true;
    matched := false;
    for e : entry_t do
      if old[e].state != FREE & old[e].key = glean.key
         & (MUTANT != DEDUPE_MISSES_ISSUED | old[e].state != ISSUED) then
        matched := true;
      end;
    end;
    if !matched then
      assert !in_table(glean.key) "glean for an installed key opens an entry";
      placed := false;
      for e : entry_t do
        if !placed & old[e].state = FREE then
          placed := true;
          allocated := true;
          new_entry := e;
          cam[e].key := glean.key;
          cam[e].sent := 0;
          undefine cam[e].timer;
          if reply.valid & reply.key = glean.key & MUTANT != NO_SAME_CYCLE_REPLY then
            cam[e].state := INSTALL;
            cam[e].nh := reply.nh;
          else
            cam[e].state := REQUEST;
            undefine cam[e].nh;
          end;
        end;
      end;
      if !placed & MUTANT != CAM_FULL_SILENT then
        push_drop(glean.key);
      end;
    end;
  end;

  -- Match the registered reply
  if reply.valid then
    for e : entry_t do
      if old[e].state != FREE & old[e].key = reply.key then
        if old[e].state = REQUEST | old[e].state = WAIT
           | (MUTANT = REPLY_IN_INSTALL & old[e].state = ISSUED & cam[e].state = ISSUED) then
          hit[e] := true;
          cam[e].state := INSTALL;
          cam[e].nh := reply.nh;
          undefine cam[e].timer;
        end;
        if old[e].state = INSTALL | old[e].state = ISSUED then
          assert !hit[e] "reply changed an entry that is already installing";
        end;
      end;
    end;
    if allocated then
      if reply.key = glean.key then
        assert cam[new_entry].state = INSTALL "reply in the cycle its key is allocated did not install";
      end;
    end;
  end;

  -- Count on the tick, expire at 0 whatever the tick
  for e : entry_t do
    if old[e].state = WAIT & (!hit[e] | MUTANT = EXPIRY_OVER_REPLY
                              | (MUTANT = EXPIRY_ON_TICK & tick(ticks, e))) then
      if old[e].timer > 0 then
        if tick(ticks, e) then
          cam[e].timer := old[e].timer - 1;
        end;
      elsif MUTANT != EXPIRY_ON_TICK | tick(ticks, e) then
        if old[e].sent < RETRY_LIMIT then
          cam[e].state := REQUEST;
          undefine cam[e].timer;
          undefine cam[e].nh;
        elsif MUTANT != NO_LIMIT_EXPIRY then
          push_drop(old[e].key);
          free_entry(e);
        end;
      end;
    end;
  end;
  for e : entry_t do
    if old[e].state = REQUEST | old[e].state = WAIT then
      if reply.valid & reply.key = old[e].key then
        assert cam[e].state = INSTALL "reply for a pending key did not install";
      end;
    end;
  end;

  -- Solicitation acceptance
  accepted := false;
  if sol.valid & sol_ready then
    accepted := true;
    before := cam[sol.entry];
    if (old[sol.entry].state = REQUEST & old[sol.entry].key = sol.key & !hit[sol.entry])
       | (MUTANT = SOL_ANY_STATE & old[sol.entry].state != FREE & cam[sol.entry].state != FREE) then
      cam[sol.entry].state := WAIT;
      cam[sol.entry].timer := timer_start(scaled);
      if cam[sol.entry].sent < RETRY_LIMIT then
        cam[sol.entry].sent := cam[sol.entry].sent + 1;
      end;
    end;
    if old[sol.entry].state != REQUEST then
      assert unchanged(cam[sol.entry], before) "solicitation acceptance changed an entry not in REQUEST";
    end;
  end;

  -- Load the solicitation register
  if !sol.valid | accepted then
    for e : entry_t do
      candidate[e] := old[e].state = REQUEST & cam[e].state = REQUEST;
    end;
    if exists e : entry_t do candidate[e] end then
      taken := in_turn(candidate, sol_above);
      move_turn(sol_above, taken);
      sol.valid := true;
      sol.entry := taken;
      sol.key := old[taken].key;
    else
      sol.valid := false;
      undefine sol.entry;
      undefine sol.key;
    end;
  end;

  -- Install unit: choose the entry and slot, and reserve the slot at once
  if !install.valid | install_go then
    install.valid := false;
    undefine install.entry;
    undefine install.op;
    undefine install.slot;
    undefine install.key;
    undefine install.nh;
    for e : entry_t do
      candidate[e] := old[e].state = INSTALL & cam[e].state = INSTALL;
    end;
    if exists e : entry_t do candidate[e] end then
      taken := in_turn(candidate, install_above);
      move_turn(install_above, taken);
      slot_found := false;
      for s : slot_t do
        if !slot_found & !old_occupied[s] then
          slot_found := true;
          chosen_slot := s;
        end;
      end;
      install.valid := true;
      install.entry := taken;
      install.key := old[taken].key;
      install.nh := old[taken].nh;
      if slot_found then
        install.op := OP_INSTALL;
        install.slot := chosen_slot;
        if MUTANT != OCCUPANCY_AT_TAKE then
          occupied[chosen_slot] := true;
        end;
      else
        install.op := OP_PURGE;
      end;
      cam[taken].state := ISSUED;
    end;
  end;

  -- Registers from the pins and the glean bus
  glean := bus;
  bus.valid := grant;
  if grant then
    bus.key := grant_key;
  else
    undefine bus.key;
  end;
  reply.valid := reply_valid;
  if reply_valid then
    reply.key := reply_key;
    reply.nh := reply_nh;
  else
    undefine reply.key;
    undefine reply.nh;
  end;
end;

end;

-- Drain check. With the inputs stopped, every ready high and the tick of SCALE 0 in every cycle, the
-- model is deterministic and has no cycles, so a state whose only successor is itself is reported as
-- a deadlock.
rule "inputs stop"
  !draining
==>
begin
  draining := true;
end;

rule "quiescent, inputs resume"
  draining & quiescent()
==>
begin
  draining := false;
end;

-- Properties

invariant "one CAM entry per key"
  forall e1 : entry_t do forall e2 : entry_t do
    (e1 != e2 & cam[e1].state != FREE & cam[e2].state != FREE) -> cam[e1].key != cam[e2].key
  end end;

invariant "occupancy covers the table"
  forall s : slot_t do table_valid[s] -> occupied[s] end;

invariant "every glean has a release on its way"
  forall k : key_t do owed[k] -> release_pending(k) end;
