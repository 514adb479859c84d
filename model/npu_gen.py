"""Test-image generator for Raiatea-NPU: networks, weight images and pixel frames."""

from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
BANK_WORDS = 256
MAX_NONZEROS = 192
MAX_CODE_LENGTH = 12


class NetworkError(ValueError):
    """The network description cannot be built into a legal image."""


class Rng:
    """SplitMix64, so that every Python version draws the same numbers from a seed."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, n):
        # Rejection keeps the draw exactly uniform.
        limit = (1 << 64) - (1 << 64) % n
        while True:
            value = self.next64()
            if value < limit:
                return value % n

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def sign(self):
        return -1 if self.next64() >> 63 else 1

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]

    def sample(self, population, count):
        items = list(population)
        for i in range(count):
            j = i + self.below(len(items) - i)
            items[i], items[j] = items[j], items[i]
        return sorted(items[:count])


@dataclass
class LayerSpec:
    k: int
    c_out: int
    relu: bool = True
    shift: int = 8
    density: float = 0.5          # share of positions kept in each channel group
    nonzeros: list = None         # nonzeros per group, used in turn; overrides density
    first_last: bool = False      # first nonzero at the last channel and last kernel row
    long_runs: bool = False       # one run of 16 to 40 zeros per group
    pair: int = None              # None: alternate from pair 0
    base: int = None              # None: next free address of the pair
    codebook: int = 16
    weight_min: int = 1           # weight magnitudes
    weight_max: int = 127
    skew: bool = False            # golden-ratio index counts, for the longest codes
    bias: int = None              # biases in [-bias, bias); None: 2^(shift + 4)
    bias_extreme: float = 0.0     # share of biases within 4096 of a 24-bit limit


@dataclass
class NetSpec:
    g: int
    h: int
    c0: int
    layers: list
    lanes: int = 4
    frames: int = 1
    seed: int = 1
    pixel_min: int = 0            # 0: uniform pixels, else magnitudes from pixel_min up


@dataclass
class GenFilter:
    bias: int
    positions: list
    weights: list


@dataclass
class GenLayer:
    spec: LayerSpec
    c_in: int
    pair: int
    base: int
    codebook: list = field(default_factory=list)
    lengths: list = field(default_factory=list)
    filters: list = field(default_factory=list)


@dataclass
class Generated:
    spec: NetSpec
    layers: list
    words: list
    frames: list


# Length-limited Huffman code

def code_lengths(frequencies, limit=MAX_CODE_LENGTH):
    """Package-merge: optimal code lengths of at most limit bits, for symbols that occur."""
    symbols = sorted((count, symbol) for symbol, count in frequencies.items() if count > 0)
    if not symbols:
        return {}
    if len(symbols) == 1:
        return {symbols[0][1]: 1}
    if len(symbols) > (1 << limit):
        raise NetworkError("%d symbols do not fit %d-bit codes" % (len(symbols), limit))

    leaves = [(count, (symbol,)) for count, symbol in symbols]
    current = list(leaves)
    for _ in range(limit - 1):
        packages = []
        for i in range(0, len(current) - 1, 2):
            weight = current[i][0] + current[i + 1][0]
            packages.append((weight, current[i][1] + current[i + 1][1]))
        current = sorted(leaves + packages, key=lambda item: item[0])

    lengths = {symbol: 0 for _, symbol in symbols}
    for _, members in current[:2 * len(symbols) - 2]:
        for symbol in members:
            lengths[symbol] += 1
    return lengths


def skewed_counts(total, size):
    """Index counts growing by the golden ratio, so that rare indices get the longest codes."""
    ratio = 1.618
    shares = [ratio ** i for i in range(size)]
    scale = total / sum(shares)
    counts = [max(1, int(share * scale)) for share in shares]
    counts[-1] += total - sum(counts)
    if counts[-1] < 1:
        raise NetworkError("%d weights are too few for a skewed %d-entry codebook" % (total, size))
    return counts


# Network checks

def resolve_banks(spec, check=True):
    """Fill in missing pairs and bases, then check the rows against the banks word by word."""
    used = {}
    next_base = [0, 0]
    resolved = []
    c_in = spec.c0
    for number, layer in enumerate(spec.layers, start=1):
        if layer.pair is None:
            pair = (number - 1) % 2
        else:
            pair = layer.pair
        if layer.base is None:
            base = next_base[pair]
        else:
            base = layer.base
        if pair not in (0, 1) or not 0 <= base < BANK_WORDS:
            raise NetworkError("layer %d: pair %d, base %d" % (number, pair, base))
        words = (layer.k + 1) * c_in * spec.g
        next_base[pair] = max(next_base[pair], base + (words + 1) // 2)
        resolved.append((pair, base))
        c_in = layer.c_out
        if not check:
            continue

        for index in range(words):
            bank = 2 * pair + index % 2
            address = base + index // 2
            if address >= BANK_WORDS:
                raise NetworkError("layer %d: %d row words from base %d overflow bank %d"
                                   % (number, words, base, bank))
            owner = used.get((bank, address))
            if owner is not None:
                raise NetworkError("layer %d: bank %d address %d is already used by layer %d"
                                   % (number, bank, address, owner))
            used[(bank, address)] = number
        if number > 1 and pair == resolved[-2][0]:
            raise NetworkError("layers %d and %d both read bank pair %d"
                               % (number - 1, number, pair))
    return resolved


def check_spec(spec):
    if not 1 <= spec.g <= 8:
        raise NetworkError("G = %d outside 1 to 8" % spec.g)
    if not 1 <= spec.h <= 1024:
        raise NetworkError("H = %d outside 1 to 1024" % spec.h)
    if not 1 <= spec.c0 <= 16:
        raise NetworkError("C0 = %d outside 1 to 16" % spec.c0)
    if not 1 <= len(spec.layers) <= 8:
        raise NetworkError("%d layers, 1 to 8 allowed" % len(spec.layers))
    for number, layer in enumerate(spec.layers, start=1):
        if layer.k not in (1, 3):
            raise NetworkError("layer %d: K = %d" % (number, layer.k))
        if layer.c_out % spec.lanes or not spec.lanes <= layer.c_out <= 256:
            raise NetworkError("layer %d: C_out = %d with LANES = %d"
                               % (number, layer.c_out, spec.lanes))
        if not 0 <= layer.shift <= 23:
            raise NetworkError("layer %d: shift %d" % (number, layer.shift))
        if not 1 <= layer.codebook <= 16:
            raise NetworkError("layer %d: %d codebook entries" % (number, layer.codebook))


# Pruning and weights

def group_positions(rng, layer, c_in, group):
    """Nonzero positions of one channel group, shared by its lanes."""
    k2 = layer.k * layer.k
    total = c_in * k2

    if layer.first_last:
        first = (c_in - 1) * k2 + (layer.k - 1) * layer.k
        candidates = list(range(first, total))
        if layer.nonzeros is not None:
            count = layer.nonzeros[group % len(layer.nonzeros)]
        else:
            count = rng.between(1, len(candidates))
        if not 1 <= count <= len(candidates):
            raise NetworkError("%d nonzeros do not fit the last kernel row" % count)
        return rng.sample(candidates, count)

    if layer.nonzeros is not None:
        count = layer.nonzeros[group % len(layer.nonzeros)]
    elif layer.density > 0:
        count = max(1, round(layer.density * total))
    else:
        count = 0
    if count > min(total, MAX_NONZEROS):
        raise NetworkError("%d nonzeros in a filter of %d positions" % (count, total))

    if not layer.long_runs or count == 0:
        return rng.sample(range(total), count)

    # A run of 16 or more zeros, with a nonzero right after it so that the run is coded
    longest = min(40, total - count)
    if longest < 16:
        raise NetworkError("no room for a long zero run with %d of %d nonzeros" % (count, total))
    run = rng.between(16, longest)
    start = rng.below(total - run)
    after = start + run
    others = [q for q in range(total) if q < start or q > after]
    return sorted([after] + rng.sample(others, count - 1))


def draw_codebook(rng, layer):
    # Alternate the signs so that a layer's weights do not lean one way.
    negatives = min(128, layer.weight_max) - layer.weight_min + 1
    positives = min(127, layer.weight_max) - layer.weight_min + 1
    if negatives < (layer.codebook + 1) // 2 or positives < layer.codebook // 2:
        raise NetworkError("weights %d to %d give no %d distinct values"
                           % (layer.weight_min, layer.weight_max, layer.codebook))
    values = []
    while len(values) < layer.codebook:
        sign = 1 if len(values) % 2 else -1
        value = max(-128, min(127, sign * rng.between(layer.weight_min, layer.weight_max)))
        if value != 0 and value not in values:
            values.append(value)
    return values


def draw_bias(rng, layer):
    if layer.bias_extreme and rng.below(1 << 20) < layer.bias_extreme * (1 << 20):
        margin = rng.below(1 << 12)
        if rng.sign() > 0:
            return (1 << 23) - 1 - margin
        return -(1 << 23) + margin
    if layer.bias is not None:
        limit = layer.bias
    else:
        limit = 1 << min(layer.shift + 4, 23)
    return rng.between(-limit, limit - 1)


# Streams and image

class BitWriter:
    def __init__(self):
        self.bits = []

    def write(self, value, width):
        for bit in range(width - 1, -1, -1):
            self.bits.append((value >> bit) & 1)

    def words(self):
        padded = self.bits + [0] * (-len(self.bits) % 32)
        result = []
        for start in range(0, len(padded), 32):
            word = 0
            for bit in padded[start:start + 32]:
                word = (word << 1) | bit
            result.append(word)
        return result


def canonical_table(lengths):
    """Ranks in canonical order and (code, length) per codebook index."""
    order = sorted(lengths, key=lambda index: (lengths[index], index))
    codes = {}
    code = 0
    previous = 0
    for index in order:
        length = lengths[index]
        code <<= length - previous
        codes[index] = (code, length)
        code += 1
        previous = length
    return order, codes


def build_layer(rng, spec, layer, c_in, pair, base):
    built = GenLayer(layer, c_in, pair, base)
    groups = layer.c_out // spec.lanes
    patterns = [group_positions(rng, layer, c_in, group) for group in range(groups)]
    values = draw_codebook(rng, layer)

    slots = sum(len(pattern) for pattern in patterns) * spec.lanes
    if layer.skew and slots:
        indices = []
        for index, count in enumerate(skewed_counts(slots, layer.codebook)):
            indices += [index] * count
        rng.shuffle(indices)
    else:
        indices = [rng.below(layer.codebook) for _ in range(slots)]

    frequencies = {}
    for index in indices:
        frequencies[index] = frequencies.get(index, 0) + 1
    lengths = code_lengths(frequencies)
    order, codes = canonical_table(lengths)
    built.codebook = [values[index] for index in order]
    built.lengths = [lengths[index] for index in order]

    used = 0
    streams = []
    for channel in range(layer.c_out):
        pattern = patterns[channel // spec.lanes]
        chosen = indices[used:used + len(pattern)]
        used += len(pattern)
        bias = draw_bias(rng, layer)
        built.filters.append(GenFilter(bias, list(pattern), [values[index] for index in chosen]))

        stream = BitWriter()
        stream.write(bias & 0xFFFFFF, 24)
        position = 0
        for target, index in zip(pattern, chosen):
            gap = target - position
            while gap >= 15:
                stream.write(15, 4)
                gap -= 15
            stream.write(gap, 4)
            code, length = codes[index]
            stream.write(code, length)
            position = target + 1
        streams.append(stream.bits)
    return built, streams


def generate(spec, check_banks=True):
    """Build the weight image and pixel frames of a network description.

    check_banks=False lets a test build an image that breaks the bank rules, to see the
    model reject it.
    """
    check_spec(spec)
    banks = resolve_banks(spec, check_banks)
    rng = Rng(spec.seed)

    layers = []
    layer_streams = []
    c_in = spec.c0
    for layer, (pair, base) in zip(spec.layers, banks):
        built, streams = build_layer(rng, spec, layer, c_in, pair, base)
        layers.append(built)
        layer_streams.append(streams)
        c_in = layer.c_out

    # Layout: header, descriptors, then each layer's table followed by its streams
    count = len(layers)
    words = [0] * (2 + 2 * count)
    for number, (built, streams) in enumerate(zip(layers, layer_streams), start=1):
        table = len(words)
        layer = built.spec
        d0 = (1 if layer.k == 3 else 0) | (int(layer.relu) << 1) | (layer.shift << 2)
        d0 |= (built.pair << 7) | (built.base << 8)
        d0 |= ((built.c_in - 1) << 16) | ((layer.c_out - 1) << 24)
        words[2 * number] = d0
        words[2 * number + 1] = table

        codebook = [0] * 16
        codebook[:len(built.codebook)] = built.codebook
        for group in range(4):
            word = 0
            for entry in range(4):
                word |= (codebook[4 * group + entry] & 0xFF) << (8 * entry)
            words.append(word)
        counts = [built.lengths.count(length) for length in range(1, MAX_CODE_LENGTH + 1)]
        for half in range(2):
            word = 0
            for slot in range(6):
                word |= counts[6 * half + slot] << (5 * slot)
            words.append(word)

        entries = len(words)
        words += [0] * layer.c_out
        packed = BitWriter()
        stream_base = 32 * len(words)
        for channel, bits in enumerate(streams):
            start = stream_base + len(packed.bits)
            nonzeros = len(built.filters[channel].positions)
            words[entries + channel] = start | (nonzeros << 17)
            packed.bits += bits
        words += packed.words()

    size = len(words)
    if size > 4096:
        raise NetworkError("image of %d words, more than 4096" % size)
    words[0] = size | ((count - 1) << 13) | ((spec.g - 1) << 16) | ((spec.h - 1) << 19)
    words[1] = spec.c0 - 1

    frames = []
    for _ in range(spec.frames):
        frame = []
        for _ in range(spec.h * spec.c0 * spec.g):
            word = 0
            for j in range(8):
                word |= (draw_pixel(rng, spec) & 0xFF) << (8 * j)
            frame.append(word)
        frames.append(frame)
    return Generated(spec, layers, words, frames)


def draw_pixel(rng, spec):
    if spec.pixel_min == 0:
        return rng.between(-128, 127)
    return max(-128, min(127, rng.sign() * rng.between(spec.pixel_min, 128)))
