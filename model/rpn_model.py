#!/usr/bin/env python3

import argparse
import dataclasses
import pathlib
import sys

import numpy as np

CHANNELS = 64
TEMPLATE_SIZE = 6
KERNEL_SIZE = 4
KERNEL_TAPS = 16
SEARCH_SIZE = 22
OUTPUT_SIZE = 19
FILTER_TAPS = 9
CHANNEL_GROUPS = 4
GROUP_BYTES = 16

TEMPLATE_BYTES = CHANNELS * TEMPLATE_SIZE * TEMPLATE_SIZE
SEARCH_BYTES = SEARCH_SIZE * SEARCH_SIZE * CHANNELS
STREAM_BEAT_BYTES = 16
TEMPLATE_BEATS = TEMPLATE_BYTES // STREAM_BEAT_BYTES
SEARCH_BEATS = SEARCH_BYTES // STREAM_BEAT_BYTES
BEATS_PER_LINE = 5

# Serpentine order of the 3x3 filter taps, as (dy, dx) for tap step s
STEP_TAPS = ((0, 0), (0, 1), (0, 2), (1, 2), (1, 1), (1, 0), (2, 0), (2, 1), (2, 2))
STEP_INDEX = np.array([3 * dy + dx for dy, dx in STEP_TAPS])

# SUM AND PRODUCT BOUNDS
# An INT8 product lies in [-16256, 16384]. Kernel generation adds 576 of them
# and correlation 1,024, so the sums stay within 2^24 in magnitude and a
# 32-bit accumulator never wraps. Any 32-bit sum times a 16-bit unsigned
# multiplier, plus the largest rounding term 2^30, stays below 2^47, so the
# 48-bit signed product never wraps either.
PRODUCT_MIN = -128 * 127
PRODUCT_MAX = 128 * 128
KG_SUM_MIN = CHANNELS * FILTER_TAPS * PRODUCT_MIN
KG_SUM_MAX = CHANNELS * FILTER_TAPS * PRODUCT_MAX
CORR_SUM_MIN = CHANNELS * KERNEL_TAPS * PRODUCT_MIN
CORR_SUM_MAX = CHANNELS * KERNEL_TAPS * PRODUCT_MAX
SUM_LIMIT = 1 << 31
PRODUCT_LIMIT = 1 << 47


# XORSHIFT32 GENERATOR

def xorshift_bytes(seed, count):
    if not 0 < seed < (1 << 32):
        raise ValueError(f"seed {seed:#x} must be a nonzero 32-bit value")
    state = seed
    data = bytearray(count)
    for index in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        data[index] = state & 0xFF
    return np.frombuffer(bytes(data), dtype=np.int8).astype(np.int64)


def output_channels(anchors):
    return CHANNELS * kernel_count(anchors)


def kernel_count(anchors):
    if not 1 <= anchors <= 5:
        raise ValueError(f"ANCHORS {anchors} is outside 1 to 5")
    return 6 * anchors


def template_from_seed(seed):
    return xorshift_bytes(seed, TEMPLATE_BYTES).reshape(CHANNELS, TEMPLATE_SIZE, TEMPLATE_SIZE)


def weights_from_seed(seed, anchors):
    count = output_channels(anchors) * CHANNELS * FILTER_TAPS
    return xorshift_bytes(seed, count).reshape(output_channels(anchors), CHANNELS, 3, 3)


def search_from_seed(seed):
    return xorshift_bytes(seed, SEARCH_BYTES).reshape(SEARCH_SIZE, SEARCH_SIZE, CHANNELS)


# REQUANTIZERS

def split_scale(word):
    return word & 0xFFFF, (word >> 16) & 0xF


def requantize(value, scale, low, high):
    mult, shift = split_scale(scale)
    value = np.asarray(value, dtype=np.int64)
    if np.any(value < -SUM_LIMIT) or np.any(value >= SUM_LIMIT):
        raise OverflowError("requantizer input is not a 32-bit value")
    rounded = value * mult + (1 << (15 + shift))
    if np.any(rounded < -PRODUCT_LIMIT) or np.any(rounded >= PRODUCT_LIMIT):
        raise OverflowError("rounded product does not fit 48 bits")
    return np.clip(rounded >> (16 + shift), low, high)


def clipped(value, scale, low, high):
    mult, shift = split_scale(scale)
    rounded = (np.asarray(value, dtype=np.int64) * mult + (1 << (15 + shift))) >> (16 + shift)
    return (rounded < low) | (rounded > high)


