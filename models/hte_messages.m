-- HTE learning messages

const
  LANES : 2;
  KEYS : 2;
  ENTRIES : 2;
  SLOTS : 1;
  CREDITS : 1;
  GLEAN_DEPTH : 1;
  DROP_DEPTH : 3;
  RETRY_LIMIT : 1;
  NH_VALUES : 1;
  CPU_DELETE : false;
  WEST_DEPTH : 2;
  BROADCAST_DEPTH : 2;

  -- Broken variants for the checks. The Makefile sets a nonzero value to remove one guard.
  MUTANT : 0;
  NO_SUPPRESS : 1;
  ACK_OVERTAKES : 2;
  NO_LOOKUP_WAIT : 3;
  EARLY_DN : 4;
  NO_DEDUPE : 5;
  REPLY_IN_INSTALL : 6;
  SOL_ANY_STATE : 7;
  DELETE_JUMPS : 8;
  NO_ENTRY_RESERVE : 9;
  CAM_FULL_SILENT : 10;
  NO_PURGE_DONE : 11;

type
  lane_t : 0..LANES-1;
  key_t : scalarset(KEYS);
  entry_t : scalarset(ENTRIES);
  nh_t : 0..NH_VALUES-1;

  cam_state_t : enum { FREE, REQUEST, WAIT, INSTALL, ISSUED, RELEASE };
  cam_entry_t : record
    state : cam_state_t;
    key : key_t;
    nh : nh_t;
    sent : 0..RETRY_LIMIT;
  end;

  op_t : enum { OP_INSTALL, OP_PURGE, OP_DELETE, OP_FORWARD, OP_DROP };
  command_t : record
    op : op_t;
    key : key_t;
    nh : nh_t;
    station : 0..LANES;
  end;

  lookup_t : enum { IDLE, MISSED, MISSED_OLD };

  glean_t : record
    key : key_t;
    stale : boolean;
  end;

  message_kind_t : enum { MSG_GLEAN, MSG_DONE };
  message_t : record
    kind : message_kind_t;
    key : key_t;
    stale : boolean;
  end;

  write_t : record
    op : op_t;
    key : key_t;
    nh : nh_t;
  end;

  lane_state_t : record
    present : array [key_t] of boolean;
    nh : array [key_t] of nh_t;
    lookup : array [key_t] of lookup_t;
    glean_count : 0..GLEAN_DEPTH;
    glean : array [0..GLEAN_DEPTH-1] of glean_t;
    fifo_count : 0..CREDITS;
    fifo : array [0..CREDITS-1] of write_t;
    west_count : 0..WEST_DEPTH;
    west : array [0..WEST_DEPTH-1] of message_t;
  end;

  tag_t : record
    cpu : boolean;
    entry : entry_t;
    done : array [lane_t] of boolean;
    dn_given : boolean;
  end;

  cpu_state_t : enum { CPU_IDLE, CPU_PENDING, CPU_BUSY };

var
  cam : array [entry_t] of cam_entry_t;
  lane : array [lane_t] of lane_state_t;
  credit : array [lane_t] of 0..CREDITS;
  flight_count : 0..CREDITS;
  flight : array [0..CREDITS-1] of tag_t;
  broadcast_count : 0..BROADCAST_DEPTH;
  broadcast : array [0..BROADCAST_DEPTH-1] of command_t;
  drop_count : 0..DROP_DEPTH;
  drop : array [0..DROP_DEPTH-1] of key_t;
  sol_valid : boolean;
  sol_entry : entry_t;
  sol_key : key_t;
  installed : array [key_t] of boolean;
  installed_nh : array [key_t] of nh_t;
  slots_used : 0..SLOTS;
  cpu_state : cpu_state_t;
  cpu_key : key_t;
  parked : array [key_t] of boolean;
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
  if MUTANT = NO_ENTRY_RESERVE then
    return DROP_DEPTH - drop_count;
  end;
  return DROP_DEPTH - drop_count - entries_in_use();
end;

