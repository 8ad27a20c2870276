-- elastic buffer between two clock domains whose resets come and go on
-- their own: after a reset of either side the word sequence starts again at
-- zero on both, and the reader never takes a stale word, nor skips or
-- repeats one

const
  ENTRIES : 2;
  EVENTS : 4;
  SEQUENCE : 8;

type
  pointer_t : 0 .. 2 * ENTRIES - 1;
  index_t : 0 .. ENTRIES - 1;
  sequence_t : 0 .. SEQUENCE - 1;

var
  -- write side
  write_held : boolean;
  write_pointer : pointer_t;
  read_pointer_view : pointer_t;
  next_sequence : sequence_t;

  -- read side
  read_held : boolean;
  read_pointer : pointer_t;
  write_pointer_view : pointer_t;
  expected_sequence : sequence_t;

  -- storage and ghost state
  memory : array [index_t] of sequence_t;
  events_left : 0 .. EVENTS;
  write_zeroed : boolean;
  read_zeroed : boolean;
  write_view_fresh : boolean;
  read_view_fresh : boolean;

function occupancy(w : pointer_t; r : pointer_t) : 0 .. 2 * ENTRIES;
begin
  return (w + 2 * ENTRIES - r) % (2 * ENTRIES);
end;

startstate
  write_held := true;
  write_pointer := 0;
  read_pointer_view := 0;
  next_sequence := 0;
  read_held := true;
  read_pointer := 0;
  write_pointer_view := 0;
  expected_sequence := 0;
  for i : index_t do
    memory[i] := 0;
  endfor;
  events_left := EVENTS;
  write_zeroed := true;
  read_zeroed := true;
  write_view_fresh := true;
  read_view_fresh := true;
endstartstate;

-- A reset of either domain is applied at once, asynchronously, to the
-- buffer's reset synchronizers in both domains.
rule "reset of either domain"
  events_left > 0
==>
  write_held := true;
  read_held := true;
  next_sequence := 0;
  expected_sequence := 0;
  events_left := events_left - 1;
  write_zeroed := false;
  read_zeroed := false;
  write_view_fresh := false;
  read_view_fresh := false;
endrule;

-- A side's own synchronizer outlasts the zeroing of its pointer and the
-- crossing of the other side's pointer as it stood at the reset, which the
-- guards on zeroed and fresh stand for. It then waits in logic until its copy
-- of the other pointer reads zero. Either clock may stop for any time, which
-- the model gets by never firing that side's rules. The write side takes five
-- lane edges after the later of its zero and the release of both resets,
-- against five core edges and a zero already crossed for the read side, so
-- the read side leaves first; the last guard stands for that.
rule "write side released"
  write_held & write_zeroed & read_view_fresh & read_pointer_view = 0 & !read_held
==>
  write_held := false;
endrule;

rule "read side released"
  read_held & read_zeroed & write_view_fresh & write_pointer_view = 0
==>
  read_held := false;
endrule;

-- pointers held at zero in reset
rule "write pointer cleared"
  write_held & !write_zeroed
==>
  write_pointer := 0;
  write_zeroed := true;
endrule;

rule "read pointer cleared"
  read_held & !read_zeroed
==>
  read_pointer := 0;
  read_zeroed := true;
endrule;

rule "write"
  !write_held & occupancy(write_pointer, read_pointer_view) < ENTRIES
==>
  memory[write_pointer % ENTRIES] := next_sequence;
  next_sequence := (next_sequence + 1) % SEQUENCE;
  write_pointer := (write_pointer + 1) % (2 * ENTRIES);
endrule;

rule "read"
  !read_held & occupancy(write_pointer_view, read_pointer) > 0
==>
  assert occupancy(write_pointer_view, read_pointer) <= ENTRIES "read side sees more words than the buffer holds";
  assert memory[read_pointer % ENTRIES] = expected_sequence "a stale word was read, or a word skipped or repeated";
  expected_sequence := (expected_sequence + 1) % SEQUENCE;
  read_pointer := (read_pointer + 1) % (2 * ENTRIES);
endrule;

-- synchronizers pass the present value after any delay; a Gray pointer is
-- seen either old or new
rule "write pointer crosses"
  write_pointer_view != write_pointer | !write_view_fresh
==>
  write_pointer_view := write_pointer;
  write_view_fresh := true;
endrule;

rule "read pointer crosses"
  read_pointer_view != read_pointer | !read_view_fresh
==>
  read_pointer_view := read_pointer;
  read_view_fresh := true;
endrule;

-- both sides come out of reset and words flow again
liveness "traffic resumes"
  !write_held & !read_held & next_sequence != 0;
