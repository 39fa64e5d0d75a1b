-- ----------------------------------------------------------------------------
-- capture_fifo.m : capture FIFO pointers, replay and reset order
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- Scaled from N = 32 (OVL 8, NEW 24, 16 words) by four, which keeps the
-- depth at one block, with one wrap bit on every pointer. START_NEW takes
-- its smallest value.
const
  OVL       : 2;
  NEW       : 6;
  N         : 8;
  START_NEW : 1;
  DEPTH     : 4;
  WORDS     : 8;
  SAMPLES   : 16;

type
  word_ptr   : 0..WORDS-1;
  sample_ptr : 0..SAMPLES-1;
  block_idx  : 0..N-1;
  word_slot  : 0..DEPTH-1;
  half       : 0..1;

  read_state : enum { HOLD_LOW, HOLD_HIGH, ACQUIRE, BLOCK };

  -- Source side of one crossing: the value before the last change, and
  -- whether the destination has had an edge since that change
  crossing : record
    last  : word_ptr;
    fresh : boolean;
  end;

  flag_crossing : record
    last  : boolean;
    fresh : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- Core domain
  request      : boolean;
  state        : read_state;
  read_ptr     : sample_ptr;
  retained_ptr : sample_ptr;
  index        : block_idx;
  write_sync1  : word_ptr;
  write_sync2  : word_ptr;
  ack_sync1    : boolean;
  ack_sync2    : boolean;

  -- Lane domain
  reset_sync1  : boolean;
  reset_sync2  : boolean;
  write_ptr    : word_ptr;
  retain_sync1 : word_ptr;
  retain_sync2 : word_ptr;
  run_sync1    : boolean;
  run_sync2    : boolean;

  -- Storage, each sample tagged with the sample pointer it was written at
  storage      : array [word_slot] of array [half] of sample_ptr;

  -- Crossing sources
  write_gray   : crossing;
  retain_gray  : crossing;
  ack_flag     : flag_crossing;
  run_flag     : flag_crossing;

-- ============================================================================
-- Helpers
-- ============================================================================

function bit_and(a : word_ptr; b : word_ptr) : word_ptr;
var result : word_ptr;
begin
  result := 0;
  for i : 0..2 do
    if (a >> i) % 2 = 1 & (b >> i) % 2 = 1 then
      result := result + (1 << i);
    endif;
  endfor;
  return result;
end;

function to_gray(value : word_ptr) : word_ptr;
begin
  return value ^ (value >> 1);
end;

function from_gray(code : word_ptr) : word_ptr;
begin
  return code ^ (code >> 1) ^ (code >> 2);
end;

-- A capture may resolve each bit that changed in the last source period to
-- either value, so a multi-bit change can be seen as any mix of the two.
function capture(source : crossing; current : word_ptr; mask : word_ptr) : word_ptr;
begin
  if mask = 0 then
    return current;
  endif;
  return current ^ bit_and(source.last ^ current, mask);
end;

function mask_allowed(source : crossing; current : word_ptr; mask : word_ptr) : boolean;
begin
  if !source.fresh then
    return mask = 0;
  endif;
  return bit_and(mask, source.last ^ current) = mask;
end;

function pick_allowed(source : flag_crossing; current : boolean; pick : boolean) : boolean;
begin
  return !pick | (source.fresh & source.last != current);
end;

function read_running() : boolean;
begin
  return state = ACQUIRE | state = BLOCK;
end;

function retained_word() : word_ptr;
begin
  return (retained_ptr >> 1) % WORDS;
end;

-- The write side limits itself by the retained pointer, never the read pointer
function limit_word() : word_ptr;
begin
  return retained_word();
end;

