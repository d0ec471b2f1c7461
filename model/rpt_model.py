#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "rpt_pkg.sv"

KEYS_PER_BEAT = 8
KEYS_PER_LANE = 2
NUM_LANES = 4
LINE_ENTRIES = 8
NUM_JOBS = 8
SPLITTER_SLOTS = 32
ZONE_WORDS = 512
MAX_BEATS = 512

OP_ZONE_WRITE = 0
OP_SPLIT_WRITE = 1
OP_JOB_SELECT = 2
OP_FLUSH = 3

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


class CaseError(Exception):
    pass


def read_num_ranges(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+NUM_RANGES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise CaseError(f"{path}: no NUM_RANGES localparam")
    value = int(match.group(1))
    if not 2 <= value <= 32:
        raise CaseError(f"{path}: NUM_RANGES = {value} is outside 2 to 32")
    return value


# CASE FILES

@dataclass
class Beat:
    number: int                         # line number in the case file
    cfg: int
    first: int
    last: int
    block: int
    data: int

    def key(self, k):
        return (self.data >> (32 * k)) & MASK32


def parse_case(path):
    beats = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 5:
                raise CaseError(f"{path}:{number}: expected 5 fields, found {len(fields)}")
            cfg, first, last, block, data = fields
            if cfg not in "01" or first not in "01" or last not in "01" or len(cfg + first + last) != 3:
                raise CaseError(f"{path}:{number}: C, F and L must be 0 or 1")
            if not re.fullmatch(r"[0-9a-fA-F]{3}", block) or int(block, 16) >= 2048:
                raise CaseError(f"{path}:{number}: BLOCK must be 3 hex digits below 800")
            if not re.fullmatch(r"[0-9a-fA-F]{64}", data):
                raise CaseError(f"{path}:{number}: DATA must be 64 hex digits")
            beats.append(Beat(number, int(cfg), int(first), int(last), int(block, 16), int(data, 16)))
    return beats


def format_beat(cfg, first, last, block, data):
    return f"{cfg} {first} {last} {block:03x} {data:064x}"


# EXPECTED OUTPUT

@dataclass
class Line:
    job: int
    range: int
    lane: int
    entries: list                       # (key, row) in fill order
    blocks: set                         # block ordinals of the entries
    epoch: int
    reason: str
    event: int                          # position among all closes and descriptors
    index: int = 0                      # position in its (job, range, lane) sequence

    @property
    def full(self):
        return len(self.entries) == LINE_ENTRIES


@dataclass
class Descriptor:
    block: int
    beats: int
    range: int
    job: int
    ordinal: int
    epoch: int
    event: int

    @property
    def data(self):
        return self.beats | (self.block << 10) | (self.range << 21) | (self.job << 26)


@dataclass
class Flush:
    reason: str
    ordinal: int                        # blocks before it have smaller ordinals


@dataclass
class Expected:
    num_ranges: int
    lines: list = field(default_factory=list)
    descriptors: list = field(default_factory=list)
    sequences: dict = field(default_factory=lambda: defaultdict(list))
    blocks: int = 0
    bypassed: int = 0
    split: int = 0

    def lines_of(self, job, range_, lane):
        return [item for item in self.sequences[(job, range_, lane)] if isinstance(item, Line)]


def decode_descriptor(data):
    return {
        "beats": data & 0x3FF,
        "block": (data >> 10) & 0x7FF,
        "range": (data >> 21) & 0x1F,
        "job": (data >> 26) & 0x7,
        "upper": data >> 29,
    }


def range_of(value, splitters):
    return sum(1 for splitter in splitters if splitter <= value)


class Model:
    def __init__(self, num_ranges):
        self.num_ranges = num_ranges
        self.zone = [None] * ZONE_WORDS
        self.store = [[None] * SPLITTER_SLOTS for _ in range(NUM_JOBS)]
        self.job = 0
        self.splitters = None
        self.epoch = 0
        self.events = 0
        self.current = defaultdict(list)
        self.current_blocks = defaultdict(set)
        self.out = Expected(num_ranges)

    def next_event(self):
        self.events += 1
        return self.events

    def close(self, lane, range_, reason):
        entries = self.current.pop((lane, range_), [])
        blocks = self.current_blocks.pop((lane, range_), set())
        if not entries:
            return
        key = (self.job, range_, lane)
        line = Line(self.job, range_, lane, entries, blocks, self.epoch, reason, self.next_event())
        line.index = len(self.out.lines_of(*key))
        self.out.lines.append(line)
        self.out.sequences[key].append(line)

    def flush_range(self, range_, reason, ordinal):
        for lane in range(NUM_LANES):
            self.close(lane, range_, reason)
            self.out.sequences[(self.job, range_, lane)].append(Flush(reason, ordinal))

    def flush_all(self, reason):
        for range_ in range(self.num_ranges):
            self.flush_range(range_, reason, self.out.blocks)

    def configure(self, beat):
        op = (beat.block >> 9) & 3
        if op == OP_ZONE_WRITE:
            word = beat.block & 0x1FF
            self.zone[word] = [((beat.data >> (64 * e)) & MASK32, (beat.data >> (64 * e + 32)) & MASK32)
                               for e in range(4)]
        elif op == OP_SPLIT_WRITE:
            job = (beat.block >> 5) & 7
            row = beat.block & 3
            for k in range(KEYS_PER_BEAT):
                self.store[job][8 * row + k] = beat.key(k)
        elif op == OP_JOB_SELECT:
            job = beat.block & 7
            words = self.store[job][:self.num_ranges - 1]
            if None in words:
                raise CaseError(f"line {beat.number}: job select of job {job} with splitter words never written")
            self.flush_all(f"job select {job}")
            self.epoch += 1
            self.job = job
            self.splitters = list(words)
        else:
            self.flush_all("flush")

    def add_key(self, lane, range_, entry, ordinal):
        key = (lane, range_)
        self.current[key].append(entry)
        self.current_blocks[key].add(ordinal)
        if len(self.current[key]) == LINE_ENTRIES:
            self.close(lane, range_, "full")

    def run(self, beats):
        block = None
        for beat in beats:
            if beat.cfg:
                if block is not None:
                    raise CaseError(f"line {beat.number}: configuration beat inside block {block['id']}")
                self.configure(beat)
                continue

            if block is None:
                if not beat.first:
                    raise CaseError(f"line {beat.number}: data beat outside a block")
                if self.splitters is None:
                    raise CaseError(f"line {beat.number}: data block before the first job select")
                block = {"id": beat.block, "ordinal": self.out.blocks, "beats": 0, "bypass": None}
                self.out.blocks += 1
                word = self.zone[beat.block >> 2]
                if word is not None:
                    low, high = word[beat.block & 3]
                    range_low = range_of(low, self.splitters)
                    if range_low == range_of(high, self.splitters):
                        block["bypass"] = range_low
            elif beat.first:
                raise CaseError(f"line {beat.number}: first beat inside block {block['id']}")

            if block["beats"] == MAX_BEATS:
                raise CaseError(f"line {beat.number}: block {block['id']} longer than {MAX_BEATS} beats")
            index = block["beats"]
            block["beats"] += 1
            if block["bypass"] is None:
                for k in range(KEYS_PER_BEAT):
                    value = beat.key(k)
                    row = block["id"] * 4096 + index * 8 + k
                    self.add_key(k // KEYS_PER_LANE, range_of(value, self.splitters), (value, row), block["ordinal"])

            if beat.last:
                if block["bypass"] is None:
                    self.out.split += 1
                else:
                    range_ = block["bypass"]
                    self.flush_range(range_, f"bypass of block {block['id']}", block["ordinal"])
                    self.out.descriptors.append(Descriptor(block["id"], block["beats"], range_, self.job,
                                                           block["ordinal"], self.epoch, self.next_event()))
                    self.out.bypassed += 1
                block = None

        if block is not None:
            raise CaseError(f"case ends inside block {block['id']}")
        return self.out


def expected_output(case_path, num_ranges=None):
    if num_ranges is None:
        num_ranges = read_num_ranges()
    return Model(num_ranges).run(parse_case(case_path))


# PRINTING

def line_words(line):
    data = 0
    mask = 0
    for position, (key, row) in enumerate(line.entries):
        data |= ((key << 32) | row) << (64 * position)
        mask |= 1 << position
    return mask, data


def write_log(out, stream):
    # One transfer per cycle in model order, which meets every order rule.
    items = sorted(out.lines + out.descriptors, key=lambda item: item.event)
    for cycle, item in enumerate(items, 1):
        if isinstance(item, Line):
            mask, data = line_words(item)
            stream.write(f"OUT {cycle} LINE {item.job} {item.range} {mask:02x} {data:0128x}\n")
        else:
            stream.write(f"OUT {cycle} DESC {item.data:016x}\n")
    stream.write("BENCH PASS\n")


def write_summary(out, stream):
    stream.write(f"NUM_RANGES {out.num_ranges}\n")
    stream.write(f"blocks {out.blocks} split {out.split} bypassed {out.bypassed}\n")
    stream.write(f"lines {len(out.lines)} (full {sum(line.full for line in out.lines)}) "
                 f"descriptors {len(out.descriptors)}\n")
    stream.write("\njob range lane  full partial entries\n")
    for job, range_, lane in sorted(out.sequences):
        lines = out.lines_of(job, range_, lane)
        if not lines:
            continue
        full = sum(line.full for line in lines)
        entries = sum(len(line.entries) for line in lines)
        stream.write(f"{job:3d} {range_:5d} {lane:4d} {full:5d} {len(lines) - full:7d} {entries:7d}\n")
    stream.write("\ndescriptor  block beats range job  data\n")
    for number, desc in enumerate(out.descriptors):
        stream.write(f"{number:10d} {desc.block:6d} {desc.beats:5d} {desc.range:5d} {desc.job:3d}  "
                     f"{desc.data:016x}\n")


def write_sequences(out, stream):
    for key in sorted(out.sequences):
        stream.write(f"job {key[0]} range {key[1]} lane {key[2]}\n")
        for item in out.sequences[key]:
            if isinstance(item, Line):
                rows = " ".join(f"{row:06x}" for _, row in item.entries)
                stream.write(f"  line {item.index} popcount {len(item.entries)} ({item.reason}) rows {rows}\n")
            else:
                stream.write(f"  flush ({item.reason})\n")


def main():
    parser = argparse.ArgumentParser(description="Enza-RPT reference model")
    parser.add_argument("case")
    parser.add_argument("--log", action="store_true", help="print the expected transfers in bench log format")
    parser.add_argument("--sequences", action="store_true", help="list every line and flush marker")
    args = parser.parse_args()
    try:
        out = expected_output(args.case)
    except (CaseError, OSError) as error:
        sys.exit(f"rpt_model: {error}")
    if args.log:
        write_log(out, sys.stdout)
    elif args.sequences:
        write_sequences(out, sys.stdout)
    else:
        write_summary(out, sys.stdout)


if __name__ == "__main__":
    main()
