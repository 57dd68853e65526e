-- Accumulation pipeline of one racc_lane component, cycle by cycle

const
  -- address bit 0 is the parity, bit 1 the word and bit 2 the half
  ADDRESSES : 8;
  MODULUS : 3;
  PASSES : 3;

  -- lane timing, in clk edges
  ISSUE_TO_READ : 7;
  DRAIN_TO_READ : 3;
  FLUSH : 11;

  CHANGE_COST : 4;

  -- with one multiplier, beats are issued at least two cycles apart
  MULTIPLIERS_PER_LANE : 2;

  -- run.sh turns these off to show that the checks fail
  RULE_ONE : true;
  RULE_TWO : true;
  FORWARD_SUM : true;
  FORWARD_WRITE : true;

  -- false gives a source that offers any address in any cycle
  PASS_ORDER : true;

  -- first drain read and first beat of the next limb, in edges after the
  -- last beat of a limb reached E0
  DRAIN_START : FLUSH + DRAIN_TO_READ - ISSUE_TO_READ;
  LIMB_GAP : FLUSH + ADDRESSES;

type
  address_t : 0..ADDRESSES - 1;
  bank_t : 0..3;
  value_t : 0..MODULUS - 1;
  stride_t : 1..ADDRESSES - 1;
  beat_t : 0..ADDRESSES;
  pass_t : 0..PASSES - 1;
  elapsed_t : 0..LIMB_GAP;
  wait_t : 0..CHANGE_COST;
  phase_t : enum { STREAMING, DRAINING };

  -- product, expected, data and bad are kept for the watched address only
  stage_t : record
    valid : boolean;
    init : boolean;
    address : address_t;
    product : value_t;
    expected : value_t;
    data : value_t;
    bad : boolean;
  end;

var
  -- Values are followed for one address, chosen at the start. Other beats
  -- carry only their address, which is all that bank use and forwarding see.
  watched : address_t;

  -- watched word in the bank, and what it must hold in program order
  stored : value_t;
  stored_bad : boolean;
  shadow : value_t;

  -- The parity invert input is sampled when a sum is formed, so the shadow
  -- parity moves on at E2 rather than at issue. E2 keeps issue order.
  shadow_bad : boolean;

  -- Beat after edges E0 (bank output), E1, E2 (sum register) and E3 (write
  -- register). The seven edges from issue to E0 delay every beat alike, so
  -- beats go straight into E0 and the issue rules compare E0 times instead.
  stage_e0 : stage_t;
  stage_e1 : stage_t;
  stage_e2 : stage_t;
  stage_e3 : stage_t;

  -- source
  phase : phase_t;
  elapsed : elapsed_t;
  pass : pass_t;
  beat : beat_t;
  next_address : address_t;
  stride : stride_t;
  waits : wait_t;

function Bank(address : address_t) : bank_t;
begin
  return address % 2 + 2 * (address / (ADDRESSES / 2));
end;

function SpacingHolds() : boolean;
begin
  if MULTIPLIERS_PER_LANE = 1 then
    return stage_e0.valid;
  end;
  return RULE_ONE & !stage_e0.valid & stage_e1.valid;
end;

function RuleTwoHolds(address : address_t) : boolean;
begin
  return RULE_TWO & stage_e2.valid & Bank(stage_e2.address) = Bank(address);
end;

function InFlight(address : address_t) : boolean;
begin
  return (stage_e0.valid & stage_e0.address = address)
       | (stage_e1.valid & stage_e1.address = address)
       | (stage_e2.valid & stage_e2.address = address);
end;

-- Another partition holds a beat only on the bank of the beat issued three
-- cycles earlier. Within one pass that beat is an odd number of beats back in
-- every partition, so only a beat three back from the previous pass can do it.
function ForeignHoldPossible() : boolean;
var
  between : 0..2;
