#!/usr/bin/env python3
# ============================================================================
# gen_cases.py    Generator of the format test cases
# ============================================================================

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import vtex_model as model

SEED          = 20240611
REQUESTS      = 512
MEMORY_LIMIT  = 1 << 16

# ============================================================================
# Surfaces
# ============================================================================

# Descriptor 6 starts 4 blocks below 2^32, so its block addresses wrap to
# the bottom of memory. Its requests keep y at 8 or more, clear of the four
# blocks of row 0 that do not wrap.
DESCRIPTORS = [
    #                data_base    meta_base  width_m1  height_m1  pitch  enable
    model.Descriptor(0x00000200,  0x00000100,     255,       127,     5,      1),
    model.Descriptor(0x00000400,  0x00000110,      63,        63,     3,      1),
    model.Descriptor(0x00000500,  0x00000120,      99,       999,     4,      1),
    model.Descriptor(0x00000D00,  0x00000130,      63,        63,     3,      1),
    model.Descriptor(0x00000E00,  0x00000140,      63,        63,     3,      1),
    model.Descriptor(0x00001000,  0x00000150,   16383,        15,    11,      1),
    model.Descriptor(0xFFFFFFFC,  0x00000160,     127,        63,     2,      1),
    model.Descriptor(0x00000200,  0x00000100,     255,       127,     5,      0),
]

STYLES = ["mixed", "constant", "mixed", "raw", "crafted", "mixed", "mixed", "mixed"]

CONSTANT_TEXEL = 0x81_7F_00_FF

# ============================================================================
# Requests
# ============================================================================


def make_request(desc, u0, v0, u1, v1, enable=3, wrap_u=0, wrap_v=0, point=0):
    return model.Request(u0, v0, u1, v1, desc, 0, enable, wrap_u, wrap_v, point)


def random_modes(rng):
    return dict(wrap_u=rng.getrandbits(1), wrap_v=rng.getrandbits(1), point=int(rng.random() < 0.25))


def random_enable(rng):
    return rng.choice([3, 3, 3, 3, 3, 1, 2])


def near(rng, u, v, reach):
    return u + rng.randint(-reach, reach), v + rng.randint(-reach, reach)


def surface_requests(rng, desc, count, margin, reach):
    descriptor = DESCRIPTORS[desc]
    width = descriptor.width_m1 + 1
    height = descriptor.height_m1 + 1
    requests = []
    for _ in range(count):
        u0 = rng.randint(-margin * 256, (width + margin) * 256)
        v0 = rng.randint(-margin * 256, (height + margin) * 256)
        u1, v1 = near(rng, u0, v0, reach)
        requests.append(make_request(desc, u0, v0, u1, v1, random_enable(rng), **random_modes(rng)))
    return requests


def constant_requests(rng):
    requests = []
    for step in range(40):
        fraction_u = (step * 7) & 0xFF
        fraction_v = (step * 13 + 5) & 0xFF
        u0 = (rng.randint(0, 63) << 8) | fraction_u
        v0 = (rng.randint(0, 63) << 8) | fraction_v
        u1 = (rng.randint(-8, 71) << 8) | (255 - fraction_u)
        v1 = (rng.randint(-8, 71) << 8) | (255 - fraction_v)
        requests.append(make_request(1, u0, v0, u1, v1, 3, step & 1, (step >> 1) & 1, int(step % 5 == 4)))
    return requests


def edge_requests(rng):
    """Non-power-of-two surface, coordinates around and beyond each edge."""
    descriptor = DESCRIPTORS[2]
    width = descriptor.width_m1 + 1
    height = descriptor.height_m1 + 1
    requests = []
    for number in range(60):
        u0 = rng.choice([rng.randint(-3, 3), rng.randint(width - 3, width + 3), rng.randint(-200, 300)]) * 256
        v0 = rng.choice([rng.randint(-3, 3), rng.randint(height - 3, height + 3), rng.randint(-2000, 3000)]) * 256
        u0 += rng.choice([0, 0x7F, 0x80, 0x81, rng.randint(0, 255)])
        v0 += rng.choice([0, 0x7F, 0x80, 0x81, rng.randint(0, 255)])
        u1, v1 = near(rng, u0, v0, 1024)
        requests.append(make_request(2, u0, v0, u1, v1, random_enable(rng),
                                     number & 1, (number >> 1) & 1, int(number % 7 == 3)))
    return requests


