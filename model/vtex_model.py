#!/usr/bin/env python3
# ============================================================================
# vtex_model.py    Reference model of the Velella-TEX texture unit
# ============================================================================

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

# ============================================================================
# Sizes
# ============================================================================

SECTOR_BITS       = 512
HEADER_BITS       = 11
SUBBLOCK_BITS     = 44
BLOCK_INDEX_BITS  = 24
LINE_ADDRESS_BITS = 34
DESCRIPTORS       = 8

# Subblocks held by each sector, by metadata code
SECTOR_SUBBLOCKS = {
    0: [[0, 1, 2, 3]],
    1: [[0, 1], [2, 3]],
    2: [[0, 1], [2], [3]],
    3: [[0], [1], [2], [3]],
}


def sector_of_subblock(code, subblock):
    for sector, held in enumerate(SECTOR_SUBBLOCKS[code]):
        if subblock in held:
            return sector
    raise ValueError(f"subblock {subblock} not held by code {code}")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ============================================================================
# Request, result and descriptor words
# ============================================================================

@dataclass
class Request:
    u0: int
    v0: int
    u1: int
    v1: int
    desc: int
    tag: int
    enable: int
    wrap_u: int
    wrap_v: int
    point: int

    def coordinates(self, pixel):
        return (self.u0, self.v0) if pixel == 0 else (self.u1, self.v1)


def parse_request(word):
    return Request(
        u0     = signed(word, 24),
        v0     = signed(word >> 24, 24),
        u1     = signed(word >> 48, 24),
        v1     = signed(word >> 72, 24),
        desc   = (word >> 96) & 0x7,
        tag    = (word >> 99) & 0xFF,
        enable = (word >> 107) & 0x3,
        wrap_u = (word >> 109) & 0x1,
        wrap_v = (word >> 110) & 0x1,
        point  = (word >> 111) & 0x1,
    )


def pack_request(request):
    word = request.u0 & 0xFFFFFF
    word |= (request.v0 & 0xFFFFFF) << 24
    word |= (request.u1 & 0xFFFFFF) << 48
    word |= (request.v1 & 0xFFFFFF) << 72
    word |= (request.desc & 0x7) << 96
    word |= (request.tag & 0xFF) << 99
    word |= (request.enable & 0x3) << 107
    word |= (request.wrap_u & 0x1) << 109
    word |= (request.wrap_v & 0x1) << 110
    word |= (request.point & 0x1) << 111
    return word


def pack_result(pixel0, pixel1, tag):
    return (pixel0 & 0xFFFFFFFF) | (pixel1 & 0xFFFFFFFF) << 32 | (tag & 0xFF) << 64


@dataclass
class Descriptor:
    data_base: int
    meta_base: int
    width_m1: int
    height_m1: int
    pitch_shift: int
    enable: int

    def words(self):
        return [
            self.data_base & 0xFFFFFFFF,
            self.meta_base & 0xFFFFFFFF,
            (self.width_m1 & 0x3FFF) | (self.height_m1 & 0x3FFF) << 16,
            (self.pitch_shift & 0xF) | (self.enable & 0x1) << 31,
        ]


def descriptor_from_words(words):
    return Descriptor(
        data_base   = words[0] & 0xFFFFFFFF,
        meta_base   = words[1] & 0xFFFFFFFF,
        width_m1    = words[2] & 0x3FFF,
        height_m1   = (words[2] >> 16) & 0x3FFF,
        pitch_shift = words[3] & 0xF,
        enable      = (words[3] >> 31) & 0x1,
    )


# ============================================================================
# Footprint and addressing modes
# ============================================================================

def footprint(coordinate, point):
    """Return (c0, c1, fraction) of one coordinate in 1/256 texel."""
    if point:
        c0 = coordinate >> 8
        return c0, c0, 0
    shifted = coordinate - 128
    c0 = shifted >> 8
    return c0, c0 + 1, shifted & 0xFF


def map_coordinate(coordinate, size_m1, wrap):
    if wrap:
        coordinate &= size_m1
    if coordinate < 0:
        return 0
    if coordinate > size_m1:
        return size_m1
    return coordinate


# ============================================================================
# Surface layout
# ============================================================================

@dataclass(frozen=True)
class TexelAddress:
    block_index: int
    block_addr: int
    line_addr: int
    line_block: int
    subblock: int
    texel: int


def texel_address(x, y, descriptor):
    block_index = ((y >> 3) << descriptor.pitch_shift) + (x >> 3)
    block_index &= (1 << BLOCK_INDEX_BITS) - 1
    block_addr = (descriptor.data_base + block_index) & 0xFFFFFFFF
    line_addr = ((descriptor.meta_base << 2) + (block_index >> 8)) & ((1 << LINE_ADDRESS_BITS) - 1)
    subblock = 2 * ((y >> 2) & 1) + ((x >> 2) & 1)
    texel = 4 * (y & 3) + (x & 3)
    return TexelAddress(block_index, block_addr, line_addr, block_index & 0xFF, subblock, texel)


def sector_address(block_addr, sector):
    """Sector address as byte address bits 39:6."""
    return (block_addr << 2) | sector


