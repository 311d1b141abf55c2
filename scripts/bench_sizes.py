#!/usr/bin/env python3
"""Testbench runs at other line-buffer counts, on a copy of the RTL with l1c_pair's LINE_BUFFERS default changed."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
DESIGN = REPOSITORY / "design.json"
SIGNOFF_CONFIG = REPOSITORY / "signoff" / "l1c_pair.toml"
BUILD_SECONDS = 1800
RUN_SECONDS = 600
ACCEPTED_SIZES = range(2, 7)
# Lines that Verilator itself prints at $finish, which sign-off does not read either
VERILATOR_LINE = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n|Verilator: )")


# Zero-delay models of the kit cells that the RTL wrappers instantiate. The reset flop also acts once at time 0, so
# that a reset held from the start reaches its output before the first clock edge.
CELL_MODELS = """`timescale 1ns/1ps
module DFFHQNx1_ASAP7_75t_L (output logic QN, input logic D, input logic CLK);
  logic state;
  always_ff @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK);
  bit   started = 1'b0;
  logic state;
  always @(posedge CLK or negedge RESETN or negedge SETN or posedge started)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else if (CLK)
      state <= D;
  initial started = 1'b1;
  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"bench-sizes: FAIL: {message}")
    sys.exit(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def macro_models():
    config = tomllib.loads(SIGNOFF_CONFIG.read_text())
    models = []
    for macro in config.get("macro", []):
        models += [REPOSITORY / path for path in macro.get("model", [])]
    return models


# Copy the RTL and set the default of the top's parameter, which the bench cannot override
def copy_rtl(design, line_buffers, work):
    copies = []
    for name in design["files"]:
        source = REPOSITORY / name
        target = work / "rtl" / source.name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        copies.append(target)
    top = work / "rtl" / f"{design['top']}.sv"
    text = top.read_text()
    text, count = re.subn(r"(parameter\s+int\s+LINE_BUFFERS\s*=\s*)\d+", rf"\g<1>{line_buffers}", text)
    if count != 1:
        fail(f"{count} LINE_BUFFERS defaults found in {top.name}, expected exactly one")
    top.write_text(text)
    return copies


def build(design, line_buffers, work, jobs):
    bench = design["bench"]
    cells = work / "cells.sv"
    cells.write_text(CELL_MODELS)
    sources = [str(cells)] + [str(path) for path in macro_models()]
    sources += [str(path) for path in copy_rtl(design, line_buffers, work)]
    sources += [str(REPOSITORY / name) for name in bench["files"]]
    includes = [f"-I{REPOSITORY / name}" for name in bench["inc"] + design["inc"]] + [f"-I{work / 'rtl'}"]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench"]
    command += includes + sources
    (work / "build.cmd").write_text(f"cd {REPOSITORY} && {shlex.join(command)}\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=REPOSITORY, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"LINE_BUFFERS = {line_buffers}: the build ran past {BUILD_SECONDS} s")
    (work / "build.log").write_text(result.stdout + result.stderr)
    executable = work / "obj" / "bench"
    if result.returncode != 0 or not executable.is_file():
        fail(f"LINE_BUFFERS = {line_buffers}: Verilator could not build the bench (see {work / 'build.log'})\n"
             f"{(result.stdout + result.stderr)[-3000:]}")
    return executable


# One run from the project's root, as sign-off runs it, with the first clock's period added last
def simulate(executable, plusargs, period_ns, work):
    name = run_name(plusargs)
    stem = "run." + name.replace("/", "_")
    log = work / f"{stem}.log"
    command = [str(executable), "+verilator+seed+1", "+verilator+quiet"] + plusargs.split() + [f"+period_ns={period_ns}"]
    (work / f"{stem}.cmd").write_text(f"cd {REPOSITORY} && {shlex.join(command)}\n")
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=REPOSITORY, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\nkilled after {RUN_SECONDS} s\n"
        code = -1
    except OSError as error:
        output = f"could not start the bench: {error}\n"
        code = -1
    seconds = time.monotonic() - started
    log.write_text(output)
    lines = [line.strip() for line in output.splitlines() if line.strip() and not VERILATOR_LINE.match(line)]
    last = lines[-1] if lines else ""
    passed = (code == 0 and last == "BENCH PASS" and "BENCH FAIL" not in lines
              and not any(line.startswith("%Error") or "Assertion failed" in line for line in lines))
    summary = next((line for line in reversed(lines) if line.startswith("test ")), last)
    errors = [line for line in lines if line.startswith("BENCH ERROR")][:3]
    return name, passed, seconds, summary, errors, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--line-buffers", type=int, nargs="+", default=[6], metavar="N",
                        help="line-buffer counts to build (default 6)")
    parser.add_argument("--run", action="append", default=[], metavar="RUN",
                        help="a run of design.json by name (test=cases) or plusargs (+test=cases), or other plusargs "
                             "starting with + (default: every run of design.json)")
    parser.add_argument("--work", default=str(REPOSITORY / "build" / "bench_sizes"), help="folder for builds and logs")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs and parallel runs")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    for line_buffers in arguments.line_buffers:
        if line_buffers not in ACCEPTED_SIZES:
            fail(f"LINE_BUFFERS = {line_buffers} is outside the accepted range of 2 to 6")
    design = json.loads(DESIGN.read_text())
    listed = design["bench"]["plusargs"]
    by_name = {run_name(plusargs): plusargs for plusargs in listed}
    runs = []
    for entry in arguments.run:
        if entry in listed or entry in by_name:
            runs.append(by_name.get(entry, entry))
        elif entry.startswith("+"):
            runs.append(entry)
        else:
            fail(f"no run named {entry} in design.json")
    runs = runs or listed
    period_ns = design["clocks"][0]["period_ns"]

    started = time.monotonic()
    failed = []
    for line_buffers in arguments.line_buffers:
        work = Path(arguments.work).resolve() / f"lb{line_buffers}"
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        build_started = time.monotonic()
        executable = build(design, line_buffers, work, arguments.jobs)
        print(f"LINE_BUFFERS = {line_buffers}: bench built in {time.monotonic() - build_started:.0f} s")
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(lambda plusargs: simulate(executable, plusargs, period_ns, work), runs))
        for name, passed, seconds, summary, errors, log in results:
            print(f"  {'PASS' if passed else 'FAIL'}  {name:<22} {seconds:6.1f} s  {summary}")
            for error in errors:
                print(f"        {error}")
            if not passed:
                failed.append(f"LINE_BUFFERS = {line_buffers} {name} ({log})")
    print(f"bench-sizes: {time.monotonic() - started:.0f} s in all")
    if failed:
        print("bench-sizes: FAIL: " + "; ".join(failed))
        sys.exit(1)
    print("bench-sizes: PASS")


if __name__ == "__main__":
    main()
