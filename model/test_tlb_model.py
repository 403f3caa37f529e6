import random
import shutil
import subprocess
from pathlib import Path

import pytest

import tlb_model as m

ROOT = Path(__file__).resolve().parents[1]


def make_tlb(*pages):
    return m.Tlb(m.PageTable(pages))


def find_pair(predicate, sizes=(m.SIZE_4K, m.SIZE_4K), seed=1, tries=200000):
    rng = random.Random(seed)
    seen = {}
    for _ in range(tries):
        ctx = rng.randrange(256)
        size = rng.choice(sizes)
        vpn = m.page_base(rng.randrange(1 << 37), size)
        for other in seen.get(size, []):
            if predicate(other, (ctx, vpn, size)):
                return other, (ctx, vpn, size)
        seen.setdefault(size, []).append((ctx, vpn, size))
    raise AssertionError("no pair found")


def same_main_row(first, second):
    (c1, v1, s1), (c2, v2, s2) = first, second
    return (m.slice_of(v1, c1) == m.slice_of(v2, c2) and m.bank_of(v1, s1) == m.bank_of(v2, s2)
            and m.row_of(v1, c1, s1) == m.row_of(v2, c2, s2) and (c1, v1) != (c2, v2))


# FOLDS
def test_folds_match_package(tmp_path):
    simulator = shutil.which("iverilog")
    assert simulator, "the fold check needs iverilog"
    rng = random.Random(7)
    vectors = [(rng.randrange(1 << 37), rng.randrange(256)) for _ in range(400)]
    vectors += [(1 << bit, 0) for bit in range(37)] + [(0, 1 << bit) for bit in range(8)]
    (tmp_path / "vectors.hex").write_text("".join(f"{(c << 37) | v:012x}\n" for v, c in vectors))
    (tmp_path / "fold_check.sv").write_text(f"""
module fold_check;
  import tlb_pkg::*;
  logic [44:0] vectors [0:{len(vectors) - 1}];
  initial begin
    $readmemh("{tmp_path}/vectors.hex", vectors);
    foreach (vectors[i]) begin
      $display("%0d %0d %0d %0d %0d %0d", slice_of(vectors[i][36:0], vectors[i][44:37]), bank_base_of(vectors[i][36:0]),
               row_of(vectors[i][36:0], vectors[i][44:37], 2'd0), row_of(vectors[i][36:0], vectors[i][44:37], 2'd1),
               row_of(vectors[i][36:0], vectors[i][44:37], 2'd2), spill_row_of(vectors[i][36:0], vectors[i][44:37]));
    end
  end
endmodule
""")
    binary = tmp_path / "fold_check"
    subprocess.run([simulator, "-g2012", "-o", str(binary), str(ROOT / "rtl/common/tlb_pkg.sv"), str(tmp_path / "fold_check.sv")], check=True)
    lines = subprocess.run(["vvp", "-n", str(binary)], check=True, capture_output=True, text=True).stdout.split("\n")
    for (vpn, ctx), line in zip(vectors, lines):
        expected = [m.slice_of(vpn, ctx), m.bank_base_of(vpn), m.row_of(vpn, ctx, 0), m.row_of(vpn, ctx, 1),
                    m.row_of(vpn, ctx, 2), m.spill_row_of(vpn, ctx)]
        assert [int(x) for x in line.split()] == expected, (hex(vpn), ctx)


def test_every_size_of_an_address_reaches_one_slice():
    rng = random.Random(3)
    for _ in range(1000):
        vpn, ctx = rng.randrange(1 << 37), rng.randrange(256)
        slices = {m.slice_of(m.page_base(vpn, size), ctx) for size in (0, 1, 2)}
        assert slices == {m.slice_of(vpn, ctx)}
        assert len({m.bank_of(vpn, size) for size in (0, 1, 2)}) == 3
        spill = {m.spill_row_of(m.page_base(vpn, size), ctx) for size in (0, 1, 2)}
        assert len(spill) == 1


# ENTRIES
def test_entry_parity():
    entry = m.Entry(1, 0x5A, 0x1234560, 0xABCDE0, 2)
    word = entry.encode()
    assert bin(word).count("1") % 2 == 0
    assert m.decode_entry(word) == (entry, True)
    bad = m.Entry(1, 0x5A, 0x1234560, 0xABCDE0, 2, bad_parity=True).encode()
    assert bad == word ^ (1 << 127)
    assert m.decode_entry(bad)[1] is False
    assert m.decode_entry(0) == (None, True)


