"""Self-tests of the reference model, the generator and the committed cases."""

import os
import sys
import unittest
from unittest import mock

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")
sys.path.insert(0, HERE)

import cases  # noqa: E402
import npu_gen  # noqa: E402
import npu_model  # noqa: E402
from npu_gen import LayerSpec, NetSpec  # noqa: E402
from npu_model import ImageError, requantize, sat24  # noqa: E402


def field(word, low, width, value):
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | (value << low)


def small_spec(**changes):
    spec = NetSpec(g=2, h=3, c0=2, seed=11, layers=[
        LayerSpec(k=3, c_out=8, shift=7, density=0.5),
        LayerSpec(k=1, c_out=4, relu=False, shift=6, density=0.6),
    ])
    for name, value in changes.items():
        setattr(spec, name, value)
    return spec


class RoundTrip(unittest.TestCase):

    def check(self, spec):
        generated = npu_gen.generate(spec)
        network = npu_model.decode_image(generated.words, spec.lanes)
        self.assertEqual(len(network.layers), len(spec.layers))
        for built, layer in zip(generated.layers, network.layers):
            self.assertEqual((layer.k, layer.relu, layer.shift, layer.pair, layer.base),
                             (built.spec.k, built.spec.relu, built.spec.shift, built.pair,
                              built.base))
            self.assertEqual(layer.codebook[:len(built.codebook)], built.codebook)
            self.assertEqual(layer.counts, [built.lengths.count(n) for n in range(1, 13)])
            for wanted, got in zip(built.filters, layer.filters):
                self.assertEqual(got.bias, wanted.bias)
                self.assertEqual(got.positions, wanted.positions)
                self.assertEqual(got.weights, wanted.weights)

    def test_seeds(self):
        for seed in range(1, 9):
            with self.subTest(seed=seed):
                self.check(small_spec(seed=seed))

    def test_forced_shapes(self):
        spec = NetSpec(g=1, h=2, c0=16, lanes=3, seed=5, layers=[
            LayerSpec(k=3, c_out=12, density=1.0, skew=True),
            LayerSpec(k=3, c_out=6, nonzeros=[0, 1], codebook=1, long_runs=True),
            LayerSpec(k=3, c_out=3, first_last=True, bias_extreme=1.0, weight_min=120),
            LayerSpec(k=1, c_out=3, nonzeros=[3]),
        ])
        self.check(spec)
        network = npu_model.decode_image(npu_gen.generate(spec).words, 3)
        self.assertEqual(max(n for n in range(1, 13) if network.layers[0].counts[n - 1]), 12)
        self.assertEqual(network.layers[1].counts[0], 1)
        self.assertEqual(network.layers[1].nonzeros(0, 3), 0)
        self.assertGreater(network.layers[1].filters[3].escapes, 0)
        for filt in network.layers[2].filters:
            self.assertEqual(filt.positions[0] // 9, 5)
            self.assertGreaterEqual(filt.positions[0] % 9, 6)
            self.assertGreaterEqual(abs(filt.bias), (1 << 23) - (1 << 12))

    def test_same_seed_same_image(self):
        self.assertEqual(npu_gen.generate(small_spec()).words,
                         npu_gen.generate(small_spec()).words)
        self.assertNotEqual(npu_gen.generate(small_spec()).words,
                            npu_gen.generate(small_spec(seed=12)).words)


class Capacity(unittest.TestCase):

    # The example of the specification: 4 x 20 x 8 = 640 words in one pair at G = 8.
    twenty = NetSpec(g=8, h=4, c0=1, seed=3, layers=[
        LayerSpec(k=3, c_out=20, density=0.5),
        LayerSpec(k=3, c_out=4, density=0.1),
    ])

    def test_generator_rejects_twenty_channels(self):
        with self.assertRaisesRegex(npu_gen.NetworkError, "overflow"):
            npu_gen.generate(self.twenty)

    def test_model_rejects_twenty_channels(self):
        words = npu_gen.generate(self.twenty, check_banks=False).words
        with self.assertRaisesRegex(ImageError, "layer 2: rows need addresses 0 to 319"):
            npu_model.decode_image(words, 4)

    def test_sixteen_channels_fill_one_pair(self):
        spec = NetSpec(g=8, h=4, c0=1, seed=3, layers=[
            LayerSpec(k=3, c_out=16, density=0.5),
            LayerSpec(k=3, c_out=4, density=0.1),
        ])
        network = npu_model.decode_image(npu_gen.generate(spec).words, 4)
        self.assertEqual(npu_model.feature_row_words(network), 32 + 512)

    def test_bank_overflow(self):
        spec = NetSpec(g=8, h=4, c0=16, seed=3, layers=[
            LayerSpec(k=3, c_out=4, density=0.1, pair=0, base=1),
        ])
        with self.assertRaisesRegex(npu_gen.NetworkError, "overflow bank 0"):
            npu_gen.generate(spec)
        words = npu_gen.generate(spec, check_banks=False).words
        with self.assertRaisesRegex(ImageError, "beyond 255"):
            npu_model.decode_image(words, 4)

    def test_overlap(self):
        spec = NetSpec(g=2, h=4, c0=4, seed=3, layers=[
            LayerSpec(k=3, c_out=4, density=0.3, pair=0, base=0),
            LayerSpec(k=1, c_out=4, density=0.3, pair=1, base=0),
            LayerSpec(k=3, c_out=4, density=0.3, pair=0, base=15),
        ])
        with self.assertRaisesRegex(npu_gen.NetworkError, "already used by layer 1"):
            npu_gen.generate(spec)
        words = npu_gen.generate(spec, check_banks=False).words
        with self.assertRaisesRegex(ImageError, "overlap layer 1"):
            npu_model.decode_image(words, 4)
        spec.layers[2].base = 16
        npu_model.decode_image(npu_gen.generate(spec).words, 4)

    def test_consecutive_pairs(self):
        spec = NetSpec(g=1, h=4, c0=1, seed=3, layers=[
            LayerSpec(k=3, c_out=4, pair=0, base=0),
            LayerSpec(k=1, c_out=4, pair=0, base=100),
        ])
        with self.assertRaisesRegex(npu_gen.NetworkError, "both read bank pair 0"):
            npu_gen.generate(spec)
        words = npu_gen.generate(spec, check_banks=False).words
        with self.assertRaisesRegex(ImageError, "read the same bank pair"):
            npu_model.decode_image(words, 4)


class ImageRules(unittest.TestCase):

    def setUp(self):
        self.words = npu_gen.generate(small_spec()).words
        self.network = npu_model.decode_image(self.words, 4)

    def rejects(self, words, pattern, lanes=4):
        with self.assertRaisesRegex(ImageError, pattern):
            npu_model.decode_image(words, lanes)

    def test_lanes(self):
        self.rejects(self.words, "not a multiple of LANES = 3", lanes=3)

    def test_size(self):
        self.rejects(self.words[:-1], "header gives")
        self.rejects([field(self.words[0], 0, 13, 7)] + self.words[1:], "outside 8 to 4096")

    def test_chaining(self):
        words = list(self.words)
        words[4] = field(words[4], 16, 8, 6)
        self.rejects(words, "C_in 7 does not match 8")

    def test_shift(self):
        words = list(self.words)
        words[2] = field(words[2], 2, 5, 24)
        self.rejects(words, "shift 24")

    def test_nonzero_limit(self):
        words = list(self.words)
        table = words[3] & 0xFFF
        words[table + 6] = field(words[table + 6], 17, 8, 193)
        self.rejects(words, "193 nonzeros")

    def test_shared_pattern(self):
        words = list(self.words)
        table = words[3] & 0xFFF
        words[table + 6], words[table + 10] = words[table + 10], words[table + 6]
        self.rejects(words, "another zero pattern")

    def test_position_limit(self):
        words = list(self.words)
        words[1] = 0
        words[2] = field(words[2], 16, 8, 0)
        self.rejects(words, "beyond C_in")

    def test_oversubscribed_counts(self):
        words = list(self.words)
        table = words[3] & 0xFFF
        words[table + 4] = 3
        self.rejects(words, "oversubscribe the 1-bit codes")

    def test_missing_code(self):
        # With a single 12-bit code, nearly every bit pattern is no code at all.
        words = list(self.words)
        table = words[3] & 0xFFF
        words[table + 4] = 0
        words[table + 5] = 1 << 25
        self.rejects(words, "is no code")

    def test_reserved_bits(self):
        self.rejects([self.words[0] | 1 << 31] + self.words[1:], "bits \\[31:29\\]")
        words = list(self.words)
        words[3] |= 1 << 12
        self.rejects(words, "D1 bits")


class HuffmanLimit(unittest.TestCase):

    @staticmethod
    def kraft(lengths):
        return sum(2.0 ** -length for length in lengths.values())

    def test_fibonacci_is_cut_to_twelve(self):
        counts = [1, 1]
        while len(counts) < 16:
            counts.append(counts[-1] + counts[-2])
        frequencies = dict(enumerate(counts))
        lengths = npu_gen.code_lengths(frequencies, 12)
        self.assertEqual(max(lengths.values()), 12)
        self.assertEqual(self.kraft(lengths), 1.0)
        # An unlimited Huffman code of these frequencies is 15 bits deep.
        self.assertEqual(max(npu_gen.code_lengths(frequencies, 16).values()), 15)

    def test_optimal_when_it_fits(self):
        frequencies = {0: 40, 1: 20, 2: 20, 3: 10, 4: 5, 5: 5}
        lengths = npu_gen.code_lengths(frequencies, 12)
        self.assertEqual(sum(frequencies[s] * lengths[s] for s in frequencies), 230)

    def test_single_symbol(self):
        self.assertEqual(npu_gen.code_lengths({7: 30}), {7: 1})

    def test_skewed_layer_decodes(self):
        spec = NetSpec(g=1, h=1, c0=16, seed=9, layers=[
            LayerSpec(k=3, c_out=8, density=1.0, skew=True),
        ])
        generated = npu_gen.generate(spec)
        self.assertEqual(max(generated.layers[0].lengths), 12)
        network = npu_model.decode_image(generated.words, 4)
        self.assertEqual(network.layers[0].counts[11], generated.layers[0].lengths.count(12))


class Arithmetic(unittest.TestCase):

    def test_sat24(self):
        self.assertEqual(sat24((1 << 23) - 1 + 16129), (1 << 23) - 1)
        self.assertEqual(sat24(-(1 << 23) - 16384), -(1 << 23))
        self.assertEqual(sat24(-12345), -12345)

    def test_requantize(self):
        self.assertEqual(requantize(1000, 0, False), 127)
        self.assertEqual(requantize(-1000, 0, False), -128)
        self.assertEqual(requantize(-1000, 0, True), 0)
        self.assertEqual(requantize(5, 1, False), 3)
        self.assertEqual(requantize(-5, 1, False), -2)
        self.assertEqual(requantize(-300, 1, False), -128)
        self.assertEqual(requantize((1 << 23) - 1, 23, False), 1)
        self.assertEqual(requantize(-(1 << 23), 23, False), -1)
        self.assertEqual(requantize((1 << 22) - 1, 23, False), 0)
        self.assertEqual(requantize(-(1 << 22), 23, False), 0)
        self.assertEqual(requantize(-(1 << 22) - 1, 23, True), 0)

    def one_layer(self, bias, weights, shift):
        """A 1x1 layer on one 8-pixel row with every activation 127."""
        filt = npu_model.Filter(bias, 0, list(range(len(weights))), weights)
        layer = npu_model.Layer(1, 1, False, shift, 0, 0, len(weights), 1, 0, [], [],
                                [filt])
        network = npu_model.Network(1, 1, 1, 1, 0, [layer])
        activations = [[[127] * 8] for _ in weights]
        return npu_model.run_layer(network, layer, activations)[0][0]

    def test_saturation_on_every_step(self):
        # 8,387,608 + 10 x 16,129 saturates at 8,388,607; 10 x -16,256 then gives 8,226,047,
        # and (8,226,047 + 65,536) >> 17 = 63. A clamp at the end alone would give 64.
        self.assertEqual(self.one_layer((1 << 23) - 1000, [127] * 10 + [-128] * 10, 17), [63] * 8)
        # -8,388,108 - 10 x 16,256 saturates at -8,388,608; 10 x 16,129 then gives -8,227,318,
        # and (-8,227,318 + 65,536) >> 17 = -63.
        self.assertEqual(self.one_layer(-(1 << 23) + 500, [-128] * 10 + [127] * 10, 17), [-63] * 8)

    def test_empty_filter_gives_bias(self):
        self.assertEqual(self.one_layer(-700, [], 2), [-128] * 8)
        self.assertEqual(self.one_layer(300, [], 3), [38] * 8)

    def test_saturate_case_needs_saturation(self):
        # The committed saturate case must tell per-step saturation from none.
        spec = cases.case_specs(4)["saturate"]
        generated = npu_gen.generate(spec)
        network = npu_model.decode_image(generated.words, 4)
        wanted = npu_model.run_frames(network, generated.frames)
        with mock.patch.object(npu_model, "sat24", lambda value: value):
            unsaturated = npu_model.run_frames(network, generated.frames)
        self.assertNotEqual(wanted, unsaturated)


class Order(unittest.TestCase):

    def test_result_order(self):
        # Channel o adds 10 * o to the pixel, so each result word names its channel.
        lanes = 2
        filters = [npu_model.Filter(10 * o, 0, [0], [1]) for o in range(4)]
        layer = npu_model.Layer(1, 1, False, 0, 0, 0, 1, 4, 0, [], [], filters)
        network = npu_model.Network(lanes, 2, 2, 1, 0, [layer])
        frame = [npu_model.pack_word([8 * w + 16 * y + j for j in range(8)])
                 for y in range(2) for w in range(2)]
        results = npu_model.run_frame(network, frame)
        expected = []
        for y in range(2):
            for group in range(2):
                for w in range(2):
                    for lane in range(lanes):
                        channel = group * lanes + lane
                        expected.append(npu_model.pack_word(
                            [8 * w + 16 * y + j + 10 * channel for j in range(8)]))
        self.assertEqual(results, expected)

    def test_zero_padding(self):
        # A 3x3 filter with one weight at (ky, kx) = (0, 0) shifts the frame down and right.
        filt = npu_model.Filter(0, 0, [0], [1])
        layer = npu_model.Layer(1, 3, False, 0, 0, 0, 1, 1, 0, [], [], [filt])
        network = npu_model.Network(1, 1, 2, 1, 0, [layer])
        frame = [npu_model.pack_word(range(1, 9)), npu_model.pack_word(range(11, 19))]
        self.assertEqual(npu_model.run_frame(network, frame),
                         [0, npu_model.pack_word([0] + list(range(1, 8)))])

    def test_steps(self):
        network = npu_model.decode_image(
            npu_gen.generate(cases.case_specs(4)["power_virus"]).words, 4)
        self.assertEqual(npu_model.steps_per_frame(network), 4 * 8 * 4 * 144 + 4 * 8 * 2 * 16)
        narrow = npu_model.decode_image(npu_gen.generate(cases.case_specs(4)["narrow"]).words, 4)
        pruned = narrow.layers[1]
        self.assertEqual(pruned.nonzeros(1, 4), 0)
        self.assertEqual(npu_model.steps_per_frame(narrow),
                         6 * (9 + 9) + 6 * (5 + 1) + 6 * (1 + 8))

    def test_feature_row_location(self):
        spec = NetSpec(g=2, h=6, c0=3, seed=3, layers=[LayerSpec(k=3, c_out=4, pair=1, base=9)])
        network = npu_model.decode_image(npu_gen.generate(spec).words, 4)
        layer = network.layers[0]
        # Row 5 is slot 1, so channel 2, word 1 is word (1 * 3 + 2) * 2 + 1 = 11.
        self.assertEqual(npu_model.feature_row_location(network, layer, 5, 2, 1), (3, 14))
        self.assertEqual(npu_model.feature_row_location(network, layer, 4, 0, 0), (2, 9))
        self.assertEqual(npu_model.feature_row_location(network, layer, 2, 1, 0), (2, 16))


class CaseCoverage(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.networks = {}
        for name, spec in cases.case_specs(4).items():
            cls.networks[name] = npu_model.decode_image(npu_gen.generate(spec).words, 4)

    def test_power_virus_is_dense(self):
        network = self.networks["power_virus"]
        self.assertEqual([len(f.positions) for f in network.layers[0].filters], [144] * 16)
        self.assertEqual([len(f.positions) for f in network.layers[1].filters], [16] * 8)
        self.assertEqual(npu_model.steps_per_frame(network), 19456)

    def test_sparse_fill(self):
        network = self.networks["sparse_fill"]
        self.assertEqual(npu_model.feature_row_words(network), 992)
        self.assertGreater(sum(f.escapes for f in network.layers[1].filters), 0)

    def test_narrow(self):
        network = self.networks["narrow"]
        self.assertEqual(network.g, 1)
        self.assertEqual(network.layers[1].nonzeros(1, 4), 0)
        self.assertEqual(network.layers[1].counts[0], 1)
        self.assertEqual([network.layers[2].nonzeros(j, 4) for j in range(2)], [1, 8])

    def test_order(self):
        for layer in self.networks["order"].layers:
            last_row = (layer.c_in - 1) * 9 + 6
            for filt in layer.filters:
                self.assertGreaterEqual(filt.positions[0], last_row)

    def test_long_codes(self):
        network = self.networks["long_codes"]
        for layer in network.layers:
            self.assertGreater(layer.counts[11], 0)
        self.assertTrue(all(f.escapes for f in network.layers[1].filters))
        self.assertEqual(network.layers[1].nonzeros(0, 4), 192)

    def test_saturate_biases(self):
        biases = [f.bias for layer in self.networks["saturate"].layers for f in layer.filters]
        self.assertTrue(any(b >= (1 << 23) - 4096 for b in biases))
        self.assertTrue(any(b < -(1 << 23) + 4096 for b in biases))

    def test_deep(self):
        self.assertEqual(len(self.networks["deep"].layers), 8)


class CommittedCases(unittest.TestCase):

    def test_files_match_generator(self):
        info_path = os.path.join(CASES, "smoke", "info.hex")
        self.assertTrue(os.path.isfile(info_path), "no committed cases in " + CASES)
        with open(info_path) as handle:
            lanes = int(handle.read().split()[5], 16)
        outputs, _ = cases.build_all(lanes)

        committed = set()
        for folder, _, names in os.walk(CASES):
            for name in names:
                committed.add(os.path.relpath(os.path.join(folder, name), CASES))
        self.assertEqual(committed, set(outputs))
        for path, text in outputs.items():
            with open(os.path.join(CASES, path)) as handle:
                self.assertEqual(handle.read(), text, path + " differs from model/cases.py")

    def test_info_agrees_with_files(self):
        for name in cases.case_specs(4):
            folder = os.path.join(CASES, name)
            with self.subTest(case=name):
                lines = {}
                for file_name in ("info.hex", "image.hex", "pixels.hex", "results.hex"):
                    with open(os.path.join(folder, file_name)) as handle:
                        lines[file_name] = handle.read().split()
                info = [int(line, 16) for line in lines["info.hex"]]
                self.assertEqual(len(info), 10)
                self.assertEqual(len(lines["image.hex"]), info[0])
                self.assertEqual(len(lines["pixels.hex"]), info[1])
                self.assertEqual(len(lines["results.hex"]), info[2])
                firsts = [line for line in lines["results.hex"] if line[0] == "1"]
                self.assertEqual(len(firsts), info[4])
                self.assertTrue(all(len(line) == 17 for line in lines["pixels.hex"]))


if __name__ == "__main__":
    unittest.main()