function gleans_in_flight() : 0..LANES*WEST_DEPTH;
var n : 0..LANES*WEST_DEPTH;
begin
  n := 0;
  for l : lane_t do
    for i := 0 to WEST_DEPTH-1 do
      if i < lane[l].west_count & lane[l].west[i].kind = MSG_GLEAN then n := n + 1; end;
    end;
  end;
  return n;
end;

function in_glean_queue(l : lane_t; k : key_t) : boolean;
begin
  for i := 0 to GLEAN_DEPTH-1 do
    if i < lane[l].glean_count & lane[l].glean[i].key = k then return true; end;
  end;
  return false;
end;

function suppressed(l : lane_t; k : key_t) : boolean;
begin
  for i := 0 to CREDITS-1 do
    if i < lane[l].fifo_count & lane[l].fifo[i].key = k
       & (lane[l].fifo[i].op = OP_INSTALL | lane[l].fifo[i].op = OP_PURGE) then
      return true;
    end;
  end;
  return false;
end;

function lane_settled(l : lane_t) : boolean;
begin
  if lane[l].fifo_count > 0 then return false; end;
  for i := 0 to BROADCAST_DEPTH-1 do
    if i < broadcast_count & broadcast[i].station <= l
       & (broadcast[i].op = OP_INSTALL | broadcast[i].op = OP_PURGE | broadcast[i].op = OP_DELETE) then
      return false;
    end;
  end;
  return true;
end;

function release_pending(k : key_t) : boolean;
begin
  for e : entry_t do
    if cam[e].state != FREE & cam[e].key = k then return true; end;
  end;
  for i := 0 to DROP_DEPTH-1 do
    if i < drop_count & drop[i] = k then return true; end;
  end;
  for i := 0 to BROADCAST_DEPTH-1 do
    if i < broadcast_count & broadcast[i].key = k
       & (broadcast[i].op = OP_FORWARD | broadcast[i].op = OP_DROP) then
      return true;
    end;
  end;
  for l : lane_t do
    if in_glean_queue(l, k) then return true; end;
    for i := 0 to WEST_DEPTH-1 do
      if i < lane[l].west_count & lane[l].west[i].kind = MSG_GLEAN & lane[l].west[i].key = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function quiescent() : boolean;
begin
  for e : entry_t do
    if cam[e].state != FREE then return false; end;
  end;
  for l : lane_t do
    if lane[l].glean_count > 0 | lane[l].fifo_count > 0 | lane[l].west_count > 0 then return false; end;
    for k : key_t do
      if lane[l].lookup[k] != IDLE then return false; end;
    end;
  end;
  for k : key_t do
    if parked[k] then return false; end;
  end;
  return broadcast_count = 0 & drop_count = 0 & flight_count = 0 & !sol_valid & cpu_state = CPU_IDLE;
end;

function unchanged(a : cam_entry_t; b : cam_entry_t) : boolean;
begin
  if a.state != b.state then return false; end;
  if a.state = FREE then return true; end;
  if a.key != b.key | a.sent != b.sent then return false; end;
  if a.state = REQUEST | a.state = WAIT then return true; end;
  return a.nh = b.nh;
end;

-- Queue helpers

procedure push_west(l : lane_t; kind : message_kind_t; k : key_t; stale : boolean);
begin
  assert lane[l].west_count < WEST_DEPTH "west channel overflow";
  lane[l].west[lane[l].west_count].kind := kind;
  lane[l].west[lane[l].west_count].key := k;
  lane[l].west[lane[l].west_count].stale := stale;
  lane[l].west_count := lane[l].west_count + 1;
end;

procedure pop_west(l : lane_t; index : 0..WEST_DEPTH-1);
begin
  for i := 0 to WEST_DEPTH-1 do
    if i >= index & i + 1 < lane[l].west_count then
      lane[l].west[i] := lane[l].west[i + 1];
    end;
  end;
  lane[l].west_count := lane[l].west_count - 1;
  undefine lane[l].west[lane[l].west_count];
end;

procedure remove_glean(l : lane_t; k : key_t);
var n : 0..GLEAN_DEPTH;
begin
  n := 0;
  for i := 0 to GLEAN_DEPTH-1 do
    if i < lane[l].glean_count & lane[l].glean[i].key != k then
      lane[l].glean[n] := lane[l].glean[i];
      n := n + 1;
    end;
  end;
  for i := 0 to GLEAN_DEPTH-1 do
    if i >= n then undefine lane[l].glean[i]; end;
  end;
  lane[l].glean_count := n;
