#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import tlb_model as m  # noqa: E402

HEADER = "// gen_cases.py made this file; edit the generator, not the file\n"
WORKING_PAGES = 16
SCRIPT_LINES = 4096
PAGE_LINES = 4096

# PAGE GROUPS (ctx ranges keep the groups apart)
GROUP_WORKING = 1
GROUP_RANDOM = 2
GROUP_DIRECTED = 3

# SCRIPT OPERATIONS
OP_END = 0
OP_LOOKUP = 1
OP_LOOKUP_ASYNC = 2
OP_WAIT_IDLE = 3
OP_INVALIDATE = 4
OP_INVALIDATE_ASYNC = 5
OP_WAIT_INV_DONE = 6
OP_WALKER = 7
OP_REMAP = 8
OP_REG_WRITE = 9
OP_REG_READ = 10
OP_WAIT_CYCLES = 11
OP_CHECK_MISSES = 12
OP_CORE_RESET = 13
OP_STALE_FILL = 14
OP_FILL_INJECT = 15

EXPECT_HIT = 0
EXPECT_MISS = 1
EXPECT_ANY = 2
NO_CHECK = 0xFFFFFFFF

WALKER_RELEASE = 0
WALKER_HOLD = 1
WALKER_DELAY = 2
WALKER_RELEASE_ONE = 3
FAULT_FLIP = 1 << 31


def pack_script(op, port=0, expect=EXPECT_ANY, ctx=0, va=0, inv_op=0, address=0, data=0):
    return (op | (port << 4) | (expect << 6) | (ctx << 8) | ((va & ((1 << 49) - 1)) << 16) | (inv_op << 65)
            | (address << 72) | ((data & 0xFFFFFFFF) << 96))


def pack_page(page, group):
    return (page.vpn | (page.ctx << 37) | (page.size << 45) | (page.ppn << 47) | (page.perm << 83)
            | (int(page.fault) << 85) | (group << 86))


# PAGE SEARCH
class PagePicker:
    def __init__(self, rng, table):
        self.rng = rng
        self.table = table
        self.added = []

    def free(self, ctx, vpn, size):
        span = m.SIZE_4K if size == m.SIZE_BAD else size
        base = m.page_base(vpn, span)
        for other in self.table.pages.values():
            if other.ctx != ctx:
                continue
            wide = max(span, other.span)
            if m.page_base(base, wide) == m.page_base(other.vpn, wide):
                return False
        return True

    def candidate(self, ctx, size, region=None):
        span = m.SIZE_4K if size == m.SIZE_BAD else size
        if region is None:
            vpn = self.rng.randrange(1 << 37)
        else:
            vpn = (region << 9) | self.rng.randrange(512)
        return m.page_base(vpn, span)

    def add(self, ctx, vpn, size, fault=False, perm=None):
        span = m.SIZE_4K if size == m.SIZE_BAD else size
        ppn = m.page_base(self.rng.randrange(1 << 36), span)
        page = m.Page(ctx, vpn, size, ppn, self.rng.randrange(4) if perm is None else perm, fault)
        self.table.add(page)
        self.added.append(page)
        return page

    def pick(self, ctx, size=m.SIZE_4K, where=lambda vpn: True, region=None, fault=False, tries=400000):
        for _ in range(tries):
            vpn = self.candidate(ctx, size, region)
            if where(vpn) and self.free(ctx, vpn, size):
                return self.add(ctx, vpn, size, fault)
        raise RuntimeError(f"no page for ctx {ctx:#x} size {size}")


def main_location(ctx, vpn, size):
    return m.slice_of(vpn, ctx), m.bank_of(vpn, size), m.row_of(vpn, ctx, size)


def pick_sharing(picker, page, ctx, size=m.SIZE_4K, other_region=False, spill_apart=False, tries=3000000):
    # Pages of one row are found by search, since a random page shares a given row once in 8192 tries.
    location = main_location(page.ctx, page.vpn, page.span)
    for _ in range(tries):
        vpn = picker.candidate(ctx, size)
        if main_location(ctx, vpn, size) != location:
            continue
        if other_region and m.region_of(vpn) == m.region_of(page.vpn):
            continue
        if spill_apart and m.spill_row_of(vpn, ctx) == m.spill_row_of(page.vpn, page.ctx):
            continue
        if picker.free(ctx, vpn, size):
            return picker.add(ctx, vpn, size)
    raise RuntimeError("no page sharing the row")


def same_region_sharing(picker, page, ctx=None):
    # Flipping vpn bits 1 and 8 keeps the skewed 4 KB row fold, the region and the slice.
    ctx = page.ctx if ctx is None else ctx
    vpn = page.vpn ^ 0x102
    assert main_location(ctx, vpn, 0) == main_location(page.ctx, page.vpn, 0)
    return picker.add(ctx, vpn, m.SIZE_4K)