def test_response_offsets():
    assert m.response_for(m.Translation(m.SIZE_64K, 0x1230, 1), 0x77775) == m.Response(0x1235, 1, 1, False)
    assert m.response_for(m.Translation(m.SIZE_2M, 0x1FFFF, 3), 0x1234) == m.Response(0x1FE00 | 0x34, 2, 3, False)
    assert m.response_for(m.Translation(m.SIZE_4K, 0x55, 1, True), 0x1) == m.FAULT_RESPONSE
    assert m.response_for(m.Translation(m.SIZE_BAD, 0x55, 1), 0x1) == m.FAULT_RESPONSE
    word = m.pack_response(0x7ABC, m.Response(0x123456789, 2, 1, False))
    assert m.unpack_response(word) == (0x7ABC, m.Response(0x123456789, 2, 1, False))


# LOOKUP AND FILL
def test_miss_then_hit_for_every_size():
    pages = [m.Page(1, 0x1000, m.SIZE_4K, 0x100, 1), m.Page(1, 0x2010, m.SIZE_64K, 0x200, 2), m.Page(1, 0x40200, m.SIZE_2M, 0x40000, 3)]
    tlb = make_tlb(*pages)
    for page in pages:
        offset = (m.PAGE_BYTES[page.span] - 4096) if page.span else 0
        first = tlb.serial_lookup(page.ctx, page.va(offset))
        assert first.kind == "miss"
        second = tlb.serial_lookup(page.ctx, page.va(offset))
        assert second.kind == "hit" and second.response == first.response
        assert second.location.array == "main" and second.location.bank == m.bank_of(page.vpn, page.span)


def test_faults_are_not_installed():
    tlb = make_tlb(m.Page(2, 0x3000, m.SIZE_4K, 0x1, 1, fault=True), m.Page(2, 0x3001, m.SIZE_BAD, 0x2, 1))
    for vpn in (0x3000, 0x3001, 0x9999):
        assert tlb.serial_lookup(2, vpn << 12).response == m.FAULT_RESPONSE
        assert tlb.serial_lookup(2, vpn << 12).kind == "miss"


def test_merge_on_same_4k_page_only():
    tlb = make_tlb(m.Page(3, 0x5000, m.SIZE_64K, 0x700, 0))
    first = tlb.lookup(3, 0x5000 << 12)
    assert tlb.lookup(3, (0x5000 << 12) + 0x10).kind == "merge"
    other = tlb.lookup(3, 0x5001 << 12)
    assert first.kind == "miss" and other.kind == "miss" and tlb.miss_count == 2
    assert len(tlb.fill(first.miss)) == 2
    assert tlb.lookup(3, 0x5002 << 12).kind == "hit"
    tlb.fill(other.miss)
    assert sum(1 for _ in tlb.slices[first.slice].entries()) == 1


def test_pages_sharing_a_main_row_both_hit():
    first, second = find_pair(same_main_row)
    pages = [m.Page(c, v, s, 0x100 + i, 1) for i, (c, v, s) in enumerate((first, second))]
    tlb = make_tlb(*pages)
    for page in pages:
        assert tlb.serial_lookup(page.ctx, page.va()).kind == "miss"
    assert tlb.serial_lookup(pages[1].ctx, pages[1].va()).location.array == "main"
    victim = tlb.serial_lookup(pages[0].ctx, pages[0].va())
    assert victim.kind == "hit" and victim.location.array == "spill"
    assert victim.location.bank == m.spill_row_of(pages[0].vpn, pages[0].ctx)


def test_victim_goes_to_its_own_spill_row():
    def other_region_and_context(first, second):
        return (same_main_row(first, second) and first[0] != second[0] and m.region_of(first[1]) != m.region_of(second[1])
                and m.spill_row_of(first[1], first[0]) != m.spill_row_of(second[1], second[0]))
    victim, new = find_pair(other_region_and_context, sizes=(m.SIZE_4K, m.SIZE_64K))
    pages = [m.Page(c, v, s, 0x4000 + 0x10 * i, 2) for i, (c, v, s) in enumerate((victim, new))]
    tlb = make_tlb(*pages)
    tlb.serial_lookup(pages[0].ctx, pages[0].va())
    tlb.serial_lookup(pages[1].ctx, pages[1].va())
    hit = tlb.serial_lookup(pages[0].ctx, pages[0].va())
    assert hit.location == m.Location("spill", m.spill_row_of(pages[0].vpn, pages[0].ctx), 0)
    tlb.invalidate(m.INV_ADDR, pages[0].ctx, pages[0].vpn)
    assert tlb.serial_lookup(pages[0].ctx, pages[0].va()).kind == "miss"