end;

procedure push_drop(k : key_t);
begin
  assert drop_count < DROP_DEPTH "drop queue overflow: a drop release is lost";
  drop[drop_count] := k;
  drop_count := drop_count + 1;
end;

procedure send(op : op_t; k : key_t; nh : nh_t);
begin
  assert broadcast_count < BROADCAST_DEPTH "broadcast model depth exceeded";
  broadcast[broadcast_count].op := op;
  broadcast[broadcast_count].key := k;
  if op = OP_INSTALL | op = OP_FORWARD then
    broadcast[broadcast_count].nh := nh;
  else
    undefine broadcast[broadcast_count].nh;
  end;
  broadcast[broadcast_count].station := 0;
  broadcast_count := broadcast_count + 1;
end;

procedure track_lanes();
begin
  for l : lane_t do
    credit[l] := credit[l] - 1;
    flight[flight_count].done[l] := false;
  end;
  flight[flight_count].dn_given := false;
  flight_count := flight_count + 1;
end;

procedure track_entry(e : entry_t);
begin
  flight[flight_count].cpu := false;
  flight[flight_count].entry := e;
  track_lanes();
end;

procedure track_cpu();
begin
  flight[flight_count].cpu := true;
  undefine flight[flight_count].entry;
  track_lanes();
end;

procedure free_entry(e : entry_t);
begin
  cam[e].state := FREE;
  undefine cam[e].key;
  undefine cam[e].nh;
  undefine cam[e].sent;
end;

procedure give_dn(i : 0..CREDITS-1);
begin
  if flight[i].cpu then
    assert cpu_state = CPU_BUSY "done for a CPU command that is not busy";
    cpu_state := CPU_IDLE;
    undefine cpu_key;
  else
    assert cam[flight[i].entry].state = ISSUED "dn for an entry not waiting for one";
    cam[flight[i].entry].state := RELEASE;
  end;
  flight[i].dn_given := true;
end;

startstate
begin
  for e : entry_t do
    free_entry(e);
  end;
  for l : lane_t do
    for k : key_t do
      lane[l].present[k] := false;
      undefine lane[l].nh[k];
      lane[l].lookup[k] := IDLE;
    end;
    lane[l].glean_count := 0;
    undefine lane[l].glean;
    lane[l].fifo_count := 0;
    undefine lane[l].fifo;
    lane[l].west_count := 0;
    undefine lane[l].west;
    credit[l] := CREDITS;
  end;
  flight_count := 0;
  undefine flight;
  broadcast_count := 0;
  undefine broadcast;
  drop_count := 0;
  undefine drop;
  sol_valid := false;
  undefine sol_entry;
  undefine sol_key;
  for k : key_t do
    installed[k] := false;
    undefine installed_nh[k];
    parked[k] := false;
  end;
  slots_used := 0;
  cpu_state := CPU_IDLE;
  undefine cpu_key;
  draining := false;
end;

-- Lanes

ruleset l : lane_t; k : key_t do

  rule "lookup reads a missing key"
    !draining & !lane[l].present[k]
    & forall j : key_t do lane[l].lookup[j] = IDLE end
  ==>
  begin
    lane[l].lookup[k] := MISSED;
  end;

  rule "lookup result"
    lane[l].lookup[k] != IDLE
  ==>
  begin
    if in_glean_queue(l, k) then
      parked[k] := true;
    elsif suppressed(l, k) & MUTANT != NO_SUPPRESS then
      parked[k] := true;
    elsif lane[l].glean_count < GLEAN_DEPTH then
      lane[l].glean[lane[l].glean_count].key := k;
      lane[l].glean[lane[l].glean_count].stale := lane[l].lookup[k] = MISSED_OLD;
      lane[l].glean_count := lane[l].glean_count + 1;
      parked[k] := true;
    end;
    lane[l].lookup[k] := IDLE;
  end;

end;

