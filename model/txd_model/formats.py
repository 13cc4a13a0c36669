"""Format codes of the texture block decoder, as in the interface specification."""

BC1 = 0
BC2 = 1
BC3 = 2
BC4_UNORM = 3
BC4_SNORM = 4
BC5_UNORM = 5
BC5_SNORM = 6
BC6H_UF16 = 7
BC6H_SF16 = 8
BC7 = 9
ETC2_RGB8 = 10
ETC2_RGB8A1 = 11
ETC2_RGBA8 = 12
EAC_R11_UNORM = 13
EAC_R11_SNORM = 14
EAC_RG11_UNORM = 15
EAC_RG11_SNORM = 16
ASTC_BASE = 32
ASTC_SRGB_BASE = 48

ASTC_FOOTPRINTS = [
    (4, 4), (5, 4), (5, 5), (6, 5), (6, 6), (8, 5), (8, 6), (8, 8),
    (10, 5), (10, 6), (10, 8), (10, 10), (12, 10), (12, 12),
]

HALF_FORMATS = {BC1, BC4_UNORM, BC4_SNORM, ETC2_RGB8, ETC2_RGB8A1, EAC_R11_UNORM, EAC_R11_SNORM}
SIGNED_FORMATS = {BC4_SNORM, BC5_SNORM, EAC_R11_SNORM, EAC_RG11_SNORM}

NAMES = {
    BC1: "bc1", BC2: "bc2", BC3: "bc3", BC4_UNORM: "bc4u", BC4_SNORM: "bc4s",
    BC5_UNORM: "bc5u", BC5_SNORM: "bc5s", BC6H_UF16: "bc6hu", BC6H_SF16: "bc6hs",
    BC7: "bc7", ETC2_RGB8: "etc2rgb", ETC2_RGB8A1: "etc2a1", ETC2_RGBA8: "etc2rgba",
    EAC_R11_UNORM: "eacr11u", EAC_R11_SNORM: "eacr11s", EAC_RG11_UNORM: "eacrg11u",
    EAC_RG11_SNORM: "eacrg11s",
}
for index, (width, height) in enumerate(ASTC_FOOTPRINTS):
    NAMES[ASTC_BASE + index] = f"astc{width}x{height}"
    NAMES[ASTC_SRGB_BASE + index] = f"astc{width}x{height}srgb"


def is_astc(code):
    return code & 0x20 != 0 and code & 0x0F < len(ASTC_FOOTPRINTS)


def astc_footprint(code):
    return ASTC_FOOTPRINTS[code & 0x0F]


def astc_is_srgb(code):
    return code & 0x10 != 0


def supported(code):
    return code in NAMES


def key_tile(code, tile):
    """Tile bits that take part in the key: unused bits read as zero."""
    if is_astc(code):
        return tile
    if code in HALF_FORMATS:
        return tile & 1
    return 0