def rq8(value, kg_scale):
    return requantize(value, kg_scale, -128, 127)


def rq16(value, scale):
    return requantize(value, scale, -32768, 32767)


def check_sums(sums, low, high, stage):
    if sums.size and (sums.min() < low or sums.max() > high):
        raise OverflowError(f"{stage} sum outside [{low}, {high}]")


# KERNEL GENERATION

def kernel_sums(template, weights):
    windows = np.empty((CHANNELS, 3, 3, KERNEL_SIZE, KERNEL_SIZE), dtype=np.int64)
    for dy in range(3):
        for dx in range(3):
            windows[:, dy, dx] = template[:, dy:dy + KERNEL_SIZE, dx:dx + KERNEL_SIZE]
    sums = weights.reshape(weights.shape[0], -1) @ windows.reshape(-1, KERNEL_TAPS)
    check_sums(sums, KG_SUM_MIN, KG_SUM_MAX, "kernel generation")
    return sums


def kernels_from_sums(sums, kg_scale):
    count = sums.shape[0] // CHANNELS
    quantized = rq8(sums, kg_scale).reshape(count, CHANNELS, KERNEL_TAPS)
    return quantized.transpose(0, 2, 1).copy()


def kernel_store_words(kernels):
    # word 64k + 4t + g, channel 16g + i in byte i
    return kernels.reshape(-1, GROUP_BYTES)


def template_macro_words(template):
    rows = template.reshape(CHANNELS, 2, 3 * TEMPLATE_SIZE)
    return rows[:, 0], rows[:, 1]


# CORRELATION

def correlation_sums(kernels, search):
    patches = np.empty((OUTPUT_SIZE, OUTPUT_SIZE, KERNEL_TAPS, CHANNELS), dtype=np.int64)
    for tap in range(KERNEL_TAPS):
        ty, tx = divmod(tap, KERNEL_SIZE)
        patches[:, :, tap] = search[ty:ty + OUTPUT_SIZE, tx:tx + OUTPUT_SIZE]
    count = kernels.shape[0]
    sums = kernels.reshape(count, -1) @ patches.reshape(OUTPUT_SIZE * OUTPUT_SIZE, -1).T
    check_sums(sums, CORR_SUM_MIN, CORR_SUM_MAX, "correlation")
    return sums.reshape(count, OUTPUT_SIZE, OUTPUT_SIZE)


def is_score_kernel(kernel):
    return kernel % 6 < 2


def results_from_sums(sums, cls_scale, box_scale):
    results = np.empty_like(sums)
    for kernel in range(sums.shape[0]):
        scale = cls_scale if is_score_kernel(kernel) else box_scale
        results[kernel] = rq16(sums[kernel], scale)
    return results


# CLIP EVENTS
# A clip is a requantized value whose rounded value lies outside the range, so
# a value that rounds exactly to a limit is not one.

def kernel_clips(sums, kg_scale):
    return clipped(sums, kg_scale, -128, 127)


def result_clips(sums, cls_scale, box_scale):
    clips = np.empty(sums.shape, dtype=bool)
    for kernel in range(sums.shape[0]):
        scale = cls_scale if is_score_kernel(kernel) else box_scale
        clips[kernel] = clipped(sums[kernel], scale, -32768, 32767)
    return clips


# TARGETS AND LISTS

@dataclasses.dataclass(frozen=True)
class Config:
    anchors: int = 5
    kg_scale: int = 0x8000
    cls_scale: int = 0x8000
    box_scale: int = 0x8000
    list_count: int = 1
    list_slot0: int = 0x76543210
    list_slot1: int = 0x0000BA98

    def slot(self, index):
        slots = self.list_slot0 | (self.list_slot1 << 32)
        return (slots >> (4 * index)) & 0xF

    # Register fields clamp on write (0 stores 1, above the maximum stores it)
    @property
    def targets(self):
        return min(max(self.list_count & 0xF, 1), 12)

    @property
    def kernels(self):
        return kernel_count(min(max(self.anchors & 0x7, 1), 5))


@dataclasses.dataclass(frozen=True)
class Seeds:
    template: int
    weights: int
    search: int