def multipass_requests(rng, desc, count):
    """Footprints on subblock and block corners, up to eight sectors."""
    requests = []
    for number in range(count):
        corners = []
        for _ in range(2):
            bx = rng.randint(0, 7)
            by = rng.randint(0, 7)
            kind = rng.choice(["block", "block", "subblock", "edge", "inside"])
            if kind == "block":
                corners.append(((8 * bx) << 8, (8 * by) << 8))
            elif kind == "subblock":
                corners.append(((8 * bx + 4) << 8, (8 * by + 4) << 8))
            elif kind == "edge":
                corners.append(((8 * bx) << 8, ((8 * by + 4) << 8) + rng.randint(-100, 100)))
            else:
                corners.append((rng.randint(0, 64 * 256), rng.randint(0, 64 * 256)))
        (u0, v0), (u1, v1) = corners
        point = int(number % 9 == 8)
        requests.append(make_request(desc, u0, v0, u1, v1, random_enable(rng), number & 1, 0, point))
    return requests


def extreme_requests(rng):
    """Coordinates at the ends of the 16.8 range on a 16384 x 16 surface."""
    extremes = [0x7FFFFF, -0x800000, -0x7FFFFF, 0x7FFF80, 0x7FFF7F, 0, 0x7F, 0x80, 0x81, -1, -0x80, -0x81,
                16383 << 8, (16383 << 8) + 0x80, (16384 << 8) + 0x80, 15 << 8, (15 << 8) + 0x80, 16 << 8]
    requests = []
    for number in range(50):
        u0 = rng.choice(extremes)
        v0 = rng.choice(extremes)
        u1 = rng.choice(extremes + [rng.randint(-0x800000, 0x7FFFFF)])
        v1 = rng.choice(extremes + [rng.randint(0, 16 << 8)])
        requests.append(make_request(5, u0, v0, u1, v1, random_enable(rng),
                                     number & 1, (number >> 1) & 1, int(number % 4 == 3)))
    return requests


def wrapped_base_requests(rng):
    requests = []
    for number in range(40):
        u0 = rng.randint(-4 * 256, 140 * 256)
        v0 = rng.randint(9 * 256, 80 * 256)
        u1, v1 = near(rng, u0, v0, 2048)
        v1 = max(v1, 9 * 256)
        requests.append(make_request(6, u0, v0, u1, v1, random_enable(rng), number & 1, 0, int(number % 6 == 5)))
    return requests


def straddle_requests(rng):
    """Point samples of the texel whose red field crosses bit 512 (see straddle_sectors)."""
    requests = []
    for number in range(8):
        bx = rng.choice([0, 4])
        by = rng.randint(0, 7)
        u0 = ((8 * bx + 5) << 8) + 0x80
        v0 = ((8 * by + 1) << 8) + 0x80
        u1, v1 = near(rng, u0, v0, 512)
        requests.append(make_request(4, u0, v0, u1, v1, 3, 0, 0, number & 1))
    return requests


def special_requests(rng):
    """Disabled descriptor and requests with no enabled pixel."""
    requests = []
    for number in range(12):
        u0, v0 = rng.randint(0, 255 * 256), rng.randint(0, 127 * 256)
        requests.append(make_request(7, u0, v0, u0 + 256, v0, rng.choice([0, 1, 2, 3]),
                                     number & 1, 0, number & 1))
    for number in range(16):
        desc = rng.choice([0, 1, 2, 3, 4, 5])
        u0, v0 = rng.randint(0, 60 * 256), rng.randint(0, 12 * 256)
        requests.append(make_request(desc, u0, v0, u0 + 300, v0 + 300, 0, **random_modes(rng)))
    return requests


