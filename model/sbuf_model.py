# =============================================================================
# sbuf_model.py
# Cycle-exact reference model of the slice core ports
# =============================================================================

from collections import defaultdict, deque
from dataclasses import dataclass

LANES = 4
BANKS = 16
ADDRESSES = 256
CREDITS = 6
CREDIT_START = 32
READ_START = 8

# The cycle in which rst_n rises is cycle 1 of the port contract, because the
# pin is sampled high at the edge that ends it.

# The ports may still move in the cycle in which rst_n falls and in the two
# after it, because the reset reaches the logic through two plain stages.
STOP_CYCLES = 3
COUNT_MASK = 0x1FF
WORD_MASK = 0xFFFFFFFF

ID_VALUE = 0x5BF00001

REG_ID = 0x00
REG_SCRATCH = 0x01
REG_STATUS = 0x02
REG_FILL = 0x10
REG_WRITTEN = 0x20
REG_READ = 0x24
REG_NOCREDIT = 0x28
REG_COLLISION = 0x2C
REG_FREEREAD = 0x2D
REG_WRITEDROP = 0x2E

MASK64 = (1 << 64) - 1


# -----------------------------------------------------------------------------
# Cell data
# -----------------------------------------------------------------------------

def cell_data(lane, tag):
    """256-bit cell of (lane, tag); the testbench computes the same."""
    state = (0x9E3779B97F4A7C15 ^ (((lane << 16) | tag) * 0xBF58476D1CE4E5B9)) & MASK64
    data = 0
    for word in range(4):
        state ^= (state << 13) & MASK64
        state ^= state >> 7
        state ^= (state << 17) & MASK64
        data |= state << (64 * word)
    return data


def pointer(bank, address):
    return (bank << 8) | address


@dataclass(frozen=True)
class Cell:
    lane: int
    tag: int


@dataclass
class Ports:
    credit: list
    egress: list
    returned: list
    unknown: bool


def register_map():
    """Address to (name, writable) for every mapped register."""
    names = {REG_ID: ("ID", False), REG_SCRATCH: ("SCRATCH", True), REG_STATUS: ("STATUS", False)}
    for bank in range(BANKS):
        names[REG_FILL + bank] = (f"FILL{bank}", False)
    for lane in range(LANES):
        names[REG_WRITTEN + lane] = (f"WRITTEN{lane}", True)
        names[REG_READ + lane] = (f"READ{lane}", True)
        names[REG_NOCREDIT + lane] = (f"NOCREDIT{lane}", True)
    names[REG_COLLISION] = ("COLLISION", True)
    names[REG_FREEREAD] = ("FREEREAD", True)
    names[REG_WRITEDROP] = ("WRITEDROP", True)
    return names


REGISTERS = register_map()


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------