ruleset l : lane_t do

  rule "lane sends its oldest glean on its grant"
    lane[l].glean_count > 0
    & lane[l].west_count < WEST_DEPTH
    & !(exists i : 0..WEST_DEPTH-1 do i < lane[l].west_count & lane[l].west[i].kind = MSG_GLEAN end)
    & drop_free() > gleans_in_flight()
  ==>
  begin
    push_west(l, MSG_GLEAN, lane[l].glean[0].key, lane[l].glean[0].stale);
    remove_glean(l, lane[l].glean[0].key);
  end;

  -- The write and its wr_done are one step. A lookup that read the old word holds both back, so a
  -- lookup that misses in this model stands for one that would have read the old word.
  rule "lane writes its oldest command and reports wr_done"
    lane[l].fifo_count > 0
    & lane[l].west_count < WEST_DEPTH
    & (MUTANT = NO_LOOKUP_WAIT | lane[l].fifo[0].op = OP_DELETE
       | lane[l].lookup[lane[l].fifo[0].key] = IDLE)
  ==>
  var k : key_t;
  begin
    k := lane[l].fifo[0].key;
    switch lane[l].fifo[0].op
    case OP_INSTALL:
      lane[l].present[k] := true;
      lane[l].nh[k] := lane[l].fifo[0].nh;
    case OP_DELETE:
      lane[l].present[k] := false;
      undefine lane[l].nh[k];
    else
    end;
    if lane[l].fifo[0].op != OP_DELETE & lane[l].lookup[k] = MISSED then
      lane[l].lookup[k] := MISSED_OLD;
    end;

    if lane[l].fifo[0].op != OP_DELETE then
      for i := 0 to GLEAN_DEPTH-1 do
        if i < lane[l].glean_count & lane[l].glean[i].key = k then
          lane[l].glean[i].stale := true;
        end;
      end;
      for i := 0 to WEST_DEPTH-1 do
        if i < lane[l].west_count & lane[l].west[i].kind = MSG_GLEAN & lane[l].west[i].key = k then
          lane[l].west[i].stale := true;
        end;
      end;
    end;
    if MUTANT != NO_PURGE_DONE | lane[l].fifo[0].op != OP_PURGE then
      push_west(l, MSG_DONE, k, false);
    end;
    for i := 0 to CREDITS-1 do
      if i + 1 < lane[l].fifo_count then
        lane[l].fifo[i] := lane[l].fifo[i + 1];
      end;
    end;
    lane[l].fifo_count := lane[l].fifo_count - 1;
    undefine lane[l].fifo[lane[l].fifo_count];
  end;

end;

-- Glean bus and acknowledge path into the CAM

ruleset l : lane_t do

  rule "CAM takes a glean"
    lane[l].west_count > 0 & lane[l].west[0].kind = MSG_GLEAN
  ==>
  var k : key_t;
      matched : boolean;
      placed : boolean;
  begin
    k := lane[l].west[0].key;
    matched := false;
    for e : entry_t do
      if cam[e].state != FREE & cam[e].key = k
         & (MUTANT != NO_DEDUPE | cam[e].state = REQUEST | cam[e].state = WAIT) then
        matched := true;
      end;
    end;

    if !matched then
      assert !lane[l].west[0].stale "stale glean opens a new entry after the release";
      placed := false;
      for e : entry_t do
        if !placed & cam[e].state = FREE then
          cam[e].state := REQUEST;
          cam[e].key := k;
          cam[e].sent := 0;
          placed := true;
        end;
      end;
      if !placed & MUTANT != CAM_FULL_SILENT then
        push_drop(k);
      end;
    end;
    pop_west(l, 0);
  end;

  -- Both paths have the same depth, so a wr_done never passes a glean that the lane sent before it.
  rule "top takes a wr_done"
    exists i : 0..WEST_DEPTH-1 do
      i < lane[l].west_count & lane[l].west[i].kind = MSG_DONE
      & (i = 0 | MUTANT = ACK_OVERTAKES)
    end
  ==>
  var index : 0..WEST_DEPTH-1;
      found : boolean;
      marked : boolean;
  begin
    found := false;
    for i := 0 to WEST_DEPTH-1 do
      if !found & i < lane[l].west_count & lane[l].west[i].kind = MSG_DONE then
        index := i;
        found := true;
      end;
    end;
    pop_west(l, index);
    credit[l] := credit[l] + 1;

    marked := false;
    for i := 0 to CREDITS-1 do
      if !marked & i < flight_count & !flight[i].done[l] then
        flight[i].done[l] := true;
        marked := true;
        if MUTANT = EARLY_DN & !flight[i].dn_given then
          give_dn(i);
        end;
      end;
    end;
    assert marked "wr_done with no command in flight";

    if forall m : lane_t do flight[0].done[m] end then
      if !flight[0].dn_given then
        give_dn(0);
      end;
      for i := 0 to CREDITS-1 do
        if i + 1 < flight_count then
          flight[i] := flight[i + 1];
        end;
      end;
      flight_count := flight_count - 1;
      undefine flight[flight_count];
    end;
  end;

