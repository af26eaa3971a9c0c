-- ------------------------------------------------------------------
-- host_pipeline.m - host port request pipeline, cycle by cycle
-- ------------------------------------------------------------------

-- ==================================================================
-- Sizes and stalls
-- ==================================================================

const
  SEQ_SPACE     : 4;
  SESSIONS      : 2;
  RING_FRAMES   : 2;      -- committed frames in the receive ring
  COPY_CYCLES   : 1;
  EXEC_CYCLES   : 2;
  TX_CYCLES     : 4;
  TX_RESETS     : 1;      -- resets of the eth_tx_clk domain

  -- the engine takes no frame while the transmitter reads the reply buffer
  HOLD_UNTIL_TX_DONE : true;
  -- a closed reply leaves the kept state alone
  CLOSED_LEAVES_KEPT : true;
  -- the fresh flag is part of the stored reply
  FRESH_STORED       : true;

type
  session_t : 1..SESSIONS;
  seq_t     : 0..SEQ_SPACE-1;
  phase_t   : enum { IDLE, COPY, DECIDE, EXECUTE, UPDATE, SEND, WAIT_TX };
  verdict_t : enum { RUN, REPEAT, DROP, CLOSED };

  request_t : record
    session : session_t;
    seq     : seq_t;
    open    : boolean;
  end;

var
  -- receive ring, oldest first
  ring         : array [0..RING_FRAMES-1] of request_t;
  ring_count   : 0..RING_FRAMES;

  -- engine
  phase        : phase_t;
  current      : request_t;
  cycles_left  : 0..EXEC_CYCLES;
  closing      : boolean;
  fresh        : boolean;
  quiet        : boolean;
  tx_resets    : 0..TX_RESETS;

  -- kept state table
  kept_valid   : boolean;
  kept         : request_t;
  reply_valid  : boolean;

  -- reply buffer contents
  buffer_owner    : request_t;
  buffer_complete : boolean;
  buffer_fresh    : boolean;

  -- transmitter
  tx_busy      : boolean;
  tx_owner     : request_t;
  tx_left      : 0..TX_CYCLES;

  -- atomic rule, updated at the decision
  spec_valid   : boolean;
  spec_kept    : request_t;
  spec_fresh   : boolean;

-- ==================================================================
-- Rule and helpers
-- ==================================================================

function newer(a : seq_t; b : seq_t) : boolean;
var d : 0..SEQ_SPACE-1;
begin
  d := (a + SEQ_SPACE - b) % SEQ_SPACE;
  return d >= 1 & d < SEQ_SPACE / 2;
end;

function verdict(valid : boolean; k : request_t; r : request_t) : verdict_t;
begin
  if !valid & (!r.open | quiet) then return CLOSED; endif;
  if !valid | r.session != k.session then return RUN; endif;
  if r.seq = k.seq then return REPEAT; endif;
  if newer(r.seq, k.seq) then return RUN; endif;
  return DROP;
end;

-- the OPEN bit does not take part in the repeat rule
function same_request(a : request_t; b : request_t) : boolean;
begin
  return a.session = b.session & a.seq = b.seq;
end;

procedure pop_ring();
begin
  if ring_count = 2 then ring[0] := ring[1]; endif;
  undefine ring[ring_count - 1];
  ring_count := ring_count - 1;
end;

-- ==================================================================
-- Start
-- ==================================================================

procedure reset_tx_domain();
begin
  undefine ring;
  ring_count := 0;
  phase := IDLE;
  undefine current;
  cycles_left := 0;
  closing := false;
  fresh := false;
  quiet := true;
  kept_valid := false;
  undefine kept;
  reply_valid := false;
  undefine buffer_owner;
  buffer_complete := false;
  buffer_fresh := false;
  tx_busy := false;
  undefine tx_owner;
  tx_left := 0;
  spec_valid := false;
  undefine spec_kept;
  spec_fresh := false;
end;

startstate "reset"
begin
  tx_resets := 0;
  reset_tx_domain();
end;

-- ==================================================================
-- Resets and the quiet time
-- ==================================================================

-- the reset clears the engine, the transmitter and both sides of the ring
rule "transmit reset"
  tx_resets < TX_RESETS
