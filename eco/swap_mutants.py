#!/usr/bin/env python3
"""Mutations of the SWAPS logic that the swaps and apb_errors runs of the testbench must each catch."""
import argparse
import concurrent.futures
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = ["swaps", "apb_errors"]
RUN_SECONDS = 120
BUILD_SECONDS = 600

MAP = "rtl/swm_map.sv"
APB = "rtl/swm_apb.sv"
PKG = "rtl/swm_pkg.sv"

# name, file, text, replacement
MUTANTS = [
    ("idle_without_accept", MAP, "SWAP_IDLE: swap_done = swap_accept & swap_now;",
     "SWAP_IDLE: swap_done = swap_now;"),
    ("idle_without_now", MAP, "SWAP_IDLE: swap_done = swap_accept & swap_now;",
     "SWAP_IDLE: swap_done = swap_accept;"),
    ("idle_now_inverted", MAP, "SWAP_IDLE: swap_done = swap_accept & swap_now;",
     "SWAP_IDLE: swap_done = swap_accept & ~swap_now;"),
    ("input_counts_map_read", MAP, "SWAP_INPUT: swap_done = phase_change;",
     "SWAP_INPUT: swap_done = phase_change | map_read_first;"),
    ("input_without_change", MAP, "SWAP_INPUT: swap_done = phase_change;",
     "SWAP_INPUT: swap_done = 1'b0;"),
    ("output_without_change", MAP, "default: swap_done = phase_change | map_read_first;",
     "default: swap_done = map_read_first;"),
    ("output_without_landing", MAP, "default: swap_done = phase_change | map_read_first;",
     "default: swap_done = phase_change;"),
    ("step_of_two", MAP, "swap_count <= swap_count + 8'd1;", "swap_count <= swap_count + 8'd2;"),
    ("count_reset_lost", MAP, "swap_count <= '0;", "swap_count <= swap_count;"),
    ("read_bit7_stuck_low", MAP, "reg_rdata[7:0] = swap_count;", "reg_rdata[7:0] = {1'b0, swap_count[6:0]};"),
    ("read_bit0_stuck_high", MAP, "reg_rdata[7:0] = swap_count;", "reg_rdata[7:0] = {swap_count[7:1], 1'b1};"),
    ("read_shifted", MAP, "reg_rdata[7:0] = swap_count;", "reg_rdata[8:1] = swap_count;"),
    ("read_after_edge", MAP, "reg_rdata[7:0] = swap_count;",
     "reg_rdata[7:0] = swap_count + {7'b0, swap_done};"),
    ("map_decode_off", MAP, "assign is_swaps = (reg_index == ADDR_SWAPS[REG_INDEX_BITS-1:0]);",
     "assign is_swaps = 1'b0;"),
    ("address_constant", PKG, "localparam logic [9:0] ADDR_SWAPS = 10'h008;",
     "localparam logic [9:0] ADDR_SWAPS = 10'h009;"),
    ("writable", APB, "(word == ADDR_CORE_STATUS) | (word == ADDR_SWAPS);", "(word == ADDR_CORE_STATUS);"),
    ("not_core", APB, "(word == ADDR_ERRORS) | (word == ADDR_SWAPS) |", "(word == ADDR_ERRORS) |"),
]

SELF_TESTS = {
    "noop": ("no_change", MAP, "swap_count <= swap_count + 8'd1;", "swap_count <= swap_count + 8'd1;"),
    "missing": ("missing_text", MAP, "swap_count <= swap_count + 8'd3;", "swap_count <= swap_count + 8'd1;"),
}


class CheckError(Exception):
    pass


def mutate(source, work, mutant):
    name, path, text, replacement = mutant
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(source, work / "src")
    target = work / "src" / path
    content = target.read_text()
    found = content.count(text)
    if found != 1:
        raise CheckError(f"{name}: text found {found} times in {path}, expected once: {text}")
    target.write_text(content.replace(text, replacement))