end;

-- Replies and solicitations

ruleset k : key_t; n : nh_t do

  rule "reply"
    !draining
  ==>
  var before : cam_entry_t;
  begin
    for e : entry_t do
      if cam[e].state != FREE & cam[e].key = k then
        before := cam[e];
        if cam[e].state = REQUEST | cam[e].state = WAIT
           | (MUTANT = REPLY_IN_INSTALL & cam[e].state = ISSUED) then
          cam[e].state := INSTALL;
          cam[e].nh := n;
        end;
        assert before.state = REQUEST | before.state = WAIT | unchanged(cam[e], before)
          "reply changed an entry that is already installing";
      end;
    end;
  end;

end;

ruleset e : entry_t do

  rule "load solicitation register"
    !sol_valid & cam[e].state = REQUEST
  ==>
  begin
    sol_valid := true;
    sol_entry := e;
    sol_key := cam[e].key;
  end;

  rule "retry timer expires"
    cam[e].state = WAIT
  ==>
  begin
    if cam[e].sent < RETRY_LIMIT then
      cam[e].state := REQUEST;
    else
      push_drop(cam[e].key);
      free_entry(e);
    end;
  end;

end;

rule "solicitation accepted"
  sol_valid
==>
var before : cam_entry_t;
begin
  before := cam[sol_entry];
  if (cam[sol_entry].state = REQUEST & cam[sol_entry].key = sol_key)
     | (MUTANT = SOL_ANY_STATE & cam[sol_entry].state != FREE) then
    cam[sol_entry].state := WAIT;
    if cam[sol_entry].sent < RETRY_LIMIT then
      cam[sol_entry].sent := cam[sol_entry].sent + 1;
    end;
  end;
  assert before.state = REQUEST | unchanged(cam[sol_entry], before)
    "solicitation acceptance changed an entry not in REQUEST";
  sol_valid := false;
  undefine sol_entry;
  undefine sol_key;
end;

-- CPU delete of an installed key

ruleset k : key_t do

  rule "CPU requests a delete"
    CPU_DELETE & !draining & cpu_state = CPU_IDLE & installed[k]
  ==>
  begin
    cpu_state := CPU_PENDING;
    cpu_key := k;
  end;

end;

-- Broadcast arbiter: forward releases, installs, CPU commands, drop releases

rule "arbiter issues a command"
  broadcast_count < BROADCAST_DEPTH
  & ((exists e : entry_t do cam[e].state = RELEASE | cam[e].state = INSTALL end)
     | cpu_state = CPU_PENDING | drop_count > 0)
==>
var credits_ok : boolean;
    chosen : boolean;
    k : key_t;
