#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import time

# The helpers are imported from the source tree, which must stay free of bytecode.
sys.dont_write_bytecode = True
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "scripts", "scan_shift"))
import cells  # noqa: E402
import netlist  # noqa: E402

TESTBENCH = os.path.join(REPOSITORY, "tb", "four_state_tb.v")
MACRO_MODELS = sorted(glob.glob(os.path.join(REPOSITORY, "rtl", "macro", "*.v")))


class CheckError(Exception):
    pass


def log(line=""):
    print(line, flush=True)


def rtl_sources(models):
    return sorted(glob.glob(os.path.join(REPOSITORY, "rtl", "*.v"))) + MACRO_MODELS + models


def netlist_sources(top_netlist, slice_netlist, models, work):
    for path in (top_netlist, slice_netlist):
        if not os.path.exists(path):
            raise CheckError("missing netlist %s" % path)
    modeled = set()
    for path in MACRO_MODELS + models:
        with open(path) as handle:
            modeled.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    physical = set()
    defined = set()
    used = set()
    for path in (top_netlist, slice_netlist):
        modules, _ = netlist.read_netlist(path)
        defined.update(modules)
        for module in modules.values():
            for instance in module.instances:
                used.add(instance.cell)
                if not any(instance.pins.values()):
                    physical.add(instance.cell)
    for name in ("kcc_top", "kcc_slice"):
        if name not in defined:
            raise CheckError("the netlists do not define %s" % name)
    missing = used - defined - modeled - physical
    if missing:
        raise CheckError("no model for %s" % ", ".join(sorted(missing)))
    stubs = cells.physical_stubs(os.path.join(work, "physical_cells.v"), physical - defined - modeled)
    return [top_netlist, slice_netlist, stubs] + MACRO_MODELS + models


def read_case(path):
    expects = []
    target = None
    old = []
    new = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("# expect:"):
                expects.append(line[len("# expect:"):].strip())
            elif line.startswith("#") or not line.strip():
                continue
            elif line.startswith("file "):
                target = line[len("file "):].strip()
            elif line.startswith("-"):
                old.append(line[1:])
            elif line.startswith("+"):
                new.append(line[1:])
            else:
                raise CheckError("%s: cannot read '%s'" % (path, line))
    if not expects or target is None or not old:
        raise CheckError("%s needs '# expect:', a 'file' line and the lines to replace" % path)
    return expects, target, "\n".join(old) + "\n", "\n".join(new) + "\n" if new else ""


def edited_sources(sources, target, old, new, work):
    path = os.path.join(REPOSITORY, target)
    if path not in sources:
        raise CheckError("%s is not among the sources" % target)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise CheckError("the lines to replace occur %d times in %s, not once" % (text.count(old), target))
    copy = os.path.join(work, "edited", os.path.basename(path))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text.replace(old, new))
    return [copy if source == path else source for source in sources]