def build_requests(rng):
    groups = [
        surface_requests(rng, 0, 150, 3, 2048),
        constant_requests(rng),
        edge_requests(rng),
        multipass_requests(rng, 3, 60),
        surface_requests(rng, 4, 60, 2, 4096),
        straddle_requests(rng),
        extreme_requests(rng),
        wrapped_base_requests(rng),
        special_requests(rng),
    ]
    requests = [r for group in groups for r in group]
    requests += multipass_requests(rng, 0, REQUESTS - len(requests))

    # Runs of eight keep some locality between misses
    runs = [requests[i:i + 8] for i in range(0, len(requests), 8)]
    rng.shuffle(runs)
    requests = [r for run in runs for r in run]

    for number, request in enumerate(requests):
        request.tag = number & 0xFF
        for name in ("u0", "v0", "u1", "v1"):
            value = getattr(request, name)
            setattr(request, name, max(-0x800000, min(0x7FFFFF, value)))
    return requests


# ============================================================================
# Block contents
# ============================================================================

def channel_values(rng, width):
    """16 channel values whose smallest two's-complement width is exactly width."""
    base = rng.randint(0, 255)
    if width == 0:
        return [base] * 16
    if width == 8:
        values = [rng.randint(0, 255) for _ in range(16)]
        values[rng.randint(0, 7)] = base
        values[rng.randint(8, 15)] = (base + 128) & 0xFF
        return values
    half = 1 << (width - 1)
    residuals = [rng.randint(-half, half - 1) for _ in range(16)]
    low, high = rng.sample(range(16), 2)
    residuals[low] = -half
    residuals[high] = half - 1
    return [(base + r) & 0xFF for r in residuals]


def target_widths(rng, code):
    """Channel widths of four subblocks that make the encoder choose code."""
    while True:
        if code == 0:
            widths = [rng.choice([0, 0, 1, 1, 2, 3]) for _ in range(16)]
        elif code == 1:
            widths = [rng.randint(0, 6) for _ in range(16)]
        elif code == 2:
            widths = [rng.randint(0, 5) for _ in range(8)] + [rng.randint(3, 7) for _ in range(8)]
        else:
            widths = [rng.randint(4, 7) for _ in range(16)]
        halves = sum(widths[:8]), sum(widths[8:])
        if code == 0 and sum(widths) <= 21:
            return widths
        if code == 1 and sum(widths) > 21 and max(halves) <= 26:
            return widths
        if code == 2 and halves[0] <= 26 and halves[1] > 26:
            return widths
        if code == 3 and halves[0] > 26:
            return widths


def assemble(channels):
    """channels[s][c] = 16 values; return four subblocks of 16 RGBA texels."""
    return [[sum(channels[s][c][t] << (8 * c) for c in range(4)) for t in range(16)] for s in range(4)]


def mixed_block(rng):
    code = rng.choice([0, 0, 1, 1, 2, 2, 3])
    widths = target_widths(rng, code)
    channels = [[channel_values(rng, widths[4 * s + c]) for c in range(4)] for s in range(4)]
    return assemble(channels)


def raw_block(rng):
    kind = rng.choice(["noise", "one_channel", "capacity"])
    if kind == "noise":
        return [[rng.getrandbits(32) for _ in range(16)] for _ in range(4)]
    if kind == "capacity":
        return assemble([[channel_values(rng, w) for w in target_widths(rng, 3)[4 * s:4 * s + 4]] for s in range(4)])

    # One channel of one subblock holds 0 and 128, everything else is narrow
    channels = [[channel_values(rng, rng.randint(0, 2)) for _ in range(4)] for _ in range(4)]
    s = rng.randint(0, 3)
    c = rng.randint(0, 3)
    values = [rng.choice([0, 128, 1, 127]) for _ in range(16)]
    values[rng.randint(0, 7)] = 0
    values[rng.randint(8, 15)] = 128
    channels[s][c] = values
    return assemble(channels)