procedure check_read(position : sample_ptr);
var entry : sample_ptr;
begin
  assert !isundefined(storage[(position >> 1) % DEPTH][position % 2])
    "read of an entry not written since reset";
  entry := storage[(position >> 1) % DEPTH][position % 2];
  assert entry = position "read of an overwritten or stale entry";
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "power on in reset"
begin
  request      := true;
  state        := HOLD_LOW;
  read_ptr     := 0;
  retained_ptr := 0;
  undefine index;
  write_sync1  := 0;
  write_sync2  := 0;
  ack_sync1    := false;
  ack_sync2    := false;

  reset_sync1  := false;
  reset_sync2  := false;
  write_ptr    := 0;
  retain_sync1 := 0;
  retain_sync2 := 0;
  run_sync1    := false;
  run_sync2    := false;

  undefine storage;

  write_gray.fresh  := false;
  undefine write_gray.last;
  retain_gray.fresh := false;
  undefine retain_gray.last;
  ack_flag.fresh    := false;
  undefine ack_flag.last;
  run_flag.fresh    := false;
  undefine run_flag.last;
end;

-- ============================================================================
-- Core clock edge
-- ============================================================================

ruleset next_request : boolean do
ruleset write_mask : word_ptr do
ruleset ack_pick : boolean do
ruleset frame_seen : boolean do
ruleset reacquire : boolean do
rule "core edge"
  mask_allowed(write_gray, to_gray(write_ptr), write_mask)
  & pick_allowed(ack_flag, reset_sync2, ack_pick)
  & (!frame_seen | state = ACQUIRE)
  & (!reacquire | state = BLOCK)
==>
var
  old_request   : boolean;
  old_write     : word_ptr;
  old_ack       : boolean;
  old_run       : boolean;
  old_retain    : word_ptr;
  old_reset     : boolean;
  available     : 0..SAMPLES;
begin
  old_request := request;
  old_write   := write_sync2;
  old_ack     := ack_sync2;
  old_run     := read_running();
  old_retain  := to_gray(limit_word());
  old_reset   := reset_sync2;

  -- Synchronizers
  write_sync2 := write_sync1;
  write_sync1 := capture(write_gray, to_gray(write_ptr), write_mask);
  write_gray.fresh := false;
  undefine write_gray.last;

  ack_sync2 := ack_sync1;
  if ack_pick then
    ack_sync1 := ack_flag.last;
  else
    ack_sync1 := reset_sync2;
  endif;
  ack_flag.fresh := false;
  undefine ack_flag.last;

  -- Read side
  if old_request then
    state        := HOLD_LOW;
    read_ptr     := 0;
    retained_ptr := 0;
    undefine index;
    write_sync1  := 0;
    write_sync2  := 0;
  else
    switch state
    case HOLD_LOW:
      write_sync1 := 0;
      write_sync2 := 0;
      if !old_ack then
        state := HOLD_HIGH;
      endif;

    case HOLD_HIGH:
      write_sync1 := 0;
      write_sync2 := 0;
      if old_ack then
        state := ACQUIRE;
      endif;

    case ACQUIRE:
      available := (2 * from_gray(old_write) + SAMPLES - retained_ptr) % SAMPLES;
      assert available <= 2 * DEPTH "synchronized write pointer beyond the depth";
      if available >= OVL + START_NEW then
        check_read((retained_ptr + OVL) % SAMPLES);
        if frame_seen then
          state := BLOCK;
          index := 0;
        else
          retained_ptr := (retained_ptr + 1) % SAMPLES;
          read_ptr     := retained_ptr;
        endif;
      endif;

    case BLOCK:
      available := (2 * from_gray(old_write) + SAMPLES - read_ptr) % SAMPLES;
      assert available <= 2 * DEPTH "synchronized write pointer beyond the depth";
      if reacquire | available = 0 then
        state    := ACQUIRE;
        read_ptr := retained_ptr;
        undefine index;
      else
        check_read(read_ptr);
        read_ptr := (read_ptr + 1) % SAMPLES;
        if index < NEW then
          retained_ptr := (retained_ptr + 1) % SAMPLES;
        endif;
        if index = N - 1 then
          index    := 0;
          read_ptr := retained_ptr;
        else
          index := index + 1;
        endif;
      endif;
    endswitch;
  endif;

  -- Reset request and the lane reset synchronizer's asynchronous clear
  request := next_request;
  if next_request & !old_request then
    undefine storage;
  endif;
  if next_request then
    reset_sync1 := false;
    reset_sync2 := false;
  endif;

  -- Crossing sources changed by this edge. The clear of reset_sync2 follows
  -- this edge by a full period, so it is no metastability hazard here.
  if to_gray(limit_word()) != old_retain then
    retain_gray.last  := old_retain;
    retain_gray.fresh := true;
  endif;
  if read_running() != old_run then
    run_flag.last  := old_run;
    run_flag.fresh := true;
  endif;
