-- ----------------------------------------------------------------------------
-- coef_swap.m : coefficient bank swap and fetch pipeline
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- One channel is modelled in full. The estimator also serves a second
-- channel, which appears only as the cycles that its runs take.
const
  BINS     : 4;
  CHANNELS : 1;
  OTHER    : 1;
  SETS     : 3;

type
  channel          : 0..CHANNELS-1;
  estimator_target : 0..CHANNELS;
  bin              : 0..BINS-1;
  bank             : 0..1;
  set_id           : 0..SETS-1;
  count            : 0..BINS;
  estimator_action : 0..BINS+1;

  -- One coefficient on its way through the fetch pipeline. The set is a
  -- ghost tag of the estimator run that wrote the word, undefined if none.
  fetch : record
    valid   : boolean;
    first   : boolean;
    address : bin;
    bank    : bank;
    set     : set_id;
    unknown : boolean;
    ready   : boolean;
  end;

  block_check : record
    active : boolean;
    bank   : bank;
    set    : set_id;
    ready  : boolean;
    reads  : count;
  end;

  lane : record
    -- Partition
    in_reset     : boolean;
    position     : bin;
    address      : fetch;
    input        : fetch;
    ready_in     : boolean;
    expect1      : boolean;
    expect2      : boolean;
    current      : block_check;
    -- Top
    reset_seen   : boolean;
    sram_out     : fetch;
    top_data     : fetch;
    active       : bank;
    pending      : boolean;
    ready        : boolean;
    -- Ghost
    complete_set : set_id;
    exposed_set  : set_id;
  end;

var
  lanes     : array [channel] of lane;
  memory    : array [channel] of array [bin] of array [bank] of set_id;

  -- Training estimator
  writing   : boolean;
  target    : estimator_target;
  written   : array [bin] of boolean;
  run_set   : set_id;
  next_set  : array [channel] of set_id;

-- ============================================================================
-- Helpers
-- ============================================================================

-- Bins leave the forward transform in bit-reversed order
function fetch_order(position : bin) : bin;
begin
  return (position % 2) * 2 + position / 2;
end;

procedure clear_fetch(var stage : fetch);
begin
  stage.valid := false;
  undefine stage.first;
  undefine stage.address;
  undefine stage.bank;
  undefine stage.set;
  undefine stage.unknown;
  undefine stage.ready;
end;

procedure clear_block(var check : block_check);
begin
  check.active := false;
  undefine check.bank;
  undefine check.set;
  undefine check.ready;
  undefine check.reads;
end;

function all_written() : boolean;
begin
  for b : bin do
    if !written[b] then
      return false;
    endif;
  endfor;
  return true;
end;

function written_count() : count;
var total : count;
begin
  total := 0;
  for b : bin do
    if written[b] then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "power on"
begin
  for c : channel do
    lanes[c].in_reset    := true;
    undefine lanes[c].position;
    clear_fetch(lanes[c].address);
    clear_fetch(lanes[c].input);
    lanes[c].ready_in := false;
    lanes[c].expect1  := false;
    lanes[c].expect2  := false;
    clear_block(lanes[c].current);
    lanes[c].reset_seen := true;
    clear_fetch(lanes[c].sram_out);
    clear_fetch(lanes[c].top_data);
    lanes[c].active   := 0;
    lanes[c].pending  := false;
    lanes[c].ready    := false;
    undefine lanes[c].complete_set;
    undefine lanes[c].exposed_set;
    next_set[c] := 0;
  endfor;
  undefine memory;
  writing := false;
  target  := 0;
  for b : bin do
    written[b] := false;
  endfor;
  undefine run_set;
end;

-- ============================================================================
-- Core clock edge
-- ============================================================================

-- Estimator actions: 0 idle, 1 start the next run, 2 + b write bin b. A run
-- never starts on a channel whose swap is still pending, because its first
-- write could land in the bank that the swap makes active.
ruleset reset0 : boolean do
ruleset start0 : boolean do
ruleset action : estimator_action do
rule "core edge"
  (!start0 | (!lanes[0].in_reset & isundefined(lanes[0].position)))
  & (action != 1 | (!writing & (target = 0 | !lanes[0].pending)))
  & (action != 0 | !writing | target = OTHER)
  & (action < 2 | (writing & !written[action - 2]))
  & (action < 2 | target = 0 | action = 2 + written_count())
