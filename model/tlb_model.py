from dataclasses import dataclass, field, replace

# SIZES
VA_W = 49
VPN_W = 37
CTX_W = 8
ID_W = 15
PPN_W = 36
SLICES = 8
PORTS = 4
BANKS = 4
BANK_ROWS = 256
SPILL_ROWS = 64
SPILL_WAYS = 2
ENTRY_W = 128

VPN_MASK = (1 << VPN_W) - 1
PPN_MASK = (1 << PPN_W) - 1

# PAGE SIZES
SIZE_4K = 0
SIZE_64K = 1
SIZE_2M = 2
SIZE_BAD = 3
PAGE_BYTES = {SIZE_4K: 1 << 12, SIZE_64K: 1 << 16, SIZE_2M: 1 << 21}

# INVALIDATE OPERATIONS
INV_ADDR = 0
INV_CTX = 1
INV_ALL = 2

# REGISTERS
REG_ID = 0x00
REG_SCRATCH = 0x04
REG_STATUS = 0x08
REG_BIST_CTRL = 0x0C
REG_BIST_STATUS = 0x10
REG_PARITY_COUNT = 0x14
REG_ERR_INJECT = 0x18
REG_FILL_DROP_COUNT = 0x1C
ID_VALUE = 0x4B544C42
COUNTER_MAX = 0xFFFF


