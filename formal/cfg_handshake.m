-- four-phase configuration handshake between a sender domain and a
-- receiver domain, each with its own reset at any time, in both uses: the
-- registers sent on a write (hclk to core_clk), and pins that the sender
-- follows by itself (core_clk to lane_clk in the partition)

const
  VALUES : 3;
  EVENTS : 5;

type
  value_t : 0 .. VALUES - 1;
  send_state_t : enum { IDLE, WAIT_ACK, WAIT_RELEASE };

var
  follow : boolean;

  -- sender domain
  send_state : send_state_t;
  req : boolean;
  pending : boolean;
  acked : boolean;
  data : value_t;
  registers : value_t;
  ack_view : boolean;
  pull_view : boolean;

  -- receiver domain
  ack : boolean;
  pull : boolean;
  copy : value_t;
  req_view : boolean;

  -- ghost state for the checks
  sent : value_t;
  in_flight : boolean;
  defaults_since_start : boolean;
  events_left : 0 .. EVENTS;

ruleset f : boolean do
startstate
  follow := f;
  send_state := IDLE;
  req := false;
  pending := false;
  acked := false;
  data := 0;
  registers := 0;
  ack_view := false;
  pull_view := false;
  ack := false;
  pull := true;
  copy := 0;
  req_view := false;
  sent := 0;
  in_flight := false;
  defaults_since_start := false;
  events_left := EVENTS;
endstartstate;
endruleset;

-- The sender keeps the request low for a quiet time of its own cycles that
-- outlasts the receiver's synchronizer before it loads a new word. The guard
-- !req_view & !ack stands for that time: the receiver has seen the request
-- fall and has dropped the acknowledge it gave for it.

-- register write in the sender domain; the pins only change, and the
-- sender compares them with its word
ruleset v : value_t do
  rule "register write"
    events_left > 0
  ==>
    registers := v;
    if !follow then
      pending := true;
    endif;
    events_left := events_left - 1;
  endrule;
endruleset;

rule "sender sees new pins"
  follow & send_state = IDLE & !pending & (!acked | registers != data)
==>
  pending := true;
endrule;

rule "sender starts transfer"
  send_state = IDLE & (pending | pull_view) & !ack_view & !req_view & !ack
==>
  assert !(req_view & !ack) "data changes under a request that the receiver can see";
  data := registers;
  sent := registers;
  acked := false;
  in_flight := true;
  defaults_since_start := false;
  req := true;
  pending := false;
  send_state := WAIT_ACK;
endrule;

rule "sender sees acknowledge"
  send_state = WAIT_ACK & ack_view
==>
  req := false;
  acked := true;
  send_state := WAIT_RELEASE;
endrule;

rule "sender sees release"
  send_state = WAIT_RELEASE & !ack_view
==>
  send_state := IDLE;
endrule;

-- the data word has no reset; the registers return to their defaults, and
-- the pins return to the running word
rule "sender reset"
  events_left > 0
==>
  send_state := IDLE;
  req := false;
  pending := false;
  acked := false;
  if !follow then
    registers := 0;
    defaults_since_start := true;
  endif;
  events_left := events_left - 1;
endrule;

rule "receiver captures"
  req_view & !ack
==>
  assert data = sent "receiver captured a word that was not the one requested";
  copy := data;
  ack := true;
  pull := false;
  in_flight := false;
endrule;

rule "receiver releases"
  !req_view & ack
==>
  ack := false;
endrule;

rule "receiver reset"
  events_left > 0
==>
  ack := false;
  pull := true;
  copy := 0;
  events_left := events_left - 1;
endrule;

-- each synchronizer passes the present value after any delay
rule "request crosses"
  req_view != req
==>
  req_view := req;
endrule;

rule "acknowledge crosses"
  ack_view != ack
==>
  ack_view := ack;
endrule;

rule "pull crosses"
  pull_view != pull
==>
  pull_view := pull;
endrule;

-- once quiet, the receiver holds the last word sent, and that word is the
-- registers' value unless the sender was reset since it was sent; pins
-- are quiet only once their word is acknowledged
invariant "settled copy is the running configuration"
  (!pending & !pull & (follow | !in_flight) & send_state = IDLE & !req & !ack & !req_view & !ack_view &
   (!follow | (acked & registers = data)))
    -> (copy = sent & (registers = sent | defaults_since_start));

-- every write, pin change and pull is answered, so the handshake never hangs
liveness "handshake settles"
  !pending & !pull & send_state = IDLE & !req & !ack & !req_view & !ack_view &
  (!follow | (acked & registers = data));