# SCRIPT BUILDER
class Script:
    def __init__(self, name, tlb):
        self.name = name
        self.tlb = tlb
        self.lines = []
        self.port = 0
        self.held = False
        self.pending = []
        self.stale = []
        self.active_invalidate = None

    def emit(self, op, **fields):
        self.lines.append(pack_script(op, **fields))

    def next_port(self):
        self.port = (self.port + 1) % m.PORTS
        return self.port

    def _fill_pending(self):
        for miss in list(self.pending):
            self.tlb.fill(miss, self.active_invalidate)
        self.pending = []

    def lookup(self, page, offset=0, expect=None, port=None, free=False):
        va = page.va(offset) | self.byte_offset()
        outcome = self.tlb.lookup(page.ctx, va)
        if outcome.kind == "miss":
            if self.held:
                self.pending.append(outcome.miss)
            else:
                self.tlb.fill(outcome.miss, self.active_invalidate)
        if self.held and outcome.kind != "hit":
            raise RuntimeError(f"{self.name}: a waiting lookup must use lookup_async")
        observed = EXPECT_HIT if outcome.kind == "hit" else EXPECT_MISS
        if expect is not None and expect != observed:
            raise RuntimeError(f"{self.name}: model gives {outcome.kind} for {page}")
        self.emit(OP_LOOKUP, port=self.next_port() if port is None else port, expect=EXPECT_ANY if free else observed,
                  ctx=page.ctx, va=va)
        return outcome

    def byte_offset(self):
        # The page offset is not used by the block, so it is never zero here.
        return random.Random(len(self.lines)).randrange(1, 4096)

    def lookup_async(self, page, offset=0, port=None):
        va = page.va(offset) | self.byte_offset()
        outcome = self.tlb.lookup(page.ctx, va)
        if outcome.kind == "miss":
            if self.held:
                self.pending.append(outcome.miss)
            else:
                self.tlb.fill(outcome.miss, self.active_invalidate)
        self.emit(OP_LOOKUP_ASYNC, port=self.next_port() if port is None else port, ctx=page.ctx, va=va)
        return outcome

    def hold(self):
        self.held = True
        self.emit(OP_WALKER, data=WALKER_HOLD)

    def release(self):
        self.held = False
        self._fill_pending()
        self.emit(OP_WALKER, data=WALKER_RELEASE)

    def release_one(self, page, offset=0):
        vpn = (page.va(offset) >> 12) & m.VPN_MASK
        miss = next(x for x in self.pending if x.ctx == page.ctx and x.vpn == vpn)
        self.pending.remove(miss)
        self.tlb.fill(miss, self.active_invalidate)
        self.emit(OP_WALKER, ctx=page.ctx, va=page.va(offset), data=WALKER_RELEASE_ONE)

    def walker_delay(self, cycles):
        self.emit(OP_WALKER, data=WALKER_DELAY | (cycles << 8))

    def wait(self, cycles):
        self.emit(OP_WAIT_CYCLES, data=cycles)

    def wait_idle(self):
        if self.held:
            raise RuntimeError(f"{self.name}: idle with the walker held")
        self.emit(OP_WAIT_IDLE)

    def check_misses(self, count=None):
        if count is not None and count != self.tlb.miss_count:
            raise RuntimeError(f"{self.name}: model counts {self.tlb.miss_count} misses, script says {count}")
        self.emit(OP_CHECK_MISSES, data=NO_CHECK if count is None else count)
        self.tlb.miss_count = 0

    def remap(self, page, flip=None, fault_flip=False):
        flip = random.Random(page.vpn + len(self.lines)).randrange(1, 1 << 27) if flip is None else flip
        self.tlb.page_table.remap(page.ctx, page.vpn, flip << 9, fault_flip)
        self.emit(OP_REMAP, ctx=page.ctx, va=page.va(), data=flip | (FAULT_FLIP if fault_flip else 0))

    def invalidate(self, op, ctx=0, va=0):
        self.tlb.invalidate(op, ctx, (va >> 12) & m.VPN_MASK)
        self.emit(OP_INVALIDATE, ctx=ctx, va=va, inv_op=op)

    def invalidate_async(self, op, ctx=0, va=0):
        self.tlb.invalidate(op, ctx, (va >> 12) & m.VPN_MASK)
        self.active_invalidate = (m.INV_ALL if op == 3 else op, ctx, (va >> 12) & m.VPN_MASK)
        self.emit(OP_INVALIDATE_ASYNC, ctx=ctx, va=va, inv_op=op)

    def wait_inv_done(self):
        self.active_invalidate = None
        self.emit(OP_WAIT_INV_DONE)

    def write(self, address, data):
        self.tlb.write_register(address, data)
        self.emit(OP_REG_WRITE, address=address, data=data)

    def read(self, address, expected=None, mask=0xFFFFFFFF):
        expected = self.tlb.read_register(address) if expected is None else expected
        self.emit(OP_REG_READ, address=address, data=expected & mask, va=mask)

    def core_reset(self, keep_stale=False):
        if keep_stale:
            self.stale = list(self.pending)
        self.pending = []
        self.held = False
        self.tlb.core_reset()
        self.emit(OP_CORE_RESET, data=int(keep_stale))

    def stale_fill(self, own_tag):
        self.tlb.drop_fill()
        self.emit(OP_STALE_FILL, data=int(own_tag))

    def fill_inject(self, page, slot=0, held_tag=False):
        self.tlb.drop_fill()
        self.emit(OP_FILL_INJECT, ctx=page.ctx, va=page.va(), data=slot | (int(held_tag) << 8))

    def end(self):
        if self.held or self.pending:
            raise RuntimeError(f"{self.name}: ends with walks outstanding")
        self.emit(OP_END)
        if len(self.lines) > SCRIPT_LINES:
            raise RuntimeError(f"{self.name}: {len(self.lines)} lines")


# WORKING SET
def working_set(picker):
    # Sixteen 4 KB pages per slice, each in its own main row, so that warm traffic only hits.
    pages = {s: [] for s in range(m.SLICES)}
    taken = set()
    ctx = 0x10
    while any(len(v) < WORKING_PAGES for v in pages.values()):
        vpn = picker.candidate(ctx, m.SIZE_4K)
        where = main_location(ctx, vpn, 0)
        slice_index = where[0]
        if len(pages[slice_index]) < WORKING_PAGES and where not in taken and picker.free(ctx, vpn, 0):
            pages[slice_index].append(picker.add(ctx, vpn, m.SIZE_4K, perm=len(taken) % 4))
            taken.add(where)
        ctx = 0x10 + (ctx + 1) % 16
    tlb = m.Tlb(picker.table)
    for rounds in range(2):
        for s in range(m.SLICES):
            for page in pages[s]:
                outcome = tlb.serial_lookup(page.ctx, page.va())
                assert outcome.kind == ("miss" if rounds == 0 else "hit")
    return pages


