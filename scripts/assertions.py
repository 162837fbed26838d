#!/usr/bin/env python3
"""Runs every bench run of design.json on the RTL with the RTL's assertions switched on.

The sign-off bench builds without Verilator's --assert, so the RTL's concurrent assertions are not
evaluated there. This check builds the same bench with --assert and the kit's SRAM models, runs each
plusargs entry, and fails unless every run ends in BENCH PASS with no failed assertion. With --patch,
the RTL is copied and the patch applied first: a bad input that must fail.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from virus import CELL_MODELS, kit_srams  # noqa: E402  the pad, clock gate and clock mux models

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FAIL assertions: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "assertions")
    parser.add_argument("--patch", type=Path, help="apply this patch to a copy of the RTL first")
    parser.add_argument("--runs", default="", help="comma-separated plusargs entries to run (default: all)")
    arguments = parser.parse_args()
    out = arguments.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    design = json.loads((ROOT / "design.json").read_text())

    files = [ROOT / name for name in design["files"]]
    rtl_dir = ROOT / "rtl"
    if arguments.patch:
        copy = out / "rtl"
        shutil.copytree(rtl_dir, copy)
        patch = arguments.patch.resolve()
        if run(["patch", "-p1", "-d", out, "-i", patch], out / "patch.log", 60) != 0:
            fail(f"the patch {patch} does not apply, see {out / 'patch.log'}")
        files = [copy / Path(name).relative_to("rtl") for name in design["files"]]
        rtl_dir = copy

    bench = design["bench"]
    (out / "cells.sv").write_text(CELL_MODELS)
    sources = [out / "cells.sv", *kit_srams(design["macros"]), *files, *[ROOT / name for name in bench["files"]]]
    obj = out / "obj"
    status = run(["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal",
                  "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
                  "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "--Mdir", obj, "--top-module",
                  bench["top"], "-o", "bench", f"-I{rtl_dir}", f"-I{ROOT / 'tb'}", *sources],
                 out / "build.log", 1800)
    if status != 0 or not (obj / "bench").is_file():
        fail(f"the bench did not build, see {out / 'build.log'}")

    period = design["clocks"][0]["period_ns"]
    selected = [entry for entry in arguments.runs.split(",") if entry]
    entries = [entry for entry in bench["plusargs"] if not selected or entry in selected]
    if not entries:
        fail("no bench run selected")
    failures = 0
    for entry in entries:
        name = re.sub(r"[^\w=]+", "_", entry.strip("+"))
        log = out / f"{name}.log"
        status = run([obj / "bench", *entry.split(), f"+period_ns={period}"], log, 600)
        text = log.read_text(errors="replace")
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        asserted = [line for line in lines if "Assertion failed" in line or "%Error" in line]
        passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
        if asserted or not passed:
            failures += 1
            reason = asserted[0].strip() if asserted else f"exit {status}, last line {lines[-1] if lines else '(none)'}"
            print(f"FAIL {entry}: {reason}")
        else:
            print(f"PASS {entry}")
    if failures:
        fail(f"{failures} of {len(entries)} runs failed, logs in {out}")
    print(f"PASS assertions: {len(entries)} bench runs with assertions on")


if __name__ == "__main__":
    main()
