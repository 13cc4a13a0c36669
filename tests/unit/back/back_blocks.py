"""Random blocks of every format as d07 and d08 bundles, with the model's sixteen tile texels."""

import random

from txd_model import astc, bc, bc6h, decode, etc, formats

FAMILY = {
    "none": 0, "bc1": 1, "bc2": 2, "bc3": 3, "bc4": 4, "bc5": 5, "bc6h": 6, "bc7": 7,
    "etc2": 8, "eac": 9, "astc": 10,
}
ETC2_MODES = {"individual": 0, "differential": 1, "T": 2, "H": 3, "planar": 4}
ISE_LEVELS = (2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32, 40, 48, 64, 80, 96, 128, 160, 192, 256)

# Order of the fields on a vector line, after the format code.
FIELD_NAMES = (
    "family", "slot", "tile", "id", "unsupported", "error", "mode", "subsets", "shape",
    "rotation", "select", "transformed", "opaque", "void_extent", "precision",
    "alpha_precision", "cem", "colour_count", "colour_range", "weight_range",
    "grid_width", "grid_height", "endpoint", "weight", "partition", "in_footprint",
)


class Bundle:
    def __init__(self, code, tile):
        self.values = {name: 0 for name in FIELD_NAMES}
        self.values["opaque"] = 1
        self.values["in_footprint"] = 0xFFFF
        self.code = code
        self.values["tile"] = tile
        self.endpoint = [0] * 24
        self.weight = [0] * 64
        self.partition = [0] * 16

    def set_half(self, index, value):
        self.endpoint[2 * index] = value & 0xFF
        self.endpoint[2 * index + 1] = value >> 8 & 0xFF

    def line(self, expected):
        self.values["endpoint"] = sum(value << (8 * i) for i, value in enumerate(self.endpoint))
        self.values["weight"] = sum((value & 0x1F) << (5 * i) for i, value in enumerate(self.weight))
        self.values["partition"] = sum(value << (2 * i) for i, value in enumerate(self.partition))
        fields = [f"{self.code:x}"] + [f"{self.values[name]:x}" for name in FIELD_NAMES]
        texels = sum(value << (64 * i) for i, value in enumerate(expected))
        return " ".join(fields + [f"{texels:x}"])


# BC1 TO BC5

def colour_endpoints(bundle, block):
    word = bc.block_int(block)
    bundle.set_half(0, bc.bits(word, 0, 16))
    bundle.set_half(1, bc.bits(word, 16, 16))
    bundle.weight[0:16] = bc.colour_indices(block)


def fill_bc(bundle, block, code):
    if code == formats.BC1:
        bundle.values["family"] = FAMILY["bc1"]
        colour_endpoints(bundle, block[0:8])
    elif code in (formats.BC2, formats.BC3):
        bundle.values["family"] = FAMILY["bc2" if code == formats.BC2 else "bc3"]
        colour_endpoints(bundle, block[8:16])
        if code == formats.BC2:
            word = bc.block_int(block[0:8])
            bundle.weight[16:32] = [bc.bits(word, 4 * t, 4) for t in range(16)]
        else:
            bundle.endpoint[4:6] = block[0:2]
            bundle.weight[16:32] = bc.scalar_indices(block[0:8])
    else:
        two = code in (formats.BC5_UNORM, formats.BC5_SNORM)
        bundle.values["family"] = FAMILY["bc5" if two else "bc4"]
        bundle.endpoint[4:6] = block[0:2]
        bundle.weight[0:16] = bc.scalar_indices(block[0:8])
        if two:
            bundle.endpoint[6:8] = block[8:10]
            bundle.weight[16:32] = bc.scalar_indices(block[8:16])


def fill_bc6h(bundle, block, signed):
    bundle.values["family"] = FAMILY["bc6h"]
    state = bc6h.decode_block(block, signed)
    if state.mode is None:
        bundle.values["error"] = 1
        return
    mode = bc6h.MODES[state.mode]
    bundle.values["mode"] = mode.table_row - 1
    bundle.values["precision"] = mode.precision
    bundle.values["transformed"] = int(mode.transformed)
    bundle.values["subsets"] = 1 if mode.partition_bits else 0
    bundle.values["shape"] = state.partition
    for endpoint, channels in enumerate(state.endpoints):
        for channel, value in enumerate(channels):
            bundle.set_half(3 * endpoint + channel, value & 0xFFFF)
    bundle.weight[0:16] = state.indices
    bundle.partition = list(state.subsets)