# INDEX FOLDS
def _fold(source, width, out_bits, skew):
    folded = 0
    for i in range(width):
        if (source >> i) & 1:
            position = (i + i // skew) % out_bits if skew else i % out_bits
            folded ^= 1 << position
    return folded


def region_of(vpn):
    return (vpn & VPN_MASK) >> 9


def slice_of(vpn, ctx):
    source = ((ctx & 0xFF) << 28) | region_of(vpn)
    return _fold(source, 36, 3, 0)


def bank_base_of(vpn):
    return _fold(region_of(vpn) >> 2, 26, 2, 0)


def bank_of(vpn, size):
    return (bank_base_of(vpn) + size) % BANKS


def row_of(vpn, ctx, size):
    vpn &= VPN_MASK
    ctx &= 0xFF
    if size == SIZE_4K:
        source, width = (ctx << 37) | vpn, 45
    elif size == SIZE_64K:
        source, width = (ctx << 33) | (vpn >> 4), 41
    else:
        source, width = (ctx << 27) | (vpn >> 10), 35
    return _fold(source, width, 8, 8)


def spill_row_of(vpn, ctx):
    source = ((ctx & 0xFF) << 27) | ((vpn & VPN_MASK) >> 10)
    return _fold(source, 35, 6, 6)


def low_mask_of(size):
    return {SIZE_4K: 0, SIZE_64K: 0xF, SIZE_2M: 0x1FF}[size]


def page_base(vpn, size):
    return vpn & VPN_MASK & ~low_mask_of(size)


# TRANSLATIONS AND RESPONSES
@dataclass(frozen=True)
class Translation:
    size: int
    ppn: int
    perm: int
    fault: bool = False

    @property
    def faults(self):
        return self.fault or self.size == SIZE_BAD


@dataclass(frozen=True)
class Response:
    ppn: int
    size: int
    perm: int
    fault: bool


FAULT_RESPONSE = Response(0, 0, 0, True)


def response_for(translation, vpn):
    if translation.faults:
        return FAULT_RESPONSE
    mask = low_mask_of(translation.size)
    ppn = (translation.ppn & PPN_MASK & ~mask) | (vpn & mask)
    return Response(ppn, translation.size, translation.perm & 3, False)


def pack_response(identifier, response):
    return (identifier & 0x7FFF) | (response.ppn << 15) | (response.size << 51) | (response.perm << 53) | (int(response.fault) << 55)


def unpack_response(word):
    identifier = word & 0x7FFF
    response = Response((word >> 15) & PPN_MASK, (word >> 51) & 3, (word >> 53) & 3, bool((word >> 55) & 1))
    return identifier, response


# ORDERING RULES
@dataclass
class Version:
    translation: Translation
    dead_after: int | None = None   # cycle of the inv_done that retired it


@dataclass
class PageHistory:
    current: Translation
    older: list = field(default_factory=list)

    def remap(self, translation):
        self.older.append(Version(self.current))
        self.current = translation

    def retire(self, cycle):
        for version in self.older:
            if version.dead_after is None:
                version.dead_after = cycle

    def allowed(self, accept_cycle):
        # A lookup accepted on or before the inv_done edge may see the old translation.
        allowed = [self.current]
        for version in self.older:
            if version.dead_after is None or accept_cycle <= version.dead_after:
                allowed.append(version.translation)
        return allowed


def response_allowed(history, vpn, accept_cycle, response):
    return any(response_for(t, vpn) == response for t in history.allowed(accept_cycle))


# PAGE TABLE
@dataclass(frozen=True)
class Page:
    ctx: int
    vpn: int    # base 4 KB page number
    size: int   # SIZE_BAD pages answer with size 3 from the walker and occupy one 4 KB page
    ppn: int
    perm: int
    fault: bool = False

    @property
    def key(self):
        return page_key(self.ctx, self.vpn, self.size)

    @property
    def span(self):
        return SIZE_4K if self.size == SIZE_BAD else self.size

    @property
    def translation(self):
        return Translation(self.size, self.ppn, self.perm, self.fault)

    def va(self, offset=0):
        return (self.vpn << 12) + offset


def page_key(ctx, vpn, size):
    span = SIZE_4K if size == SIZE_BAD else size
    return (ctx & 0xFF, page_base(vpn, span), span)


class PageTable:
    def __init__(self, pages=()):
        self.pages = {}
        for page in pages:
            self.add(page)

    def add(self, page):
        for size in (SIZE_4K, SIZE_64K, SIZE_2M):
            if size >= page.span:
                key = page_key(page.ctx, page.vpn, size)
                other = self.pages.get(key)
                if other is not None:
                    raise ValueError(f"page {page} overlaps {other}")
        for (ctx, vpn, size), other in self.pages.items():
            if ctx == page.ctx and other.span < page.span and page_base(vpn, page.span) == page_base(page.vpn, page.span):
                raise ValueError(f"page {page} overlaps {other}")
        self.pages[page.key] = page

    def find(self, ctx, vpn):
        for size in (SIZE_4K, SIZE_64K, SIZE_2M):
            page = self.pages.get(page_key(ctx, vpn, size))
            if page is not None:
                return page
        return None

    def walk(self, ctx, vpn):
        page = self.find(ctx, vpn)
        if page is None:
            return Translation(SIZE_4K, 0, 0, True)
        return page.translation

    def remap(self, ctx, vpn, ppn_flip, fault_flip=False):
        page = self.find(ctx, vpn)
        if page is None:
            raise KeyError((ctx, vpn))
        mask = low_mask_of(page.span)
        updated = replace(page, ppn=(page.ppn ^ (ppn_flip & ~mask)) & PPN_MASK, fault=page.fault ^ fault_flip)
        self.pages[page.key] = updated
        return updated


# ARRAY ENTRIES
@dataclass(frozen=True)
class Entry:
    size: int
    ctx: int
    vpn: int
    ppn: int
    perm: int
    bad_parity: bool = False

    def same_page(self, other):
        return self.size == other.size and self.ctx == other.ctx and self.vpn == other.vpn

    def matches(self, ctx, vpn):
        return self.ctx == ctx and self.vpn == page_base(vpn, self.size)

    def covered_by(self, op, ctx, vpn):
        if op == INV_CTX:
            return self.ctx == ctx
        if op == INV_ADDR:
            return self.matches(ctx, vpn)
        return True

    @property
    def translation(self):
        return Translation(self.size, self.ppn, self.perm, False)

    def encode(self):
        word = 1 | (self.size << 1) | (self.ctx << 3) | (self.vpn << 11) | (self.ppn << 48) | (self.perm << 84)
        parity = bin(word).count("1") & 1
        return word | ((parity ^ int(self.bad_parity)) << 127)


def decode_entry(word):
    parity_ok = (bin(word).count("1") & 1) == 0
    if not word & 1:
        return None, parity_ok
    entry = Entry((word >> 1) & 3, (word >> 3) & 0xFF, (word >> 11) & VPN_MASK, (word >> 48) & PPN_MASK, (word >> 84) & 3, not parity_ok)
    return entry, parity_ok


@dataclass(frozen=True)
class Location:
    array: str      # "main" or "spill"
    bank: int       # bank, or spill row
    row: int        # row, or way

    def __str__(self):
        if self.array == "main":
            return f"bank {self.bank} row {self.row}"
        return f"spill row {self.bank} way {self.row}"


@dataclass
class Probe:
    entry: Entry | None
    location: Location | None
    parity_error: bool

    @property
    def hit(self):
        return self.entry is not None


# SLICE ARRAY
class SliceArray:
    def __init__(self):
        self.banks = [[None] * BANK_ROWS for _ in range(BANKS)]
        self.spill = [[None] * SPILL_WAYS for _ in range(SPILL_ROWS)]
        self.toggle = 0

    def clear(self):
        self.__init__()

    def entries(self):
        for bank in range(BANKS):
            for row in range(BANK_ROWS):
                if self.banks[bank][row] is not None:
                    yield Location("main", bank, row), self.banks[bank][row]
        for row in range(SPILL_ROWS):
            for way in range(SPILL_WAYS):
                if self.spill[row][way] is not None:
                    yield Location("spill", row, way), self.spill[row][way]

    def get(self, location):
        if location.array == "main":
            return self.banks[location.bank][location.row]
        return self.spill[location.bank][location.row]

    def put(self, location, entry):
        if location.array == "main":
            self.banks[location.bank][location.row] = entry
        else:
            self.spill[location.bank][location.row] = entry

    def probe_locations(self, ctx, vpn):
        locations = [Location("main", bank_of(vpn, size), row_of(vpn, ctx, size)) for size in (SIZE_4K, SIZE_64K, SIZE_2M)]
        spill_row = spill_row_of(vpn, ctx)
        locations += [Location("spill", spill_row, way) for way in range(SPILL_WAYS)]
        return locations

    def lookup(self, ctx, vpn):
        # Priority 4 KB, 64 KB, 2 MB, spill way 0, spill way 1; bad entries never match and are cleared.
        found = None
        parity_error = False
        for index, location in enumerate(self.probe_locations(ctx, vpn)):
            entry = self.get(location)
            if entry is None:
                continue
            if entry.bad_parity:
                parity_error = True
                self.put(location, None)
                continue
            size_ok = index >= 3 or entry.size == index
            if found is None and size_ok and entry.matches(ctx, vpn):
                found = (entry, location)
        if found is None:
            return Probe(None, None, parity_error)
        return Probe(found[0], found[1], parity_error)

    def install(self, ctx, vpn, translation, inject_main=False, inject_spill=False, active_invalidate=None):
        size = translation.size
        base = page_base(vpn, size)
        new = Entry(size, ctx, base, translation.ppn & PPN_MASK & ~low_mask_of(size), translation.perm & 3, inject_main)
        target = Location("main", bank_of(base, size), row_of(base, ctx, size))
        victim = self.get(target)
        new_covered = active_invalidate is not None and new.covered_by(*active_invalidate)
        if new_covered:
            return False, False
        self.put(target, new)
        spill_row = spill_row_of(base, ctx)
        for way in range(SPILL_WAYS):
            copy = self.spill[spill_row][way]
            if copy is not None and copy.same_page(new):
                self.spill[spill_row][way] = None
        if victim is None or victim.same_page(new):
            return True, False
        if active_invalidate is not None and victim.covered_by(*active_invalidate):
            return True, False
        victim_row = spill_row_of(victim.vpn, victim.ctx)
        ways = self.spill[victim_row]
        if ways[0] is None or ways[0].bad_parity:
            way = 0
        elif ways[1] is None or ways[1].bad_parity:
            way = 1
        else:
            way = self.toggle
            self.toggle ^= 1
        ways[way] = replace(victim, bad_parity=inject_spill)
        return True, True

    def invalidate(self, op, ctx, vpn):
        if op == 3:
            op = INV_ALL
        cleared = []
        for location, entry in list(self.entries()):
            if entry.covered_by(op, ctx, vpn):
                self.put(location, None)
                cleared.append((location, entry))
        return cleared


# MISSES AND THE WHOLE BLOCK
@dataclass
class Miss:
    number: int
    slice: int
    ctx: int
    vpn: int
    translation: Translation    # what the walker read when it took the miss
    marked: bool = False
    waiters: list = field(default_factory=list)


@dataclass
class Outcome:
    kind: str                   # "hit", "miss" or "merge"
    slice: int
    response: Response | None = None
    location: Location | None = None
    miss: Miss | None = None
    parity_error: bool = False


class Tlb:
    # Every operation takes effect whole, in the order it is called.
    def __init__(self, page_table):
        self.page_table = page_table
        self.slices = [SliceArray() for _ in range(SLICES)]
        self.misses = []
        self.miss_count = 0
        self.parity_count = 0
        self.fill_drop_count = 0
        self.err_inject = 0
        self.scratch = 0

    # Registers
    def write_register(self, address, data):
        address &= 0xFC
        if address == REG_SCRATCH:
            self.scratch = data & 0xFFFFFFFF
        elif address == REG_ERR_INJECT:
            self.err_inject = data & 0x73
        elif address == REG_PARITY_COUNT:
            self.parity_count = 0
        elif address == REG_FILL_DROP_COUNT:
            self.fill_drop_count = 0

    def read_register(self, address):
        address &= 0xFC
        return {
            REG_ID: ID_VALUE,
            REG_SCRATCH: self.scratch,
            REG_PARITY_COUNT: self.parity_count,
            REG_ERR_INJECT: self.err_inject,
            REG_FILL_DROP_COUNT: self.fill_drop_count,
        }.get(address, 0)

    def _inject_for(self, slice_index, target):
        armed = self.err_inject & 1 and ((self.err_inject >> 1) & 1) == target and ((self.err_inject >> 4) & 7) == slice_index
        return bool(armed)

    # Lookups
    def lookup(self, ctx, va):
        vpn = (va >> 12) & VPN_MASK
        slice_index = slice_of(vpn, ctx)
        probe = self.slices[slice_index].lookup(ctx, vpn)
        if probe.parity_error:
            self.parity_count = min(self.parity_count + 1, COUNTER_MAX)
        if probe.hit:
            return Outcome("hit", slice_index, response_for(probe.entry.translation, vpn), probe.location, parity_error=probe.parity_error)
        for miss in self.misses:
            if miss.slice == slice_index and miss.ctx == ctx and miss.vpn == vpn and not miss.marked:
                miss.waiters.append(vpn)
                return Outcome("merge", slice_index, miss=miss, parity_error=probe.parity_error)
        miss = Miss(self.miss_count, slice_index, ctx, vpn, self.page_table.walk(ctx, vpn), waiters=[vpn])
        self.miss_count += 1
        self.misses.append(miss)
        return Outcome("miss", slice_index, miss=miss, parity_error=probe.parity_error)

    def fill(self, miss, active_invalidate=None):
        self.misses.remove(miss)
        translation = miss.translation
        responses = [response_for(translation, vpn) for vpn in miss.waiters]
        if translation.faults or miss.marked:
            return responses
        array = self.slices[miss.slice]
        inject_main = self._inject_for(miss.slice, 0)
        inject_spill = self._inject_for(miss.slice, 1)
        wrote_main, wrote_victim = array.install(miss.ctx, miss.vpn, translation, inject_main, inject_spill, active_invalidate)
        if (inject_main and wrote_main) or (inject_spill and wrote_victim):
            self.err_inject &= ~1
        return responses

    def serial_lookup(self, ctx, va):
        outcome = self.lookup(ctx, va)
        if outcome.kind == "miss":
            outcome.response = self.fill(outcome.miss)[0]
        return outcome

    def drop_fill(self):
        self.fill_drop_count = min(self.fill_drop_count + 1, COUNTER_MAX)

    # Invalidates
    def invalidate(self, op, ctx, vpn=0):
        if op == 3:
            op = INV_ALL
        for miss in self.misses:
            if op == INV_ALL or (miss.ctx == ctx and (op == INV_CTX or region_of(miss.vpn) == region_of(vpn))):
                miss.marked = True
        cleared = []
        for array in self.slices:
            cleared += array.invalidate(op, ctx, vpn)
        return cleared

    def core_reset(self):
        for array in self.slices:
            array.clear()
        self.misses = []
        self.parity_count = 0
        self.fill_drop_count = 0
        self.err_inject = 0
        self.scratch = 0

    def find(self, ctx, va):
        vpn = (va >> 12) & VPN_MASK
        array = self.slices[slice_of(vpn, ctx)]
        for location, entry in array.entries():
            if entry.matches(ctx, vpn):
                return location, entry
        return None
