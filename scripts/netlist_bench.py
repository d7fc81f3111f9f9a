#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import sys
import time

sys.dont_write_bytecode = True
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "scripts"))
from four_state import CheckError, cells, log, netlist, netlist_sources, run_tool  # noqa: E402

RUNS = (
    "+test=tap +seed=9 +fault_bit=15 +ram_fault=kcc_tb.dut.u_slice1.u_path3.u_macro",
    "+test=mbist +seed=10",
    "+test=mbist_fail +seed=11 +fault_bit=31 +ram_fault=kcc_tb.dut.u_slice2.u_conn_b.u_macro",
    "+test=mbist_fail +seed=12 +fault_bit=0 +ram_fault=kcc_tb.dut.u_health.u_table0.u_ram",
)
MACRO_CELLS = ("fakeram_256x64", "fakeregfile_128x64")


def bench_files():
    with open(os.path.join(REPOSITORY, "design.json")) as handle:
        bench = json.load(handle)["bench"]
    files = [os.path.join(REPOSITORY, path) for path in bench["files"]]
    for run in RUNS:
        if run not in bench["plusargs"]:
            raise CheckError("design.json no longer lists the run '%s'" % run)
    return bench["top"], files


def compile_bench(top, sources, work, timeout):
    for path in sources:
        if not os.path.exists(path):
            raise CheckError("missing source %s" % path)
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    objects = os.path.join(work, "obj")
    image = os.path.join(objects, "bench")
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", top, "-j", "3",
               "--Mdir", objects, "-o", "bench", "-f", os.path.join(work, "files.f")]
    _, verilate = run_tool(command, os.path.join(work, "verilator.log"), timeout, "verilator")

    # The C++ compile runs after Verilator has exited, because a build from Verilator keeps the
    # whole design in memory beside the compilers. A calling make must not lend it a jobserver.
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        os.environ.pop(name, None)
    _, build = run_tool(["make", "-j", "3", "-C", objects, "-f", "V%s.mk" % top],
                        os.path.join(work, "make.log"), timeout, "make")
    if not os.path.exists(image):
        raise CheckError("make wrote no %s" % image)

    # Verilator skips a design whose sources are unchanged, and make keeps its objects.
    log("verilated %d files in %.0f s, compiled the model in %.0f s" % (len(sources), verilate, build))
    return image


def simulate(image, plusargs, log_path, timeout, what):
    # A failing test ends with $error, so the exit code alone says nothing and the log decides.
    started = time.time()
    try:
        output, _ = run_tool([image] + plusargs, log_path, timeout, what)
    except CheckError as error:
        if "failed with exit code" not in str(error):
            raise
        with open(log_path) as handle:
            output = handle.read()
    return output, time.time() - started


def result_line(output):
    for line in output.splitlines():
        if line.startswith("BENCH FAIL") or line.strip() == "BENCH PASS":
            return line.strip()
    return None


# MACRO PATHS
# The macro models compare +ram_fault with their own %m in the same way.
def bare_path(path):
    levels = path.replace("\\", "").replace(" ", "").split(".")
    return ".".join(level[2:] if level.startswith("u_") else level for level in levels)


# A simulator that prints a flattened name in its mangled form (__DOT__ for a dot, __05F for an
# underscore) would defeat the models' comparison, so such a path is matched here and passed back.
def loose_path(path):
    return bare_path(path.replace("__DOT__", ".").replace("__05F", "_"))


def macro_count(top_netlist, slice_netlist):
    counts = []
    for path in (top_netlist, slice_netlist):
        with open(path) as handle:
            text = handle.read()
        counts.append(len(re.findall(r"^\s*(?:%s)\s" % "|".join(MACRO_CELLS), text, re.M)))
        if path == top_netlist:
            slices = len(re.findall(r"^\s*kcc_slice\s", text, re.M))
    return counts[0] + slices * counts[1]


def listed_macros(output):
    return [line.strip() for line in output.splitlines()
            if line.startswith("kcc_tb.") and re.search(r"u_(macro|ram)\W*$", line.strip())]


def fault_target(plusargs):
    for index, argument in enumerate(plusargs):
        if argument.startswith("+ram_fault="):
            return index, argument[len("+ram_fault="):]
    return None, None


