import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from txd_model import formats
from txd_model.cache import EITHER, HIT, MISS, Cache, key_of

BC1 = formats.BC1
BC3 = formats.BC3
BC7 = formats.BC7
ASTC_12X12 = formats.ASTC_BASE + 13


class NewKeys(unittest.TestCase):

    def test_four_quads_of_a_new_tile_miss_once(self):
        cache = Cache()
        outcomes = [cache.request(0x1000, 0, BC7, quad) for quad in (0, 2, 8, 10)]
        self.assertEqual(outcomes, [MISS, HIT, HIT, HIT])
        self.assertEqual(cache.misses, [(0x1000, BC7)])

    def test_halves_of_one_word_are_two_keys(self):
        cache = Cache()
        self.assertEqual(cache.request(0x2000, 0, BC1), MISS)
        self.assertEqual(cache.request(0x2000, 1, BC1), MISS)
        self.assertEqual(cache.misses, [(0x2000, BC1), (0x2000, BC1)])

    def test_unused_tile_bits_make_no_new_key(self):
        cache = Cache()
        cache.request(0x2000, 0, BC3)
        self.assertEqual(cache.request(0x2000, 0xF, BC3), HIT)
        cache.request(0x2001, 0, BC1)
        self.assertEqual(cache.request(0x2001, 0xE, BC1), HIT)
        self.assertEqual(key_of(0x2001, 0xE, BC1), key_of(0x2001, 0, BC1))

    def test_format_is_part_of_the_key(self):
        cache = Cache()
        cache.request(0x3000, 0, BC3)
        self.assertEqual(cache.request(0x3000, 0, BC7), MISS)

    def test_unsupported_format_is_served_like_any_other(self):
        cache = Cache()
        self.assertEqual(cache.request(0x3100, 5, 20), MISS)
        self.assertEqual(cache.request(0x3100, 0, 20), HIT)


class Sets(unittest.TestCase):

    def test_sixty_four_low_addresses_stay_resident(self):
        cache = Cache()
        for block in range(0x4000, 0x4040):
            self.assertEqual(cache.request(block, 0, BC7), MISS)
        for block in range(0x4000, 0x4040):
            self.assertEqual(cache.request(block, 0, BC7), HIT)

    def test_same_low_address_and_tile_evicts(self):
        cache = Cache()
        cache.request(0x5005, 0, BC7)
        cache.request(0x6005, 0, BC7)
        self.assertEqual(cache.request(0x5005, 0, BC7), MISS)
        self.assertEqual(len(cache.misses), 3)

    def test_other_tile_field_may_evict(self):
        cache = Cache()
        cache.request(0x7000, 0, ASTC_12X12)
        cache.request(0x7001, 5, ASTC_12X12)
        self.assertEqual(cache.state(0x7000, 0, ASTC_12X12), EITHER)
        self.assertEqual(cache.request(0x7000, 0, ASTC_12X12), EITHER)
        self.assertEqual(cache.request(0x7000, 0, ASTC_12X12), HIT)

    def test_known_set_function_is_exact(self):
        cache = Cache(set_of=lambda key: (key[0] ^ key[1]) & 0x3F)
        cache.request(0x7000, 0, ASTC_12X12)
        cache.request(0x7001, 1, ASTC_12X12)
        self.assertEqual(cache.request(0x7000, 0, ASTC_12X12), MISS)
        cache.request(0x7002, 1, ASTC_12X12)
        self.assertEqual(cache.request(0x7000, 0, ASTC_12X12), HIT)


class Events(unittest.TestCase):

    def test_responses_return_in_request_order(self):
        cache = Cache()
        cache.request(0x100, 0, BC7, 0)
        cache.request(0x200, 0, BC7, 2)
        cache.request(0x100, 0, BC7, 10)
        self.assertEqual([cache.respond()[1] for _ in range(3)], [0, 2, 10])

    def test_invalidate_forgets_every_tile(self):
        cache = Cache()
        cache.request(0x100, 0, BC7)
        cache.respond()
        cache.invalidate()
        self.assertEqual(cache.request(0x100, 0, BC7), MISS)

    def test_core_reset_drops_waiting_requests(self):
        cache = Cache()
        cache.request(0x100, 0, BC7, 0)
        cache.request(0x100, 0, BC7, 2)
        dropped = cache.reset()
        self.assertEqual(len(dropped), 2)
        self.assertEqual(len(cache.waiting), 0)
        self.assertEqual(cache.request(0x100, 0, BC7), MISS)

    def test_window_leaves_only_its_keys_possibly_resident(self):
        cache = Cache()
        cache.request(0x100, 0, BC7)
        outcomes = cache.window([(0x200, 0, BC7), (0x100, 0, BC7)], reset=True)
        self.assertEqual(outcomes, [EITHER, EITHER])
        self.assertEqual(cache.state(0x200, 0, BC7), EITHER)
        self.assertEqual(cache.state(0x300, 0, BC7), MISS)
        self.assertEqual(len(cache.waiting), 0)

    def test_invalidate_window_keeps_responses(self):
        cache = Cache()
        cache.window([(0x200, 0, BC7, 4)])
        self.assertEqual(cache.respond()[1], 4)


if __name__ == "__main__":
    unittest.main()