def fill_bc7(bundle, block):
    bundle.values["family"] = FAMILY["bc7"]
    word = bc.block_int(block)
    mode = bc.bc7_mode(word)
    if mode is None:
        bundle.values["error"] = 1
        return
    spec = bc.BC7_MODES[mode]
    fields = bc.bc7_fields(word, mode)
    colour_precision = spec.colour_bits
    alpha_precision = spec.alpha_bits
    if fields.pbits[0] is not None:
        colour_precision += 1
        if alpha_precision:
            alpha_precision += 1
    for endpoint, rgb in enumerate(fields.colour):
        values = list(rgb) + [fields.alpha[endpoint]]
        pbit = fields.pbits[endpoint]
        if pbit is not None:
            values = [value << 1 | pbit for value in values]
        if not spec.alpha_bits:
            values[3] = 0
        bundle.endpoint[4 * endpoint:4 * endpoint + 4] = values
    bundle.values.update(mode=mode, precision=colour_precision, alpha_precision=alpha_precision,
                         rotation=fields.rotation, select=fields.selector, shape=fields.partition,
                         subsets=spec.subsets - 1)
    bundle.weight[0:16] = fields.indices
    if fields.second_indices:
        bundle.weight[16:32] = fields.second_indices
    bundle.partition = [bc.subset_of(spec.subsets, fields.partition, t) for t in range(16)]


# ETC2 AND EAC

def fill_etc2_colour(bundle, block, punchthrough):
    word = etc.block_word(block)
    mode = etc.etc2_mode(word, punchthrough)
    bits = bc.bits
    bundle.values["mode"] = ETC2_MODES[mode]
    bundle.values["select"] = bits(word, 32, 1)
    bundle.values["opaque"] = bits(word, 33, 1) if punchthrough else 1
    field = bundle.endpoint
    if mode == "individual":
        for c in range(3):
            field[c] = bits(word, 60 - 8 * c, 4)
            field[3 + c] = bits(word, 56 - 8 * c, 4)
    elif mode == "differential":
        for c in range(3):
            base = bits(word, 59 - 8 * c, 5)
            field[c] = base
            field[3 + c] = base + etc.signed_3(bits(word, 56 - 8 * c, 3))
    elif mode == "T":
        field[0:6] = [bits(word, 59, 2) << 2 | bits(word, 56, 2), bits(word, 52, 4), bits(word, 48, 4),
                      bits(word, 44, 4), bits(word, 40, 4), bits(word, 36, 4)]
        field[6] = bits(word, 34, 2) << 1 | bits(word, 32, 1)
    elif mode == "H":
        field[0:6] = [bits(word, 59, 4), bits(word, 56, 3) << 1 | bits(word, 52, 1),
                      bits(word, 51, 1) << 3 | bits(word, 47, 3),
                      bits(word, 43, 4), bits(word, 39, 4), bits(word, 35, 4)]
        first = field[0] << 8 | field[1] << 4 | field[2]
        second = field[3] << 8 | field[4] << 4 | field[5]
        field[6] = bits(word, 34, 1) << 2 | bits(word, 32, 1) << 1 | int(first >= second)
    else:
        field[0:9] = [bits(word, 57, 6), bits(word, 56, 1) << 6 | bits(word, 49, 6),
                      bits(word, 48, 1) << 5 | bits(word, 43, 2) << 3 | bits(word, 39, 3),
                      bits(word, 34, 5) << 1 | bits(word, 32, 1), bits(word, 25, 7), bits(word, 19, 6),
                      bits(word, 13, 6), bits(word, 6, 7), bits(word, 0, 6)]
    field[9] = bits(word, 37, 3)
    field[10] = bits(word, 34, 3)
    bundle.weight[0:16] = [etc.pixel_index(word, t) for t in range(16)]


def fill_eac_channel(bundle, block, channel):
    base, multiplier, table, indices = etc.eac_fields(block)
    bundle.endpoint[12 + 4 * channel:15 + 4 * channel] = [base, multiplier, table]
    bundle.weight[16 * channel:16 * channel + 16] = indices


def fill_etc(bundle, block, code):
    if code in (formats.ETC2_RGB8, formats.ETC2_RGB8A1, formats.ETC2_RGBA8):
        bundle.values["family"] = FAMILY["etc2"]
        if code == formats.ETC2_RGBA8:
            fill_etc2_colour(bundle, block[8:16], False)
            base, multiplier, table, indices = etc.eac_fields(block[0:8])
            bundle.endpoint[12:15] = [base, multiplier, table]
            bundle.weight[16:32] = indices
        else:
            fill_etc2_colour(bundle, block[0:8], code == formats.ETC2_RGB8A1)
    else:
        bundle.values["family"] = FAMILY["eac"]
        fill_eac_channel(bundle, block[0:8], 0)
        if code in (formats.EAC_RG11_UNORM, formats.EAC_RG11_SNORM):
            fill_eac_channel(bundle, block[8:16], 1)