begin
  between := 0;
  if stage_e0.valid then between := between + 1; end;
  if stage_e1.valid then between := between + 1; end;
  return RULE_TWO & PASS_ORDER & pass > 0 & stage_e2.valid & beat <= between
       & !SpacingHolds() & !RuleTwoHolds(next_address);
end;

-- the parity invert input only matters to a watched sum being formed
function InvertUseful(invert : boolean) : boolean;
begin
  return !invert | (stage_e1.valid & stage_e1.address = watched);
end;

procedure Empty(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure Cycle(offer : boolean; hold : boolean; address : address_t; init : boolean;
                product : value_t; invert : boolean; last : boolean);
var
  issue : boolean;
  drain : boolean;
  drain_address : address_t;
  offset : elapsed_t;
  addend : value_t;
  fail : boolean;
  next_e0 : stage_t;
  next_e2 : stage_t;
  draining : boolean;
begin
  draining := phase = DRAINING;

  -- issue rules of the top
  issue := false;
  if offer then
    if PASS_ORDER & beat >= 3 & !SpacingHolds() & RuleTwoHolds(address) then
      error "a beat past the third of its pass waits on rule 2";
    end;
    issue := !hold & !SpacingHolds() & !RuleTwoHolds(address);
    if !issue & !isundefined(waits) & MULTIPLIERS_PER_LANE = 2 then
      if waits = CHANGE_COST then
        error "a change of g costs more than four cycles";
      end;
      waits := waits + 1;
    end;
  elsif !draining then
    undefine waits;
  end;

  -- drain schedule
  drain := false;
  if draining then
    offset := elapsed + 1;
    if offset >= DRAIN_START & offset < DRAIN_START + ADDRESSES then
      drain := true;
      drain_address := offset - DRAIN_START;
    end;
  end;

  -- bank ownership at this edge
  if issue & !init & stage_e2.valid & Bank(address) = Bank(stage_e2.address) then
    error "a beat read meets a write-back in one bank";
  end;
  if drain & stage_e2.valid & Bank(drain_address) = Bank(stage_e2.address) then
    error "a drain read meets a write-back in one bank";
  end;
  if drain & issue & !init & Bank(drain_address) = Bank(address) then
    error "a drain read meets a beat read in one bank";
  end;

  -- drain read
  if drain then
    if InFlight(drain_address) then
      error "a drain read comes before the write-back of its address";
    end;
    if drain_address = watched then
      if !isundefined(shadow) then
        assert !isundefined(stored) & stored = shadow "drained sum differs from the shadow";
        assert stored_bad = shadow_bad "drained parity differs from the shadow";
      end;
      undefine stored;
      undefine stored_bad;
      undefine shadow;
      undefine shadow_bad;
    end;
  end;

  -- E0: issue and bank read
  Empty(next_e0);
  if issue then
    next_e0.valid := true;
    next_e0.address := address;
    if address = watched then
      next_e0.init := init;
      if init then
        shadow := product;
      else
        shadow := (shadow + product) % MODULUS;
        if !isundefined(stored) then
          next_e0.data := stored;
          next_e0.bad := stored_bad;
        end;
      end;
      next_e0.product := product;
      next_e0.expected := shadow;
    end;
  end;

  -- E2: add with forwarding select
  Empty(next_e2);
  if stage_e1.valid then
    next_e2.valid := true;
    next_e2.address := stage_e1.address;
    if stage_e1.address = watched then
      if stage_e1.init then
        next_e2.data := stage_e1.product;
        next_e2.bad := invert;
      else
        if FORWARD_SUM & stage_e2.valid & stage_e2.address = stage_e1.address then
          addend := stage_e2.data;
          fail := stage_e2.bad;
        elsif FORWARD_WRITE & stage_e3.valid & stage_e3.address = stage_e1.address then
          addend := stage_e3.data;
          fail := stage_e3.bad;
        else
          assert !isundefined(stage_e1.data) "an addend is read before its word was written";
          addend := stage_e1.data;
          fail := stage_e1.bad;
        end;
        assert fail = shadow_bad "addend parity check differs from the shadow";
        next_e2.data := (addend + stage_e1.product) % MODULUS;
        next_e2.bad := fail != invert;
      end;
      next_e2.expected := stage_e1.expected;
      shadow_bad := next_e2.bad;
    end;
  end;

  -- E3: write-back
  if stage_e2.valid & stage_e2.address = watched then
    assert stage_e2.data = stage_e2.expected "sum written differs from the shadow";
    stored := stage_e2.data;
    stored_bad := stage_e2.bad;
  end;

  -- registers
  stage_e3 := stage_e2;
  undefine stage_e3.expected;
  stage_e2 := next_e2;
  stage_e1 := stage_e0;
  stage_e0 := next_e0;

  -- source position
  if issue & PASS_ORDER then
    beat := beat + 1;
    next_address := (next_address + stride) % ADDRESSES;
    if beat >= 3 then
      undefine waits;
    end;
    if beat = ADDRESSES then
      beat := 0;
      undefine next_address;
      undefine stride;
      if pass = PASSES - 1 then
        pass := 0;
        phase := DRAINING;
        elapsed := 0;
      else
        pass := pass + 1;
        waits := 0;
      end;
    end;
  end;
  if issue & last then
    phase := DRAINING;
    elapsed := 0;
  end;

  -- flush and drain count
  if draining then
    elapsed := offset;
    if offset = LIMB_GAP - 1 then
      phase := STREAMING;
      undefine elapsed;
    end;
  end;
end;

ruleset address : address_t do
  startstate "watched address"
    watched := address;
    undefine stored;
    undefine stored_bad;
    undefine shadow;
    undefine shadow_bad;
    Empty(stage_e0);
    Empty(stage_e1);
    Empty(stage_e2);
    Empty(stage_e3);
    phase := STREAMING;
    undefine elapsed;
    pass := 0;
    beat := 0;
    undefine next_address;
    undefine stride;
    undefine waits;
  end;
end;

-- clocked rules

ruleset invert : boolean do
  rule "no beat offered"
    (phase = DRAINING | !PASS_ORDER | !isundefined(stride)) & InvertUseful(invert)
  ==>
  begin
    Cycle(false, false, 0, false, 0, invert, false);
  end;
end;

ruleset product : value_t; invert : boolean; hold : boolean do
  rule "next beat of the pass offered"
    PASS_ORDER & phase = STREAMING & !isundefined(stride)
    & (next_address = watched | product = 0)
    & InvertUseful(invert) & (!hold | ForeignHoldPossible())
  ==>
  var
    address : address_t;
  begin
    address := next_address;
    Cycle(true, hold, address, pass = 0, product, invert, false);
  end;
end;

ruleset address : address_t; init : boolean; last : boolean; product : value_t; invert : boolean do
  rule "beat to any address offered"
    !PASS_ORDER & phase = STREAMING
    & (address = watched | (product = 0 & !init))
    & (address != watched | init | !isundefined(shadow))
    & InvertUseful(invert)
  ==>
  begin
    Cycle(true, false, address, init, product, invert, last);
  end;
end;

-- Galois change, taken between two clock edges

ruleset offset : address_t; step : stride_t do
  rule "new pass"
    PASS_ORDER & phase = STREAMING & isundefined(stride) & step % 2 = 1
  ==>
  begin
    next_address := offset;
    stride := step;
  end;
end;

-- A word with no write in flight must hold its sum, or an older write-back
-- landed after a newer one.
invariant "settled word holds the shadow"
  InFlight(watched)
  | (isundefined(shadow) & isundefined(stored))
  | (!isundefined(shadow) & !isundefined(stored) & stored = shadow & stored_bad = shadow_bad);

liveness "the source can always issue again"
  stage_e0.valid;