def build(work, threads):
    src = work / "src"
    rtl = sorted(src.glob("rtl/*.sv"))
    sources = [src / "rtl/swm_pkg.sv"] + [p for p in rtl if p.name != "swm_pkg.sv"]
    sources += sorted(src.glob("tb/models/*.sv")) + [src / "tb/brazos_swm_tb.sv"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "brazos_swm_tb",
               "-j", str(threads), "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--Mdir", str(work / "obj"), "-o", "bench"] + [str(p) for p in sources]
    with open(work / "build.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckError(f"build in {work} timed out")
    if result.returncode != 0:
        raise CheckError(f"build in {work} failed, see {work / 'build.log'}")
    return work / "obj" / "bench"


# A run passes on a last verdict line of BENCH PASS and fails on BENCH FAIL. Anything else
# (a crash, a time-out, no verdict) stops the check, so that it is never taken for a catch.
def run(bench, work, test, period):
    log_path = work / f"{test}.log"
    start = time.monotonic()
    try:
        result = subprocess.run([str(bench), f"+test={test}", f"+period_ns={period}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{test} in {work} timed out after {RUN_SECONDS} s")
    seconds = time.monotonic() - start
    log_path.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.startswith(("- ", "FIGURE "))]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "fail", seconds
    if lines and lines[-1] == "BENCH PASS" and result.returncode == 0:
        return "pass", seconds
    raise CheckError(f"{test} in {work} ended without a verdict (exit {result.returncode}), see {log_path}")


def try_design(source, work, mutant, period, threads):
    if mutant is None:
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(source, work / "src")
    else:
        mutate(source, work, mutant)
    start = time.monotonic()
    bench = build(work, threads)
    results = {test: run(bench, work, test, period) for test in RUNS}
    shutil.rmtree(work / "obj")
    return results, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build/eco/src", help="patched copy to mutate")
    parser.add_argument("--work", default="build/eco/mutants", help="scratch folder")
    parser.add_argument("--period", type=float, default=0.889, help="clk_core period of the runs in ns")
    parser.add_argument("--jobs", type=int, default=4, help="mutants built and run side by side")
    parser.add_argument("--threads", type=int, default=2, help="Verilator build threads of each mutant")
    parser.add_argument("--self-test", choices=sorted(SELF_TESTS),
                        help="run one bad mutation instead of the list: noop must survive, missing must stop the check")
    args = parser.parse_args()

    source = ROOT / args.source
    work = ROOT / args.work
    mutants = [SELF_TESTS[args.self_test]] if args.self_test else MUTANTS
    try:
        if shutil.which("verilator") is None:
            raise CheckError("verilator not found")
        if not (source / "rtl").is_dir() or not (source / "tb/brazos_swm_tb.sv").is_file():
            raise CheckError(f"{source} holds no patched rtl and tb, run make eco-sources first")

        # Every text must be found before anything is built
        for mutant in mutants:
            name, path, text, _ = mutant
            found = (source / path).read_text().count(text)
            if found != 1:
                raise CheckError(f"{name}: text found {found} times in {path}, expected once: {text}")

        results, seconds = try_design(source, work / "unmutated", None, args.period, args.jobs * args.threads)
        summary = " ".join(f"{test} {verdict} {run_seconds:.1f} s" for test, (verdict, run_seconds) in results.items())
        print(f"{'unmutated':24} {'pass' if all(v == 'pass' for v, _ in results.values()) else 'FAIL':9} "
              f"{seconds:5.1f} s  {summary}", flush=True)
        if any(verdict != "pass" for verdict, _ in results.values()):
            raise CheckError("the unmutated copy does not pass")

        survivors = []
        pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)
        futures = [pool.submit(try_design, source, work / mutant[0], mutant, args.period, args.threads)
                   for mutant in mutants]
        for mutant, future in zip(mutants, futures):
            try:
                results, seconds = future.result()
            except CheckError:
                pool.shutdown(cancel_futures=True)
                raise
            caught = any(verdict == "fail" for verdict, _ in results.values())
            if not caught:
                survivors.append(mutant[0])
            summary = " ".join(f"{test} {verdict} {run_seconds:.1f} s"
                               for test, (verdict, run_seconds) in results.items())
            print(f"{mutant[0]:24} {'killed' if caught else 'SURVIVED':9} {seconds:5.1f} s  {summary}", flush=True)
        pool.shutdown()
    except CheckError as error:
        print(f"swap_mutants: {error}", file=sys.stderr)
        return 2

    print(f"{len(mutants) - len(survivors)} of {len(mutants)} mutants killed at {args.period} ns")
    if survivors:
        print(f"surviving: {' '.join(survivors)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
