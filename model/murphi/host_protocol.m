-- ------------------------------------------------------------------
-- host_protocol.m - host request repeat rule over a lossy network
-- ------------------------------------------------------------------

-- ==================================================================
-- Sizes and assumptions
-- ==================================================================

const
  SEQ_SPACE      : 4;      -- sequence numbers modulo 4, half space 2
  SESSIONS       : 3;      -- first session and two restarts
  REQUESTS       : 6;      -- opening request and five more, enough to wrap
  NET_CAP        : 3;      -- datagrams in flight
  PORT_RESETS    : 1;      -- resets of the host port, which forget the kept state

  -- host rules, each dropped by one variant of make model
  QUIET_RESTART  : true;   -- restart only once the old session is gone
  FRESH_SESSION  : true;   -- restart never reuses the kept session
  LIFETIME_BOUND : true;   -- no datagram outlives half a sequence space
  QUIET_OPEN     : true;   -- the opening request changes nothing

  -- port rules, each dropped by one variant of make model
  CLOSED_AFTER_RESET : true;   -- nothing runs after a reset until a session opens
  RESET_QUIET        : true;   -- no session opens while older datagrams live
  FRESH_STORED       : true;   -- the stored reply keeps the fresh flag

type
  session_t : 1..SESSIONS;
  run_t     : 1..SESSIONS;
  issue_t   : 0..REQUESTS-1;
  count_t   : 0..REQUESTS;
  seq_t     : 0..SEQ_SPACE-1;
  slot_t    : scalarset(NET_CAP);
  epoch_t   : 0..PORT_RESETS;
  kind_t    : enum { REQUEST, REPLY };

  -- the value a register swap returns: the previous writer
  writer_t  : record
    valid   : boolean;
    run     : run_t;
    issue   : issue_t;
  end;

  message_t : record
    valid     : boolean;
    kind      : kind_t;
    session   : session_t;
    seq       : seq_t;
    open      : boolean;    -- request header OPEN bit
    closed    : boolean;    -- reply status SESSION_CLOSED
    fresh     : boolean;    -- reply flag FRESH
    ran_fresh : boolean;    -- ghost, nothing was kept when it ran
    run       : run_t;      -- ghost, never read by host or port logic
    issue     : issue_t;    -- ghost
    epoch     : epoch_t;    -- ghost, port resets before it was sent
    result    : writer_t;
  end;

var
  net            : array [slot_t] of message_t;

  -- host
  host_run       : run_t;
  host_session   : session_t;
  host_issue     : count_t;
  host_waiting   : boolean;
  host_closed    : boolean;

  -- port
  kept_valid     : boolean;
  quiet          : boolean;
  kept_session   : session_t;
  kept_seq       : seq_t;
  stored_reply   : message_t;
  port_resets    : epoch_t;

  -- register under test and ghost history
  register       : writer_t;
  executed       : array [run_t] of array [issue_t] of boolean;
  result_of      : array [run_t] of array [issue_t] of writer_t;

-- ==================================================================
-- Helpers
-- ==================================================================

function seq_of(issue : count_t) : seq_t;
begin
  return (issue + 1) % SEQ_SPACE;
end;

function newer(a : seq_t; b : seq_t) : boolean;
var d : 0..SEQ_SPACE-1;
begin
  d := (a + SEQ_SPACE - b) % SEQ_SPACE;
  return d >= 1 & d < SEQ_SPACE / 2;
end;

function in_flight() : 0..NET_CAP;
var n : 0..NET_CAP;
begin
  n := 0;
  for s : slot_t do if net[s].valid then n := n + 1; endif; endfor;
  return n;
end;

procedure send(m : message_t);
var placed : boolean;
begin
  placed := false;
  for s : slot_t do
    if !placed & !net[s].valid then net[s] := m; placed := true; endif;
  endfor;
end;

procedure drop(s : slot_t);
begin
  undefine net[s];
  net[s].valid := false;
end;

function run_in_flight(r : run_t) : boolean;
begin
  for s : slot_t do
    if net[s].valid & net[s].run = r then return true; endif;
  endfor;
  return false;
end;

-- a datagram older than half a sequence space relative to the next issue
function stale_in_flight(r : run_t; next : count_t) : boolean;
begin
  for s : slot_t do
    if net[s].valid & net[s].run = r & net[s].issue + SEQ_SPACE / 2 <= next then
      return true;
    endif;
  endfor;
  return false;
end;

function old_request_in_flight() : boolean;
begin
  for s : slot_t do
    if net[s].valid & net[s].kind = REQUEST & net[s].epoch < port_resets then return true; endif;
  endfor;
  return false;
end;

-- ==================================================================
-- Port
-- ==================================================================

-- an opening request that changes nothing may run again after a reset
procedure execute(m : message_t);
var reply : message_t;
begin
  reply := m;
  reply.kind := REPLY;
  reply.fresh := !kept_valid;
  reply.ran_fresh := !kept_valid;

  if !m.open | !QUIET_OPEN then
    assert !executed[m.run][m.issue] "request executed twice";
    for r : run_t do
      for i : issue_t do
        if executed[r][i] & (r > m.run | (r = m.run & i > m.issue)) then
          error "older request applied after a newer one";
        endif;
      endfor;
    endfor;

    executed[m.run][m.issue] := true;
    result_of[m.run][m.issue] := register;
    reply.result := register;
    register.valid := true;
    register.run := m.run;
    register.issue := m.issue;
  endif;

  kept_valid := true;
  kept_session := m.session;
  kept_seq := m.seq;
  stored_reply := reply;
  if !FRESH_STORED then stored_reply.fresh := false; endif;
  if in_flight() < NET_CAP then send(reply); endif;