==>
begin
  tx_resets := tx_resets + 1;
  reset_tx_domain();
end;

rule "quiet time ends"
  quiet
==>
begin
  quiet := false;
end;

-- ==================================================================
-- One clock cycle
-- ==================================================================

-- arrival 0 is no frame, rx_reset clears the ring in this cycle
ruleset arrival_session : 0..SESSIONS; arrival_seq : seq_t; arrival_open : boolean;
        rx_reset : boolean do
rule "clock"
  (arrival_session != 0 | (arrival_seq = 0 & !arrival_open))
==>
var
  tx_done_now : boolean;
  v, s : verdict_t;
  frame : request_t;
begin
  -- transmitter
  tx_done_now := false;
  if tx_busy then
    assert buffer_complete & same_request(buffer_owner, tx_owner) "transmitter reads another reply";
    if tx_left = 1 then
      tx_busy := false;
      undefine tx_owner;
      tx_left := 0;
      tx_done_now := true;
    else
      tx_left := tx_left - 1;
    endif;
  endif;

  -- engine
  switch phase
  case IDLE:
    if ring_count > 0 & !rx_reset & (!HOLD_UNTIL_TX_DONE | !tx_busy) then
      phase := COPY;
      cycles_left := COPY_CYCLES - 1;
    endif;

  case COPY:
    if rx_reset then
      phase := IDLE;
      cycles_left := 0;
    elsif cycles_left = 0 then
      current := ring[0];
      pop_ring();
      phase := DECIDE;
    else
      cycles_left := cycles_left - 1;
    endif;

  case DECIDE:
    v := verdict(kept_valid, kept, current);
    s := verdict(spec_valid, spec_kept, current);
    assert v = s "pipeline verdict differs from the rule";
    if s = RUN then spec_fresh := !spec_valid; spec_valid := true; spec_kept := current; endif;

    switch v
    case RUN:
      phase := EXECUTE;
      cycles_left := EXEC_CYCLES - 1;
      closing := false;
      fresh := !kept_valid;
      reply_valid := false;
      buffer_owner := current;
      buffer_complete := false;
    case CLOSED:
      phase := UPDATE;
      closing := true;
      fresh := true;
      reply_valid := false;
      buffer_owner := current;
      buffer_complete := false;
    case REPEAT:
      assert reply_valid & same_request(buffer_owner, current) "repeat finds no stored reply";
      assert buffer_fresh = spec_fresh "repeat loses the fresh flag";
      phase := SEND;
    case DROP:
      phase := IDLE;
      undefine current;
    endswitch;

  case EXECUTE:
    if cycles_left = 0 then phase := UPDATE; else cycles_left := cycles_left - 1; endif;

  case UPDATE:
    if !closing | !CLOSED_LEAVES_KEPT then
      kept_valid := true;
      kept := current;
      reply_valid := true;
    endif;
    buffer_complete := true;
    buffer_fresh := fresh;
    phase := SEND;

  case SEND:
    if !tx_busy then
      tx_busy := true;
      tx_owner := current;
      tx_left := TX_CYCLES;
      if !FRESH_STORED then buffer_fresh := false; endif;
      undefine current;
      if HOLD_UNTIL_TX_DONE then phase := WAIT_TX; else phase := IDLE; endif;
    endif;

  case WAIT_TX:
    if tx_done_now | !tx_busy then phase := IDLE; endif;
  endswitch;

  -- receive ring, cleared on both sides by a receive reset
  if rx_reset then
    undefine ring;
    ring_count := 0;
  elsif arrival_session != 0 & ring_count < RING_FRAMES then
    frame.session := arrival_session;
    frame.seq := arrival_seq;
    frame.open := arrival_open;
    ring[ring_count] := frame;
    ring_count := ring_count + 1;
  endif;
end;
endruleset;

-- ==================================================================
-- Properties
-- ==================================================================

invariant "kept state equals the rule's"
  phase != EXECUTE & phase != UPDATE
  -> (kept_valid = spec_valid & (kept_valid -> kept = spec_kept));

invariant "stored reply belongs to the kept request"
  reply_valid -> (kept_valid & buffer_complete & buffer_owner = kept);

liveness "engine returns to idle"
  phase = IDLE;
