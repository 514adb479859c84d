#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/NAME/ from the reference model."""

import argparse
import os
import textwrap

import npu_gen
import npu_model
from npu_gen import LayerSpec, NetSpec


def channels(count, lanes):
    """The nearest multiple of LANES at or below count, at least LANES."""
    return max(lanes, count // lanes * lanes)


def case_specs(lanes):
    specs = {}

    specs["smoke"] = NetSpec(
        g=2, h=4, c0=1, lanes=lanes, frames=2, seed=101,
        layers=[LayerSpec(k=3, c_out=channels(4, lanes), relu=True, shift=7, density=0.67)])

    # Loaded over smoke: the same shape, so its table sits at the same address, with other
    # weights, codes and pixels.
    specs["smoke_reload"] = NetSpec(
        g=2, h=4, c0=1, lanes=lanes, frames=2, seed=111,
        layers=[LayerSpec(k=3, c_out=channels(4, lanes), relu=True, shift=7, density=0.67)])

    # The smoke network with its table moved up by one word (see SPARE_WORD).
    specs["smoke_spare"] = NetSpec(
        g=2, h=4, c0=1, lanes=lanes, frames=2, seed=101,
        layers=[LayerSpec(k=3, c_out=channels(4, lanes), relu=True, shift=7, density=0.67)])

    # About 20,000 steps at any lane count: 16 output channels need five
    # groups at three lanes, so four groups of three are taken there.
    virus_channels = 12 if lanes == 3 else channels(16, lanes)
    specs["power_virus"] = NetSpec(
        g=8, h=4, c0=16, lanes=lanes, seed=202,
        layers=[
            LayerSpec(k=3, c_out=virus_channels, relu=False, shift=12, density=1.0,
                      pair=0, base=0, weight_min=16),
            LayerSpec(k=1, c_out=channels(8, lanes), relu=False, shift=9, density=1.0,
                      pair=1, base=0, weight_min=16),
        ])

    specs["sparse_fill"] = NetSpec(
        g=8, h=4, c0=1, lanes=lanes, seed=303,
        layers=[
            LayerSpec(k=3, c_out=channels(16, lanes), shift=7, density=0.35, pair=0, base=0),
            LayerSpec(k=3, c_out=channels(28, lanes), shift=9, density=0.35, long_runs=True,
                      pair=1, base=0),
            LayerSpec(k=1, c_out=channels(8, lanes), relu=False, shift=7, density=0.35,
                      pair=0, base=16),
        ])

    # Layer 2 has one codebook entry and its second group fully pruned. Layer 3 has 1 and 8
    # nonzeros per group.
    specs["narrow"] = NetSpec(
        g=1, h=6, c0=2, lanes=lanes, seed=404,
        layers=[
            LayerSpec(k=3, c_out=channels(8, lanes), shift=7, density=0.5),
            LayerSpec(k=1, c_out=channels(8, lanes), relu=False, shift=6, nonzeros=[5, 0],
                      codebook=1),
            LayerSpec(k=3, c_out=2 * lanes, relu=False, shift=6, nonzeros=[1, 8]),
        ])

    specs["order"] = NetSpec(
        g=2, h=5, c0=2, lanes=lanes, frames=2, seed=505,
        layers=[
            LayerSpec(k=3, c_out=channels(8, lanes), shift=6, first_last=True, nonzeros=[3, 1]),
            LayerSpec(k=3, c_out=channels(4, lanes), relu=False, shift=5, first_last=True,
                      nonzeros=[2]),
        ])

    # Layer 1 (shift 23) turns a wrapped accumulator into a sign error, layer 2 takes the
    # shift-0 path, and layer 3 saturates part-way through its sums and then falls back
    # into range, which a clamp at the end alone would not give.
    specs["saturate"] = NetSpec(
        g=1, h=3, c0=4, lanes=lanes, seed=614, pixel_min=96,
        layers=[
            LayerSpec(k=3, c_out=channels(8, lanes), relu=False, shift=23, density=1.0,
                      weight_min=100, weight_max=128, bias_extreme=0.5, bias=1 << 22),
            LayerSpec(k=1, c_out=channels(8, lanes), relu=True, shift=0, density=1.0,
                      weight_min=1, weight_max=16, bias_extreme=0.25, bias=64),
            LayerSpec(k=3, c_out=channels(4, lanes), relu=False, shift=17, density=1.0,
                      weight_min=100, weight_max=128, bias_extreme=1.0),
        ])

    # Layer 2 fills the decoded-weight buffer (192 nonzeros) in its first group and still
    # has room for a long zero run, so it needs 24 input channels or more.
    wide = -(-24 // lanes) * lanes
    specs["long_codes"] = NetSpec(
        g=2, h=3, c0=8, lanes=lanes, seed=707,
        layers=[
            LayerSpec(k=3, c_out=wide, shift=9, density=1.0, skew=True),
            LayerSpec(k=3, c_out=channels(8, lanes), relu=False, shift=10, long_runs=True,
                      nonzeros=[192, 50], skew=True),
        ])

    specs["deep"] = NetSpec(
        g=1, h=7, c0=1, lanes=lanes, seed=808,
        layers=[LayerSpec(k=3 if number % 2 == 0 else 1, c_out=lanes, relu=number < 7, shift=7,
                          density=0.6) for number in range(8)])

    specs["few_layers"] = NetSpec(
        g=2, h=5, c0=2, lanes=lanes, frames=2, seed=909,
        layers=[
            LayerSpec(k=3, c_out=2 * lanes, shift=7, density=0.5),
            LayerSpec(k=1, c_out=2 * lanes, shift=6, density=0.5),
            LayerSpec(k=3, c_out=lanes, relu=False, shift=8, density=0.5),
        ])

    # One channel group, so that an output row is one unit of 8 x 120 steps. Seed 1001
    # gives every code 4 bits at 3 to 5 lanes (see FOUR_BIT_CODES).
    specs["even_g"] = NetSpec(
        g=8, h=12, c0=16, lanes=lanes, seed=1001,
        layers=[LayerSpec(k=3, c_out=lanes, relu=False, shift=11, nonzeros=[120], pair=0,
                          base=0)])
    return specs


# Cases whose image has an unused word between the descriptors and the first table
SPARE_WORD = {"smoke_spare"}

# Cases whose codes must all be 4 bits long
FOUR_BIT_CODES = {"even_g"}

PURPOSE = {
    "smoke": "One 3x3 layer over two frames.",
    "smoke_reload": "The smoke shape with other weights and codes, and its table at the same "
                    "address, for loading over smoke.",
    "smoke_spare": "The smoke network and frames, with an unused word between the descriptors "
                   "and the table that no descriptor or filter entry points to.",
    "power_virus": "Dense 3x3 and 1x1 layers with random-sign weights. The rows of layer 1 "
                   "fill bank pair 0.",
    "sparse_fill": "Three sparse layers (35% density) whose rows take almost every feature-row "
                   "word, with escapes in layer 2.",
    "narrow": "One-word rows. Layer 2 has a one-entry codebook and a fully pruned channel "
              "group, and layer 3 has 1 and 8 nonzeros per group.",
    "order": "Every nonzero lies in the last kernel row of the last input channel, so the "
             "first read of every unit is of the newest input row. Two frames.",
    "saturate": "Biases within 4,096 of the 24-bit limits, large weights and pixels. Layer 1 "
                "requantizes with shift 23, layer 2 with shift 0 and ReLU, and layer 3 with "
                "shift 17, where saturation part-way through a sum changes the result.",
    "long_codes": "Skewed weight frequencies that give 12-bit codes in both layers, zero runs "
                  "longer than 15, and 192 nonzeros per filter in one group.",
    "deep": "Eight layers, 3x3 and 1x1 in turn.",
    "few_layers": "Three small layers (3x3, 1x1, 3x3) in about 100 image words, for a load "
                  "before every frame. Two frames.",
    "even_g": "One 3x3 layer with G = 8 over 12 rows of 16 channels, whose rows fill bank "
              "pair 0. Its LANES filters form one channel group with 120 nonzeros and "
              "4-bit codes, so an output row is one unit of 960 steps.",
}


def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def stream_lines(pairs):
    return "".join("%x%016x\n" % (first, word) for first, word in pairs)


def check_decoded(generated, network):
    """The model must read back exactly the weights that the generator wrote."""
    for built, layer in zip(generated.layers, network.layers):
        for channel, (wanted, got) in enumerate(zip(built.filters, layer.filters)):
            if (wanted.bias, wanted.positions, wanted.weights) != (got.bias, got.positions,
                                                                   got.weights):
                raise npu_model.ImageError("layer %d filter %d decodes differently"
                                           % (layer.index, channel))


def insert_spare_word(words):
    """Move every table and stream up by one word, leaving word 2 + 2L unused."""
    count = npu_model.bits_of(words[0], 13, 3) + 1
    spare = 2 + 2 * count
    moved = words[:spare] + [0] + words[spare:]
    moved[0] += 1
    for number in range(1, count + 1):
        moved[2 * number + 1] += 1
        table = moved[2 * number + 1]
        for channel in range(npu_model.bits_of(moved[2 * number], 24, 8) + 1):
            moved[table + 6 + channel] += 32
    return moved


def build_case(spec, spare=False, four_bit=False):
    generated = npu_gen.generate(spec)
    if four_bit and any(set(built.lengths) != {4} for built in generated.layers):
        raise npu_gen.NetworkError("seed %d does not give 4-bit codes at %d lanes"
                                   % (spec.seed, spec.lanes))
    words = insert_spare_word(generated.words) if spare else generated.words
    network = npu_model.decode_image(words, spec.lanes)
    check_decoded(generated, network)

    pixels = []
    for frame in generated.frames:
        for number, word in enumerate(frame):
            pixels.append((1 if number == 0 else 0, word))
    results = npu_model.run_frames(network, generated.frames)
    steps = npu_model.steps_per_frame(network)
    info = [network.size, len(pixels), len(results), steps, spec.frames, spec.lanes,
            spec.g, spec.h, spec.c0, len(network.layers)]

    files = {
        "image.hex": hex_lines(words, 8),
        "pixels.hex": stream_lines(pixels),
        "results.hex": stream_lines(results),
        "info.hex": hex_lines(info, 8),
    }
    figures = {
        "steps": steps,
        "fill": npu_model.feature_row_words(network),
        "size": network.size,
        "frames": spec.frames,
        "codes": max(max(built.lengths, default=0) for built in generated.layers),
    }
    return files, figures


def readme(lanes, table):
    lines = [
        "Testbench cases",
        "===============",
        "",
        "Every file below this folder is generated by ``model/cases.py`` from the",
        "reference model and must not be edited. To regenerate the set, run this from",
        "the repository root::",
        "",
        "    python3 model/cases.py --lanes %d --out tests/cases" % lanes,
        "",
        "The self-tests in ``model/test_model.py`` fail when the committed files differ",
        "from what the script produces.",
        "",
        "Each case folder holds four files for ``$readmemh``, one value per line. Pixel",
        "and result words are listed in the order in which they cross their ports.",
        "",
        "===============  ==========================================================",
        "File             Contents",
        "===============  ==========================================================",
        "``image.hex``    weight image, one 32-bit word per line (8 digits)",
        "``pixels.hex``   pixel words of all frames, 17 digits: ``pix_first`` in the",
        "                 top digit, the 64-bit word below it",
        "``results.hex``  expected result words of all frames, 17 digits with",
        "                 ``res_first`` in the top digit",
        "``info.hex``     ten 32-bit values: image words, pixel words, result words,",
        "                 steps per frame, frames, ``LANES``, ``G``, ``H``, ``C0``,",
        "                 layers",
        "===============  ==========================================================",
        "",
        "The set below is built for ``LANES`` = %d. Fill is the share of the 1,024" % lanes,
        "feature-row words that the layers' input rows take.",
        "",
    ]
    header = ("Case", "Layers", "Frames", "Steps/frame", "Fill (words)", "Fill (%)", "Image words",
              "Longest code")
    rows = [header] + table
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)

    lines += ["", "Cases", "-----", ""]
    for row in table:
        lines.append(row[0])
        lines += textwrap.wrap(PURPOSE[row[0]], 76, initial_indent="    ",
                               subsequent_indent="    ", break_on_hyphens=False)
        lines.append("")
    return "\n".join(lines)


def build_all(lanes):
    """Return {relative path: text} for the whole set, and the printed table."""
    outputs = {}
    table = []
    for name, spec in case_specs(lanes).items():
        files, figures = build_case(spec, name in SPARE_WORD, name in FOUR_BIT_CODES)
        for file_name, text in files.items():
            outputs[os.path.join(name, file_name)] = text
        table.append((name, str(len(spec.layers)), str(figures["frames"]), str(figures["steps"]),
                      str(figures["fill"]), "%.1f" % (100.0 * figures["fill"] / 1024),
                      str(figures["size"]), str(figures["codes"])))
    outputs["README.rst"] = readme(lanes, table)
    return outputs, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()

    outputs, table = build_all(args.lanes)
    for path, text in outputs.items():
        target = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)

    print("%-12s %6s %6s %11s %12s %8s %11s %12s" % ("case", "layers", "frames", "steps/frame",
                                                    "fill words", "fill %", "image words",
                                                    "longest code"))
    for row in table:
        print("%-12s %6s %6s %11s %12s %8s %11s %12s" % row)


if __name__ == "__main__":
    main()