def test_spill_toggle_when_both_ways_full():
    victim, new = find_pair(lambda a, b: same_main_row(a, b) and m.spill_row_of(a[1], a[0]) != m.spill_row_of(b[1], b[0]))
    array = m.SliceArray()
    victim_row = m.spill_row_of(victim[1], victim[0])
    fillers = [m.Entry(0, victim[0] ^ 1, 1, 1, 0), m.Entry(0, victim[0] ^ 1, 2, 2, 0)]
    array.spill[victim_row] = list(fillers)
    entry = m.Entry(0, victim[0], victim[1], 9, 0)
    array.put(m.Location("main", m.bank_of(victim[1], 0), m.row_of(victim[1], victim[0], 0)), entry)
    array.install(new[0], new[1], m.Translation(0, 11, 0))
    assert array.spill[victim_row] == [entry, fillers[1]] and array.toggle == 1
    array.install(victim[0], victim[1], m.Translation(0, 9, 0))
    assert array.spill[victim_row][0] is None
    array.spill[victim_row] = [fillers[0], replace_parity(fillers[1])]
    array.put(m.Location("main", m.bank_of(victim[1], 0), m.row_of(victim[1], victim[0], 0)), entry)
    array.install(new[0], new[1], m.Translation(0, 11, 0))
    assert array.spill[victim_row] == [fillers[0], entry] and array.toggle == 1


def replace_parity(entry):
    return m.Entry(entry.size, entry.ctx, entry.vpn, entry.ppn, entry.perm, bad_parity=True)


# INVALIDATES
def test_invalidate_by_address_covers_every_size():
    pages = [m.Page(4, 0x8000, m.SIZE_4K, 1, 0), m.Page(4, 0x8010, m.SIZE_64K, 2, 0), m.Page(4, 0x8200, m.SIZE_2M, 3, 0),
             m.Page(5, 0x8000, m.SIZE_4K, 4, 0)]
    tlb = make_tlb(*pages)
    for page in pages:
        tlb.serial_lookup(page.ctx, page.va())
    cleared = tlb.invalidate(m.INV_ADDR, 4, 0x8013)
    assert [entry.size for _, entry in cleared] == [m.SIZE_64K]
    tlb.invalidate(m.INV_ADDR, 4, 0x83FF)
    assert tlb.serial_lookup(4, 0x8200 << 12).kind == "miss"
    assert tlb.serial_lookup(4, 0x8000 << 12).kind == "hit"
    tlb.invalidate(m.INV_CTX, 4)
    assert tlb.find(4, 0x8000 << 12) is None and tlb.find(5, 0x8000 << 12) is not None
    tlb.invalidate(3, 0)
    assert all(not list(array.entries()) for array in tlb.slices)


def test_marked_miss_is_not_installed():
    # A 4 KB miss in a 2 MB page, then an invalidate by another address of that region.
    page = m.Page(1, 0x200, m.SIZE_2M, 0x7000, 1)
    tlb = make_tlb(page)
    before = tlb.lookup(1, 0x205000)
    tlb.page_table.remap(1, 0x200, 0x1000)
    tlb.invalidate(m.INV_ADDR, 1, 0x200)
    assert tlb.lookup(1, 0x205000).kind == "miss"
    stale = tlb.fill(before.miss)
    assert stale == [m.response_for(page.translation, 0x205)]
    after = tlb.serial_lookup(1, 0x200000)
    assert after.kind == "miss" and after.response.ppn == 0x6000


def test_marking_rules():
    tlb = make_tlb()
    near = tlb.lookup(1, 0x205000).miss
    far = tlb.lookup(1, 0x405000).miss
    other = tlb.lookup(2, 0x205000).miss
    tlb.invalidate(m.INV_ADDR, 1, 0x3FF)
    assert (near.marked, far.marked, other.marked) == (True, False, False)
    tlb.invalidate(m.INV_CTX, 2)
    assert other.marked and not far.marked
    tlb.invalidate(m.INV_ALL, 0)
    assert far.marked