@dataclasses.dataclass
class Target:
    template: np.ndarray
    weights: np.ndarray
    search: np.ndarray
    kernel_sums: np.ndarray
    kernels: np.ndarray
    correlation_sums: np.ndarray
    results: np.ndarray
    kernel_clip_count: int
    result_clip_count: int


def run_data(template, weights, search, config):
    sums = kernel_sums(template, weights)
    kernels = kernels_from_sums(sums, config.kg_scale)
    correlation = correlation_sums(kernels, search)
    results = results_from_sums(correlation, config.cls_scale, config.box_scale)
    return Target(template, weights, search, sums, kernels, correlation, results,
                  int(kernel_clips(sums, config.kg_scale).sum()),
                  int(result_clips(correlation, config.cls_scale, config.box_scale).sum()))


def run_target(seeds, config):
    anchors = config.kernels // 6
    return run_data(template_from_seed(seeds.template),
                    weights_from_seed(seeds.weights, anchors),
                    search_from_seed(seeds.search),
                    config)


# RESULT STREAM

@dataclasses.dataclass(frozen=True)
class ResultBeat:
    tdata: int
    tkeep: int
    tuser: int
    tlast: int


def result_beats(results, slot):
    count = results.shape[0]
    beats = []
    for y in range(OUTPUT_SIZE):
        for kernel in range(count):
            line = [int(value) & 0xFFFF for value in results[kernel, y]] + [0]
            for beat in range(BEATS_PER_LINE):
                tdata = 0
                for lane in range(4):
                    tdata |= line[4 * beat + lane] << (16 * lane)
                last = y == OUTPUT_SIZE - 1 and kernel == count - 1 and beat == BEATS_PER_LINE - 1
                tkeep = 0x3F if beat == BEATS_PER_LINE - 1 else 0xFF
                beats.append(ResultBeat(tdata, tkeep, slot, int(last)))
    return beats


def list_result_beats(seed_list, config):
    beats = []
    for index, seeds in enumerate(seed_list):
        target = run_target(seeds, config)
        beats.extend(result_beats(target.results, config.slot(index)))
    return beats


def list_clip_counts(seed_list, config):
    counts = []
    for seeds in seed_list:
        target = run_target(seeds, config)
        counts.append((target.kernel_clip_count, target.result_clip_count))
    return counts


# INPUT STREAMS

def weight_stream_bytes(weights, channels_per_group):
    outputs = weights.shape[0]
    if outputs % channels_per_group:
        raise ValueError(f"N = {channels_per_group} does not divide {outputs} output channels")
    groups = outputs // channels_per_group
    ordered = weights.reshape(groups, channels_per_group, CHANNELS, FILTER_TAPS)[..., STEP_INDEX]
    return ordered[::-1].transpose(0, 2, 3, 1).reshape(-1)


def packet_beats(data):
    beats = (np.asarray(data) & 0xFF).astype(np.uint8).reshape(-1, STREAM_BEAT_BYTES)
    last = np.zeros(len(beats), dtype=np.int64)
    last[-1] = 1
    return beats, last


def dma_packets(target, channels_per_group):
    return [packet_beats(target.template.reshape(-1)),
            packet_beats(weight_stream_bytes(target.weights, channels_per_group))]


def search_packet(target):
    return packet_beats(target.search.reshape(-1))


# FIGURES FOR A TESTBENCH

def figures(anchors, channels_per_group):
    kernels = kernel_count(anchors)
    outputs = CHANNELS * kernels
    groups = outputs // channels_per_group
    weight_bytes = outputs * CHANNELS * FILTER_TAPS
    return {
        "ANCHORS": anchors,
        "N": channels_per_group,
        "kernels K": kernels,
        "output channels": outputs,
        "groups P": groups,
        "template beats": TEMPLATE_BEATS,
        "weight beats": weight_bytes // STREAM_BEAT_BYTES,
        "weight beats per group": CHANNELS * FILTER_TAPS * channels_per_group // STREAM_BEAT_BYTES,
        "search beats": SEARCH_BEATS,
        "result beats": BEATS_PER_LINE * OUTPUT_SIZE * kernels,
        "kernel-store words": outputs,
        "kernel generation cycles": groups * CHANNELS * FILTER_TAPS,
        "correlation cycles": kernels * OUTPUT_SIZE * OUTPUT_SIZE * KERNEL_TAPS * CHANNEL_GROUPS,
    }


