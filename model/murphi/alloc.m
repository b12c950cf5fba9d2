-- ============================================================================
-- alloc.m
-- Bank allocation pipeline, cycle by cycle
-- ============================================================================

const
  LANES:         2;
  BANKS:         3;
  ADDRESSES:     2;

  READ_LIMIT:    2;
  WRITE_LIMIT:   2;
  MISUSE_LIMIT:  1;

  -- The rule's choices below are written for two lanes.
  OPTIONS:       BANKS * ADDRESSES + 1;
  READ_CHOICES:  OPTIONS * OPTIONS;
  ARRIVALS:      4;

  STAGE_P:       0;
  STAGE_M:       1;
  STAGE_T:       3;
  STAGE_B:       4;
  STAGE_R:       6;

type
  Lane:          0 .. LANES - 1;
  Bank:          0 .. BANKS - 1;
  BankOrNone:    0 .. BANKS;
  Address:       0 .. ADDRESSES - 1;
  Option:        0 .. OPTIONS - 1;
  Stage:         STAGE_P .. STAGE_R;
  Fill:          -8 .. ADDRESSES + 8;
  Tally:         0 .. 32;

  -- READ, MISUSE and WRITE are on their way to the bank. UNSERVED, STORED
  -- and DROPPED have passed it. A served read leaves at B, because egress
  -- data is not modelled.
  Kind: enum { IDLE, READ, MISUSE, WRITE, UNSERVED, STORED, DROPPED };

  Command: record
    kind:    Kind;
    address: Address;
  end;

var
  pipe:      array [Stage] of array [Bank] of Command;
  count:     array [Bank] of Fill;
  full:      array [Bank] of boolean;
  bitmap:    array [Bank] of array [Address] of boolean;
  occupied:  array [Lane] of boolean;
  held:      array [Bank] of array [Address] of boolean;

  reading:   Tally;
  leaving:   Tally;
  writing:   Tally;
  returning: Tally;
  misusing:  Tally;

  misused:   boolean;
  stolen:    boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure SetIdle(var command: Command);
begin
  command.kind := IDLE;
  undefine command.address;
end;

-- Scaled count[7:6]: four coarse levels across one bank's capacity
function Level(fill: Fill): Fill;
begin
  return fill * 4 / ADDRESSES;
end;

-- A 9-bit count wraps below zero to 256 or more, which reads as full.
function FullFrom(fill: Fill): boolean;
begin
  return fill >= ADDRESSES | fill < 0;
end;

function Busy(b: Bank): boolean;
begin
  return pipe[STAGE_P][b].kind = READ | pipe[STAGE_P][b].kind = MISUSE;
end;

function Quiet(b: Bank): boolean;
begin
  for s: Stage do
    if pipe[s][b].kind != IDLE then
      return false;
    end;
  end;
  return true;
end;

function Cells(b: Bank): Fill;
var total: Fill;
begin
  total := 0;
  for a: Address do
    if bitmap[b][a] then
      total := total + 1;
    end;
  end;
  return total;
end;

function FirstFree(b: Bank): 0 .. ADDRESSES;
begin
  for a: Address do
    if !bitmap[b][a] then
      return a;
    end;
  end;
  return ADDRESSES;
end;

-- Count expected from the bitmap and every command of the bank in flight
function Expected(b: Bank): Fill;
var total: Fill;
begin
  total := Cells(b);
  for s: Stage do
    switch pipe[s][b].kind
    case WRITE, DROPPED:
      total := total + 1;
    case READ, MISUSE:
      if s != STAGE_P then
        total := total - 1;
      end;
    case UNSERVED:
      total := total - 1;
    else
    end;
  end;
  return total;
end;