# ASTC

def fill_astc(bundle, word, code, tile):
    bundle.values["family"] = FAMILY["astc"]
    width, height = formats.astc_footprint(code)
    block = int.from_bytes(bytes(word), "little")
    config = astc.decode_config(block, width, height)
    origin_s = 4 * (tile & 3)
    origin_t = 4 * (tile >> 2 & 3)
    bundle.values["in_footprint"] = sum(
        1 << (4 * y + x) for y in range(4) for x in range(4)
        if origin_s + x < width and origin_t + y < height)

    mode = config.mode
    if mode.void_extent:
        bundle.values["void_extent"] = 1
        colour, error = astc.decode_void_extent(block)
        if error:
            bundle.values["error"] = 1
        for channel in range(4):
            bundle.set_half(channel, astc.bits(block, 64 + 16 * channel, 16))
        return
    if config.error:
        bundle.values["error"] = 1
        return

    colour_stream = astc.bits(block, config.colour_start, config.colour_bits)
    colours = astc.ise_decode(colour_stream, config.colour_levels, config.colour_count)
    bundle.endpoint[0:len(colours)] = colours
    weight_stream = astc.reverse_bits(block, 128) & ((1 << mode.weight_bits) - 1)
    weights = astc.ise_decode(weight_stream, mode.weight_levels, mode.weight_count)
    bundle.weight[0:len(weights)] = weights
    bundle.values.update(
        subsets=config.partitions - 1,
        cem=sum(m << (4 * p) for p, m in enumerate(config.endpoint_modes)),
        colour_count=config.colour_count,
        colour_range=ISE_LEVELS.index(config.colour_levels),
        weight_range=ISE_LEVELS.index(mode.weight_levels),
        grid_width=mode.grid_width,
        grid_height=mode.grid_height,
        select=int(mode.dual_plane),
        rotation=max(config.component, 0),
    )
    small = width * height < astc.SMALL_BLOCK_TEXELS
    for texel in range(16):
        s = origin_s + texel % 4
        t = origin_t + texel // 4
        if s < width and t < height:
            bundle.partition[texel] = astc.select_partition(config.seed, s, t, 0, config.partitions, small)


# BLOCKS

def random_astc_word(rng, code):
    """A legal block nine times in ten, else whatever random bits give."""
    width, height = formats.astc_footprint(code)
    if rng.random() < 0.1:
        return list(rng.getrandbits(128).to_bytes(16, "little"))
    if rng.random() < 0.05:
        colour = rng.getrandbits(64)
        block = 0x1FC | 3 << 10 | 0x1FFF << 12 | 0x1FFF << 25 | 0x1FFF << 38 | 0x1FFF << 51 | colour << 64
        return list(block.to_bytes(16, "little"))
    while True:
        word = list(rng.getrandbits(128).to_bytes(16, "little"))
        if not astc.decode_block(word, width, height, False).error:
            return word


def make_block(rng, code, slot, block_id):
    if formats.is_astc(code):
        word = random_astc_word(rng, code)
        tile = rng.randrange(16)
    else:
        word = list(rng.getrandbits(128).to_bytes(16, "little"))
        if code == formats.BC7 and rng.random() < 0.05:
            word[0] = 0
        tile = rng.randrange(2) if code in formats.HALF_FORMATS else 0
    bundle = Bundle(code, tile)
    bundle.values["slot"] = slot
    bundle.values["id"] = block_id
    if not formats.supported(code):
        bundle.values["unsupported"] = 1
    elif formats.is_astc(code):
        fill_astc(bundle, word, code, tile)
    else:
        block = word[8:16] if code in formats.HALF_FORMATS and tile & 1 else word[0:16]
        if code in (formats.BC6H_UF16, formats.BC6H_SF16):
            fill_bc6h(bundle, block, code == formats.BC6H_SF16)
        elif code == formats.BC7:
            fill_bc7(bundle, block)
        elif code < formats.BC7:
            fill_bc(bundle, block, code)
        else:
            fill_etc(bundle, block, code)
    expected = decode.decode_tile(word, code, tile)
    return bundle.line(expected)


def block_lines(seed, per_format, codes=None):
    rng = random.Random(seed)
    if codes is None:
        codes = sorted(formats.NAMES) + [17, 31, 46, 62]
    lines = []
    for number in range(per_format * len(codes)):
        code = codes[number % len(codes)]
        lines.append(make_block(rng, code, number % 64, number % 8))
    return lines
