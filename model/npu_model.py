"""Bit-exact reference model of Raiatea-NPU.

The model reads a weight image the way the hardware does, checks it against
every rule of the specification, and runs frames through the fused layers. It
raises ImageError on any rule break, so an image that it accepts is one that
the engine must run.
"""

from dataclasses import dataclass, field

STORE_WORDS = 4096
BANK_WORDS = 256
MAX_NONZEROS = 192
MAX_CODE_LENGTH = 12
CODEBOOK_SIZE = 16
ACC_MIN = -(1 << 23)
ACC_MAX = (1 << 23) - 1


class ImageError(ValueError):
    """The weight image breaks a rule of the specification."""


@dataclass
class Filter:
    bias: int
    start: int
    positions: list
    weights: list
    escapes: int = 0


@dataclass
class Layer:
    index: int
    k: int
    relu: bool
    shift: int
    pair: int
    base: int
    c_in: int
    c_out: int
    table: int
    codebook: list
    counts: list
    filters: list = field(default_factory=list)

    def nonzeros(self, group, lanes):
        return len(self.filters[group * lanes].positions)


@dataclass
class Network:
    lanes: int
    g: int
    h: int
    c0: int
    size: int
    layers: list

    @property
    def width(self):
        return 8 * self.g


# Arithmetic

def sat24(value):
    return min(max(value, ACC_MIN), ACC_MAX)


def requantize(acc, shift, relu):
    if shift == 0:
        value = acc
    else:
        value = (acc + (1 << (shift - 1))) >> shift
    out = min(max(value, -128), 127)
    if relu:
        out = max(out, 0)
    return out


def signed(value, bits):
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


def bits_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Canonical code

def canonical_codes(counts):
    """Return (code, length) for every rank, counts[n - 1] being the count of length n."""
    codes = []
    code = 0
    for length in range(1, MAX_CODE_LENGTH + 1):
        for _ in range(counts[length - 1]):
            codes.append((code, length))
            code += 1
        if code > (1 << length):
            raise ImageError("code lengths oversubscribe the %d-bit codes" % length)
        code <<= 1
    return codes


class BitReader:
    """Reads the image from bit address a, bit 31 - (a mod 32) of word a / 32."""

    def __init__(self, words, address):
        self.words = words
        self.address = address

    def read(self, width):
        value = 0
        for _ in range(width):
            word = self.address >> 5
            if word >= len(self.words):
                raise ImageError("stream runs past the end of the image at bit %d"
                                 % self.address)
            bit = (self.words[word] >> (31 - (self.address & 31))) & 1
            value = (value << 1) | bit
            self.address += 1
        return value

    def read_code(self, counts):
        code = 0
        first = 0
        rank = 0
        for length in range(1, MAX_CODE_LENGTH + 1):
            code = (code << 1) | self.read(1)
            count = counts[length - 1]
            if code - first < count:
                return rank + code - first
            rank += count
            first = (first + count) << 1
        raise ImageError("bit pattern at bit %d is no code of the table"
                         % (self.address - MAX_CODE_LENGTH))


# Image decoding

def decode_filter(words, layer, entry):
    start = bits_of(entry, 0, 17)
    nonzeros = bits_of(entry, 17, 8)
    if entry >> 25:
        raise ImageError("filter entry bits [31:25] are not zero")
    if nonzeros > MAX_NONZEROS:
        raise ImageError("filter has %d nonzeros, more than %d" % (nonzeros, MAX_NONZEROS))

    reader = BitReader(words, start)
    bias = signed(reader.read(24), 24)
    limit = layer.c_in * layer.k * layer.k
    position = 0
    positions = []
    weights = []
    escapes = 0
    while len(positions) < nonzeros:
        run = reader.read(4)
        position += run
        if run == 15:
            escapes += 1
            continue
        if position >= limit:
            raise ImageError("nonzero at position %d, beyond C_in * K^2 = %d" % (position, limit))
        rank = reader.read_code(layer.counts)
        positions.append(position)
        weights.append(layer.codebook[rank])
        position += 1
    return Filter(bias, start, positions, weights, escapes)