def metadata_code(line, line_block):
    return (line >> (2 * line_block)) & 0x3


# ============================================================================
# Sector decode
# ============================================================================

def field(sector, offset, width):
    """Bits offset+width-1:offset of a sector, bits at and above 512 read as zero."""
    sector &= (1 << SECTOR_BITS) - 1
    return (sector >> offset) & ((1 << width) - 1)


def parse_headers(sector, held):
    """Return [(base, width)] for headers (j, c) in order."""
    headers = []
    for j in range(held):
        for c in range(4):
            header = field(sector, SUBBLOCK_BITS * j + HEADER_BITS * c, HEADER_BITS)
            headers.append((header & 0xFF, header >> 8))
    return headers


def decode_compressed(sector, held, position, texel):
    headers = parse_headers(sector, held)
    value = 0
    width_sum = 0
    for index, (base, width) in enumerate(headers):
        j, c = divmod(index, 4)
        if j == position:
            offset = SUBBLOCK_BITS * held + 16 * width_sum + texel * width
            residual = signed(field(sector, offset, width), width) if width else 0
            value |= ((base + residual) & 0xFF) << (8 * c)
        width_sum += width
    return value


def decode_raw(sector, texel):
    return field(sector, 32 * texel, 32)


def decode_texel(code, sector_index, sector, subblock, texel):
    if code == 3:
        return decode_raw(sector, texel)
    held = SECTOR_SUBBLOCKS[code][sector_index]
    return decode_compressed(sector, len(held), held.index(subblock), texel)


# ============================================================================
# Encoder
# ============================================================================

def channel_header(values):
    """Smallest two's-complement width over a cyclic range, or width 8 if none."""
    distinct = sorted(set(values))
    gap_after = 0
    largest_gap = -1
    for index, value in enumerate(distinct):
        gap = (distinct[(index + 1) % len(distinct)] - value) % 256 or 256
        if gap > largest_gap:
            largest_gap = gap
            gap_after = index
    start = distinct[(gap_after + 1) % len(distinct)]
    span = 256 - largest_gap
    width = span.bit_length()
    base = start if width == 0 else (start + (1 << (width - 1))) & 0xFF
    return base, width