begin
  credits_ok := forall l : lane_t do credit[l] > 0 end;
  chosen := false;

  for e : entry_t do
    if !chosen & cam[e].state = RELEASE then
      k := cam[e].key;
      for l : lane_t do
        assert !suppressed(l, k) "forward release before every lane's wr_done";
        assert lane[l].lookup[k] != MISSED_OLD "forward release before a glean result for its key";
      end;
      send(OP_FORWARD, k, cam[e].nh);
      free_entry(e);
      chosen := true;
    end;
  end;

  if !chosen & credits_ok then
    for e : entry_t do
      if !chosen & cam[e].state = INSTALL then
        k := cam[e].key;
        assert !installed[k] "key installed twice";
        if slots_used < SLOTS then
          send(OP_INSTALL, k, cam[e].nh);
          installed[k] := true;
          installed_nh[k] := cam[e].nh;
          slots_used := slots_used + 1;
        else
          send(OP_PURGE, k, cam[e].nh);
        end;
        track_entry(e);
        cam[e].state := ISSUED;
        chosen := true;
      end;
    end;
  end;

  if !chosen & credits_ok & cpu_state = CPU_PENDING then
    send(OP_DELETE, cpu_key, 0);
    installed[cpu_key] := false;
    undefine installed_nh[cpu_key];
    slots_used := slots_used - 1;
    track_cpu();
    cpu_state := CPU_BUSY;
    chosen := true;
  end;

  if !chosen & drop_count > 0 then
    send(OP_DROP, drop[0], 0);
    for i := 0 to DROP_DEPTH-1 do
      if i + 1 < drop_count then
        drop[i] := drop[i + 1];
      end;
    end;
    drop_count := drop_count - 1;
    undefine drop[drop_count];
    chosen := true;
  end;
end;

-- Broadcast pipeline, west to east

ruleset i : 0..BROADCAST_DEPTH-1 do

  rule "command moves one station east"
    i < broadcast_count & broadcast[i].station < LANES
    & (i = 0 | broadcast[i].station < broadcast[i - 1].station)
  ==>
  var l : lane_t;
      command : command_t;
      place : 0..CREDITS-1;
  begin
    command := broadcast[i];
    l := command.station;
    if command.op = OP_INSTALL | command.op = OP_PURGE | command.op = OP_DELETE then
      assert lane[l].fifo_count < CREDITS "write FIFO overflow";
      if MUTANT = DELETE_JUMPS & command.op = OP_DELETE then
        for j := 0 to CREDITS-1 do
          if CREDITS-1-j >= 1 & CREDITS-1-j <= lane[l].fifo_count then
            lane[l].fifo[CREDITS-1-j] := lane[l].fifo[CREDITS-2-j];
          end;
        end;
        lane[l].fifo_count := lane[l].fifo_count + 1;
        place := 0;
      else
        place := lane[l].fifo_count;
        lane[l].fifo_count := lane[l].fifo_count + 1;
      end;
      lane[l].fifo[place].op := command.op;
      lane[l].fifo[place].key := command.key;
      if command.op = OP_INSTALL then
        lane[l].fifo[place].nh := command.nh;
      else
        undefine lane[l].fifo[place].nh;
      end;
      if command.op != OP_DELETE then
        remove_glean(l, command.key);
      end;
    end;
    broadcast[i].station := command.station + 1;
  end;

end;

rule "release leaves the east end"
  broadcast_count > 0 & broadcast[0].station = LANES
==>
begin
  if broadcast[0].op = OP_FORWARD | broadcast[0].op = OP_DROP then
    parked[broadcast[0].key] := false;
  end;
  for i := 0 to BROADCAST_DEPTH-1 do
    if i + 1 < broadcast_count then
      broadcast[i] := broadcast[i + 1];
    end;
  end;
  broadcast_count := broadcast_count - 1;
  undefine broadcast[broadcast_count];
end;

-- Properties

invariant "one CAM entry per key"
  forall e1 : entry_t do forall e2 : entry_t do
    (e1 != e2 & cam[e1].state != FREE & cam[e2].state != FREE) -> cam[e1].key != cam[e2].key
  end end;

invariant "settled lanes hold the same table as the install unit"
  (forall l : lane_t do lane_settled(l) end)
  -> forall l : lane_t do forall k : key_t do
       lane[l].present[k] = installed[k]
       & (installed[k] -> lane[l].nh[k] = installed_nh[k])
     end end;

invariant "every parked key has a release on its way"
  forall k : key_t do parked[k] -> release_pending(k) end;

-- Drain check. Once the inputs stop, every path must end quiescent, so a stuck state that is not
-- quiescent is reported as a deadlock. Without inputs the model has no cycles.
rule "inputs stop"
  !draining
==>
begin
  draining := true;
end;

rule "quiescent"
  draining & quiescent()
==>
begin
end;
