"""Tile decode: one 4x4 tile of 64-bit texels from a 16-byte word."""

from . import formats


def decode_tile(word, code, tile):
    """Return 16 texels, index 4*y + x, for the 16-byte word `word`."""
    if not formats.supported(code):
        return [0] * 16
    if formats.is_astc(code):
        from . import astc
        return astc.decode_tile(word, code, tile)
    if code in formats.HALF_FORMATS:
        block = word[8:16] if tile & 1 else word[0:8]
    else:
        block = word
    if code in (formats.BC6H_UF16, formats.BC6H_SF16):
        from . import bc6h
        return bc6h.decode(block, code == formats.BC6H_SF16)
    if code <= formats.BC7:
        from . import bc
        return bc.decode(block, code)
    from . import etc
    return etc.decode(block, code)


def quad(texels, quad_field):
    """The four texels of a quad request, k = 2y + x."""
    origin_x = min(quad_field & 3, 2)
    origin_y = min(quad_field >> 2 & 3, 2)
    return [texels[4 * (origin_y + k // 2) + origin_x + k % 2] for k in range(4)]