end;

procedure port_receive(m : message_t);
var reply : message_t;
begin
  if CLOSED_AFTER_RESET & !kept_valid & (!m.open | (RESET_QUIET & quiet)) then
    reply := m;
    reply.kind := REPLY;
    reply.closed := true;
    reply.fresh := true;
    reply.ran_fresh := true;
    if in_flight() < NET_CAP then send(reply); endif;
  elsif !kept_valid | m.session != kept_session then
    execute(m);
  elsif m.seq = kept_seq then
    if in_flight() < NET_CAP then send(stored_reply); endif;
  elsif newer(m.seq, kept_seq) then
    execute(m);
  endif;
end;

-- ==================================================================
-- Start
-- ==================================================================

startstate "empty"
begin
  for s : slot_t do undefine net[s]; net[s].valid := false; endfor;
  host_run := 1;
  host_session := 1;
  host_issue := 0;
  host_waiting := false;
  host_closed := false;
  kept_valid := false;
  quiet := false;
  undefine kept_session;
  undefine kept_seq;
  undefine stored_reply;
  port_resets := 0;
  undefine register;
  register.valid := false;
  for r : run_t do
    for i : issue_t do executed[r][i] := false; undefine result_of[r][i]; endfor;
  endfor;
end;

-- ==================================================================
-- Host
-- ==================================================================

rule "host sends next request"
  !host_waiting & !host_closed & host_issue < REQUESTS & in_flight() < NET_CAP
  & (!LIFETIME_BOUND | !stale_in_flight(host_run, host_issue))
==>
var m : message_t;
begin
  undefine m;
  m.valid := true;
  m.kind := REQUEST;
  m.session := host_session;
  m.seq := seq_of(host_issue);
  m.run := host_run;
  m.issue := host_issue;
  m.open := host_issue = 0;
  m.closed := false;
  m.fresh := false;
  m.ran_fresh := false;
  m.epoch := port_resets;
  m.result.valid := false;
  send(m);
  host_waiting := true;
end;

rule "host retries"
  host_waiting & in_flight() < NET_CAP
==>
var m : message_t;
begin
  undefine m;
  m.valid := true;
  m.kind := REQUEST;
  m.session := host_session;
  m.seq := seq_of(host_issue);
  m.run := host_run;
  m.issue := host_issue;
  m.open := host_issue = 0;
  m.closed := false;
  m.fresh := false;
  m.ran_fresh := false;
  m.epoch := port_resets;
  m.result.valid := false;
  send(m);
end;

rule "host has finished"
  !host_waiting & (host_issue = REQUESTS | host_closed)
==>
begin
end;

-- a fresh session number equals the run index, so it was never used before
rule "host restarts with a new session"
  host_run < SESSIONS & (!QUIET_RESTART | !run_in_flight(host_run))
==>
begin
  host_run := host_run + 1;
  host_session := host_run;
  host_issue := 0;
  host_waiting := false;
  host_closed := false;
end;

rule "host restarts reusing the kept session"
  !FRESH_SESSION & host_run < SESSIONS & kept_valid
  & (!QUIET_RESTART | !run_in_flight(host_run))
==>
begin
  host_run := host_run + 1;
  host_session := kept_session;
  host_issue := 0;
  host_waiting := false;
  host_closed := false;
end;

rule "port resets"
  port_resets < PORT_RESETS
==>
begin
  port_resets := port_resets + 1;
  kept_valid := false;
  quiet := true;
  undefine kept_session;
  undefine kept_seq;
  undefine stored_reply;
end;

-- the quiet time outlasts every request sent before the reset
rule "port quiet time ends"
  quiet & !old_request_in_flight()
==>
begin
  quiet := false;
end;

-- ==================================================================
-- Network and delivery
-- ==================================================================

ruleset s : slot_t do
  rule "network loses a datagram"
    net[s].valid
  ==>
  begin
    drop(s);
  end;

  rule "network duplicates a datagram"
    net[s].valid & in_flight() < NET_CAP
  ==>
  begin
    send(net[s]);
  end;

  rule "port receives a request"
    net[s].valid & net[s].kind = REQUEST
  ==>
  var m : message_t;
  begin
    m := net[s];
    drop(s);
    port_receive(m);
  end;

  rule "host receives a reply"
    net[s].valid & net[s].kind = REPLY
  ==>
  var m : message_t;
  begin
    m := net[s];
    drop(s);
    if host_waiting & m.session = host_session & m.seq = seq_of(host_issue) then
      assert m.run = host_run & m.issue = host_issue "reply belongs to another request";
      assert m.fresh = m.ran_fresh "host never learns of the reset";
      if m.closed & m.open then
        -- the quiet time is running, so the opening request is sent again
      elsif m.closed then
        host_waiting := false;
        host_closed := true;
      else
        host_waiting := false;
        assert m.open | m.result = result_of[m.run][m.issue] "reply data differs from the execution";
        host_issue := host_issue + 1;
      endif;
    endif;
  end;
endruleset;

-- ==================================================================
-- Properties
-- ==================================================================

invariant "kept state matches the stored reply"
  kept_valid -> (stored_reply.session = kept_session & stored_reply.seq = kept_seq
                 & (stored_reply.open | executed[stored_reply.run][stored_reply.issue]));

liveness "host can finish or close its session"
  !host_waiting & (host_issue = REQUESTS | host_closed);