# RANDOM POOL
def random_pool(picker):
    rng = picker.rng
    pool = []
    contexts = [0x20, 0x21, 0x22, 0x23]
    for index in range(72):
        ctx = contexts[index % 4]
        size = rng.choices([m.SIZE_4K, m.SIZE_64K, m.SIZE_2M, m.SIZE_BAD], [70, 18, 8, 4])[0]
        pool.append(picker.pick(ctx, size, fault=rng.random() < 0.05))
    # Rows shared by several pages, some with one spill row, so victims move and spill ways are replaced.
    small = [p for p in pool if p.span == m.SIZE_4K and p.size != m.SIZE_BAD]
    for base in rng.sample(small, 12):
        pool.append(same_region_sharing(picker, base, base.ctx))
    for index, base in enumerate(rng.sample(small, 8)):
        pool.append(pick_sharing(picker, base, contexts[index % 4], size=rng.choice([0, 1]), other_region=True))
    return pool


# DIRECTED SCRIPTS
def script_miss_fill(picker, table, extra):
    s = Script("miss_fill", m.Tlb(table))
    s.walker_delay(24)

    # every size, faults and size 3
    sized = [picker.pick(0x01, m.SIZE_4K), picker.pick(0x01, m.SIZE_64K), picker.pick(0x01, m.SIZE_2M)]
    for page in sized:
        last = m.PAGE_BYTES[page.span] - 4096
        s.lookup(page, last, EXPECT_MISS)
        s.lookup(page, 0, EXPECT_HIT)
        s.lookup(page, last // 2 & ~0xFFF, EXPECT_HIT)
    faulted = picker.pick(0x01, m.SIZE_4K, fault=True)
    bad_size = picker.pick(0x01, m.SIZE_BAD)
    for page in (faulted, bad_size, faulted):
        s.lookup(page, 0, EXPECT_MISS)
    s.check_misses(6)

    # merges on one 4 KB page, none across 4 KB pages of a 64 KB page
    merged = picker.pick(0x02, m.SIZE_4K)
    big = picker.pick(0x02, m.SIZE_64K)
    s.hold()
    for port in range(4):
        s.lookup_async(merged, 0, port=port)
    s.lookup_async(big, 0x1000)
    s.lookup_async(big, 0x1000)
    s.lookup_async(big, 0x7000)
    s.wait(40)
    s.check_misses(3)
    s.release()
    s.wait_idle()
    s.check_misses(0)
    s.lookup(merged, 0, EXPECT_HIT)
    s.lookup(big, 0xF000, EXPECT_HIT)

    # a lookup meeting its page's fill (replay or merge, whichever the timing gives)
    replayed = picker.pick(0x02, m.SIZE_64K)
    s.walker_delay(30)
    for gap in range(18, 48, 2):
        s.lookup_async(replayed, 0)
        s.wait(gap)
        s.lookup_async(replayed, 0x3000)
        s.lookup_async(replayed, 0x5000)
        s.wait_idle()
        s.invalidate(m.INV_ADDR, replayed.ctx, replayed.va())
    s.check_misses(None)
    s.walker_delay(24)

    # two pages of one region in one main row
    first = picker.pick(0x02, m.SIZE_4K)
    second = same_region_sharing(picker, first)
    s.lookup(first, 0, EXPECT_MISS)
    s.lookup(second, 0, EXPECT_MISS)
    assert s.lookup(first, 0, EXPECT_HIT).location.array == "spill"
    s.lookup(second, 0, EXPECT_HIT)

    # a victim of another region and context goes to its own spill row
    victim = picker.pick(0x03, m.SIZE_64K)
    intruder = pick_sharing(picker, victim, 0x04, m.SIZE_4K, other_region=True, spill_apart=True)
    s.lookup(victim, 0x2000, EXPECT_MISS)
    s.lookup(intruder, 0, EXPECT_MISS)
    hit = s.lookup(victim, 0x4000, EXPECT_HIT)
    assert hit.location.array == "spill" and hit.location.bank == m.spill_row_of(victim.vpn, victim.ctx)
    s.remap(victim)
    s.invalidate(m.INV_ADDR, victim.ctx, victim.va(0x8000))
    s.lookup(victim, 0x4000, EXPECT_MISS)
    s.lookup(intruder, 0, EXPECT_HIT)
    s.check_misses(None)

    # a third victim for a full spill row replaces the way the toggle picks, whichever that is
    owners = [picker.pick(0x06, m.SIZE_4K)]
    owners += [picker.add(0x06, owners[0].vpn ^ flip, m.SIZE_4K) for flip in (0x1, 0x2, 0x4)]
    assert len({m.spill_row_of(page.vpn, page.ctx) for page in owners}) == 1
    evictors = [pick_sharing(picker, page, 0x07, m.SIZE_4K, other_region=True, spill_apart=True) for page in owners]
    for page, evictor in zip(owners[:2], evictors[:2]):
        s.lookup(page, 0, EXPECT_MISS)
        s.lookup(evictor, 0, EXPECT_MISS)
    s.lookup(owners[2], 0, EXPECT_MISS)
    s.lookup(evictors[2], 0, EXPECT_MISS)
    s.lookup(owners[2], 0, EXPECT_HIT)
    s.check_misses(None)
    s.lookup(owners[0], 0, free=True)
    s.lookup(owners[1], 0, free=True)
    s.check_misses(1)
    s.lookup(owners[3], 0, EXPECT_MISS)
    s.lookup(evictors[3], 0, EXPECT_MISS)
    s.lookup(owners[3], 0, EXPECT_HIT)
    s.lookup(owners[2], 0, free=True)
    s.invalidate(m.INV_ALL)
    s.check_misses(None)

    # fills dropped for a mismatched tag and for a slot with no miss
    waiting = picker.pick(0x05, m.SIZE_4K)
    stranger = picker.pick(0x05, m.SIZE_4K, where=lambda vpn: m.slice_of(vpn, 0x05) != m.slice_of(waiting.vpn, 0x05))
    s.write(m.REG_FILL_DROP_COUNT, 0)
    s.hold()
    s.lookup_async(waiting, 0)
    s.wait(30)
    s.fill_inject(stranger, held_tag=True)
    s.wait(20)
    s.read(m.REG_FILL_DROP_COUNT)
    s.fill_inject(stranger, slot=3)
    s.wait(20)
    s.read(m.REG_FILL_DROP_COUNT)
    s.release()
    s.wait_idle()
    s.lookup(waiting, 0, EXPECT_HIT)
    s.lookup(stranger, 0, EXPECT_MISS)

    # a slot freed by its last answer is taken by a new miss while an invalidate splits the answers
    shared = picker.pick(0x05, m.SIZE_4K)
    shared_slice = m.slice_of(shared.vpn, shared.ctx)
    in_slice = lambda vpn: m.slice_of(vpn, 0x05) == shared_slice
    newcomer = picker.pick(0x05, m.SIZE_4K, where=in_slice)
    occupants = [picker.pick(0x05, m.SIZE_4K, where=in_slice) for _ in range(10)]
    unrelated = picker.pick(0x05, m.SIZE_4K, where=in_slice)
    s.walker_delay(12)
    s.hold()
    for page in occupants:
        s.lookup_async(page, 0)
    for gap in (0, 2, 4, 6, 8):
        s.lookup_async(shared, 0)
        s.lookup_async(shared, 0)
        s.wait(30)
        s.release_one(shared)
        s.wait(gap)
        s.invalidate_async(m.INV_ADDR, unrelated.ctx, unrelated.va())
        s.lookup_async(newcomer, 0)
        s.wait_inv_done()
        s.wait(30)
        s.release_one(newcomer)
        s.wait(60)
        s.invalidate(m.INV_ADDR, shared.ctx, shared.va())
        s.invalidate(m.INV_ADDR, newcomer.ctx, newcomer.va())
    s.release()
    s.wait_idle()
    s.check_misses(None)
    s.walker_delay(24)

    # a walk begun before a core reset returns after its tag was reused
    before = picker.pick(0x06, m.SIZE_4K)
    after = picker.pick(0x07, m.SIZE_4K, where=lambda vpn: m.slice_of(vpn, 0x07) == m.slice_of(before.vpn, 0x06))
    s.hold()
    s.lookup_async(before, 0)
    s.wait(30)
    s.core_reset(keep_stale=True)
    s.emit(OP_WALKER, data=WALKER_RELEASE)
    s.stale_fill(own_tag=False)
    s.lookup(after, 0, EXPECT_MISS)
    s.read(m.REG_FILL_DROP_COUNT)
    s.stale_fill(own_tag=True)
    s.wait(20)
    s.read(m.REG_FILL_DROP_COUNT)
    s.lookup(before, 0, EXPECT_MISS)
    s.lookup(after, 0, EXPECT_HIT)
    s.write(m.REG_FILL_DROP_COUNT, 0x1234)
    s.read(m.REG_FILL_DROP_COUNT)
    bank_positions(s, extra)
    victim_ways(s, extra)
    s.end()
    return s


def in_slice(slice_index, ctx):
    return lambda vpn: m.slice_of(vpn, ctx) == slice_index


def spill_neighbours(picker, slice_index, ctx, count):
    # Flipping the low vpn bits keeps the region, so the pages share a spill row but not a main row.
    first = picker.pick(ctx, m.SIZE_4K, where=in_slice(slice_index, ctx))
    pages = [first] + [picker.add(ctx, first.vpn ^ flip, m.SIZE_4K) for flip in (0x1, 0x2, 0x4)[:count - 1]]
    assert len({main_location(page.ctx, page.vpn, 0) for page in pages}) == count
    return pages


def bank_positions(s, picker):
    # Every size at every bank base of every slice, each from its own main row and hit from every
    # port, so that each lane's fold is used for each bank a size can land in.
    ctx = 0x38
    used = set()
    s.invalidate(m.INV_ALL)
    s.check_misses(None)
    for slice_index in range(m.SLICES):
        for base in range(m.BANKS):
            for size in (m.SIZE_4K, m.SIZE_64K, m.SIZE_2M):
                def where(vpn, slice_index=slice_index, base=base, size=size):
                    return (m.slice_of(vpn, ctx) == slice_index and m.bank_base_of(vpn) == base
                            and main_location(ctx, vpn, size) not in used)
                page = picker.pick(ctx, size, where=where)
                used.add(main_location(ctx, page.vpn, size))
                s.lookup(page, m.PAGE_BYTES[size] - 4096, EXPECT_MISS)
                for port in range(m.PORTS):
                    offset = (port * 5 + 3) * 4096 % m.PAGE_BYTES[size]
                    hit = s.lookup(page, offset, EXPECT_HIT, port=port)
                    assert hit.location == m.Location("main", (base + size) % m.BANKS, m.row_of(page.vpn, ctx, size))
    s.check_misses(m.SLICES * m.BANKS * 3)


def victim_ways(s, picker):
    # In every slice four victims go to one spill row. The first two take the empty ways and the
    # next two replace one way each, whatever the toggle, so the last two are found and the first is not.
    for slice_index in range(m.SLICES):
        owners = spill_neighbours(picker, slice_index, 0x39, 4)
        evictors = [pick_sharing(picker, page, 0x3A, m.SIZE_4K, other_region=True, spill_apart=True) for page in owners]
        s.invalidate(m.INV_ALL)
        s.check_misses(None)
        for page, evictor in zip(owners, evictors):
            s.lookup(page, 0, EXPECT_MISS)
            s.lookup(evictor, 0, EXPECT_MISS)
        for page in owners[2:]:
            assert s.lookup(page, 0, EXPECT_HIT).location.array == "spill"

        # A dropped fill of a page held in the spill array changes nothing, also for the lookups after it.
        s.fill_inject(owners[3], slot=7)
        s.wait(20)
        s.read(m.REG_FILL_DROP_COUNT)
        for port in range(3):
            s.lookup_async(owners[3], 0, port=port)
        s.wait_idle()
        for page in owners[2:]:
            assert s.lookup(page, 0, EXPECT_HIT).location.array == "spill"
        s.lookup(owners[0], 0, EXPECT_MISS)
        s.check_misses(9)


def script_invalidate(picker, table, extra, spare):
    s = Script("invalidate", m.Tlb(table))
    s.walker_delay(20)

    # by address, one size at a time
    pages = [picker.pick(0x08, m.SIZE_4K), picker.pick(0x08, m.SIZE_64K), picker.pick(0x08, m.SIZE_2M)]
    for page in pages:
        s.lookup(page, 0, EXPECT_MISS)
    for index, page in enumerate(pages):
        s.remap(page)
        s.invalidate(m.INV_ADDR, page.ctx, page.va(m.PAGE_BYTES[page.span] - 4096))
        s.lookup(page, 0, EXPECT_MISS)
        for other in pages[index + 1:]:
            s.lookup(other, 0, EXPECT_HIT)

    # by context, with a victim in the spill array, and inv_busy while it walks
    mine = [picker.pick(0x09, size) for size in (m.SIZE_4K, m.SIZE_64K, m.SIZE_2M)]
    mine.append(same_region_sharing(picker, mine[0]))
    theirs = [picker.pick(0x0A, size) for size in (m.SIZE_4K, m.SIZE_64K)]
    for page in mine + theirs:
        s.lookup(page, 0, EXPECT_MISS)
    assert s.lookup(mine[0], 0, EXPECT_HIT).location.array == "spill"
    for page in mine:
        s.remap(page)
    s.invalidate_async(m.INV_CTX, 0x09)
    s.read(m.REG_STATUS, expected=0x3, mask=0x3)
    s.wait_inv_done()
    s.read(m.REG_STATUS, expected=0x1, mask=0x3)
    for page in mine:
        s.lookup(page, 0, EXPECT_MISS)
    for page in theirs:
        s.lookup(page, 0, EXPECT_HIT)

    # all, and operation 3 taken as all
    for op in (m.INV_ALL, 3):
        for page in mine + theirs:
            s.remap(page)
        s.invalidate(op, 0x55, 0x123456789000)
        for page in mine + theirs:
            s.lookup(page, 0, EXPECT_MISS)

    # fills into a row under an active invalidate (by context, then by address)
    for op in (m.INV_CTX, m.INV_ADDR):
        covered = picker.pick(0x0B, m.SIZE_4K)
        incoming = pick_sharing(picker, covered, 0x0C, m.SIZE_4K, other_region=True, spill_apart=True)
        for gap in (0, 4, 12, 40, 150, 300):
            s.invalidate(m.INV_ADDR, covered.ctx, covered.va())
            s.invalidate(m.INV_ADDR, incoming.ctx, incoming.va())
            s.lookup(covered, 0, EXPECT_MISS)
            s.hold()
            s.lookup_async(incoming, 0)
            s.wait(30)
            s.remap(covered)
            s.invalidate_async(op, covered.ctx, covered.va())
            s.wait(gap)
            s.release()
            s.wait_inv_done()
            s.wait_idle()
            s.lookup(covered, 0, EXPECT_MISS)
            s.lookup(incoming, 0, EXPECT_HIT)

    # misses outstanding across an invalidate of their 2 MB region
    for size in (m.SIZE_2M, m.SIZE_64K):
        region_page = picker.pick(0x0D, size)
        inside = 0x5000 if size == m.SIZE_2M else 0x3000
        s.check_misses(None)
        s.hold()
        s.lookup_async(region_page, inside)
        s.wait(30)
        s.remap(region_page)
        s.invalidate(m.INV_ADDR, region_page.ctx, region_page.va())
        s.lookup_async(region_page, inside)
        s.wait(30)
        s.check_misses(2)
        s.release()
        s.wait_idle()
        s.lookup(region_page, 0, EXPECT_HIT)

    # an invalidate by address offered around the miss handshake of a lookup in its 2 MB region
    s.walker_delay(10)
    for size in (m.SIZE_2M, m.SIZE_64K):
        region_page = picker.pick(0x0C, size)
        inside = 0x5000 if size == m.SIZE_2M else 0x3000
        for gap in range(0, 13):
            s.lookup_async(region_page, inside)
            s.wait(gap)
            s.remap(region_page)
            s.invalidate(m.INV_ADDR, region_page.ctx, region_page.va())
            s.wait_idle()
            s.lookup(region_page, 0, free=True)
            s.invalidate(m.INV_ADDR, region_page.ctx, region_page.va())
    s.check_misses(None)

    # an invalidate offered around the handshake of a fill that waits for a second lookup to drain
    refilled = picker.pick(0x0C, m.SIZE_4K)
    for op in (m.INV_ADDR, m.INV_CTX, m.INV_ALL):
        for order, gap in (("first", 2), ("first", 0), ("after", 0), ("after", 1), ("after", 2), ("after", 4), ("after", 6)):
            s.hold()
            s.lookup_async(refilled, 0)
            s.wait(30)
            s.remap(refilled)
            if order == "first":
                s.invalidate_async(op, refilled.ctx, refilled.va())
                s.wait(gap)
                s.release()
                s.lookup_async(refilled, 0)
            else:
                s.release()
                s.lookup_async(refilled, 0)
                s.wait(gap)
                s.invalidate_async(op, refilled.ctx, refilled.va())
            s.wait_inv_done()
            s.wait_idle()
            s.lookup(refilled, 0, free=True)
            s.invalidate(m.INV_ADDR, refilled.ctx, refilled.va())
    s.check_misses(None)
    s.walker_delay(20)

    # marking stops at the region and at the context
    near = picker.pick(0x0E, m.SIZE_4K)
    far = picker.pick(0x0E, m.SIZE_4K, where=lambda vpn: m.region_of(vpn) != m.region_of(near.vpn))
    other_context = picker.pick(0x0F, m.SIZE_4K)
    s.hold()
    for page in (near, far, other_context):
        s.lookup_async(page, 0)
    s.wait(30)
    s.invalidate(m.INV_ADDR, near.ctx, (near.va() & ~0x1FFFFF) | ((near.vpn ^ 1) & 0x1FF) << 12)
    s.release()
    s.wait_idle()
    s.lookup(near, 0, EXPECT_MISS)
    s.lookup(far, 0, EXPECT_HIT)
    s.hold()
    s.lookup_async(near, 0)
    s.lookup_async(picker.pick(0x0F, m.SIZE_64K), 0)
    s.wait(30)
    s.invalidate(m.INV_CTX, 0x0E)
    s.release()
    s.wait_idle()
    s.lookup(near, 0, EXPECT_MISS)
    s.lookup(other_context, 0, EXPECT_HIT)
    every_slot_marked(s, extra)
    by_address_everywhere(s, extra)
    spill_pairs = high_part_neighbours(s, spare)
    queue_behind_invalidate(s, spill_pairs)
    s.end()
    return s


def by_address_everywhere(s, picker):
    # An invalidate by address removes a page of each size from each bank of every slice, and a
    # victim from the spill array, while a page sharing its row or spill row stays.
    ctx = 0x33
    for slice_index in range(m.SLICES):
        used = set()
        pages = []
        s.invalidate(m.INV_ALL)
        for base in range(m.BANKS):
            for size in (m.SIZE_4K, m.SIZE_64K, m.SIZE_2M):
                def where(vpn, base=base, size=size):
                    return (m.slice_of(vpn, ctx) == slice_index and m.bank_base_of(vpn) == base
                            and main_location(ctx, vpn, size) not in used)
                page = picker.pick(ctx, size, where=where)
                used.add(main_location(ctx, page.vpn, size))
                pages.append(page)
                s.lookup(page, 0, EXPECT_MISS)
        for page in pages:
            s.remap(page)
            s.invalidate(m.INV_ADDR, ctx, page.va(m.PAGE_BYTES[page.span] - 4096))
            s.lookup(page, 0, EXPECT_MISS)
        kept = picker.pick(ctx, m.SIZE_4K, where=in_slice(slice_index, ctx))
        evictor = same_region_sharing(picker, kept)
        s.lookup(kept, 0, EXPECT_MISS)
        s.lookup(evictor, 0, EXPECT_MISS)
        s.remap(kept)
        s.invalidate(m.INV_ADDR, ctx, kept.va())
        s.lookup(evictor, 0, EXPECT_HIT)
        s.lookup(kept, 0, EXPECT_MISS)


def high_part_neighbours(s, picker):
    # Two victims fill both ways of one spill row in every slice. An invalidate by address of
    # another region with the same spill row and the same vpn[8:0] as one victim removes neither.
    # The rows have bit 3 clear, so that a lookup reading the row with that bit set misses.
    ctx = 0x34
    pairs = {}
    s.invalidate(m.INV_ALL)
    s.check_misses(None)
    for slice_index in range(m.SLICES):
        first = picker.pick(ctx, m.SIZE_4K, where=lambda vpn: in_slice(slice_index, ctx)(vpn) and not m.spill_row_of(vpn, ctx) & 0x8)
        owners = [first, picker.add(ctx, first.vpn ^ 0x1, m.SIZE_4K)]
        evictors = [pick_sharing(picker, owner, 0x35, m.SIZE_4K, other_region=True, spill_apart=True) for owner in owners]
        spill_row = m.spill_row_of(first.vpn, ctx)
        for owner, evictor in zip(owners, evictors):
            s.lookup(owner, 0, EXPECT_MISS)
            s.lookup(evictor, 0, EXPECT_MISS)
        for way, owner in enumerate(owners):
            assert s.lookup(owner, 0, EXPECT_HIT).location == m.Location("spill", spill_row, way)
        while True:
            region = picker.rng.randrange(1 << 28)
            if (region != m.region_of(first.vpn) and m.slice_of(region << 9, ctx) == slice_index
                    and m.spill_row_of(region << 9, ctx) == spill_row):
                break
        for owner in owners:
            s.invalidate(m.INV_ADDR, ctx, (region << 21) | ((owner.vpn & 0x1FF) << 12))
            for kept in owners:
                assert s.lookup(kept, 0, EXPECT_HIT).location.array == "spill"
        pairs[slice_index] = owners
    s.check_misses(4 * m.SLICES)
    return pairs


def queue_behind_invalidate(s, pairs):
    # While an invalidate by context of an unused context holds every slice, each slice takes
    # sixteen lookups of its two spill victims, one per queue entry. None may issue before the
    # walk ends, so every entry issues from the queue and must hit in the spill array.
    depth = 16
    s.invalidate_async(m.INV_CTX, 0x3E)

    # Every slice asks for the lock before the first of these lookups reaches it.
    s.wait(10)
    for index in range(depth):
        for slice_index in range(m.SLICES):
            s.lookup_async(pairs[slice_index][index % 2], 0, port=(index + slice_index) % m.PORTS)
    s.wait_inv_done()
    s.wait_idle()
    s.check_misses(0)


def every_slot_marked(s, picker):
    # Every queue slot of every slice holds a miss when the invalidate marks it. The marked fills
    # answer with the old translation and write nothing, so each page misses again after inv_done.
    depth = 16
    for op, ctx in ((m.INV_CTX, 0x30), (m.INV_ADDR, 0x31), (m.INV_ALL, 0x32)):
        regions = {}
        pages = []
        s.check_misses(None)
        for slice_index in range(m.SLICES):
            first = picker.pick(ctx, m.SIZE_4K, where=in_slice(slice_index, ctx))
            regions[slice_index] = first
            pages.append(first)
            pages += [picker.pick(ctx, m.SIZE_4K, region=m.region_of(first.vpn)) for _ in range(depth - 1)]
        s.hold()
        for index, page in enumerate(pages):
            s.lookup_async(page, 0, port=index % m.PORTS)
        s.wait(400)
        for page in pages:
            s.remap(page)
        if op == m.INV_ADDR:
            for first in regions.values():
                s.invalidate(op, ctx, (m.region_of(first.vpn) << 21) | (77 << 12))
        else:
            s.invalidate(op, ctx, 0)
        s.release()
        s.wait_idle()
        s.check_misses(None)
        for index, page in enumerate(pages):
            s.lookup_async(page, 0, port=(index + 1) % m.PORTS)
        s.wait_idle()
        s.check_misses(len(pages))


def script_parity(picker, table, extra):
    s = Script("parity", m.Tlb(table))
    s.walker_delay(20)

    # main entry
    page = picker.pick(0x0D, m.SIZE_4K)
    slice_index = m.slice_of(page.vpn, page.ctx)
    s.write(m.REG_ERR_INJECT, 1 | (slice_index << 4))
    s.read(m.REG_ERR_INJECT)
    s.lookup(page, 0, EXPECT_MISS)
    s.read(m.REG_ERR_INJECT)
    assert s.lookup(page, 0, EXPECT_MISS).parity_error
    s.read(m.REG_PARITY_COUNT)
    s.lookup(page, 0, EXPECT_HIT)
    s.read(m.REG_PARITY_COUNT)

    # a lookup of another page that probes the bad entry also counts it
    s.write(m.REG_ERR_INJECT, 1 | (slice_index << 4))
    s.invalidate(m.INV_ADDR, page.ctx, page.va())
    s.lookup(page, 0, EXPECT_MISS)
    prober = pick_sharing(picker, page, 0x0E, m.SIZE_64K)
    assert s.lookup(prober, 0, EXPECT_MISS).parity_error
    s.read(m.REG_PARITY_COUNT)
    s.lookup(page, 0, EXPECT_MISS)
    s.lookup(prober, 0, EXPECT_HIT)
    s.read(m.REG_PARITY_COUNT)

    # spill victim
    kept = picker.pick(0x0D, m.SIZE_4K)
    evictor = same_region_sharing(picker, kept, 0x0D)
    victim_slice = m.slice_of(kept.vpn, kept.ctx)
    s.lookup(kept, 0, EXPECT_MISS)
    s.write(m.REG_ERR_INJECT, 3 | (victim_slice << 4))
    s.lookup(evictor, 0, EXPECT_MISS)
    s.read(m.REG_ERR_INJECT)
    assert s.lookup(kept, 0, EXPECT_MISS).parity_error
    s.read(m.REG_PARITY_COUNT)
    s.lookup(evictor, 0, EXPECT_HIT)
    s.lookup(kept, 0, EXPECT_HIT)
    s.write(m.REG_PARITY_COUNT, 0)
    s.read(m.REG_PARITY_COUNT)

    # the clear of a bad spill entry racing an invalidate of its row neighbour
    bad = picker.pick(0x0D, m.SIZE_4K)
    bad_evictor = pick_sharing(picker, bad, 0x0E, m.SIZE_4K, other_region=True, spill_apart=True)
    spill_row = m.spill_row_of(bad.vpn, bad.ctx)
    bad_slice = m.slice_of(bad.vpn, bad.ctx)
    neighbour = picker.pick(0x0F, m.SIZE_4K, where=lambda vpn: m.slice_of(vpn, 0x0F) == bad_slice and m.spill_row_of(vpn, 0x0F) == spill_row
                            and m.bank_base_of(vpn) != m.bank_base_of(bad.vpn))
    neighbour_evictor = same_region_sharing(picker, neighbour, 0x0F)
    for gap in range(0, 9):
        s.invalidate(m.INV_ALL)
        s.lookup(neighbour, 0, EXPECT_MISS)
        s.lookup(neighbour_evictor, 0, EXPECT_MISS)
        s.lookup(bad, 0, EXPECT_MISS)
        s.write(m.REG_ERR_INJECT, 3 | (bad_slice << 4))
        s.lookup(bad_evictor, 0, EXPECT_MISS)
        ways = s.tlb.slices[bad_slice].spill[spill_row]
        assert ways[0].ctx == 0x0F and ways[1].bad_parity, ways
        s.remap(neighbour)
        s.lookup_async(bad, 0)
        s.wait(gap)
        s.invalidate_async(m.INV_CTX, 0x0F)
        s.wait_inv_done()
        s.read(m.REG_PARITY_COUNT)
        s.wait_idle()
        s.read(m.REG_PARITY_COUNT)
        s.lookup(neighbour, 0, EXPECT_MISS)
        s.lookup(bad, 0, EXPECT_HIT)
        s.read(m.REG_PARITY_COUNT)
    errors_in_every_slice(s, extra)
    s.end()
    return s


def errors_in_every_slice(s, picker):
    for slice_index in range(m.SLICES):
        ctx = 0x3C
        s.invalidate(m.INV_ALL)

        # main entry
        page = picker.pick(ctx, m.SIZE_4K, where=in_slice(slice_index, ctx))
        s.write(m.REG_ERR_INJECT, 1 | (slice_index << 4))
        s.lookup(page, 0, EXPECT_MISS)
        s.read(m.REG_ERR_INJECT)
        assert s.lookup(page, 0, EXPECT_MISS).parity_error
        s.read(m.REG_PARITY_COUNT)
        s.lookup(page, 0, EXPECT_HIT)

        # spill victim
        kept = picker.pick(ctx, m.SIZE_4K, where=in_slice(slice_index, ctx))
        evictor = same_region_sharing(picker, kept)
        s.lookup(kept, 0, EXPECT_MISS)
        s.write(m.REG_ERR_INJECT, 3 | (slice_index << 4))
        s.lookup(evictor, 0, EXPECT_MISS)
        s.read(m.REG_ERR_INJECT)
        assert s.lookup(kept, 0, EXPECT_MISS).parity_error
        s.read(m.REG_PARITY_COUNT)
        s.lookup(evictor, 0, EXPECT_HIT)
        s.lookup(kept, 0, EXPECT_HIT)

        # A corrupt spill way takes the next victim although the other way is empty.
        owners = spill_neighbours(picker, slice_index, ctx, 3)
        evictors = [pick_sharing(picker, owner, 0x3D, m.SIZE_4K, other_region=True, spill_apart=True) for owner in owners]
        for owner in owners:
            s.lookup(owner, 0, EXPECT_MISS)
        s.write(m.REG_ERR_INJECT, 3 | (slice_index << 4))
        s.lookup(evictors[0], 0, EXPECT_MISS)
        s.read(m.REG_ERR_INJECT)
        s.lookup(evictors[1], 0, EXPECT_MISS)
        s.lookup(evictors[2], 0, EXPECT_MISS)
        for owner in owners[1:]:
            assert s.lookup(owner, 0, EXPECT_HIT).location.array == "spill"
        s.read(m.REG_PARITY_COUNT)

        # a fill for a slot with no miss
        s.fill_inject(page, slot=5 + slice_index)
        s.wait(20)
        s.read(m.REG_FILL_DROP_COUNT)


def script_registers(picker, table):
    s = Script("registers", m.Tlb(table))
    s.walker_delay(16)

    # reset values
    for address in range(0, 0x20, 4):
        if address == m.REG_STATUS:
            s.read(address, expected=0x1, mask=0xFF07)
        else:
            s.read(address)

    # read-only and unused addresses
    for address in (m.REG_ID, m.REG_STATUS, m.REG_BIST_STATUS):
        s.write(address, 0xFFFFFFFF)
    s.read(m.REG_ID)
    s.read(m.REG_STATUS, expected=0x1, mask=0xFF07)
    s.read(m.REG_BIST_STATUS)
    for address in range(0x20, 0x100, 4):
        s.write(address, 0xFFFFFFFF)
        s.read(address)

    # scratch patterns, and byte addresses within a word
    patterns = [0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A] + [1 << bit for bit in range(32)] + [0xFFFFFFFF ^ (1 << bit) for bit in range(0, 32, 5)]
    for pattern in patterns:
        s.write(m.REG_SCRATCH, pattern)
        s.read(m.REG_SCRATCH)
    s.write(m.REG_SCRATCH | 2, 0x0BADF00D)
    s.read(m.REG_SCRATCH | 1)
    s.read(m.REG_SCRATCH | 3)

    # start ignored outside BIST mode
    s.write(m.REG_BIST_CTRL, 1)
    s.read(m.REG_BIST_CTRL, expected=0)
    s.read(m.REG_BIST_STATUS)

    # error injection fields
    for value in (0x72, 0x52, 0xFFFFFFFE, 0x00000000):
        s.write(m.REG_ERR_INJECT, value)
        s.read(m.REG_ERR_INJECT)

    # counters clear on any write
    page = picker.pick(0x0C, m.SIZE_4K)
    s.fill_inject(page, slot=1)
    s.fill_inject(page, slot=2)
    s.fill_inject(page, slot=31)
    s.wait(20)
    s.read(m.REG_FILL_DROP_COUNT)
    s.write(m.REG_FILL_DROP_COUNT, 0xFFFFFFFF)
    s.read(m.REG_FILL_DROP_COUNT)
    s.write(m.REG_ERR_INJECT, 1 | (m.slice_of(page.vpn, page.ctx) << 4))
    s.lookup(page, 0, EXPECT_MISS)
    s.lookup(page, 0, EXPECT_MISS)
    s.read(m.REG_PARITY_COUNT)
    s.write(m.REG_PARITY_COUNT, 0)
    s.read(m.REG_PARITY_COUNT)
    s.read(m.REG_ERR_INJECT)
    s.read(m.REG_SCRATCH)
    s.end()
    return s


# FOLD VECTORS
def fold_vectors(rng):
    vectors = [(1 << bit, 0) for bit in range(37)] + [(0, 1 << bit) for bit in range(8)]
    vectors += [(rng.randrange(1 << 37), rng.randrange(256)) for _ in range(256 - len(vectors))]
    lines = []
    for vpn, ctx in vectors:
        word = (vpn | (ctx << 37) | (m.slice_of(vpn, ctx) << 45) | (m.bank_base_of(vpn) << 48) | (m.row_of(vpn, ctx, 0) << 50)
                | (m.row_of(vpn, ctx, 1) << 58) | (m.row_of(vpn, ctx, 2) << 66) | (m.spill_row_of(vpn, ctx) << 74))
        lines.append(word)
    return lines


# OUTPUT
def write_hex(path, words, digits):
    path.write_text(HEADER + "".join(f"{word:0{digits}x}\n" for word in words))


def generate(out):
    rng = random.Random(20261216)
    table = m.PageTable()
    picker = PagePicker(rng, table)
    groups = {}

    working = working_set(picker)
    for pages in working.values():
        for page in pages:
            groups[page.key] = GROUP_WORKING
    for page in random_pool(picker):
        groups[page.key] = GROUP_RANDOM
    # Later sections draw from their own generator, so the pages of the earlier ones stay as they were.
    extra = PagePicker(random.Random(20261217), table)
    extra.added = picker.added
    spare = PagePicker(random.Random(20261218), table)
    spare.added = picker.added
    scripts = [script_miss_fill(picker, table, extra), script_invalidate(picker, table, extra, spare),
               script_parity(picker, table, extra), script_registers(picker, table)]
    for key in table.pages:
        groups.setdefault(key, GROUP_DIRECTED)
    if len(table.pages) > PAGE_LINES:
        raise RuntimeError("page table too long")

    # The scripts remap pages as they go; the file holds the mapping each run starts from.
    out.mkdir(parents=True, exist_ok=True)
    write_hex(out / "page_table.hex", [pack_page(page, groups[page.key]) for page in picker.added], 22)
    write_hex(out / "working_set.hex", [page.vpn | (page.ctx << 37) | (s << 45) for s in range(m.SLICES) for page in working[s]], 12)
    write_hex(out / "folds.hex", fold_vectors(rng), 20)
    for script in scripts:
        write_hex(out / f"script_{script.name}.hex", script.lines, 32)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    generate(parser.parse_args().out)


if __name__ == "__main__":
    main()