end;
end; end; end; end; end;

-- ============================================================================
-- Lane clock edge
-- ============================================================================

ruleset retain_mask : word_ptr do
ruleset run_pick : boolean do
rule "lane edge"
  mask_allowed(retain_gray, to_gray(limit_word()), retain_mask)
  & pick_allowed(run_flag, read_running(), run_pick)
==>
var
  old_write   : word_ptr;
  old_reset   : boolean;
  old_retain  : word_ptr;
  old_run     : boolean;
  occupancy   : word_ptr;
begin
  old_write  := write_ptr;
  old_reset  := reset_sync2;
  old_retain := retain_sync2;
  old_run    := run_sync2;

  -- Reset synchronizer
  if request then
    reset_sync1 := false;
    reset_sync2 := false;
  else
    reset_sync2 := reset_sync1;
    reset_sync1 := true;
  endif;

  -- Write side
  if !old_reset then
    write_ptr    := 0;
    retain_sync1 := 0;
    retain_sync2 := 0;
    run_sync1    := false;
    run_sync2    := false;
  else
    retain_sync2 := retain_sync1;
    retain_sync1 := capture(retain_gray, to_gray(limit_word()), retain_mask);
    run_sync2    := run_sync1;
    if run_pick then
      run_sync1 := run_flag.last;
    else
      run_sync1 := read_running();
    endif;

    occupancy := (write_ptr + WORDS - from_gray(old_retain)) % WORDS;
    assert occupancy <= DEPTH "write pointer more than the depth ahead";
    if old_run & occupancy < DEPTH then
      if read_running() then
        assert (write_ptr + WORDS - retained_word()) % WORDS < DEPTH
          "overwrite of an entry the read side still needs";
      endif;
      storage[write_ptr % DEPTH][0] := (2 * write_ptr) % SAMPLES;
      storage[write_ptr % DEPTH][1] := (2 * write_ptr + 1) % SAMPLES;
      write_ptr := (write_ptr + 1) % WORDS;
    endif;
  endif;
  retain_gray.fresh := false;
  undefine retain_gray.last;
  run_flag.fresh := false;
  undefine run_flag.last;

  -- Crossing sources changed by this edge
  if to_gray(write_ptr) != to_gray(old_write) then
    write_gray.last  := to_gray(old_write);
    write_gray.fresh := true;
  endif;
  if reset_sync2 != old_reset then
    ack_flag.last  := old_reset;
    ack_flag.fresh := true;
  endif;
end;
end; end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "read pointer within the overlap of the retained pointer"
  read_running() ->
    (read_ptr + SAMPLES - retained_ptr) % SAMPLES <= OVL;

invariant "block index only inside a block"
  (state = BLOCK) = !isundefined(index);

liveness "a block can always be reached"
  state = BLOCK;

-- ============================================================================
-- Coverage
-- ============================================================================

cover "storage full inside a block"
  state = BLOCK & (write_ptr + WORDS - retained_word()) % WORDS = DEPTH;

cover "last overlap read with the storage full"
  state = BLOCK & index = N - 1
  & (write_ptr + WORDS - retained_word()) % WORDS = DEPTH;

cover "read pointer wrapped ahead of the retained pointer"
  state = BLOCK & read_ptr < retained_ptr;

cover "reset request inside a block"
  request & state = BLOCK;

cover "write side released while the read side is held"
  reset_sync2 & !read_running();