class SliceModel:

    def __init__(self):
        self.cycle = 0
        self.pin_low = False
        self.fall = None
        self.rise = None
        self.memory = [[None] * ADDRESSES for _ in range(BANKS)]
        self.clear()

    def clear(self):
        self.count = [0] * BANKS
        self.busy = [False] * BANKS
        self.occupied = [False] * LANES
        self.buffer = [deque() for _ in range(LANES)]
        self.port = [None] * LANES
        self.grant_reg = [None] * LANES
        self.credit_reg = [0] * LANES
        self.egress_reg = [None] * LANES
        self.return_reg = [None] * LANES
        self.outstanding = [0] * LANES
        self.allocated = [set() for _ in range(BANKS)]
        self.bank_ops = defaultdict(list)
        self.results = defaultdict(list)
        self.credit_start = None
        self.scratch = 0
        self.written = [0] * LANES
        self.read = [0] * LANES
        self.nocredit = [0] * LANES
        self.collision = 0
        self.freeread = 0
        self.writedrop = 0

    # Registered views

    def full(self, bank):
        return self.count[bank] >= ADDRESSES

    def level(self, bank):
        return (self.count[bank] >> 6) & 3

    def eligible(self):
        banks = [b for b in range(BANKS) if not self.busy[b] and not self.full(b)]
        return sorted(banks, key=lambda b: (self.level(b), b))

    def status(self):
        value = 0
        for bank in range(BANKS):
            if self.full(bank):
                value |= 1 << bank
        for lane in range(LANES):
            if self.occupied[lane]:
                value |= 1 << (16 + lane)
        return value

    def in_reset(self):
        return self.pin_low or (self.rise is not None and self.cycle < self.rise + READ_START - 1)

    def stopping(self):
        return self.fall is not None and self.fall <= self.cycle < self.fall + STOP_CYCLES

    def quiet(self):
        if self.in_reset():
            return False
        if self.credit_start is not None and self.cycle < self.credit_start + CREDITS:
            return False
        if any(self.bank_ops.values()) or any(self.results.values()):
            return False
        if any(self.port) or any(self.grant_reg) or any(self.credit_reg):
            return False
        if any(self.egress_reg) or any(self.return_reg) or any(self.busy):
            return False
        if any(self.occupied) and self.eligible():
            return False
        return True

    # Registers

    def register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_SCRATCH:
            return self.scratch
        if address == REG_STATUS:
            return self.status()
        if REG_FILL <= address < REG_FILL + BANKS:
            return self.count[address - REG_FILL]
        if REG_WRITTEN <= address < REG_WRITTEN + LANES:
            return self.written[address - REG_WRITTEN]
        if REG_READ <= address < REG_READ + LANES:
            return self.read[address - REG_READ]
        if REG_NOCREDIT <= address < REG_NOCREDIT + LANES:
            return self.nocredit[address - REG_NOCREDIT]
        if address == REG_COLLISION:
            return self.collision
        if address == REG_FREEREAD:
            return self.freeread
        if address == REG_WRITEDROP:
            return self.writedrop
        return None

    def write_register(self, address, value):
        value &= WORD_MASK
        if address not in REGISTERS or not REGISTERS[address][1]:
            return False
        if address == REG_SCRATCH:
            self.scratch = value
        elif REG_WRITTEN <= address < REG_WRITTEN + LANES:
            self.written[address - REG_WRITTEN] = value
        elif REG_READ <= address < REG_READ + LANES:
            self.read[address - REG_READ] = value
        elif REG_NOCREDIT <= address < REG_NOCREDIT + LANES:
            self.nocredit[address - REG_NOCREDIT] = value
        elif address == REG_COLLISION:
            self.collision = value
        elif address == REG_FREEREAD:
            self.freeread = value
        elif address == REG_WRITEDROP:
            self.writedrop = value
        return True

    # One core cycle

    def step(self, reset, ingress, reads):
        """Advance one cycle. ingress[l] is a tag or None, reads[l] a pointer or None."""
        cycle = self.cycle

        if reset and not self.pin_low:
            self.pin_low = True
            self.fall = cycle
            self.rise = None
            self.clear()
        elif not reset and self.pin_low:
            self.pin_low = False
            self.rise = cycle
            self.credit_start = cycle + CREDIT_START - 1

        credit = list(self.credit_reg)
        if self.credit_start is not None and self.credit_start <= cycle < self.credit_start + CREDITS:
            credit = [1] * LANES
        ports = Ports(credit, list(self.egress_reg), list(self.return_reg), self.stopping())

        for lane in range(LANES):
            self.outstanding[lane] += credit[lane]
            if self.egress_reg[lane] is not None:
                self.read[lane] = (self.read[lane] + 1) & WORD_MASK
            if self.return_reg[lane] is not None:
                self.written[lane] = (self.written[lane] + 1) & WORD_MASK

        if self.in_reset():
            active = any(t is not None for t in ingress) or any(p is not None for p in reads)
            if active and not self.pin_low:
                raise ModelError(f"cycle {cycle}: input before the ports take transfers again")
            self.credit_reg = [0] * LANES
            self.egress_reg = [None] * LANES
            self.return_reg = [None] * LANES
            self.cycle += 1
            return ports

        self.end_of_cycle(ingress, reads)
        self.cycle += 1
        return ports

    def end_of_cycle(self, ingress, reads):
        cycle = self.cycle

        # Bank stage
        touched = {}
        for op in self.bank_ops.pop(cycle, []):
            kind, lane, bank = op[0], op[1], op[2]
            if bank in touched:
                raise ModelError(f"cycle {cycle}: bank {bank} gets a {touched[bank]} and a {kind}")
            touched[bank] = kind
            if kind == "read":
                address = op[3]
                if address in self.allocated[bank]:
                    self.allocated[bank].remove(address)
                    self.results[cycle + 3].append(("read", lane, bank, self.memory[bank][address]))
                else:
                    self.results[cycle + 3].append(("read", lane, bank, None))
            else:
                cell = op[3]
                free = [a for a in range(ADDRESSES) if a not in self.allocated[bank]]
                if free:
                    address = free[0]
                    self.allocated[bank].add(address)
                    self.memory[bank][address] = cell
                    self.results[cycle + 3].append(("write", lane, bank, (pointer(bank, address), cell)))
                else:
                    self.results[cycle + 3].append(("write", lane, bank, None))

        # Port stage and corrections
        read_fix = [0] * BANKS
        write_fix = [0] * BANKS
        egress_next = [None] * LANES
        return_next = [None] * LANES
        for kind, lane, bank, outcome in self.results.pop(cycle, []):
            if kind == "read":
                if outcome is None:
                    read_fix[bank] += 1
                    self.freeread = (self.freeread + 1) & WORD_MASK
                else:
                    egress_next[lane] = outcome
            else:
                if outcome is None:
                    write_fix[bank] += 1
                    self.writedrop = (self.writedrop + 1) & WORD_MASK
                else:
                    return_next[lane] = (outcome[0], outcome[1].tag)

        # Matcher
        order = self.eligible()
        occupied = [lane for lane in range(LANES) if self.occupied[lane]]
        granted = [0] * BANKS
        grants = [None] * LANES
        for rank, lane in enumerate(occupied):
            if rank < len(order):
                bank = order[rank]
                cell = self.buffer[lane].popleft()
                grants[lane] = bank
                granted[bank] = 1
                self.bank_ops[cycle + 3].append(("write", lane, bank, cell))

        for bank in range(BANKS):
            change = granted[bank] - int(self.busy[bank]) + read_fix[bank] - write_fix[bank]
            self.count[bank] = (self.count[bank] + change) & COUNT_MASK

        self.credit_reg = [1 if g is not None else 0 for g in self.grant_reg]
        self.grant_reg = grants

        # Ingress
        for lane in range(LANES):
            if self.port[lane] is not None:
                self.buffer[lane].append(self.port[lane])
                self.port[lane] = None
            tag = ingress[lane]
            if tag is not None:
                if self.outstanding[lane] > 0:
                    self.outstanding[lane] -= 1
                    self.port[lane] = Cell(lane, tag)
                else:
                    self.nocredit[lane] = (self.nocredit[lane] + 1) & WORD_MASK
            self.occupied[lane] = len(self.buffer[lane]) > 0
            if len(self.buffer[lane]) + (self.port[lane] is not None) > CREDITS:
                raise ModelError(f"cycle {cycle}: lane {lane} holds more than {CREDITS} cells")

        # Read command
        named = set()
        for lane in range(LANES):
            ptr = reads[lane]
            if ptr is None:
                continue
            bank = ptr >> 8
            if bank in named:
                self.collision = (self.collision + 1) & WORD_MASK
                continue
            named.add(bank)
            self.bank_ops[cycle + 4].append(("read", lane, bank, ptr & 0xFF))
        self.busy = [bank in named for bank in range(BANKS)]

        self.egress_reg = egress_next
        self.return_reg = return_next

    # Checks that follow from the plan

    def bitmap_agrees(self):
        """Fill counts equal allocated addresses once nothing is in flight."""
        return all(self.count[b] == len(self.allocated[b]) for b in range(BANKS))
