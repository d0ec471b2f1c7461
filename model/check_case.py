#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import rpt_model  # noqa: E402

LINE_PATTERN = re.compile(r"OUT (\d+) LINE (\d+) (\d+) ([0-9a-fA-F]{2}) ([0-9a-fA-F]{128})")
DESC_PATTERN = re.compile(r"OUT (\d+) DESC ([0-9a-fA-F]{16})")
VERDICT_PATTERN = re.compile(r"\bBENCH (PASS|FAIL)\b")
MAX_REPORTED = 20


class Checker:
    def __init__(self, expected):
        self.expected = expected
        self.errors = []
        self.pending = {key: list(expected.lines_of(*key)) for key in expected.sequences}
        self.matched_lines = []             # (cycle, expected line)
        self.matched_descriptors = []       # (cycle, expected descriptor)
        self.unexpected = 0

    def error(self, text):
        self.errors.append(text)

    # LINE TRANSFERS

    def line(self, cycle, job, range_, mask, data):
        where = f"cycle {cycle} line job {job} range {range_}"
        entries = []
        for position in range(rpt_model.LINE_ENTRIES):
            entry = (data >> (64 * position)) & rpt_model.MASK64
            if not (mask >> position) & 1:
                if entry:
                    self.error(f"{where}: masked-off entry {position} is {entry:016x}, not zero")
                continue
            row = entry & rpt_model.MASK32
            if row >> 23:
                self.error(f"{where}: entry {position} row field {row:08x} is wider than 23 bits")
            entries.append((entry >> 32, row))
        if not entries:
            self.error(f"{where}: line with an empty mask")
            self.unexpected += 1
            return

        lanes = {(row % 8) // 2 for _, row in entries}
        if len(lanes) != 1:
            self.error(f"{where}: entries of lanes {sorted(lanes)} in one line")
            self.unexpected += 1
            return
        lane = lanes.pop()
        where += f" lane {lane}"

        queue = self.pending.get((job, range_, lane), [])
        got = Counter(entries)
        for index, candidate in enumerate(queue):
            if Counter(candidate.entries) == got:
                if index:
                    self.error(f"{where}: line {candidate.index} arrived ahead of line {queue[0].index}")
                queue.pop(index)
                self.matched_lines.append((cycle, candidate))
                return
        if queue:
            head = queue[0]
            missing = sorted(Counter(head.entries) - got)
            extra = sorted(got - Counter(head.entries))
            self.error(f"{where}: entries differ from expected line {head.index} "
                       f"(missing {format_entries(missing)}, unexpected {format_entries(extra)})")
            queue.pop(0)
        else:
            self.error(f"{where}: no line expected, got {len(entries)} entries")
        self.unexpected += 1

    # DESCRIPTOR TRANSFERS

    def descriptor(self, cycle, data):
        number = len(self.matched_descriptors)
        if number >= len(self.expected.descriptors):
            self.error(f"cycle {cycle} descriptor {data:016x}: no descriptor expected")
            self.unexpected += 1
            return
        want = self.expected.descriptors[number]
        fields = rpt_model.decode_descriptor(data)
        if fields["upper"]:
            self.error(f"cycle {cycle} descriptor {number}: bits 63:29 are {fields['upper']:x}, not zero")
        for name in ("block", "beats", "range", "job"):
            if fields[name] != getattr(want, name):
                self.error(f"cycle {cycle} descriptor {number}: {name} {fields[name]}, expected {getattr(want, name)}")
        self.matched_descriptors.append((cycle, want))

    # ORDER AND COMPLETENESS

    def finish(self):
        lines_by_range = defaultdict(list)
        for cycle, line in self.matched_lines:
            lines_by_range[line.range].append((cycle, line))

        # Earlier lines must have completed before out_desc_valid rose, which a transfer log
        # can only show as a strictly lower cycle than the descriptor's transfer.
        for desc_cycle, desc in self.matched_descriptors:
            for cycle, line in lines_by_range[desc.range]:
                if max(line.blocks) < desc.ordinal and cycle >= desc_cycle:
                    self.error(f"cycle {cycle} line {line.index} job {line.job} range {line.range} lane {line.lane}: "
                               f"earlier-block line not before descriptor of block {desc.block} (cycle {desc_cycle})")
                if min(line.blocks) > desc.ordinal and cycle <= desc_cycle:
                    self.error(f"cycle {cycle} line {line.index} job {line.job} range {line.range} lane {line.lane}: "
                               f"later-block line not after descriptor of block {desc.block} (cycle {desc_cycle})")

        spans = {}
        for cycle, item in self.matched_lines + self.matched_descriptors:
            low, high = spans.get(item.epoch, (cycle, cycle))
            spans[item.epoch] = (min(low, cycle), max(high, cycle))
        epochs = sorted(spans)
        for earlier, later in zip(epochs, epochs[1:]):
            if spans[earlier][1] >= spans[later][0]:
                self.error(f"job rule: output of job epoch {earlier} at cycle {spans[earlier][1]}, "
                           f"output of epoch {later} already at cycle {spans[later][0]}")

        missing_lines = sum(len(queue) for queue in self.pending.values())
        for key in sorted(self.pending):
            for line in self.pending[key][:3]:
                self.error(f"missing line {line.index} of job {key[0]} range {key[1]} lane {key[2]} "
                           f"({len(line.entries)} entries, {line.reason})")
        missing_descriptors = len(self.expected.descriptors) - len(self.matched_descriptors)
        for desc in self.expected.descriptors[len(self.matched_descriptors):][:3]:
            self.error(f"missing descriptor of block {desc.block}")
        return missing_lines, max(missing_descriptors, 0)


def format_entries(entries):
    if not entries:
        return "none"
    shown = " ".join(f"{key:08x}/{row:06x}" for key, row in entries[:4])
    return shown + (" ..." if len(entries) > 4 else "")


def read_log(path, errors):
    transfers = []
    verdicts = []
    text = Path(path).read_text(errors="replace")
    if not text.strip():
        errors.append(f"{path}: log is empty")
        return transfers, verdicts
    for number, raw in enumerate(text.splitlines(), 1):
        fields = raw.split()
        verdict = VERDICT_PATTERN.search(raw)
        if verdict:
            verdicts.append(verdict.group(1))
        if not fields or fields[0] != "OUT":
            continue
        normal = " ".join(fields)
        match = LINE_PATTERN.fullmatch(normal)
        if match:
            cycle, job, range_, mask, data = match.groups()
            transfers.append((int(cycle), number, "LINE", (int(job), int(range_), int(mask, 16), int(data, 16))))
            continue
        match = DESC_PATTERN.fullmatch(normal)
        if match:
            transfers.append((int(match.group(1)), number, "DESC", int(match.group(2), 16)))
            continue
        errors.append(f"{path}:{number}: unparsed OUT line: {raw.strip()[:100]}")
    return transfers, verdicts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_case.py CASE LOG")
    case_path, log_path = sys.argv[1:]

    try:
        expected = rpt_model.expected_output(case_path)
    except (rpt_model.CaseError, OSError) as error:
        print(f"CHECK FAIL: model: {error}")
        sys.exit(1)

    errors = []
    if not Path(log_path).is_file():
        print(f"CHECK FAIL: {log_path}: no such log")
        sys.exit(1)
    transfers, verdicts = read_log(log_path, errors)
    if not verdicts:
        errors.append(f"{log_path}: no BENCH PASS or BENCH FAIL line")
    elif "FAIL" in verdicts:
        errors.append(f"{log_path}: the bench reported BENCH FAIL")

    checker = Checker(expected)
    checker.errors = errors
    seen = set()
    for cycle, _, kind, payload in sorted(transfers):
        if (cycle, kind) in seen:
            checker.error(f"cycle {cycle}: two {kind} transfers on one port")
        seen.add((cycle, kind))
        if kind == "LINE":
            job, range_, mask, data = payload
            if range_ >= expected.num_ranges:
                checker.error(f"cycle {cycle}: line range {range_} not below NUM_RANGES {expected.num_ranges}")
            checker.line(cycle, job, range_, mask, data)
        else:
            checker.descriptor(cycle, payload)
    missing_lines, missing_descriptors = checker.finish()

    print(f"case {case_path}: NUM_RANGES {expected.num_ranges}, {expected.blocks} blocks "
          f"({expected.split} split, {expected.bypassed} bypassed)")
    print(f"lines: {len(expected.lines)} expected, {len(checker.matched_lines)} matched, "
          f"{missing_lines} missing, {checker.unexpected} unexpected")
    print(f"descriptors: {len(expected.descriptors)} expected, {len(checker.matched_descriptors)} seen, "
          f"{missing_descriptors} missing")
    for text in checker.errors[:MAX_REPORTED]:
        print(f"ERROR {text}")
    if len(checker.errors) > MAX_REPORTED:
        print(f"ERROR ... {len(checker.errors) - MAX_REPORTED} more")
    if checker.errors:
        print(f"CHECK FAIL: {len(checker.errors)} errors")
        sys.exit(1)
    print("CHECK PASS")


if __name__ == "__main__":
    main()
