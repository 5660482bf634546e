#!/usr/bin/env python3
"""Control outputs of Brazos-SWM must be known once reset has acted, in Icarus four-state simulation."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "scan"))

import cell_models  # noqa: E402

# Registers are reset from the third edge of their clock after the reset
# input falls (Brazos-SWM interface, Resets).
RESET_EDGES = 3
FIGURE = re.compile(r"^FIGURE (\w+)(?: (-?\d+))?$")
EXPECTED = {"reset_core_edges", "reset_apb_edges", "frames_after_release", "samples", "core_known_after",
            "apb_known_after", "scan_known_after_core", "scan_known_after_apb", "unknown_after_release",
            "busy_samples", "scan_unknown_in_reset", "scan_unknown_at_end"}


def macro_models(source):
    models = source / "tb" / "models"
    return [models / name for name in ("fakeram7_64x21.sv", "fakeram7_64x256.sv", "fakeregfile_64x64.sv")]


class CannotRun(Exception):
    pass


def rtl_sources(source, work, damage):
    rtl = source / "rtl"
    files = [rtl / "swm_pkg.sv"] + sorted(p for p in rtl.glob("*.sv") if p.name != "swm_pkg.sv")
    if len(files) < 2 or not files[0].is_file():
        raise CannotRun(f"RTL not found in {rtl}")
    if not damage:
        return files

    # Damaged copy
    # out_valid loses its reset, so it stays unknown while reset is held.
    copy = work / "rtl_damaged"
    copy.mkdir(parents=True, exist_ok=True)
    for path in files:
        shutil.copy(path, copy / path.name)
    gain = copy / "swm_gain.sv"
    text, count = re.subn(r"^\s*out_valid <= 1'b0;\n", "", gain.read_text(), count=1, flags=re.MULTILINE)
    if count != 1:
        raise CannotRun("the reset of out_valid was not found in swm_gain.sv")
    gain.write_text(text)
    return [copy / path.name for path in files]


def netlist_sources(source, work, netlist):
    if not netlist.is_file():
        raise CannotRun(f"netlist {netlist} not found")
    library = work / "asap7_cells.v"
    try:
        missing = cell_models.write_library([netlist], library)
    except FileNotFoundError as error:
        raise CannotRun(str(error))
    if missing:
        raise CannotRun(f"no model for {len(missing)} cells: {' '.join(missing[:5])}")
    return [netlist, library] + macro_models(source)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-10:])
        raise CannotRun(f"{command[0]} exited with {result.returncode}\n{tail}")
    return result.stdout


def simulate(arguments, work):
    work.mkdir(parents=True, exist_ok=True)
    if arguments.netlist:
        sources = netlist_sources(arguments.source, work, arguments.netlist)
    else:
        sources = (rtl_sources(arguments.source, work, arguments.damage) + macro_models(arguments.source)
                   + [arguments.source / "tb" / "models" / "ICGx1_ASAP7_75t_L.sv"])
    bench = ROOT / "tests" / "reset_x" / "reset_x_tb.sv"
    if not bench.is_file():
        raise CannotRun(f"{bench} not found")

    # Icarus 13 stops at the concurrent assertion in brazos_swm.sv
    # ("concurrent_assertion_item not supported"). -gsupported-assertions
    # leaves it out, which this check can afford because it has no traffic.
    image = work / "reset_x.vvp"
    run(["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image), "-s", "reset_x_tb"]
        + [str(p) for p in sources + [bench]], arguments.timeout, work / "compile.log")
    output = run(["vvp", "-n", str(image), f"+frames={arguments.frames}", f"+reset_apb_cycles={arguments.reset_cycles}",
                  f"+period_ns={arguments.period_ns}"],
                 arguments.timeout, work / "simulate.log")

    figures = {}
    for line in output.splitlines():
        if line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                raise CannotRun(f"unparsed line: {line}")
            figures[match.group(1)] = int(match.group(2)) if match.group(2) else None
        elif line.strip() and not re.match(r"^(VCD info|.*\$finish called)", line):
            raise CannotRun(f"unexpected simulator line: {line}")
    if "end" not in figures or not EXPECTED <= figures.keys():
        raise CannotRun(f"simulation ended early, figures missing: {' '.join(sorted(EXPECTED - figures.keys()))}")
    return figures


def judge(figures):
    rules = []
    core = figures["core_known_after"]
    apb = figures["apb_known_after"]
    scan = min(figures["scan_known_after_core"], figures["scan_known_after_apb"])
    rules.append(("out_valid, out_sof known", core <= RESET_EDGES,
                  f"after clk_core edge {core} (limit {RESET_EDGES})"))
    rules.append(("apb_pready, apb_pslverr known", apb <= RESET_EDGES,
                  f"after pclk edge {apb} (limit {RESET_EDGES})"))
    in_reset = [bit for bit in range(16) if figures["scan_unknown_in_reset"] >> bit & 1]
    at_end = [bit for bit in range(16) if figures["scan_unknown_at_end"] >> bit & 1]
    if at_end:
        scan_detail = "still unknown at the end of the run"
    else:
        scan_detail = (f"after clk_core edge {figures['scan_known_after_core']}, "
                       f"pclk edge {figures['scan_known_after_apb']} (limit {RESET_EDGES} of either)")
    rules.append(("scan_out known", scan <= RESET_EDGES,
                  f"{scan_detail}, {len(in_reset)} bits unknown at the end of reset {' '.join(map(str, in_reset))}".rstrip()))
    rules.append(("known after release", figures["unknown_after_release"] == 0,
                  f"{figures['unknown_after_release']} unknown samples in {figures['frames_after_release']} frames "
                  f"without traffic, scan_out bits unknown at the end {' '.join(map(str, at_end)) or 'none'}"))
    rules.append(("idle", figures["busy_samples"] == 0,
                  f"{figures['busy_samples']} samples with out_valid, out_sof, apb_pready or apb_pslverr high"))
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, help="gate-level netlist instead of the RTL")
    parser.add_argument("--source", type=pathlib.Path, default=ROOT,
                        help="folder holding rtl/ and tb/models/, such as a patched copy")
    parser.add_argument("--period-ns", type=float, default=0.889, help="clk_core period")
    parser.add_argument("--damage", action="store_true", help="run on an RTL copy with the reset of out_valid removed")
    parser.add_argument("--self-test", action="store_true", help="pass only if the damaged copy fails the check")
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--reset-cycles", type=int, default=8, help="pclk cycles with both resets held")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "reset_x")
    arguments = parser.parse_args()
    if arguments.self_test:
        arguments.damage = True
    if arguments.damage and arguments.netlist:
        parser.error("--damage works on the RTL only")

    label = f"netlist {arguments.netlist}" if arguments.netlist else "damaged RTL" if arguments.damage else "RTL"
    # A folder for each netlist, so that runs on several netlists can go side by side.
    work = arguments.work / (f"netlist_{arguments.netlist.stem}" if arguments.netlist
                             else "damaged" if arguments.damage else "rtl")
    print(f"reset_x: {label}")
    try:
        figures = simulate(arguments, work)
    except CannotRun as error:
        print(f"reset_x: cannot run: {error}")
        print("RESET_X FAIL")
        return 1

    print(f"held reset for {figures['reset_core_edges']} clk_core and {figures['reset_apb_edges']} pclk edges, "
          f"{figures['samples']} samples")
    rules = judge(figures)
    for name, ok, detail in rules:
        print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}")
    passed = all(ok for _, ok, _ in rules)

    if arguments.self_test:
        caught = not rules[0][1]
        print(f"damaged copy {'failed' if caught else 'passed'} the out_valid rule")
        print("RESET_X SELF-TEST PASS" if caught else "RESET_X SELF-TEST FAIL")
        return 0 if caught else 1
    print("RESET_X PASS" if passed else "RESET_X FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