def test_fill_under_active_invalidate_drops_covered_victim():
    victim, new = find_pair(lambda a, b: same_main_row(a, b) and a[0] != b[0])
    pages = [m.Page(c, v, s, 0x300 + i, 1) for i, (c, v, s) in enumerate((victim, new))]
    tlb = make_tlb(*pages)
    tlb.serial_lookup(victim[0], pages[0].va())
    pending = tlb.lookup(new[0], pages[1].va())
    tlb.fill(pending.miss, active_invalidate=(m.INV_CTX, victim[0], 0))
    assert tlb.find(victim[0], pages[0].va()) is None
    assert tlb.find(new[0], pages[1].va()) is not None


# PARITY
def test_parity_error_counts_as_miss_and_clears():
    page = m.Page(6, 0x6000, m.SIZE_4K, 0x66, 1)
    tlb = make_tlb(page)
    tlb.write_register(m.REG_ERR_INJECT, 1 | (m.slice_of(page.vpn, page.ctx) << 4))
    tlb.serial_lookup(page.ctx, page.va())
    assert tlb.read_register(m.REG_ERR_INJECT) & 1 == 0
    again = tlb.serial_lookup(page.ctx, page.va())
    assert again.kind == "miss" and again.parity_error and tlb.parity_count == 1
    assert tlb.serial_lookup(page.ctx, page.va()).kind == "hit" and tlb.parity_count == 1
    tlb.write_register(m.REG_PARITY_COUNT, 0x1234)
    assert tlb.read_register(m.REG_PARITY_COUNT) == 0


def test_injection_into_spill_victim():
    first, second = find_pair(same_main_row)
    pages = [m.Page(c, v, s, 0x500 + i, 1) for i, (c, v, s) in enumerate((first, second))]
    tlb = make_tlb(*pages)
    tlb.serial_lookup(first[0], pages[0].va())
    tlb.write_register(m.REG_ERR_INJECT, 3 | (m.slice_of(first[1], first[0]) << 4))
    tlb.serial_lookup(second[0], pages[1].va())
    assert tlb.read_register(m.REG_ERR_INJECT) & 1 == 0
    result = tlb.serial_lookup(first[0], pages[0].va())
    assert result.kind == "miss" and tlb.parity_count == 1


def test_counters_saturate_and_reset():
    tlb = make_tlb()
    for _ in range(0x10005):
        tlb.drop_fill()
    assert tlb.read_register(m.REG_FILL_DROP_COUNT) == 0xFFFF
    tlb.core_reset()
    assert tlb.read_register(m.REG_FILL_DROP_COUNT) == 0
    assert tlb.read_register(m.REG_ID) == m.ID_VALUE and tlb.read_register(0x20) == 0


# ORDERING
def test_old_translation_allowed_until_inv_done():
    history = m.PageHistory(m.Translation(0, 0x10, 1))
    history.remap(m.Translation(0, 0x20, 1))
    old = m.Response(0x10, 0, 1, False)
    new = m.Response(0x20, 0, 1, False)
    assert m.response_allowed(history, 0, 100, old) and m.response_allowed(history, 0, 100, new)
    history.retire(150)
    assert m.response_allowed(history, 0, 150, old)
    assert not m.response_allowed(history, 0, 151, old)
    assert m.response_allowed(history, 0, 151, new)


def test_page_table_rejects_overlap():
    table = m.PageTable([m.Page(1, 0x200, m.SIZE_2M, 0, 0)])
    with pytest.raises(ValueError):
        table.add(m.Page(1, 0x210, m.SIZE_64K, 0, 0))
    table.add(m.Page(2, 0x210, m.SIZE_64K, 0, 0))
    with pytest.raises(ValueError):
        table.add(m.Page(2, 0x200, m.SIZE_2M, 0, 0))


def test_every_bank_base_reaches_every_slice_in_one_context():
    # The slice and bank folds must stay independent for a fixed context, or a
    # context reaches only half of a slice's main entries.
    rng = random.Random(11)
    for ctx in (0, 1, 0x5A, 0xFF):
        seen = set()
        for _ in range(4000):
            vpn = rng.randrange(1 << 37)
            seen.add((m.slice_of(vpn, ctx), m.bank_base_of(vpn)))
        assert len(seen) == 32