-- Every allocated address has exactly one holder: the queue manager, a
-- write returning it, or a read of a held pointer on its way to the bank.
function OneHolderEach(): boolean;
var holders: array [Bank] of array [Address] of Tally;
begin
  for b: Bank do
    for a: Address do
      holders[b][a] := held[b][a] ? 1 : 0;
    end;
  end;
  for s: Stage do
    for b: Bank do
      if pipe[s][b].kind = READ | pipe[s][b].kind = STORED then
        holders[b][pipe[s][b].address] := holders[b][pipe[s][b].address] + 1;
      end;
    end;
  end;
  for b: Bank do
    for a: Address do
      if holders[b][a] != (bitmap[b][a] ? 1 : 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Reads and writes in flight, counting waiting cells as writes, and the
-- commands that will leave in the next cycle, kept in the state so that
-- the rule guard stays cheap
procedure CountActivity();
begin
  reading := 0;
  leaving := 0;
  writing := 0;
  returning := 0;
  misusing := 0;
  for s: Stage do
    for b: Bank do
      switch pipe[s][b].kind
      case READ, MISUSE:
        reading := reading + 1;
        if s = STAGE_T then
          if bitmap[b][pipe[s][b].address] then
            leaving := leaving + 1;
          end;
        end;
        if pipe[s][b].kind = MISUSE then
          misusing := misusing + 1;
        end;
      case UNSERVED:
        reading := reading + 1;
        if s = STAGE_R then
          leaving := leaving + 1;
        end;
      case WRITE, STORED, DROPPED:
        writing := writing + 1;
        if s = STAGE_R then
          returning := returning + 1;
        end;
      else
      end;
    end;
  end;
  for l: Lane do
    if occupied[l] then
      writing := writing + 1;
    end;
  end;
end;

function OptionOf(choice: 0 .. READ_CHOICES - 1; l: Lane): Option;
begin
  if l = 0 then
    return choice % OPTIONS;
  else
    return choice / OPTIONS;
  end;
end;

-- A misuse read names a free address or repeats a pointer whose read is
-- still on its way to the bank. Any other address that the queue manager
-- does not hold is a cell whose pointer is coming back, and reading it
-- always frees that cell.
function Misuse(option: Option): boolean;
var
  bank:    Bank;
  address: Address;
begin
  bank := (option - 1) / ADDRESSES;
  address := (option - 1) % ADDRESSES;
  if held[bank][address] then
    return false;
  end;
  if bitmap[bank][address] then
    for s: Stage do
      if s < STAGE_B & pipe[s][bank].kind = READ then
        if pipe[s][bank].address = address then
          return true;
        end;
      end;
    end;
    return false;
  end;
  return true;
end;

-- A lane's number matters only to the matcher's lane order, so a single
-- read or a single waiting cell is always placed on lane 0, and reads of two
-- banks are taken in one order only. A read that loses to a lower lane
-- changes nothing, so one colliding choice a bank stands for all of them.
-- The cycle's new reads and cells must fit the limits. A cell arriving on a
-- lane that is granted in the cycle is only found at the end of it.
function Fits(choice: 0 .. READ_CHOICES - 1; cells: 0 .. ARRIVALS - 1): boolean;
var
  first:  Option;
  second: Option;
  reads:  Tally;
  writes: Tally;
  misuse: Tally;
begin
  first := OptionOf(choice, 0);
  second := OptionOf(choice, 1);
  if cells = 2 then
    return false;
  end;
  if second != 0 then
    if first = 0 then
      return false;
    end;
    if (first - 1) / ADDRESSES > (second - 1) / ADDRESSES then
      return false;
    end;
  end;
  reads := reading - leaving;
  misuse := misusing;
  if first != 0 then
    reads := reads + 1;
    if !held[(first - 1) / ADDRESSES][(first - 1) % ADDRESSES] then
      if !Misuse(first) then
        return false;
      end;
      misuse := misuse + 1;
    end;
  end;
  if second != 0 then
    if first != 0 & (first - 1) / ADDRESSES = (second - 1) / ADDRESSES then
      if first != second then
        return false;
      end;
    else
      reads := reads + 1;
      if !held[(second - 1) / ADDRESSES][(second - 1) % ADDRESSES] then
        if !Misuse(second) then
          return false;
        end;
        misuse := misuse + 1;
      end;
    end;
  end;
  writes := writing - returning;
  for l: Lane do
    if !occupied[l] & ((cells >> l) & 1) = 1 then
      writes := writes + 1;
    end;
  end;
  return reads <= READ_LIMIT & misuse <= MISUSE_LIMIT & writes <= WRITE_LIMIT;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for s: Stage do
    for b: Bank do
      SetIdle(pipe[s][b]);
    end;
  end;
  for b: Bank do
    count[b] := 0;
    full[b] := false;
    for a: Address do
      bitmap[b][a] := false;
      held[b][a] := false;
    end;
  end;
  for l: Lane do
    occupied[l] := false;
  end;
  reading := 0;
  leaving := 0;
  writing := 0;
  returning := 0;
  misusing := 0;
  misused := false;
  stolen := false;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- A read choice is a pair of options, one per lane: 0 presents nothing and
-- k presents bank (k - 1) / ADDRESSES, address (k - 1) % ADDRESSES. A read
-- of a pointer that the queue manager does not hold is a misuse: a repeated
-- pointer or a read of a free address.
ruleset reads: 0 .. READ_CHOICES - 1; arrivals: 0 .. ARRIVALS - 1 do
rule "cycle"
  Fits(reads, arrivals)
==>
var
  winner:     array [Bank] of Command;
  granted:    array [Lane] of BankOrNone;
  taken:      array [Bank] of boolean;
  read_fix:   array [Bank] of boolean;
  write_fix:  array [Bank] of boolean;
  best:       BankOrNone;
  option:     Option;
  bank:       Bank;
  address:    Address;
  free:       0 .. ADDRESSES;
begin

  -- Read command, lowest lane first
  for b: Bank do
    SetIdle(winner[b]);
  end;
  for l: Lane do
    option := OptionOf(reads, l);
    if option != 0 then
      bank := (option - 1) / ADDRESSES;
      address := (option - 1) % ADDRESSES;
      if winner[bank].kind = IDLE then
        winner[bank].address := address;
        if held[bank][address] then
          winner[bank].kind := READ;
          held[bank][address] := false;
        else
          winner[bank].kind := MISUSE;
          misused := true;
        end;
      end;
    end;
  end;

  -- Matcher
  for b: Bank do
    taken[b] := false;
  end;
  for l: Lane do
    granted[l] := BANKS;
    if occupied[l] then
      best := BANKS;
      for b: Bank do
        if !Busy(b) & !full[b] & !taken[b] then
          if best = BANKS then
            best := b;
          elsif Level(count[b]) < Level(count[best]) then
            best := b;
          end;
        end;
      end;
      if best != BANKS then
        taken[best] := true;
        granted[l] := best;
      end;
    end;
  end;

  -- Stall rule
  for l: Lane do
    if occupied[l] & granted[l] = BANKS then
      for b: Bank do
        assert "lane stalled beside a quiet bank with space"
          !(Quiet(b) & Cells(b) < ADDRESSES) | taken[b];
      end;
    end;
  end;

  -- Corrections and pointer return at E
  for b: Bank do
    read_fix[b] := pipe[STAGE_R][b].kind = UNSERVED;
    write_fix[b] := pipe[STAGE_R][b].kind = DROPPED;
    if pipe[STAGE_R][b].kind = STORED then
      address := pipe[STAGE_R][b].address;
      assert "pointer returned for a free address" bitmap[b][address];
      assert "pointer returned twice" !held[b][address];
      held[b][address] := true;
    end;
  end;

  -- Bank access at B
  for b: Bank do
    switch pipe[STAGE_T][b].kind
    case READ, MISUSE:
      address := pipe[STAGE_T][b].address;
      if bitmap[b][address] then
        if pipe[STAGE_T][b].kind = MISUSE then
          stolen := true;
        end;
        bitmap[b][address] := false;
        SetIdle(pipe[STAGE_T][b]);
      else
        pipe[STAGE_T][b].kind := UNSERVED;
        undefine pipe[STAGE_T][b].address;
      end;
    case WRITE:
      free := FirstFree(b);
      if free < ADDRESSES then
        bitmap[b][free] := true;
        pipe[STAGE_T][b].kind := STORED;
        pipe[STAGE_T][b].address := free;
      else
        assert "write dropped with no misuse read" misused;
        cover "write dropped" true;
        if pipe[STAGE_B][b].kind = STORED then
          cover "write dropped behind a write of the cycle before" true;
        end;
        pipe[STAGE_T][b].kind := DROPPED;
      end;
    else
    end;
  end;

  -- Fill counts and full flags
  for b: Bank do
    if taken[b] then
      count[b] := count[b] + 1;
    end;
    if Busy(b) then
      count[b] := count[b] - 1;
    end;
    if read_fix[b] then
      count[b] := count[b] + 1;
    end;
    if write_fix[b] then
      count[b] := count[b] - 1;
    end;
    full[b] := FullFrom(count[b]);
  end;

  -- Pipeline advance
  for s := STAGE_R to STAGE_M by -1 do
    for b: Bank do
      pipe[s][b] := pipe[s - 1][b];
    end;
  end;
  for b: Bank do
    if taken[b] then
      assert "bank read and written in one cycle" pipe[STAGE_M][b].kind = IDLE;
      pipe[STAGE_M][b].kind := WRITE;
    end;
    pipe[STAGE_P][b] := winner[b];
  end;

  -- Lane occupancy
  for l: Lane do
    if !occupied[l] | granted[l] != BANKS then
      occupied[l] := ((arrivals >> l) & 1) = 1;
    end;
  end;
  if occupied[1] & !occupied[0] then
    occupied[0] := true;
    occupied[1] := false;
  end;

  -- Cells beyond the write limit are not followed.
  CountActivity();
  assume "write limit" writing <= WRITE_LIMIT;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- A misuse read that reaches its bank after a write has taken the address
-- reads and frees the new cell. From then on the queue manager holds a
-- pointer to a free address, which is the misuse case again, so such runs
-- are not followed further.
assume "no misuse read frees a cell" !stolen;

invariant "fill count accounts for every command in flight"
  forall b: Bank do count[b] = Expected(b) end;

invariant "fill count equals bitmap when quiet"
  forall b: Bank do Quiet(b) -> count[b] = Cells(b) end;

invariant "full flag follows fill count"
  forall b: Bank do full[b] = FullFrom(count[b]) end;

invariant "every allocated address has exactly one holder"
  OneHolderEach();

cover "count below zero"
  exists b: Bank do count[b] < 0 end;

cover "count above capacity"
  exists b: Bank do count[b] > ADDRESSES end;

cover "bank full"
  exists b: Bank do Cells(b) = ADDRESSES end;