def compressed_bits(widths):
    return SUBBLOCK_BITS * (len(widths) // 4) + 16 * sum(widths)


def pack_compressed(subblock_texels):
    """Pack [16 texels] per held subblock into one sector; return (sector, used bits)."""
    headers = []
    for texels in subblock_texels:
        for c in range(4):
            headers.append(channel_header([(texel >> (8 * c)) & 0xFF for texel in texels]))
    held = len(subblock_texels)
    sector = 0
    for index, (base, width) in enumerate(headers):
        sector |= (base | width << 8) << (HEADER_BITS * index)
    offset = SUBBLOCK_BITS * held
    for index, (base, width) in enumerate(headers):
        j, c = divmod(index, 4)
        for texel in subblock_texels[j]:
            value = (texel >> (8 * c)) & 0xFF
            if width:
                half = 1 << (width - 1)
                residual = ((value - base + half) & 0xFF) - half
                sector |= (residual & ((1 << width) - 1)) << offset
            offset += width
    return sector, offset


def block_fits(code, widths_by_subblock):
    for held in SECTOR_SUBBLOCKS[code]:
        widths = [w for s in held for w in widths_by_subblock[s]]
        if max(widths) > 7 or compressed_bits(widths) > SECTOR_BITS:
            return False
    return True


def encode_block(subblocks):
    """Encode four subblocks of 16 RGBA texels; return (code, sectors, used bits)."""
    widths_by_subblock = []
    for texels in subblocks:
        widths_by_subblock.append(
            [channel_header([(t >> (8 * c)) & 0xFF for t in texels])[1] for c in range(4)])

    code = 3
    for candidate in range(3):
        if block_fits(candidate, widths_by_subblock):
            code = candidate
            break

    sectors = []
    used = []
    for held in SECTOR_SUBBLOCKS[code]:
        if code == 3:
            sector = 0
            for t, texel in enumerate(subblocks[held[0]]):
                sector |= texel << (32 * t)
            sectors.append(sector)
            used.append(SECTOR_BITS)
        else:
            sector, bits = pack_compressed([subblocks[s] for s in held])
            sectors.append(sector)
            used.append(bits)
    return code, sectors, used


# ============================================================================
# Filter
# ============================================================================

def filter_channel(t0, t1, t2, t3, fx, fy):
    h0 = t0 * (256 - fx) + t1 * fx
    h1 = t2 * (256 - fx) + t3 * fx
    return (h0 * (256 - fy) + h1 * fy + 32768) >> 16


def filter_pixel(texels, fx, fy):
    result = 0
    for c in range(4):
        channel = [(texel >> (8 * c)) & 0xFF for texel in texels]
        result |= filter_channel(*channel, fx, fy) << (8 * c)
    return result


# ============================================================================
# Passes and sampling
# ============================================================================

@dataclass
class Pass:
    empty: bool
    block_addr: int = 0
    line_addr: int = 0
    code: int = 0
    sector: int = 0
    mask: int = 0
    last: bool = False

    @property
    def sector_addr(self):
        return sector_address(self.block_addr, self.sector)


class Memory(dict):
    """Sector index (byte address / 64) to a 512-bit little-endian value."""

    def read(self, address):
        if address not in self:
            raise KeyError(f"sector 0x{address:x} (byte 0x{address << 6:x}) not in memory")
        return self[address]


def request_texels(request, descriptor):
    """Return [(texel number, TexelAddress)] of the enabled texels, and fractions by pixel."""
    texels = []
    fractions = []
    for pixel in range(2):
        u, v = request.coordinates(pixel)
        x0, x1, fx = footprint(u, request.point)
        y0, y1, fy = footprint(v, request.point)
        fractions.append((fx, fy))
        if not (request.enable >> pixel) & 1:
            continue
        xs = [map_coordinate(x, descriptor.width_m1, request.wrap_u) for x in (x0, x1)]
        ys = [map_coordinate(y, descriptor.height_m1, request.wrap_v) for y in (y0, y1)]
        for k, (x, y) in enumerate([(xs[0], ys[0]), (xs[1], ys[0]), (xs[0], ys[1]), (xs[1], ys[1])]):
            texels.append((4 * pixel + k, texel_address(x, y, descriptor)))
    return texels, fractions


def request_passes(request, descriptors, memory):
    descriptor = descriptors[request.desc]
    texels, _ = request_texels(request, descriptor)
    if not descriptor.enable or not texels:
        return [Pass(empty=True, last=True)]

    blocks = []
    for _, address in texels:
        if address.block_index not in blocks:
            blocks.append(address.block_index)

    passes = []
    for block_index in blocks:
        in_block = [(n, a) for n, a in texels if a.block_index == block_index]
        first = in_block[0][1]
        code = metadata_code(memory.read(first.line_addr), first.line_block)
        sectors = sorted({sector_of_subblock(code, a.subblock) for _, a in in_block})
        for sector in sectors:
            mask = 0
            for n, a in in_block:
                if sector_of_subblock(code, a.subblock) == sector:
                    mask |= 1 << n
            passes.append(Pass(False, first.block_addr, first.line_addr, code, sector, mask))
    passes[-1].last = True
    return passes


def sample(word, descriptors, memory):
    request = parse_request(word)
    descriptor = descriptors[request.desc]
    if not descriptor.enable:
        return pack_result(0, 0, request.tag)

    texels, fractions = request_texels(request, descriptor)
    values = {}
    for n, address in texels:
        code = metadata_code(memory.read(address.line_addr), address.line_block)
        sector_index = sector_of_subblock(code, address.subblock)
        sector = memory.read(sector_address(address.block_addr, sector_index))
        values[n] = decode_texel(code, sector_index, sector, address.subblock, address.texel)

    pixels = [0, 0]
    for pixel in range(2):
        if (request.enable >> pixel) & 1:
            fx, fy = fractions[pixel]
            pixels[pixel] = filter_pixel([values[4 * pixel + k] for k in range(4)], fx, fy)
    return pack_result(pixels[0], pixels[1], request.tag)


# ============================================================================
# Case files
# ============================================================================

def read_hex_lines(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_descriptors(path):
    words = read_hex_lines(path)
    return [descriptor_from_words(words[4 * n:4 * n + 4]) for n in range(DESCRIPTORS)]


def read_memory(path):
    memory = Memory()
    address = 0
    for token in Path(path).read_text().split():
        if token.startswith("@"):
            address = int(token[1:], 16)
        else:
            memory[address] = int(token, 16)
            address += 1
    return memory


def load_cases(directory):
    directory = Path(directory)
    descriptors = read_descriptors(directory / "format_desc.hex")
    memory = read_memory(directory / "format_memory.hex")
    requests = read_hex_lines(directory / "format_requests.hex")
    return descriptors, memory, requests


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Velella-TEX reference model")
    parser.add_argument("command", choices=["results", "passes", "check"])
    parser.add_argument("cases", help="folder holding the format_*.hex files")
    args = parser.parse_args()

    descriptors, memory, requests = load_cases(args.cases)

    if args.command == "results":
        for word in requests:
            print(f"{sample(word, descriptors, memory):018x}")
        return 0

    if args.command == "passes":
        for number, word in enumerate(requests):
            passes = request_passes(parse_request(word), descriptors, memory)
            sectors = " ".join("empty" if p.empty else f"{p.sector_addr << 6:010x}/{p.mask:02x}" for p in passes)
            print(f"{number:3d} {len(passes)} {sectors}")
        return 0

    expected = read_hex_lines(Path(args.cases) / "format_results.hex")
    failed = 0
    for number, word in enumerate(requests):
        result = sample(word, descriptors, memory)
        if number >= len(expected) or result != expected[number]:
            failed += 1
            print(f"request {number}: model {result:018x}")
    print(f"{len(requests) - failed} results match, {failed} differ")
    return 1 if failed or len(expected) != len(requests) else 0


if __name__ == "__main__":
    sys.exit(main())
