#!/usr/bin/env python3
"""Proofs for surviving mutants of sign-off's mutant runs, under the environment that each states.

Each proof builds the mutant from the RTL by one text substitution, puts it beside the design in a
miter that compares every output of the module in every cycle, and runs SymbiYosys (abc pdr) on it.
A proof passes only when the engine proves the property. A counterexample, a time-out, a tool error
or a substitution that does not match exactly once fails it.
"""
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Each survivor, as sign-off's mutant run names it, with the edit that makes it and its miter.
PROOFS = {
    "top_111_mbist_accept": {
        "survivor": "top mutant run, survivor 111: rtl/kcc_mbist.v:51, 'state == IDLE' stuck at 1 in "
                    "'(state == IDLE) & request', in the logic of u_mbist.accept",
        "module": "kcc_mbist",
        "sources": ["rtl/kcc_sync2.v", "rtl/kcc_mbist.v"],
        "file": "rtl/kcc_mbist.v",
        "original": "wire accept  = (state == IDLE) & request & armed;",
        "mutant": "wire accept  = 1'b1 & request & armed;",
        "miter": "scripts/mutant_proof/mbist_accept_miter.sv",
        "top": "mbist_accept_miter",
        "parameters": {"MIN_LOW": "12"},
    },
}


class CheckError(Exception):
    pass


def log(line=""):
    print(line, flush=True)


def mutant_source(proof, work):
    path = os.path.join(REPOSITORY, proof["file"])
    if not os.path.exists(path):
        raise CheckError("missing source %s" % proof["file"])
    with open(path) as handle:
        text = handle.read()
    count = text.count(proof["original"])
    if count != 1:
        raise CheckError("the text '%s' is found %d times in %s, not once" % (proof["original"], count, proof["file"]))
    text = text.replace(proof["original"], proof["mutant"])
    if len(re.findall(r"^module\s+%s\b" % proof["module"], text, re.M)) != 1:
        raise CheckError("module %s is not declared once in %s" % (proof["module"], proof["file"]))
    text = re.sub(r"^module\s+%s\b" % proof["module"], "module %s_mutant" % proof["module"], text, flags=re.M)
    target = os.path.join(work, "mutant.v")
    with open(target, "w") as handle:
        handle.write(text)
    return target


def run_proof(name, proof, work, timeout):
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    sources = []
    for source in proof["sources"] + [proof["miter"]]:
        path = os.path.join(REPOSITORY, source)
        if not os.path.exists(path):
            raise CheckError("missing source %s" % source)
        shutil.copy(path, work)
        sources.append(os.path.basename(path))
    sources.append(os.path.basename(mutant_source(proof, work)))
    miter = os.path.basename(proof["miter"])
    design = [source for source in sources if source != miter]
    chparams = " ".join("-set %s %s" % (key, value) for key, value in sorted(proof["parameters"].items()))
    lines = [
        "[options]", "mode prove", "timeout %d" % timeout, "",
        "[engines]", "abc pdr", "",
        "[script]",
        "read_verilog %s" % " ".join(design),
        "read_verilog -formal %s" % miter,
    ]
    if chparams:
        lines.append("chparam %s %s" % (chparams, proof["top"]))
    lines += [
        "prep -top %s" % proof["top"],
        # Both copies start from zeros, as sign-off's own equivalence proofs of mutants do.
        "setundef -zero -init",
        "",
        "[files]",
    ] + sources
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if shutil.which("sby") is None:
        raise CheckError("sby is not on PATH")
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout + 60)
    except subprocess.TimeoutExpired:
        raise CheckError("sby did not finish within %d s" % (timeout + 60))
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(result.stdout)
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", result.stdout)
    if not done:
        raise CheckError("sby gave no verdict (log %s)" % os.path.join(work, "sby.log"))
    status = done[-1][0]
    if status == "PASS" and result.returncode == 0:
        return True, "proved: the mutant changes no output of %s" % proof["module"]
    if status == "FAIL":
        return False, "counterexample: an output of %s differs (trace under %s)" % (proof["module"], work)
    return False, "no proof: sby returned %s (log %s)" % (status, os.path.join(work, "sby.log"))


def report(name, proof, work, timeout):
    log("PROOF %s" % name)
    log("  survivor: %s" % proof["survivor"])
    log("  environment: %s" % ", ".join("%s = %s" % item for item in sorted(proof["parameters"].items())))
    try:
        passed, text = run_proof(name, proof, work, timeout)
    except CheckError as error:
        passed, text = False, "CHECK ERROR %s" % error
    log("  %s" % text)
    return passed, text


def read_case(path):
    expects = []
    fields = {"set": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# expect:"):
                expects.append(line[len("# expect:"):].strip())
            elif line.startswith("#") or not line.strip():
                continue
            else:
                key, _, value = line.partition(":")
                key, value = key.strip(), value.strip()
                if key == "set":
                    parameter, _, setting = value.partition("=")
                    fields["set"][parameter.strip()] = setting.strip()
                elif key in ("proof", "original", "mutant"):
                    fields[key] = value
                else:
                    raise CheckError("%s:%d: unknown line '%s'" % (path, number, line))
    if "proof" not in fields or fields["proof"] not in PROOFS:
        raise CheckError("%s names no known proof" % path)
    if not expects:
        raise CheckError("%s has no expect line" % path)
    return fields, expects


def run_cases(options):
    cases = sorted(glob.glob(os.path.join(options.cases, "mutant_proof_*.txt")))
    if not cases:
        raise CheckError("no mutant_proof_* cases under %s" % options.cases)
    caught = 0
    for case in cases:
        name = os.path.splitext(os.path.basename(case))[0]
        fields, expects = read_case(case)
        proof = dict(PROOFS[fields["proof"]])
        proof["parameters"] = dict(proof["parameters"], **fields["set"])
        for key in ("original", "mutant"):
            if key in fields:
                proof[key] = fields[key]
        log()
        log("CASE %s" % name)
        passed, text = report(fields["proof"], proof, os.path.join(options.build_dir, "cases", name), options.timeout)
        missing = [expect for expect in expects if expect not in text]
        if passed:
            log("case %s: the check passed a bad input" % name)
        elif missing:
            log("case %s: failed without the expected text '%s'" % (name, missing[0]))
        else:
            log("case %s: caught (%s)" % (name, "; ".join(expects)))
            caught += 1
    log()
    log("mutant-proof cases: %d of %d caught" % (caught, len(cases)))
    return caught == len(cases)


def main():
    parser = argparse.ArgumentParser(description="Proofs for surviving mutants, under stated environments")
    parser.add_argument("--cases", help="folder of mutant_proof_* cases, each a bad input that must fail")
    parser.add_argument("--build-dir", default=os.path.join(REPOSITORY, "build", "mutant_proof"))
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each proof")
    options = parser.parse_args()
    try:
        if options.cases:
            passed = run_cases(options)
        else:
            passed = True
            for name, proof in sorted(PROOFS.items()):
                ok, _ = report(name, proof, os.path.join(options.build_dir, name), options.timeout)
                passed = passed and ok
            log()
            log("mutant proofs: %d run" % len(PROOFS))
    except CheckError as error:
        log("CHECK ERROR %s" % error)
        passed = False
    log("MUTANT PROOF PASS" if passed else "MUTANT PROOF FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