def weight_stream_position(output, channel, dy, dx, anchors, channels_per_group):
    groups = output_channels(anchors) // channels_per_group
    group, lane = divmod(output, channels_per_group)
    step = STEP_TAPS.index((dy, dx))
    return (((groups - 1 - group) * CHANNELS + channel) * FILTER_TAPS + step) * channels_per_group + lane


# CASE FILES

HEADER_FIXED_WORDS = 10
WORDS_PER_BEAT = 3
WORDS_PER_CLIP_COUNT = 2


def case_words(config, seed_list, beats, clip_counts):
    header = [0, len(seed_list), config.anchors, config.list_count,
              config.list_slot0, config.list_slot1,
              config.kg_scale, config.cls_scale, config.box_scale]
    for seeds in seed_list:
        header += [seeds.template, seeds.weights, seeds.search]
    header.append(len(beats))
    header[0] = len(header)
    words = list(header)
    for beat in beats:
        words += [beat.tdata >> 32, beat.tdata & 0xFFFFFFFF,
                  beat.tkeep | (beat.tuser << 8) | (beat.tlast << 12)]
    for kernel, result in clip_counts:
        words += [kernel, result]
    return header, words


def case_file_words(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        words += [int(token, 16) for token in text.split()]
    return words


def read_clip_counts(path):
    words = case_file_words(path)
    targets = words[1]
    start = words[0] + WORDS_PER_BEAT * words[words[0] - 1]
    return [tuple(words[start + WORDS_PER_CLIP_COUNT * index:start + WORDS_PER_CLIP_COUNT * (index + 1)])
            for index in range(targets)]


def read_case(path):
    words = case_file_words(path)
    header_words = words[0]
    targets = words[1]
    if header_words != HEADER_FIXED_WORDS + 3 * targets:
        raise ValueError(f"{path}: header of {header_words} words does not match {targets} targets")
    config = Config(anchors=words[2], list_count=words[3],
                    list_slot0=words[4], list_slot1=words[5],
                    kg_scale=words[6], cls_scale=words[7], box_scale=words[8])
    if targets != config.targets:
        raise ValueError(f"{path}: {targets} targets, but LIST_COUNT {config.list_count} runs {config.targets}")
    seed_list = [Seeds(*words[9 + 3 * index:12 + 3 * index]) for index in range(targets)]
    beat_count = words[header_words - 1]
    body = words[header_words:]
    if len(body) != WORDS_PER_BEAT * beat_count + WORDS_PER_CLIP_COUNT * targets:
        raise ValueError(f"{path}: {len(body)} words for {beat_count} beats and {targets} clip counts")
    beats = []
    for index in range(beat_count):
        high, low, side = body[WORDS_PER_BEAT * index:WORDS_PER_BEAT * (index + 1)]
        beats.append(ResultBeat((high << 32) | low, side & 0xFF, (side >> 8) & 0xF, (side >> 12) & 1))
    return config, seed_list, beats


def compare_beats(expected, actual):
    mismatches = []
    if len(expected) != len(actual):
        mismatches.append(f"{len(actual)} beats, expected {len(expected)}")
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            mismatches.append(f"beat {index}: {format_result(got)}, expected {format_result(want)}")
    return mismatches


# DUMP FILES

def format_result(beat):
    return f"{beat.tlast:x}{beat.tuser:x}{beat.tkeep:02x}{beat.tdata:016x}"


def format_stream(data, last):
    return f"{last:x}" + bytes(data[::-1]).hex()


def format_signed(values):
    return " ".join(str(int(value)) for value in values)


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    return path


def dump(config, seed_list, channels_per_group, folder):
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    dma_lines = []
    search_lines = []
    beats = []
    for index, seeds in enumerate(seed_list):
        target = run_target(seeds, config)
        prefix = f"target{index}_"

        for data, last in dma_packets(target, channels_per_group):
            dma_lines += [format_stream(beat, flag) for beat, flag in zip(data, last)]
        data, last = search_packet(target)
        search_lines += [format_stream(beat, flag) for beat, flag in zip(data, last)]
        target_beats = result_beats(target.results, config.slot(index))
        beats += target_beats

        macro0, macro1 = template_macro_words(target.template)
        for number, macro in enumerate((macro0, macro1)):
            lines = [f"{0:028x}" + bytes((macro[channel] & 0xFF).astype(np.uint8)[::-1]).hex()
                     for channel in range(CHANNELS)]
            written.append(write_lines(folder / f"{prefix}template_macro{number}.hex", lines))
        sums = target.kernel_sums
        written.append(write_lines(folder / f"{prefix}kernel_sums.txt",
                                   [f"o={row} {format_signed(sums[row])}" for row in range(len(sums))]))
        words = kernel_store_words(target.kernels)
        written.append(write_lines(folder / f"{prefix}kernel_store.hex",
                                   [bytes((word & 0xFF).astype(np.uint8)[::-1]).hex() for word in words]))
        lines = []
        for y in range(OUTPUT_SIZE):
            for kernel in range(config.kernels):
                lines.append(f"y={y} k={kernel} sums {format_signed(target.correlation_sums[kernel, y])}"
                             f" results {format_signed(target.results[kernel, y])}")
        written.append(write_lines(folder / f"{prefix}correlation.txt", lines))
        written.append(write_lines(folder / f"{prefix}results.hex", [format_result(b) for b in target_beats]))

    written.append(write_lines(folder / "dma.hex", dma_lines))
    written.append(write_lines(folder / "search.hex", search_lines))
    written.append(write_lines(folder / "results.hex", [format_result(b) for b in beats]))
    return written, beats


# COMMAND LINE

def parse_number(text):
    return int(text, 0)


def parse_seeds(text):
    values = [parse_number(part) for part in text.split(",")]
    if len(values) != 3:
        raise argparse.ArgumentTypeError("give three seeds: template,weights,search")
    return Seeds(*values)


def print_figures():
    rows = [figures(anchors, n) for n in (2, 3) for anchors in range(1, 6)]
    names = list(rows[0])
    width = max(len(name) for name in names)
    for name in names:
        print(f"{name:<{width}} " + " ".join(f"{row[name]:>9,}" for row in rows))


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Bit-exact reference model of the Uakari-RPN correlation head.")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("figures", help="print packet, beat and cycle counts for ANCHORS 1 to 5 and N = 2, 3")

    check = commands.add_parser("check", help="recompute a case file's expected beats and compare")
    check.add_argument("case", type=pathlib.Path)

    dump_parser = commands.add_parser(
        "dump", help="write a list's stream beats, kernels and expected results to a folder")
    dump_parser.add_argument("--out", type=pathlib.Path, required=True, help="output folder")
    dump_parser.add_argument("--n", type=int, default=2, choices=(1, 2, 3),
                             help="KG_CHANNELS, which sets the weight stream order (default 2)")
    dump_parser.add_argument("--case", type=pathlib.Path, help="take the list from this case file")
    dump_parser.add_argument("--seeds", type=parse_seeds, action="append",
                             help="template,weights,search seeds of one target (repeat for a list)")
    dump_parser.add_argument("--anchors", type=int, default=5)
    dump_parser.add_argument("--kg-scale", type=parse_number, default=0x8000)
    dump_parser.add_argument("--cls-scale", type=parse_number, default=0x8000)
    dump_parser.add_argument("--box-scale", type=parse_number, default=0x8000)
    dump_parser.add_argument("--slots", type=parse_number, default=0x0000BA9876543210,
                             help="LIST_SLOT1 and LIST_SLOT0 as one 48-bit value")

    args = parser.parse_args(argv)

    if args.command == "figures":
        print_figures()
        return 0

    if args.command == "check":
        config, seed_list, expected = read_case(args.case)
        mismatches = compare_beats(expected, list_result_beats(seed_list, config))
        counts = list_clip_counts(seed_list, config)
        if read_clip_counts(args.case) != counts:
            mismatches.append(f"clip counts {read_clip_counts(args.case)}, expected {counts}")
        for line in mismatches[:20]:
            print(line)
        print(f"{args.case}: {len(expected)} beats, {len(mismatches)} mismatches")
        return 1 if mismatches else 0

    if args.case:
        config, seed_list, expected = read_case(args.case)
    elif args.seeds:
        config = Config(anchors=args.anchors, kg_scale=args.kg_scale, cls_scale=args.cls_scale,
                        box_scale=args.box_scale, list_count=len(args.seeds),
                        list_slot0=args.slots & 0xFFFFFFFF, list_slot1=args.slots >> 32)
        seed_list = args.seeds
        expected = None
    else:
        parser.error("dump needs --case or --seeds")
    written, beats = dump(config, seed_list, args.n, args.out)
    for path in written:
        print(path)
    if expected is not None and compare_beats(expected, beats):
        print(f"results differ from {args.case}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