def run_once(image, run, log_path, timeout, what, count):
    # Every model lists its own path at time zero, and the listing shows where the fault lands.
    plusargs = run.split() + ["+ram_list"]
    output, seconds = simulate(image, plusargs, log_path, timeout, what)
    paths = listed_macros(output)
    index, target = fault_target(plusargs)
    if target is not None:
        exact = [path for path in paths if bare_path(path) == bare_path(target)]
        mapped = [path for path in paths if loose_path(path) == loose_path(target)]
        if not exact and len(mapped) == 1:
            log("%s: +ram_fault=%s is mapped to %s, the path its model sees" % (what, target, mapped[0]))
            plusargs[index] = "+ram_fault=" + mapped[0]
            output, more = simulate(image, plusargs, log_path, timeout, what)
            seconds += more
            paths = listed_macros(output)
            exact = mapped
        if len(exact) != 1:
            return ("+ram_fault=%s matches %d of the macros listed (log %s)" % (target, len(exact), log_path),
                    output, seconds)
        log("%s: +ram_fault lands on %s" % (what, exact[0]))
    if len(paths) != count:
        return ("the run lists %d macros, the netlists hold %d (log %s)" % (len(paths), count, log_path),
                output, seconds)
    return result_line(output) or "no result line (log %s)" % log_path, output, seconds


def run_all(image, runs, work, timeout, count):
    results = []
    for number, run in enumerate(runs, 1):
        what = "run %d" % number
        try:
            line, output, seconds = run_once(image, run, os.path.join(work, "run%d.log" % number), timeout,
                                             what, count)
        except CheckError as error:
            line, output, seconds = "CHECK ERROR %s" % error, str(error), float(timeout)
        passed = line == "BENCH PASS"
        log("%s %s: %s in %.0f s, %s" % (what, run, "PASS" if passed else "FAIL", seconds, line))
        results.append((passed, line + "\n" + output))
    return results


# CASES
def read_case(path):
    expects = []
    runs = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("# expect:"):
                expects.append(line[len("# expect:"):].strip())
            elif line.startswith("#") or not line:
                continue
            elif line.startswith("run "):
                runs.append(line[len("run "):].strip())
            else:
                raise CheckError("%s: cannot read '%s'" % (path, line))
    if not expects or not runs:
        raise CheckError("%s needs '# expect:' and 'run' lines" % path)
    return expects, runs


def run_cases(folder, image, count, work, timeout):
    cases = sorted(glob.glob(os.path.join(folder, "netlist_bench_*")))
    if not cases:
        raise CheckError("no netlist_bench_* cases under %s" % folder)
    caught = 0
    for case in cases:
        name = os.path.splitext(os.path.basename(case))[0]
        log()
        log("CASE %s" % name)
        expects, runs = read_case(case)
        case_work = os.path.join(work, "cases", name)
        os.makedirs(case_work, exist_ok=True)
        results = run_all(image, runs, case_work, timeout, count)
        output = "\n".join(text for _, text in results)
        missing = [text for text in expects if text not in output]
        if all(passed for passed, _ in results):
            log("case %s: the check passed a bad input" % name)
        elif missing:
            log("case %s: failed without the expected line '%s'" % (name, missing[0]))
        else:
            log("case %s: caught (%s)" % (name, "; ".join(expects)))
            caught += 1
    log()
    log("netlist bench cases: %d of %d caught" % (caught, len(cases)))
    return caught == len(cases)


def main():
    parser = argparse.ArgumentParser(
        description="TAP and memory BIST tests of kcc_tb on the top and slice gate netlists together")
    parser.add_argument("--netlist", required=True, help="gate netlist of kcc_top")
    parser.add_argument("--slice-netlist", required=True, help="gate netlist of kcc_slice")
    parser.add_argument("--build-dir", default=os.path.join(REPOSITORY, "build", "netsim", "bench"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the compile and for each run")
    parser.add_argument("--cases", help="folder of netlist_bench_* cases to run instead of the bench runs")
    options = parser.parse_args()
    try:
        if shutil.which("verilator") is None:
            raise CheckError("verilator must be on PATH")
        top, bench = bench_files()
        models = cells.build(os.path.join(options.build_dir, "cells"), log=log)
        work = os.path.join(options.build_dir, "netlist")
        os.makedirs(work, exist_ok=True)
        sources = bench + netlist_sources(options.netlist, options.slice_netlist, models, work)
        log("top netlist %s" % options.netlist)
        log("slice netlist %s" % options.slice_netlist)

        count = macro_count(options.netlist, options.slice_netlist)
        image = compile_bench(top, sources, work, options.timeout)
        if options.cases:
            passed = run_cases(options.cases, image, count, work, options.timeout)
        else:
            results = run_all(image, RUNS, work, options.timeout, count)
            passed = all(result for result, _ in results)
    except (CheckError, cells.ModelError, netlist.NetlistError) as error:
        log("CHECK ERROR %s" % error)
        passed = False
    log("NETLIST BENCH PASS" if passed else "NETLIST BENCH FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