==>
var
  old       : array [channel] of lane;
  write_bin : bin;
  do_write  : boolean;
  write_bank : bank;
  start     : boolean;
  swap      : boolean;
  finished  : boolean;
begin
  old := lanes;

  -- Estimator, which abandons a run when its lane is seen in reset
  do_write := false;
  finished := false;
  if writing & target = OTHER & action = 0 then
    writing := false;
    for b : bin do
      written[b] := false;
    endfor;
  elsif writing & target != OTHER & old[0].reset_seen then
    writing := false;
    for b : bin do
      written[b] := false;
    endfor;
    undefine run_set;
  elsif action = 1 then
    target := (target + 1) % (CHANNELS + 1);
    writing := true;
    if target != OTHER then
      run_set := next_set[target];
      next_set[target] := (next_set[target] + 1) % SETS;
    endif;
  elsif action >= 2 then
    if target = OTHER then
      write_bin := written_count();
    else
      write_bin := action - 2;
    endif;
    do_write := true;
    written[write_bin] := true;
    if all_written() then
      finished := true;
      writing := false;
      for b : bin do
        written[b] := false;
      endfor;
    endif;
  endif;

  for c : channel do

    -- Top: bank select sampled with the read at the SRAM
    swap := old[c].address.valid & old[c].address.first & old[c].pending
            & !old[c].reset_seen;
    if swap then
      assert !isundefined(old[c].complete_set) "swap without a complete shadow write";
      lanes[c].active := 1 - old[c].active;
      lanes[c].pending := false;
      lanes[c].ready := true;
      lanes[c].exposed_set := old[c].complete_set;
    endif;

    -- Top register holds the selected half
    lanes[c].top_data := old[c].sram_out;

    -- SRAM read, with unknown data on the half written in the same cycle
    if old[c].address.valid then
      lanes[c].sram_out.valid   := true;
      lanes[c].sram_out.first   := old[c].address.first;
      lanes[c].sram_out.address := old[c].address.address;
      lanes[c].sram_out.bank    := lanes[c].active;
      if isundefined(memory[c][old[c].address.address][lanes[c].active]) then
        undefine lanes[c].sram_out.set;
      else
        lanes[c].sram_out.set := memory[c][old[c].address.address][lanes[c].active];
      endif;
      lanes[c].sram_out.unknown := do_write & target = c
        & write_bin = old[c].address.address
        & old[c].active != lanes[c].active;
      undefine lanes[c].sram_out.ready;
    else
      clear_fetch(lanes[c].sram_out);
    endif;

    -- Shadow write, masked to the half that is inactive before this edge
    if do_write & target = c then
      write_bank := 1 - old[c].active;
      assert write_bank != lanes[c].active "estimator write into the active bank";
      memory[c][write_bin][write_bank] := run_set;
      if finished then
        lanes[c].pending := true;
        lanes[c].complete_set := run_set;
      endif;
    endif;

    -- A swap must expose one complete run in every bin
    if swap then
      for b : bin do
        assert !isundefined(memory[c][b][lanes[c].active])
          "swap exposed an unwritten bin";
        assert memory[c][b][lanes[c].active] = old[c].complete_set
          "swap exposed a partly written shadow";
      endfor;
    endif;

    -- Lane reset seen at the top
    lanes[c].reset_seen := old[c].in_reset;
    if old[c].reset_seen then
      lanes[c].pending := false;
      lanes[c].ready := false;
      undefine lanes[c].complete_set;
      undefine lanes[c].exposed_set;
      assert !lanes[c].pending & !(do_write & target = c)
        "shadow write or pending swap during a lane reset";
    endif;
    assert !lanes[c].ready | old[c].ready | swap "ready set without a swap";
    lanes[c].ready_in := old[c].ready;
  endfor;

  -- Partition: multiplier operand takes the input register
  for c : channel do
    if old[c].input.valid & !old[c].in_reset then
      if old[c].input.first then
        lanes[c].current.active := true;
        lanes[c].current.bank   := old[c].input.bank;
        if isundefined(old[c].input.set) then
          undefine lanes[c].current.set;
        else
          lanes[c].current.set := old[c].input.set;
        endif;
        lanes[c].current.ready  := old[c].input.ready;
        lanes[c].current.reads  := 1;
        if old[c].input.ready then
          assert !old[c].input.unknown "unknown coefficient in a ready block";
          assert !isundefined(old[c].input.set) "unwritten coefficient in a ready block";
          assert !isundefined(old[c].exposed_set)
            & old[c].input.set = old[c].exposed_set
            "ready block does not start with the swapped run";
        endif;
      elsif old[c].current.active then
        assert old[c].input.bank = old[c].current.bank "block mixes both banks";
        if old[c].current.ready then
          assert !old[c].input.unknown "unknown coefficient in a ready block";
          assert !isundefined(old[c].input.set) "unwritten coefficient in a ready block";
          assert old[c].input.set = old[c].current.set "block mixes two runs";
        endif;
        if old[c].current.reads = BINS - 1 then
          clear_block(lanes[c].current);
        else
          lanes[c].current.reads := old[c].current.reads + 1;
        endif;
      endif;
    endif;

    -- Input register, with the block's ready state sampled beside its first word.
    -- Returns are taken only for reads issued since the lane left reset.
    lanes[c].expect2 := old[c].expect1 & !old[c].in_reset;
    lanes[c].expect1 := old[c].address.valid & !old[c].in_reset;
    if old[c].expect2 & !old[c].in_reset then
      assert old[c].top_data.valid "issued read returned no coefficient";
    endif;
    if old[c].top_data.valid & old[c].expect2 & !old[c].in_reset then
      lanes[c].input := old[c].top_data;
      if old[c].top_data.first then
        lanes[c].input.ready := old[c].ready_in;
      endif;
    else
      clear_fetch(lanes[c].input);
    endif;
  endfor;

  -- Partition: fetch on the block grid, one read per cycle
  for c : channel do
    if c = 0 then
      start := start0;
    endif;
    if old[c].in_reset then
      undefine lanes[c].position;
      clear_fetch(lanes[c].address);
      clear_block(lanes[c].current);
    elsif start | !isundefined(old[c].position) then
      if start then
        lanes[c].position := 0;
      endif;
      lanes[c].address.valid   := true;
      lanes[c].address.first   := lanes[c].position = 0;
      lanes[c].address.address := fetch_order(lanes[c].position);
      undefine lanes[c].address.bank;
      undefine lanes[c].address.set;
      undefine lanes[c].address.unknown;
      undefine lanes[c].address.ready;
      lanes[c].position := (lanes[c].position + 1) % BINS;
    else
      clear_fetch(lanes[c].address);
    endif;
  endfor;

  if finished then
    undefine run_set;
  endif;

  -- Lane resets from the environment
  lanes[0].in_reset := reset0;
end;
end; end; end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a ready channel reads one complete run"
  forall c : channel do
    lanes[c].ready ->
      forall b : bin do
        !isundefined(memory[c][b][lanes[c].active])
        & memory[c][b][lanes[c].active] = lanes[c].exposed_set
      end
  end;

liveness "the channel can become ready"
  lanes[0].ready;

-- ============================================================================
-- Coverage
-- ============================================================================

cover "swap while the other channel is written"
  lanes[0].sram_out.valid & lanes[0].sram_out.first & lanes[0].ready
  & writing & target = OTHER;

cover "swap in the cycle after the last shadow write"
  lanes[0].pending & lanes[0].address.valid & lanes[0].address.first;

cover "ready block reaches the multiplier"
  lanes[0].current.active & lanes[0].current.ready & lanes[0].current.reads = BINS - 1;

cover "lane reset during a shadow write"
  exists c : channel do writing & target = c & lanes[c].in_reset end;

cover "lane reset with a swap pending"
  lanes[0].in_reset & lanes[0].pending;