def crafted_sectors(rng):
    """Arbitrary sector contents under an arbitrary code, decoded as they fall."""
    code = rng.randint(0, 3)
    sectors = []
    for _ in range(code + 1):
        sector = rng.getrandbits(model.SECTOR_BITS)
        if rng.random() < 0.5:
            # Narrow headers, so that most fields lie below bit 512
            for index in range(16):
                sector &= ~(0x7 << (model.HEADER_BITS * index + 8))
                sector |= rng.choice([0, 1, 2, 3, 7]) << (model.HEADER_BITS * index + 8)
        sectors.append(sector)
    return code, sectors


def straddle_sectors(rng):
    """Code 1 block in which texel 5 of subblocks 1 and 3 has its red field across bit 512."""
    sectors = []
    for _ in range(2):
        sector = rng.getrandbits(model.SECTOR_BITS)
        for index, width in enumerate([7, 7, 5, 5, 7]):
            sector &= ~(0x7 << (model.HEADER_BITS * index + 8))
            sector |= width << (model.HEADER_BITS * index + 8)
        sectors.append(sector)
    return 1, sectors


def block_contents(rng, style, address):
    """Return (code, sectors) of one block."""
    if style == "crafted" and address.block_index % 4 == 0:
        return straddle_sectors(rng)
    if style == "crafted":
        return crafted_sectors(rng)
    if style == "constant":
        subblocks = [[CONSTANT_TEXEL] * 16 for _ in range(4)]
    elif style == "raw":
        subblocks = raw_block(rng) if rng.random() < 0.8 else mixed_block(rng)
    else:
        subblocks = mixed_block(rng)

    code, sectors, used = model.encode_block(subblocks)

    # Unused bits of a compressed sector carry noise that a decoder must not read
    for index in range(len(sectors)):
        if used[index] < model.SECTOR_BITS:
            noise = rng.getrandbits(model.SECTOR_BITS - used[index])
            sectors[index] |= noise << used[index]
    return code, sectors


# ============================================================================
# Memory image
# ============================================================================

def build_memory(rng, requests):
    touched = {}
    for request in requests:
        descriptor = DESCRIPTORS[request.desc]
        if not descriptor.enable:
            continue
        texels, _ = model.request_texels(request, descriptor)
        for _, address in texels:
            touched[address.block_addr] = (request.desc, address)

    memory = model.Memory()
    for block_addr in sorted(touched):
        desc, address = touched[block_addr]
        code, sectors = block_contents(rng, STYLES[desc], address)
        if address.line_addr not in memory:
            memory[address.line_addr] = rng.getrandbits(model.SECTOR_BITS)
        line = memory[address.line_addr] & ~(0x3 << (2 * address.line_block))
        memory[address.line_addr] = line | code << (2 * address.line_block)
        for sector, value in enumerate(sectors):
            memory[model.sector_address(block_addr, sector)] = value

    for index in memory:
        if index >= MEMORY_LIMIT:
            raise ValueError(f"sector index 0x{index:x} lies above 4 MB")
    return memory


def memory_text(memory):
    lines = []
    previous = None
    for index in sorted(memory):
        if previous is None or index != previous + 1:
            lines.append(f"@{index:04x}")
        lines.append(f"{memory[index]:0128x}")
        previous = index
    return "\n".join(lines) + "\n"


# ============================================================================
# Coverage
# ============================================================================

