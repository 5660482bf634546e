#!/usr/bin/env python3
"""Measure the input-stage read to output-stage write distance of all 64 bank pairs.

The probe bench logs every input bank read with the sample it returned and
every output bank write with the sample it stored. Each sample is tagged with
its port, frame and slot, so a write is matched to the read that produced it,
and the distance of the pair is the difference of their edges. The run passes
when all 64 pairs were seen and every one measures the design's PAIR_DELAY,
which must be within the specification's limit.
"""

import argparse
import collections
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PORTS = 8


def rtl_sources(source, work, pair_delay):
    """RTL file list, package first; a copy with another PAIR_DELAY when asked."""
    rtl = source / "rtl"
    files = [rtl / "swm_pkg.sv"] + sorted(p for p in rtl.glob("*.sv") if p.name != "swm_pkg.sv")
    if not files[0].is_file():
        sys.exit(f"dprobe: no RTL in {rtl}")
    if pair_delay is None:
        return files
    copy = work / f"rtl_d{pair_delay}"
    copy.mkdir(parents=True, exist_ok=True)
    for path in files:
        shutil.copy(path, copy / path.name)
    package = copy / "swm_pkg.sv"
    text, count = re.subn(r"(localparam int PAIR_DELAY = )\d+;", rf"\g<1>{pair_delay};", package.read_text())
    if count != 1:
        sys.exit("dprobe: PAIR_DELAY not found in swm_pkg.sv")
    package.write_text(text)
    return [copy / path.name for path in files]


def simulate(simulator, work, sources, models, period_ps, log):
    bench = ROOT / "tests" / "dprobe" / "probe_tb.sv"
    files = [str(p) for p in sources + models + [bench]]
    if simulator == "icarus":
        image = work / "probe.vvp"
        subprocess.run(["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image), "-s", "probe_tb"] + files,
                       check=True)
        subprocess.run(["vvp", "-n", str(image), f"+log={log}", f"+period_ps={period_ps}"], check=True,
                       stdout=subprocess.DEVNULL)
    else:
        build = work / "verilator"
        subprocess.run(["verilator", "--binary", "--timing", "--assert", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "-j", "4", "--top-module", "probe_tb", "--Mdir", str(build), "-o", "probe"] + files,
                       check=True, stdout=subprocess.DEVNULL)
        subprocess.run([str(build / "probe"), f"+log={log}", f"+period_ps={period_ps}"], check=True,
                       stdout=subprocess.DEVNULL)


def read_log(log):
    design_delay = None
    reads = collections.defaultdict(list)
    writes = []
    for line in pathlib.Path(log).read_text().splitlines():
        fields = line.split()
        if fields[0] == "D":
            design_delay = int(fields[1])
        elif fields[0] == "R" and "x" not in fields[4]:
            reads[fields[4]].append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields[0] == "W":
            writes.append((int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    return design_delay, reads, writes


def measure(reads, writes, shift_pair):
    """Distances per (input bank, output bank), and the writes that landed at another internal slot.

    A write is matched to the latest earlier read of its sample, preferring a
    read at the same internal slot. The tags repeat only after eight frames.
    """
    distances = collections.defaultdict(collections.Counter)
    unmatched = 0
    wrong_slot = collections.Counter()
    for write_edge, output_bank, slot, sample in writes:
        earlier = [read for read in reads.get(sample, []) if read[0] < write_edge]
        same_slot = [read for read in earlier if read[2] == slot]
        if not earlier:
            unmatched += 1
            continue
        read_edge, input_bank, read_slot = max(same_slot or earlier)
        if read_slot != slot:
            wrong_slot[(input_bank, output_bank)] += 1
        if (input_bank, output_bank) == shift_pair:
            write_edge += 1
        distances[(input_bank, output_bank)][write_edge - read_edge] += 1
    return distances, unmatched, wrong_slot


def report(distances, unmatched, wrong_slot, design_delay, limit):
    print(f"design PAIR_DELAY {design_delay}, limit {limit}")
    print("input \\ output " + " ".join(f"{j:>5}" for j in range(PORTS)))
    failures = []
    for i in range(PORTS):
        cells = []
        for j in range(PORTS):
            seen = distances.get((i, j))
            if not seen:
                cells.append("    -")
                failures.append(f"pair {i}->{j} not seen")
                continue
            values = sorted(seen)
            cells.append(f"{values[0]:>5}" if len(values) == 1 else f"{values[0]}..{values[-1]}".rjust(5))
            if values != [design_delay]:
                failures.append(f"pair {i}->{j} measured {dict(seen)}")
        print(f"{i:>14} " + " ".join(cells))
    for (i, j), count in sorted(wrong_slot.items()):
        failures.append(f"pair {i}->{j} wrote {count} samples at another internal slot")
    if unmatched:
        failures.append(f"{unmatched} writes match no read")
    if design_delay is None or design_delay > limit:
        failures.append(f"PAIR_DELAY {design_delay} is above the limit of {limit}")
    samples = sum(sum(counter.values()) for counter in distances.values())
    for failure in failures[:12]:
        print(f"FAIL {failure}")
    if failures:
        print(f"dprobe: FAIL, {len(failures)} problems over {samples} samples")
        return False
    print(f"dprobe: PASS, all {len(distances)} pairs measure {design_delay} over {samples} samples")
    return True


def pair(text):
    i, j = (int(value) for value in text.split(","))
    if not (0 <= i < PORTS and 0 <= j < PORTS):
        raise argparse.ArgumentTypeError("ports are 0 to 7")
    return i, j


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--source", type=pathlib.Path, default=ROOT,
                        help="folder holding rtl/ and tb/models/, such as a patched copy")
    parser.add_argument("--period-ps", type=int, default=889, help="clk_core period")
    parser.add_argument("--pair-delay", type=int, help="simulate a copy of the RTL built with this PAIR_DELAY")
    parser.add_argument("--limit", type=int, default=5, help="the specification's read-to-write limit in cycles")
    parser.add_argument("--log", help="check this log instead of simulating")
    parser.add_argument("--shift-pair", type=pair, metavar="I,J",
                        help="move the writes of input I to output J one edge later, a bad input that must fail")
    parser.add_argument("--self-test", action="store_true",
                        help="check the design's log, then the same log with pair 3,5 shifted, which must fail")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "dprobe")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    log = args.log
    if log is None:
        suffix = "" if args.pair_delay is None else f"_d{args.pair_delay}"
        log = args.work / f"dprobe_{args.simulator}{suffix}.log"
        models = sorted((args.source / "tb" / "models").glob("*.sv"))
        simulate(args.simulator, args.work, rtl_sources(args.source, args.work, args.pair_delay), models,
                 args.period_ps, log)

    design_delay, reads, writes = read_log(log)
    distances, unmatched, wrong_slot = measure(reads, writes, args.shift_pair)
    passed = report(distances, unmatched, wrong_slot, design_delay, args.limit)
    if not args.self_test:
        return 0 if passed else 1

    print("self-test: the same log with pair 3->5 one edge late")
    distances, unmatched, wrong_slot = measure(reads, writes, (3, 5))
    rejected = not report(distances, unmatched, wrong_slot, design_delay, args.limit)
    print(f"self-test: bad input {'rejected' if rejected else 'ACCEPTED'}")
    return 0 if passed and rejected else 1


if __name__ == "__main__":
    sys.exit(main())