def decode_layer(words, index, layer_count, previous_c_out, lanes):
    d0 = words[2 * index]
    d1 = words[2 * index + 1]
    k = 3 if d0 & 1 else 1
    shift = bits_of(d0, 2, 5)
    c_in = bits_of(d0, 16, 8) + 1
    c_out = bits_of(d0, 24, 8) + 1
    table = bits_of(d1, 0, 12)
    where = "layer %d: " % index

    if d1 >> 12:
        raise ImageError(where + "descriptor D1 bits [31:12] are not zero")
    if shift > 23:
        raise ImageError(where + "shift %d is above 23" % shift)
    if c_in != previous_c_out:
        raise ImageError(where + "C_in %d does not match %d channels before it"
                         % (c_in, previous_c_out))
    if c_out % lanes:
        raise ImageError(where + "C_out %d is not a multiple of LANES = %d" % (c_out, lanes))

    table_end = table + 6 + c_out
    if table < 2 + 2 * layer_count or table_end > len(words):
        raise ImageError(where + "table at %d to %d lies outside the image body"
                         % (table, table_end - 1))

    codebook = []
    for entry in range(CODEBOOK_SIZE):
        codebook.append(signed(bits_of(words[table + entry // 4], 8 * (entry % 4), 8), 8))
    count_words = (words[table + 4], words[table + 5])
    if (count_words[0] >> 30) or (count_words[1] >> 30):
        raise ImageError(where + "code-length count bits [31:30] are not zero")
    counts = []
    for length in range(1, MAX_CODE_LENGTH + 1):
        counts.append(bits_of(count_words[(length - 1) // 6], 5 * ((length - 1) % 6), 5))
    if sum(counts) > CODEBOOK_SIZE:
        raise ImageError(where + "%d codes for a %d-entry codebook" % (sum(counts), CODEBOOK_SIZE))
    try:
        canonical_codes(counts)
    except ImageError as error:
        raise ImageError(where + str(error)) from None

    layer = Layer(index, k, bool(d0 & 2), shift, bits_of(d0, 7, 1), bits_of(d0, 8, 8),
                  c_in, c_out, table, codebook, counts)
    for channel in range(c_out):
        try:
            layer.filters.append(decode_filter(words, layer, words[table + 6 + channel]))
        except ImageError as error:
            raise ImageError(where + "filter %d: %s" % (channel, error)) from None

    # Shared zero pattern per channel group
    for group in range(c_out // lanes):
        first = layer.filters[group * lanes]
        for lane in range(1, lanes):
            if layer.filters[group * lanes + lane].positions != first.positions:
                raise ImageError(where + "group %d: filter %d has another zero pattern than %d"
                                 % (group, group * lanes + lane, group * lanes))
    return layer


def row_words(layer, g):
    return (layer.k + 1) * layer.c_in * g


def check_capacity(layers, g):
    """Every layer's rows fit its bank pair, and layers that share a pair do not overlap."""
    taken = {0: [], 1: []}
    for layer in layers:
        larger_share = (row_words(layer, g) + 1) // 2
        end = layer.base + larger_share
        if end > BANK_WORDS:
            raise ImageError("layer %d: rows need addresses %d to %d of bank pair %d, beyond %d"
                             % (layer.index, layer.base, end - 1, layer.pair, BANK_WORDS - 1))
        for other, other_base, other_end in taken[layer.pair]:
            if layer.base < other_end and other_base < end:
                raise ImageError("layer %d: rows at %d to %d of bank pair %d overlap layer %d"
                                 " at %d to %d" % (layer.index, layer.base, end - 1, layer.pair,
                                                   other, other_base, other_end - 1))
        taken[layer.pair].append((layer.index, layer.base, end))


def decode_image(words, lanes):
    """Decode and check a weight image; return the Network or raise ImageError."""
    words = list(words)
    if any(word < 0 or word >> 32 for word in words):
        raise ImageError("image word outside 32 bits")
    if len(words) < 2:
        raise ImageError("image shorter than its header")

    size = bits_of(words[0], 0, 13)
    if size < 8 or size > STORE_WORDS:
        raise ImageError("image size %d outside 8 to %d words" % (size, STORE_WORDS))
    if size != len(words):
        raise ImageError("header gives %d words, image has %d" % (size, len(words)))
    if words[0] >> 29:
        raise ImageError("header word 0 bits [31:29] are not zero")
    if words[1] >> 4:
        raise ImageError("header word 1 bits [31:4] are not zero")
    count = bits_of(words[0], 13, 3) + 1
    g = bits_of(words[0], 16, 3) + 1
    h = bits_of(words[0], 19, 10) + 1
    c0 = bits_of(words[1], 0, 4) + 1
    if 2 + 2 * count > size:
        raise ImageError("descriptors of %d layers run past the image" % count)

    layers = []
    channels = c0
    for index in range(1, count + 1):
        layer = decode_layer(words, index, count, channels, lanes)
        layers.append(layer)
        channels = layer.c_out

    for before, after in zip(layers, layers[1:]):
        if before.pair == after.pair:
            raise ImageError("layers %d and %d read the same bank pair %d"
                             % (before.index, after.index, after.pair))
    check_capacity(layers, g)
    return Network(lanes, g, h, c0, size, layers)


# Figures

def steps_per_frame(network):
    steps = 0
    for layer in network.layers:
        for group in range(layer.c_out // network.lanes):
            steps += network.h * network.g * max(layer.nonzeros(group, network.lanes), 1)
    return steps


def feature_row_words(network):
    return sum(row_words(layer, network.g) for layer in network.layers)


def feature_row_location(network, layer, row, channel, word):
    """Bank and address of one word of an input row of a layer."""
    slot = row % (layer.k + 1)
    index = (slot * layer.c_in + channel) * network.g + word
    return 2 * layer.pair + index % 2, layer.base + index // 2


# Convolution

def run_layer(network, layer, activations):
    """activations[c][y][x] in, outputs[o][y][x] out."""
    width = network.width
    height = network.h
    pad = (layer.k - 1) // 2
    outputs = []
    for filt in layer.filters:
        taps = []
        for position, weight in zip(filt.positions, filt.weights):
            channel = position // (layer.k * layer.k)
            ky = (position // layer.k) % layer.k
            kx = position % layer.k
            taps.append((activations[channel], ky - pad, kx - pad, weight))
        plane = []
        for y in range(height):
            row = []
            for x in range(width):
                acc = filt.bias
                for source, dy, dx, weight in taps:
                    yy = y + dy
                    xx = x + dx
                    if 0 <= yy < height and 0 <= xx < width:
                        acc = sat24(acc + source[yy][xx] * weight)
                row.append(requantize(acc, layer.shift, layer.relu))
            plane.append(row)
        outputs.append(plane)
    return outputs


def unpack_word(word):
    return [signed((word >> (8 * j)) & 0xFF, 8) for j in range(8)]


def pack_word(pixels):
    word = 0
    for j, pixel in enumerate(pixels):
        word |= (pixel & 0xFF) << (8 * j)
    return word


def pixel_words_per_frame(network):
    return network.h * network.c0 * network.g


def run_frame(network, words):
    """Run one frame of pixel words (row, channel, word order); return its result words."""
    if len(words) != pixel_words_per_frame(network):
        raise ValueError("frame has %d pixel words, the image needs %d"
                         % (len(words), pixel_words_per_frame(network)))
    g = network.g
    activations = [[[] for _ in range(network.h)] for _ in range(network.c0)]
    for number, word in enumerate(words):
        row, rest = divmod(number, network.c0 * g)
        channel = rest // g
        activations[channel][row].extend(unpack_word(word))

    for layer in network.layers:
        activations = run_layer(network, layer, activations)

    results = []
    lanes = network.lanes
    for row in range(network.h):
        for group in range(network.layers[-1].c_out // lanes):
            for word in range(g):
                for lane in range(lanes):
                    pixels = activations[group * lanes + lane][row][8 * word:8 * word + 8]
                    results.append(pack_word(pixels))
    return results


def run_frames(network, frames):
    """Run a list of frames; return (first, word) pairs as they leave the result port."""
    stream = []
    for frame in frames:
        for number, word in enumerate(run_frame(network, frame)):
            stream.append((1 if number == 0 else 0, word))
    return stream