def coverage(requests, memory):
    seen = Counter()
    for request in requests:
        descriptor = DESCRIPTORS[request.desc]
        passes = model.request_passes(request, DESCRIPTORS, memory)
        seen[f"passes {len(passes)}"] += 1
        seen[f"enable {request.enable:02b}"] += 1
        seen[f"point {request.point}"] += 1
        seen[f"wrap_u {request.wrap_u} width {'npot' if descriptor.width_m1 & (descriptor.width_m1 + 1) else 'pot'}"] += 1
        seen[f"wrap_v {request.wrap_v}"] += 1
        if not descriptor.enable:
            seen["disabled descriptor"] += 1
        if len({p.block_addr for p in passes}) > 1:
            seen["several blocks"] += 1
        blocks = Counter(p.block_addr for p in passes if not p.empty)
        if blocks and max(blocks.values()) > 1:
            seen["several sectors of a block"] += 1

        texels, _ = model.request_texels(request, descriptor)
        for _, address in texels if descriptor.enable else []:
            code = model.metadata_code(memory.read(address.line_addr), address.line_block)
            seen[f"code {code}"] += 1
            sector_index = model.sector_of_subblock(code, address.subblock)
            sector = memory.read(model.sector_address(address.block_addr, sector_index))
            if code == 3:
                for c in range(4):
                    values = {(model.decode_raw(sector, t) >> (8 * c)) & 0xFF for t in range(16)}
                    if {0, 128} <= values and values <= {0, 1, 127, 128}:
                        seen["raw subblock with 0 and 128"] += 1
                continue
            held = model.SECTOR_SUBBLOCKS[code][sector_index]
            headers = model.parse_headers(sector, len(held))
            position = held.index(address.subblock)
            before = sum(w for _, w in headers[:4 * position])
            for c in range(4):
                width = headers[4 * position + c][1]
                seen[f"width {width}"] += 1
                offset = model.SUBBLOCK_BITS * len(held) + 16 * before + address.texel * width
                if offset < model.SECTOR_BITS < offset + width:
                    seen["field across bit 512"] += 1
                elif offset >= model.SECTOR_BITS:
                    seen["field above bit 512"] += 1
                before += width

    return seen


REQUIRED = (
    [f"code {c}" for c in range(4)] + [f"width {w}" for w in range(8)] + [f"enable {e:02b}" for e in range(4)]
    + [f"passes {n}" for n in range(1, 9)]
    + ["point 0", "point 1", "wrap_v 0", "wrap_v 1", "disabled descriptor", "several blocks",
       "several sectors of a block", "field across bit 512", "field above bit 512", "raw subblock with 0 and 128",
       "wrap_u 0 width pot", "wrap_u 1 width pot", "wrap_u 0 width npot", "wrap_u 1 width npot"]
)

# ============================================================================
# Case files
# ============================================================================


def generate():
    """Return {file name: text} of every case file, and the coverage counts."""
    # No case depends on how a block index wider than 24 bits is truncated
    for descriptor in DESCRIPTORS:
        largest = ((descriptor.height_m1 >> 3) << descriptor.pitch_shift) + (descriptor.width_m1 >> 3)
        if largest >> model.BLOCK_INDEX_BITS:
            raise ValueError(f"block index 0x{largest:x} needs more than {model.BLOCK_INDEX_BITS} bits")

    rng = random.Random(SEED)
    requests = build_requests(rng)
    memory = build_memory(rng, requests)
    words = [model.pack_request(r) for r in requests]
    results = [model.sample(word, DESCRIPTORS, memory) for word in words]

    files = {
        "format_desc.hex":     "".join(f"{w:08x}\n" for d in DESCRIPTORS for w in d.words()),
        "format_memory.hex":   memory_text(memory),
        "format_requests.hex": "".join(f"{w:028x}\n" for w in words),
        "format_results.hex":  "".join(f"{r:018x}\n" for r in results),
    }
    return files, coverage(requests, memory)


def main():
    parser = argparse.ArgumentParser(description="Write the format test cases")
    parser.add_argument("output", nargs="?", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()

    files, seen = generate()
    missing = [item for item in REQUIRED if not seen[item]]
    for item in sorted(seen):
        print(f"{item:40s} {seen[item]:6d}")
    if missing:
        print("not covered: " + ", ".join(missing))
        return 1

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (output / name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