def run_tool(command, log_path, timeout, what):
    started = time.time()
    # The tool runs in a process group of its own, so that a timeout also stops its compilers.
    try:
        with open(log_path, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        raise CheckError("%s could not start: %s" % (what, error))
    try:
        returncode = process.wait(timeout=timeout)
    except BaseException as error:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        if isinstance(error, subprocess.TimeoutExpired):
            raise CheckError("%s timed out after %d s (log %s)" % (what, timeout, log_path))
        raise
    with open(log_path) as handle:
        output = handle.read()
    if returncode != 0:
        raise CheckError("%s failed with exit code %d (log %s):\n%s"
                         % (what, returncode, log_path, output[-3000:]))
    return output, time.time() - started


def simulate(sources, work, options):
    os.makedirs(work, exist_ok=True)
    files = [TESTBENCH] + sources
    for path in files:
        if not os.path.exists(path):
            raise CheckError("missing source %s" % path)
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    image = os.path.join(work, "four_state.vvp")
    _, seconds = run_tool(["iverilog", "-g2012", "-s", "four_state_tb", "-o", image, "-c",
                           os.path.join(work, "files.f")],
                          os.path.join(work, "iverilog.log"), options.timeout, "iverilog")
    log("compiled %d files in %.0f s" % (len(files), seconds))
    plusargs = ["+hold_cycles=%d" % options.hold_cycles, "+reset_ns=%d" % options.reset_ns,
                "+open_limit=%d" % options.open_limit]
    output, seconds = run_tool(["vvp", "-n", image] + plusargs, os.path.join(work, "vvp.log"),
                               options.timeout, "vvp")
    log("simulated in %.0f s" % seconds)
    for line in output.splitlines():
        if not line.startswith(("VCD", "WARNING: ")):
            log(line)
    done = re.search(r"FOUR STATE TB DONE failures=(\d+)", output)
    if not done:
        raise CheckError("the testbench did not finish (log %s)" % os.path.join(work, "vvp.log"))
    return int(done.group(1)) == 0, output


def run_cases(options, sources):
    cases = sorted(glob.glob(os.path.join(options.cases, "four_state_*")))
    if not cases:
        raise CheckError("no four_state_* cases under %s" % options.cases)
    log("UNEDITED SOURCES")
    baseline, _ = simulate(sources, os.path.join(options.build_dir, "cases", "unedited"), options)
    log("unedited sources: %s" % ("PASS" if baseline else "FAIL"))
    caught = 0
    for case in cases:
        name = os.path.splitext(os.path.basename(case))[0]
        expects, target, old, new = read_case(case)
        work = os.path.join(options.build_dir, "cases", name)
        log()
        log("CASE %s" % name)
        try:
            passed, output = simulate(edited_sources(sources, target, old, new, work), work, options)
        except CheckError as error:
            log("CHECK ERROR %s" % error)
            passed, output = False, str(error)
        missing = [text for text in expects if text not in output]
        if passed:
            log("case %s: the check passed a bad input" % name)
        elif missing:
            log("case %s: failed without the expected line '%s'" % (name, missing[0]))
        else:
            log("case %s: caught (%s)" % (name, "; ".join(expects)))
            caught += 1
    log()
    log("four-state cases: %d of %d caught, unedited sources %s" % (caught, len(cases), "PASS" if baseline else "FAIL"))
    return baseline and caught == len(cases)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of kcc_top in Icarus Verilog")
    parser.add_argument("--netlist", help="gate netlist of kcc_top; the RTL when left out")
    parser.add_argument("--slice-netlist", help="gate netlist of kcc_slice, with --netlist")
    parser.add_argument("--cases", help="folder of four_state_* cases to run on the RTL")
    parser.add_argument("--build-dir", default=os.path.join(REPOSITORY, "build", "netsim", "four_state"))
    parser.add_argument("--hold-cycles", type=int, default=1000, help="core cycles checked after the lanes open")
    parser.add_argument("--reset-ns", type=int, default=100)
    parser.add_argument("--open-limit", type=int, default=5000)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    options = parser.parse_args()
    if (options.netlist is None) != (options.slice_netlist is None):
        parser.error("--netlist and --slice-netlist go together")
    if options.cases and options.netlist:
        parser.error("the cases edit the RTL")
    try:
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            raise CheckError("iverilog and vvp must be on PATH")
        models = cells.build(os.path.join(options.build_dir, "cells"), log=log)
        if options.netlist:
            work = os.path.join(options.build_dir, "netlist")
            os.makedirs(work, exist_ok=True)
            sources = netlist_sources(options.netlist, options.slice_netlist, models, work)
        else:
            work = os.path.join(options.build_dir, "rtl")
            sources = rtl_sources(models)
        if options.cases:
            passed = run_cases(options, sources)
        else:
            passed, _ = simulate(sources, work, options)
    except (CheckError, cells.ModelError, netlist.NetlistError) as error:
        log("CHECK ERROR %s" % error)
        passed = False
    log("FOUR STATE PASS" if passed else "FOUR STATE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
