"""Texel cache of the texture block decoder as seen at its ports."""

from collections import deque

from . import formats

HIT = "hit"
MISS = "miss"
EITHER = "either"

SET_BLOCK_MASK = 0x3F


def key_of(block, tile, code):
    return (block, formats.key_tile(code, tile), code)


class Cache:
    """Direct-mapped tile cache with in-order responses.

    Without `set_of` the set index is known only in part. The tag holds the
    key without block bits 5:0, and the index is a hash of those bits and the
    tile field, so keys with one tile field and the same block bits 5:0 share a
    set, keys with one tile field and different block bits 5:0 never do, and
    keys with different tile fields may or may not. Outcomes that depend on
    the unknown part are EITHER.
    """

    def __init__(self, set_of=None):
        self.set_of = set_of
        self.resident = {}  # key -> True when certainly resident, False when possibly
        self.waiting = deque()
        self.misses = []

    def share_set(self, first, second):
        if self.set_of is not None:
            return self.set_of(first) == self.set_of(second)
        if first[1] != second[1]:
            return None
        return first[0] & SET_BLOCK_MASK == second[0] & SET_BLOCK_MASK

    def state(self, block, tile, code):
        key = key_of(block, tile, code)
        if key not in self.resident:
            return MISS
        return HIT if self.resident[key] else EITHER

    def request(self, block, tile, code, quad=0):
        key = key_of(block, tile, code)
        outcome = self.state(block, tile, code)

        # allocation evicts the set and may evict keys of unknown set
        if outcome != HIT:
            for other in list(self.resident):
                if other == key:
                    continue
                share = self.share_set(key, other)
                if share:
                    del self.resident[other]
                elif share is None:
                    self.resident[other] = False
            if outcome == MISS:
                self.misses.append((block, code))

        self.resident[key] = True
        self.waiting.append((key, quad))
        return outcome

    def respond(self):
        return self.waiting.popleft()

    def invalidate(self):
        self.resident.clear()

    def reset(self):
        dropped = list(self.waiting)
        self.waiting.clear()
        self.resident.clear()
        return dropped

    def window(self, requests, reset=False):
        """Requests around a reset or an invalidate that may fall anywhere among them.

        Every request may miss, and afterwards only their keys may be resident.
        A reset may drop any of them, so no response of a reset window is kept.
        """
        if reset:
            self.waiting.clear()
        self.resident.clear()
        outcomes = []
        for block, tile, code, *quad in requests:
            key = key_of(block, tile, code)
            self.resident[key] = False
            if not reset:
                self.waiting.append((key, quad[0] if quad else 0))
            outcomes.append(EITHER)
        return outcomes
