#!/usr/bin/env python3
"""Usage: python3 tests/layout/ir_estimate.py DATABASE [--limit PCT] [--target-vdd PCT --target-vss PCT [--strict]]"""
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

RESULTS = pathlib.Path("build/flow/results/asap7/brazos_swm")
LOGS = pathlib.Path("build/ir_estimate")
NETS = ("VDD", "VSS")

# Release 1.0's sign-off drop (run r14, README "Targets"), measured on the
# layout whose placement is base/3_place.odb
REFERENCE_SIGNOFF = {"VDD": 1.42, "VSS": 1.37}


def fail(message):
    print(f"IR ESTIMATE FAIL: {message}")
    sys.exit(1)


def log_name(database):
    return LOGS / f"{database.parent.name}_{database.stem}.log"


def start(database, threads):
    log = log_name(database)
    env = dict(os.environ, IR_ODB=str(database), IR_THREADS=str(threads))
    command = ["openroad", "-exit", "-no_splash", "tests/layout/ir_estimate.tcl"]
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, env=env, stdout=output, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot start openroad: {error}")
    return process, log, time.monotonic()


def finish(database, process, log, started):
    code = process.wait()
    seconds = time.monotonic() - started
    text = log.read_text()
    for line in re.findall(r"^IR (?:macros|VDD|VSS):.*$", text, re.M):
        print(f"  {line}")
    figures = {net: float(value) for net, value in re.findall(r"^IR ESTIMATE (\w+) ([-0-9.]+) %$", text, re.M)}
    if code != 0 or any(net not in figures for net in NETS):
        reasons = re.findall(r"^IR ESTIMATE FAIL: (.*)$", text, re.M) or [f"exit code {code}, figures {figures}"]
        fail(f"{database}: {reasons[-1]} (see {log})")
    print(f"IR {database}: VDD {figures['VDD']:.3f} %, VSS {figures['VSS']:.3f} % ({seconds:.0f} s, {log})")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("--reference", type=pathlib.Path,
                        help="placed reference at the same stage (default: base/ with the database's file name)")
    parser.add_argument("--signoff-vdd", type=float, default=REFERENCE_SIGNOFF["VDD"])
    parser.add_argument("--signoff-vss", type=float, default=REFERENCE_SIGNOFF["VSS"])
    parser.add_argument("--limit", type=float, default=2.0, help="per rail, in percent of the supply")
    parser.add_argument("--target-vdd", type=float)
    parser.add_argument("--target-vss", type=float)
    parser.add_argument("--strict", action="store_true", help="fail above a target as well")
    args = parser.parse_args()

    reference = args.reference or RESULTS / "base" / args.database.name
    for database in (args.database, reference):
        if not database.is_file():
            fail(f"no database {database}")
    signoff = {"VDD": args.signoff_vdd, "VSS": args.signoff_vss}
    targets = {"VDD": args.target_vdd, "VSS": args.target_vss}
    LOGS.mkdir(parents=True, exist_ok=True)

    # Both sessions at once, two threads each
    same = reference.resolve() == args.database.resolve()
    runs = [(reference, *start(reference, 4 if same else 2))]
    if not same:
        runs.append((args.database, *start(args.database, 2)))
    measured = [finish(*run) for run in runs]
    psm_reference, psm_database = measured[0], measured[-1]

    failures = []
    for net in NETS:
        if psm_reference[net] <= 0:
            fail(f"reference {net} drop is {psm_reference[net]} %")
        scaled = signoff[net] * psm_database[net] / psm_reference[net]
        verdict = "PASS" if scaled <= args.limit else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{net} {scaled:.2f} % over the limit of {args.limit} %")
        note = ""
        if targets[net] is not None:
            above = scaled > targets[net]
            note = f", target {targets[net]:.2f} % {'missed' if above else 'met'}"
            if above and args.strict:
                verdict = "FAIL"
                failures.append(f"{net} {scaled:.2f} % over the target of {targets[net]} %")
        print(f"IR {net}: sign-off {signoff[net]:.2f} % x PSM {psm_database[net]:.3f} / {psm_reference[net]:.3f}"
              f" = {scaled:.3f} %, limit {args.limit:.2f} %{note}")
        print(f"IR ESTIMATE {net} {scaled:.3f} % {verdict}")

    if failures:
        fail("; ".join(failures))
    print("IR ESTIMATE PASS")


if __name__ == "__main__":
    main()
