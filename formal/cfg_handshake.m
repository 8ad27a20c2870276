-- four-phase configuration handshake between a sender domain and a
-- receiver domain, each with its own reset at any time

const
  VALUES : 3;
  EVENTS : 5;

type
  value_t : 0 .. VALUES - 1;
  send_state_t : enum { IDLE, WAIT_ACK, WAIT_RELEASE };

var
  -- sender domain
  send_state : send_state_t;
  req : boolean;
  pending : boolean;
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

startstate
  send_state := IDLE;
  req := false;
  pending := false;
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

-- The sender keeps the request low for a quiet time of its own cycles that
-- outlasts the receiver's synchronizer before it loads a new word. The guard
-- !req_view stands for that time: the receiver has seen the request fall.

-- register write in the sender domain
ruleset v : value_t do
  rule "register write"
    events_left > 0
  ==>
    registers := v;
    pending := true;
    events_left := events_left - 1;
  endrule;
endruleset;

rule "sender starts transfer"
  send_state = IDLE & (pending | pull_view) & !ack_view & !req_view
==>
  assert !(req_view & !ack) "data changes under a request that the receiver can see";
  data := registers;
  sent := registers;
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
  send_state := WAIT_RELEASE;
endrule;

rule "sender sees release"
  send_state = WAIT_RELEASE & !ack_view
==>
  send_state := IDLE;
endrule;

-- the data word has no reset, and the registers return to their defaults
rule "sender reset"
  events_left > 0
==>
  send_state := IDLE;
  req := false;
  pending := false;
  registers := 0;
  defaults_since_start := true;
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
-- registers' value unless the sender was reset since it was sent
invariant "settled copy is the running configuration"
  (!pending & !pull & !in_flight & send_state = IDLE & !req & !ack & !req_view & !ack_view)
    -> (copy = sent & (registers = sent | defaults_since_start));

-- every write and every pull is answered, so the handshake never hangs
liveness "handshake settles"
  !pending & !pull & send_state = IDLE & !req & !ack & !req_view & !ack_view;
