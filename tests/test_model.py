# ============================================================================
# test_model.py    Reference model against hand-computed cases
# ============================================================================

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import vtex_model as model


def sector_from_bits(bits):
    """Build a sector from bit numbers, bit k being bit k % 8 of byte k / 8."""
    data = bytearray(64)
    for bit in bits:
        data[bit // 8] |= 1 << (bit % 8)
    return int.from_bytes(data, "little")


def header_bits(position, base, width):
    header = base | width << 8
    return [position + k for k in range(model.HEADER_BITS) if (header >> k) & 1]


# ============================================================================
# Filter
# ============================================================================

def test_weight_of_256_is_exact():
    for texel in range(256):
        assert model.filter_channel(texel, 0, 0, 0, 0, 0) == texel
    assert model.filter_channel(0, 0, 0, 255, 0, 0) == 0


def test_hand_filtered_value():
    # h0 = 3840, h1 = 8960, (3840 * 192 + 8960 * 64 + 32768) >> 16 = 20
    assert model.filter_channel(10, 20, 30, 40, 128, 64) == 20

    # Half a level rounds up: (128 * 256 + 32768) >> 16 = 1
    assert model.filter_channel(1, 0, 0, 0, 128, 0) == 1


def test_constant_surface_at_every_fraction():
    texel = 0x81_7F_00_FF
    line = 0
    sector = sector_from_bits(
        [b for index in range(16) for b in header_bits(11 * index, (texel >> (8 * (index % 4))) & 0xFF, 0)])
    descriptor = model.Descriptor(data_base=0x10, meta_base=0x1, width_m1=7, height_m1=7, pitch_shift=0, enable=1)
    memory = model.Memory({0x4: line, 0x40: sector})
    for fraction in range(256):
        u = (3 << 8) + fraction
        v = (4 << 8) + 255 - fraction
        word = model.pack_request(model.Request(u, v, v, u, 0, fraction, 3, 1, 1, 0))
        assert model.sample(word, [descriptor], memory) == model.pack_result(texel, texel, fraction)


# ============================================================================
# Compressed sector
# ============================================================================

def test_compressed_sector_bit_by_bit():
    # One held subblock: R base 0x10 width 3, G base 0x20 width 0, B base 0xFF
    # width 1, A base 0x80 width 2. Fields of texel 2: R at bits 50..52,
    # B at bit 94, A at bits 112..113.
    bits = header_bits(0, 0x10, 3) + header_bits(11, 0x20, 0) + header_bits(22, 0xFF, 1) + header_bits(33, 0x80, 2)
    sector = sector_from_bits(bits + [50, 52, 94, 113])

    assert model.decode_compressed(sector, 1, 0, 2) == 0x7E_FE_20_0D
    assert model.decode_compressed(sector, 1, 0, 0) == 0x80_FF_20_10
    assert model.decode_texel(2, 2, sector, 3, 2) == 0x7E_FE_20_0D


def test_field_across_bit_512():
    # Four held subblocks; widths 7, 7, 6 before A of subblock 0 put its
    # texel 2 at bits 510..516, so only bits 510 and 511 come from the sector.
    bits = header_bits(0, 0x00, 7) + header_bits(11, 0x00, 7) + header_bits(22, 0x00, 6) + header_bits(33, 0x10, 7)
    sector = sector_from_bits(bits + [510, 511])

    assert (model.decode_compressed(sector, 4, 0, 2) >> 24) == 0x13
    assert (model.decode_compressed(sector, 4, 0, 3) >> 24) == 0x10


def test_raw_texel_order():
    sector = sector_from_bits([32 * 5 + 0, 32 * 5 + 31])
    assert model.decode_raw(sector, 5) == 0x8000_0001
    assert model.decode_raw(sector, 4) == 0


# ============================================================================
# Addressing
# ============================================================================

def test_wrap_of_minus_one():
    assert model.map_coordinate(-1, 63, 1) == 63
    assert model.map_coordinate(-1, 63, 0) == 0
    assert model.footprint(0, 0) == (-1, 0, 128)
    assert model.footprint(0x7F, 1) == (0, 0, 0)


def test_request_fields():
    word = model.pack_request(model.Request(-1, 2, 3, -0x800000, 5, 0xA5, 1, 1, 0, 1))
    assert word >> 96 == (1 << 15) | (1 << 13) | (1 << 11) | (0xA5 << 3) | 5
    assert model.parse_request(word) == model.Request(-1, 2, 3, -0x800000, 5, 0xA5, 1, 1, 0, 1)


# ============================================================================
# Committed cases
# ============================================================================

def test_committed_cases_match_generator():
    files, seen = gen_cases.generate()
    assert not [item for item in gen_cases.REQUIRED if not seen[item]]
    for name, text in files.items():
        assert (ROOT / "tests" / "cases" / name).read_text() == text, name
