-- ============================================================================
-- credit.m
-- Credit link between the neighbor and one ingress lane
-- ============================================================================

const
  DEPTH:            6;
  TAGS:             DEPTH + 2;

  FIRST_CREDIT:     32;
  LAST_CREDIT:      FIRST_CREDIT + DEPTH - 1;
  NEIGHBOR_LATEST:  FIRST_CREDIT;
  FIRST_CELL:       FIRST_CREDIT + 2;
  SETTLED:          LAST_CREDIT + 3;

type
  Slot:    0 .. DEPTH - 1;
  Used:    0 .. DEPTH;
  Tag:     0 .. TAGS - 1;
  Cycle:   1 .. SETTLED;

  Cell: record
    valid: boolean;
    tag:   Tag;
  end;

var
  eager:        boolean;
  cycle:        Cycle;

  -- Neighbor
  resetting:    boolean;
  credits:      Used;
  launch:       Cell;
  next_tag:     Tag;

  -- Ingress lane
  port:         Cell;
  buffer:       array [Slot] of Tag;
  head:         Slot;
  used:         Used;
  grant:        boolean;
  data:         Cell;
  credit:       boolean;
  outstanding:  Used;
  expected:     Tag;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure SetEmpty(var cell: Cell);
begin
  cell.valid := false;
  undefine cell.tag;
end;

function Ungranted(): Used;
begin
  return used - (grant ? 1 : 0);
end;

-- Initial credits that the lane has still to load into its credit register
function Pending(): Used;
begin
  if cycle <= FIRST_CREDIT - 1 then
    return DEPTH;
  elsif cycle <= LAST_CREDIT then
    return LAST_CREDIT - cycle;
  else
    return 0;
  end;
end;

function Tokens(): 0 .. 4 * DEPTH;
begin
  return credits + (launch.valid ? 1 : 0) + (port.valid ? 1 : 0) + Ungranted()
    + (grant ? 1 : 0) + (credit ? 1 : 0) + Pending();
end;

procedure Reset();
begin
  cycle := 1;
  resetting := true;
  credits := 0;
  SetEmpty(launch);
  next_tag := 0;
  SetEmpty(port);
  for s: Slot do
    undefine buffer[s];
  end;
  head := 0;
  used := 0;
  grant := false;
  SetEmpty(data);
  credit := false;
  outstanding := 0;
  expected := 0;
end;

-- ============================================================================
-- Reset
-- ============================================================================

ruleset mode: boolean do
startstate "reset"
begin
  eager := mode;
  Reset();
end;
end;

-- A core reset clears the lane, and by the port contract also the
-- neighbor's count and its cell in flight. Cycle 1 is the first cycle after
-- rst_n is sampled high.
rule "core reset"
  !eager
==>
begin
  Reset();
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- Eager runs have a neighbor that sends whenever it holds a credit and a
-- matcher that never stalls the lane.
ruleset send: boolean; stall: boolean; release: boolean do
rule "cycle"
  !eager | send & !stall
==>
var
  next_credit: boolean;
  next_grant:  boolean;
  slot:        Slot;
begin

  -- Credit register and initial credits
  next_credit := grant;
  if cycle >= FIRST_CREDIT - 1 & cycle <= LAST_CREDIT - 1 then
    assert "initial credit meets a returned credit" !grant;
    next_credit := true;
  end;
  if next_credit then
    assert "credit overflows the buffer" outstanding < DEPTH;
    outstanding := outstanding + 1;
  end;

  -- Grant register and data register
  if used - (grant ? 1 : 0) > 0 & !stall then
    slot := (head + (grant ? 1 : 0)) % DEPTH;
    assert "cell granted out of order" buffer[slot] = expected;
    data.valid := true;
    data.tag := buffer[slot];
    expected := (expected + 1) % TAGS;
    next_grant := true;
  else
    SetEmpty(data);
    next_grant := false;
  end;

  -- Buffer write from the port register
  if port.valid then
    assert "buffer overflow" used < DEPTH;
    buffer[(head + used) % DEPTH] := port.tag;
  end;

  -- Read pointer, one cycle after the grant
  if grant then
    undefine buffer[head];
    head := (head + 1) % DEPTH;
    used := used - 1;
  end;
  if port.valid then
    used := used + 1;
  end;
  grant := next_grant;

  -- Port register
  if launch.valid then
    assert "cell without a credit" outstanding > 0;
    outstanding := outstanding - 1;
  end;
  port := launch;

  -- The neighbor counts a credit seen in cycle c at the end of c, spends it
  -- in c + 1 and presents the cell in c + 2, which is the turn-around T = 2.
  if !resetting & credits > 0 & send then
    launch.valid := true;
    launch.tag := next_tag;
    next_tag := (next_tag + 1) % TAGS;
    credits := credits - 1;
  else
    SetEmpty(launch);
  end;

  -- Neighbor counts the credit at the port
  if credit then
    assert "credit lost in the neighbor's reset" !resetting;
    assert "credit overflows the neighbor's count" credits < DEPTH;
    credits := credits + 1;
  end;
  credit := next_credit;

  -- Neighbor reset ends
  if resetting & (release | cycle = NEIGHBOR_LATEST - 1) then
    resetting := false;
  end;

  -- Cycle number, held once the initial credits are out
  if cycle < SETTLED then
    cycle := cycle + 1;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every credit is held once"
  Tokens() = DEPTH;

invariant "slice counts the credits it has out"
  outstanding = credits + (launch.valid ? 1 : 0) + (credit ? 1 : 0);

invariant "buffer within its depth"
  used <= DEPTH;

invariant "one cell a cycle without stalls"
  eager & cycle >= FIRST_CELL -> launch.valid;

liveness "neighbor can always send again"
  launch.valid;

cover "buffer full"
  used = DEPTH;

cover "lane stalled with credits spent"
  credits = 0 & Ungranted() = DEPTH;
