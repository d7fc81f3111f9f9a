#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

# The helpers are imported from the source tree, which must stay free of bytecode.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import netlist  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MACRO_MODELS = [os.path.join(REPOSITORY, "rtl", "macro", name)
                for name in ("fakeregfile_128x64.v", "fakeram_256x64.v")]
SLICE_MODULE = "kcc_slice"
SLICE_CHAINS_PER_INSTANCE = 4
TRACE_DEPTH = 64
REPORTED_PER_KIND = 8
KEPT_BUILDS = 6
OFF_CHAIN_LISTED = 40


# A check that cannot run fails.
class CheckError(Exception):
    pass


TRANSCRIPT = []


def log(line=""):
    TRANSCRIPT.append(line)
    print(line, flush=True)


# CHAIN LIST
class Chain:
    def __init__(self, name, in_port, out_port, clock):
        self.name = name
        self.in_port = in_port
        self.out_port = out_port
        self.clock = clock
        self.flops = []
        self.instance = None     # slice instance for slice chains seen from the top
        self.errors = []
        self.shift = None

    def label(self):
        return "%s/%s" % (self.instance, self.name) if self.instance else self.name


def read_chains(path):
    if not os.path.exists(path):
        raise CheckError("missing chain list %s" % path)
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                if len(fields) != 5:
                    raise CheckError("%s:%d: a chain line has NAME IN_PORT OUT_PORT CLOCK" % (path, number))
                chains.append(Chain(*fields[1:]))
            elif not chains:
                raise CheckError("%s:%d: flop before the first chain line" % (path, number))
            else:
                # The database escapes brackets in instance names; the netlist does not.
                chains[-1].flops.append(line.replace("\\", ""))
    if not chains:
        raise CheckError("%s lists no chain" % path)
    for chain in chains:
        if not chain.flops:
            raise CheckError("chain %s in %s has no flops" % (chain.name, path))
    return chains


# NETLIST TRACING
def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


def trace(connectivity, bit, through_clock_gates=False):
    # Returns (description, kind, name, pin, inversions) of the source behind buffers and inverters.
    inversions = 0
    for _ in range(TRACE_DEPTH):
        kind, what, pin = connectivity.source(bit)
        if kind == "port":
            return ("port %s" % what, "port", what, None, inversions)
        if kind == "constant":
            return ("constant %s" % what, "constant", what, None, inversions)
        if kind == "undriven":
            return ("undriven net %s" % what, "undriven", what, None, inversions)
        instance = what
        cell = instance.cell
        if is_buffer(cell) or is_inverter(cell) or (through_clock_gates and is_clock_gate(cell)):
            inversions += is_inverter(cell)
            inputs = instance.pins.get("CLK" if is_clock_gate(cell) else "A") or []
            if not inputs:
                return ("%s %s with its input open" % (cell, instance.name), "undriven", instance.name, None, inversions)
            bit = inputs[0]
            continue
        return ("%s %s pin %s" % (cell, instance.name, pin), "cell", instance.name, pin, inversions)
    return ("a path deeper than %d cells" % TRACE_DEPTH, "deep", None, None, inversions)


def check_enables(module, connectivity, errors):
    bad = []
    for instance in module.instances:
        if not (is_scan_flop(instance.cell) or is_clock_gate(instance.cell)):
            continue
        bits = instance.pins.get("SE") or []
        if not bits:
            bad.append("SE of %s %s is unconnected" % (instance.cell, instance.name))
            continue
        found = trace(connectivity, bits[0])
        if found[1] != "port" or found[2] != "scan_en" or found[4] % 2:
            bad.append("SE of %s %s comes from %s, not scan_en" % (instance.cell, instance.name, found[0]))
    for line in bad[:REPORTED_PER_KIND]:
        errors.append("ENABLE FAIL %s: %s" % (module.name, line))
    if len(bad) > REPORTED_PER_KIND:
        errors.append("ENABLE FAIL %s: %d more test enables not on scan_en"
                      % (module.name, len(bad) - REPORTED_PER_KIND))
    return len(bad)


def check_module_chains(module, connectivity, chains, errors):
    scan_flops = {instance.name: instance for instance in module.instances if is_scan_flop(instance.cell)}
    instances = {instance.name: instance for instance in module.instances}
    owner = {}
    for chain in chains:
        for position, name in enumerate(chain.flops, 1):
            if name in owner:
                chain.errors.append("LIST FAIL chain %s position %d: %s is also on chain %s"
                                    % (chain.name, position, name, owner[name]))
                continue
            owner[name] = chain.name
            if name not in scan_flops:
                what = "not in the netlist" if name not in instances else "a %s" % instances[name].cell
                chain.errors.append("LIST FAIL chain %s position %d: %s is not a scan flop of %s (%s)"
                                    % (chain.name, position, name, module.name, what))
    missing = sorted(name for name in scan_flops if name not in owner)
    for name in missing[:REPORTED_PER_KIND]:
        errors.append("LIST FAIL %s: scan flop %s is on no chain" % (module.name, name))
    if len(missing) > REPORTED_PER_KIND:
        errors.append("LIST FAIL %s: %d more scan flops on no chain" % (module.name, len(missing) - REPORTED_PER_KIND))

    for chain in chains:
        expected = ("port", chain.in_port, None)
        for position, name in enumerate(chain.flops, 1):
            instance = scan_flops.get(name)
            if instance is None:
                expected = ("cell", name, "QN")
                continue
            bits = instance.pins.get("SI") or []
            found = trace(connectivity, bits[0]) if bits else ("nothing", "undriven", None, None, 0)
            if (found[1], found[2], found[3]) != expected or found[4] % 2:
                want = "port %s" % chain.in_port if expected[0] == "port" else "%s pin QN" % expected[1]
                inverted = ", inverted" if found[4] % 2 else ""
                chain.errors.append("CONNECT FAIL chain %s position %d: SI of %s comes from %s%s, the list has %s"
                                    % (chain.name, position, name, found[0], inverted, want))
            expected = ("cell", name, "QN")
            clock_bits = instance.pins.get("CLK") or []
            clock = trace(connectivity, clock_bits[0], through_clock_gates=True) if clock_bits else None
            if clock is None or clock[1] != "port" or clock[2] != chain.clock or clock[4] % 2:
                chain.errors.append("CLOCK FAIL chain %s position %d: CLK of %s comes from %s, not %s"
                                    % (chain.name, position, name, clock[0] if clock else "nothing", chain.clock))
        found = trace(connectivity, chain.out_port)
        if (found[1], found[2], found[3]) != expected or found[4] % 2:
            chain.errors.append("CONNECT FAIL chain %s: port %s comes from %s, the list ends on %s"
                                % (chain.name, chain.out_port, found[0], chain.flops[-1]))
        if len(chain.errors) > REPORTED_PER_KIND:
            extra = len(chain.errors) - REPORTED_PER_KIND
            chain.errors = chain.errors[:REPORTED_PER_KIND] + ["... and %d more on chain %s" % (extra, chain.name)]


def report_off_chain(module):
    others = sorted(instance.name for instance in module.instances
                    if instance.cell.startswith(("DFF", "DHL", "DLL", "SDFL")))
    log("%s: %d sequential cells off the chains%s" % (module.name, len(others), ":" if others else ""))
    for name in others[:OFF_CHAIN_LISTED]:
        log("  %s" % name)
    if len(others) > OFF_CHAIN_LISTED:
        log("  and %d more" % (len(others) - OFF_CHAIN_LISTED))


def port_index(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match:
        raise CheckError("scan port %s has no bit index" % port)
    return match.group(1), int(match.group(2))


def check_slice_hookup(top, connectivity, slice_chains, slice_ranges, errors):
    # Chain c of slice s is on bit 4s + c of the top's scan ports.
    chains = []
    slices = sorted((instance for instance in top.instances if instance.cell == SLICE_MODULE),
                    key=lambda instance: instance.name)
    if len(slices) != 4:
        errors.append("CONNECT FAIL %s: %d instances of %s, not 4" % (top.name, len(slices), SLICE_MODULE))
    for instance in slices:
        match = re.fullmatch(r"u_slice(\d)", instance.name)
        if not match:
            errors.append("CONNECT FAIL %s: slice instance %s is not named u_slice<s>" % (top.name, instance.name))
            continue
        number = int(match.group(1))
        clock_bits = instance.pins.get("core_clk") or []
        clock = trace(connectivity, clock_bits[0], through_clock_gates=True) if clock_bits else None
        for inner in slice_chains:
            chain = Chain(inner.name, None, None, "core_clk")
            chain.instance = instance.name
            chain.flops = ["%s/%s" % (instance.name, name) for name in inner.flops]
            _, bit_in = port_index(inner.in_port)
            _, bit_out = port_index(inner.out_port)
            chain.in_port = "scan_in[%d]" % (SLICE_CHAINS_PER_INSTANCE * number + bit_in)
            chain.out_port = "scan_out[%d]" % (SLICE_CHAINS_PER_INSTANCE * number + bit_out)
            connected = dict(zip(netlist.pin_bits("scan_in", slice_ranges.get("scan_in")),
                                 instance.pins.get("scan_in") or []))
            if inner.in_port not in connected:
                chain.errors.append("CONNECT FAIL chain %s: %s pin %s is not connected"
                                    % (chain.label(), instance.name, inner.in_port))
            else:
                found = trace(connectivity, connected[inner.in_port])
                if found[1] != "port" or found[2] != chain.in_port or found[4] % 2:
                    chain.errors.append("CONNECT FAIL chain %s: %s pin %s comes from %s, not port %s"
                                        % (chain.label(), instance.name, inner.in_port, found[0], chain.in_port))
            found = trace(connectivity, chain.out_port)
            if found[1] != "cell" or found[2] != instance.name or found[3] != inner.out_port or found[4] % 2:
                chain.errors.append("CONNECT FAIL chain %s: port %s comes from %s, not %s pin %s"
                                    % (chain.label(), chain.out_port, found[0], instance.name, inner.out_port))
            if clock is None or clock[1] != "port" or clock[2] != "core_clk" or clock[4] % 2:
                chain.errors.append("CLOCK FAIL chain %s: core_clk of %s comes from %s"
                                    % (chain.label(), instance.name, clock[0] if clock else "nothing"))
            chains.append(chain)
    return chains


def check_ports(module, chains, errors):
    for port, field in (("scan_in", "in_port"), ("scan_out", "out_port")):
        used = {}
        for chain in chains:
            used.setdefault(getattr(chain, field), []).append(chain.label())
        for bit in module.bits_of(port):
            owners = used.pop(bit, [])
            if len(owners) != 1:
                errors.append("LIST FAIL %s: %s is on %d chains%s"
                              % (module.name, bit, len(owners), " (%s)" % ", ".join(owners) if owners else ""))
        for bit, owners in used.items():
            errors.append("LIST FAIL %s: chain %s uses %s, which is no port of the module"
                          % (module.name, ", ".join(owners), bit))


# SIMULATION
TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
{declarations}
  reg [{msb_in}:0] pattern;
  integer stimulus;
  integer response;
  integer cycle;
  integer status;
  reg [1023:0] stimulus_path;
  reg [1023:0] response_path;

  {design} dut (
{connections}
  );

  // Inputs change 5 ns away from the rising edges, because the cell models have no delays.
  initial begin
{initial}
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $display("SHIFT TB ERROR: +stimulus and +response are needed");
      $finish;
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $display("SHIFT TB ERROR: cannot open the stimulus or response file");
      $finish;
    end
    cycle = 0;
    while (!$feof(stimulus)) begin
      status = $fscanf(stimulus, "%b\\n", pattern);
      if (status == 1) begin
        #1;
        if (cycle > 0)
          $fdisplay(response, "%b", scan_out);
        scan_in = pattern;
        #4;
{rise}
        #5;
{fall}
        cycle = cycle + 1;
      end
    end
    #1;
    $fdisplay(response, "%b", scan_out);
    $fclose(response);
    $display("SHIFT TB DONE %0d cycles", cycle);
    $finish;
  end
endmodule
"""


def write_testbench(path, module, clocks):
    declarations = []
    connections = []
    initial = []
    for name in module.port_order:
        direction = module.ports[name]
        span = module.ranges.get(name)
        width = "[%d:%d] " % span if span else ""
        if direction == "input":
            declarations.append("  reg %s%s;" % (width, name))
            if name in clocks or name == "scan_in":
                value = "0"
            elif name in ("test_mode", "scan_en"):
                value = "1"
            elif name.endswith("rst_n"):
                value = "1"
            else:
                value = "0"
            initial.append("    %s = %s;" % (name, value))
        else:
            declarations.append("  wire %s%s;" % (width, name))
        connections.append("    .%s(%s)" % (name, name))
    msb_in = module.ranges["scan_in"][0] if module.ranges.get("scan_in") else 0
    text = TESTBENCH.format(
        declarations="\n".join(declarations), msb_in=msb_in, design=module.name,
        connections=",\n".join(connections), initial="\n".join(initial),
        rise="\n".join("        %s = 1;" % clock for clock in sorted(clocks)),
        fall="\n".join("        %s = 0;" % clock for clock in sorted(clocks)))
    with open(path, "w") as handle:
        handle.write(text)


def content_hash(paths, extra):
    digest = hashlib.sha1()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    digest.update(extra.encode())
    return digest.hexdigest()[:16]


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
    if returncode != 0:
        with open(log_path) as handle:
            tail = handle.read()[-3000:]
        raise CheckError("%s failed with exit code %d (log %s):\n%s" % (what, returncode, log_path, tail))
    return time.time() - started


def build_simulator(work, sources, module, clocks, hierarchical, options):
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(testbench, module, clocks)
    inputs = [testbench] + sources
    if hierarchical:
        # The slice is verilated once for its four instances.
        config = os.path.join(work, "hierarchy.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\nhier_block -module \"%s\"\n" % SLICE_MODULE)
        inputs = [config] + inputs
    # C++ at -O0 builds in a seventh of the time, and the shift run is short.
    flags = ["--binary", "--timing", "-j", str(options.jobs), "--timescale", "1ns/1ps",
             "--x-assign", "fast", "--x-initial", "fast", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--top-module", "scan_shift_tb"]
    if hierarchical:
        flags.append("--hierarchical")
    key = content_hash(inputs, " ".join(flags))
    build = os.path.join(options.build_dir, "sim", key)
    binary = os.path.join(build, "Vscan_shift_tb")
    if os.path.exists(binary):
        log("simulator: reused build %s" % key)
        return binary
    if os.path.exists(build):
        shutil.rmtree(build)
    os.makedirs(build)
    seconds = run_tool(["verilator"] + flags + ["-Mdir", build] + inputs,
                       os.path.join(work, "verilator.log"), options.timeout, "Verilator")
    if not os.path.exists(binary):
        raise CheckError("Verilator wrote no simulator (log %s)" % os.path.join(work, "verilator.log"))
    log("simulator: built in %.0f s" % seconds)

    # Only the binary is kept, and only the newest builds, because each object folder takes 250 MB.
    for name in os.listdir(build):
        if name != os.path.basename(binary):
            path = os.path.join(build, name)
            if os.path.isdir(path):
                shutil.rmtree(path)
            else:
                os.remove(path)
    cache = os.path.dirname(build)
    older = sorted((os.path.join(cache, name) for name in os.listdir(cache)), key=os.path.getmtime)[:-KEPT_BUILDS]
    for path in older:
        shutil.rmtree(path, ignore_errors=True)
    return binary


def simulate(binary, work, width, cycles, options):
    generator = random.Random(options.seed)
    stimulus_path = os.path.join(work, "stimulus.txt")
    response_path = os.path.join(work, "response.txt")
    patterns = []
    with open(stimulus_path, "w") as handle:
        for _ in range(cycles):
            word = format(generator.getrandbits(width), "0%db" % width)
            patterns.append(word)
            handle.write(word + "\n")
    if os.path.exists(response_path):
        os.remove(response_path)
    seconds = run_tool([binary, "+stimulus=" + stimulus_path, "+response=" + response_path],
                       os.path.join(work, "simulation.log"), options.timeout, "the shift simulation")
    with open(os.path.join(work, "simulation.log")) as handle:
        if "SHIFT TB DONE %d cycles" % cycles not in handle.read():
            raise CheckError("the shift simulation did not run all %d cycles" % cycles)
    with open(response_path) as handle:
        responses = [line.strip() for line in handle if line.strip()]
    if len(responses) != cycles or any(len(line) != width or set(line) - set("01") for line in responses):
        raise CheckError("the shift simulation wrote %d responses, not %d of %d bits" % (len(responses), cycles, width))
    log("simulation: %d cycles in %.1f s" % (cycles, seconds))
    return patterns, responses


def compare(chain, patterns, responses, width):
    # Response j is scan_out after rising edge j, and pattern j is scan_in before that edge.
    _, bit_in = port_index(chain.in_port)
    _, bit_out = port_index(chain.out_port)
    column_in = width - 1 - bit_in
    column_out = width - 1 - bit_out
    length = len(chain.flops)
    invert = length % 2
    wrong = 0
    first = None
    compared = 0
    for cycle in range(length - 1, len(responses)):
        expected = int(patterns[cycle - length + 1][column_in]) ^ invert
        compared += 1
        if int(responses[cycle][column_out]) != expected:
            wrong += 1
            if first is None:
                first = cycle
    chain.shift = (compared, wrong, first)


# EDITS FOR THE FAILING CASES
def read_case(path):
    expects = []
    edits = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("# expect:"):
                expects.append(line[len("# expect:"):].strip())
            elif line and not line.startswith("#"):
                edits.append(line.split())
    if not expects or not edits:
        raise CheckError("%s needs an '# expect:' line and an edit" % path)
    return expects, edits


def chain_flop(chains, name, position):
    for chain in chains:
        if chain.name == name:
            index = int(position) - 1
            if not 0 <= index < len(chain.flops):
                raise CheckError("chain %s has no position %s" % (name, position))
            return chain, index
    raise CheckError("no chain %s in the list" % name)


def pin_span(text, instance, pin):
    block = text[instance.start:instance.end]
    match = re.search(r"\.%s\s*\((.*?)\)\s*(?=[,)])" % pin, block, re.S)
    if not match:
        raise CheckError("instance %s has no pin %s to edit" % (instance.name, pin))
    return instance.start + match.start(1), instance.start + match.end(1)


def apply_edits(edits, netlist_path, chain_path, work):
    chains = read_chains(chain_path)
    modules, text = netlist.read_netlist(netlist_path)
    instances = {}
    for module in modules.values():
        for instance in module.instances:
            instances[instance.name] = instance

    def flop(chain, index):
        if chain.flops[index] not in instances:
            raise CheckError("%s is not in %s" % (chain.flops[index], netlist_path))
        return instances[chain.flops[index]]

    changes = []
    list_changed = False
    for edit in edits:
        operation, arguments = edit[0], edit[1:]
        if operation == "swap_si" and len(arguments) == 3:
            chain, first = chain_flop(chains, arguments[0], arguments[1])
            _, second = chain_flop(chains, arguments[0], arguments[2])
            first_span = pin_span(text, flop(chain, first), "SI")
            second_span = pin_span(text, flop(chain, second), "SI")
            changes.append((first_span, text[second_span[0]:second_span[1]]))
            changes.append((second_span, text[first_span[0]:first_span[1]]))
        elif operation == "tie_se" and len(arguments) == 2:
            chain, index = chain_flop(chains, *arguments)
            changes.append((pin_span(text, flop(chain, index), "SE"), "1'b0"))
        elif operation == "drop" and len(arguments) == 2:
            chain, index = chain_flop(chains, *arguments)
            del chain.flops[index]
            list_changed = True
        elif operation == "swap_order" and len(arguments) == 3:
            chain, first = chain_flop(chains, arguments[0], arguments[1])
            _, second = chain_flop(chains, arguments[0], arguments[2])
            chain.flops[first], chain.flops[second] = chain.flops[second], chain.flops[first]
            list_changed = True
        else:
            raise CheckError("unknown edit: %s" % " ".join(edit))

    # Later text first, so that earlier offsets stay valid.
    for (start, end), value in sorted(changes, key=lambda change: -change[0][0]):
        text = text[:start] + value + text[end:]

    os.makedirs(work, exist_ok=True)
    if changes:
        netlist_path = os.path.join(work, os.path.basename(netlist_path))
        with open(netlist_path, "w") as handle:
            handle.write(text)
    if list_changed:
        chain_path = os.path.join(work, os.path.basename(chain_path))
        with open(chain_path, "w") as handle:
            handle.write("# edited for a failing case\n")
            for chain in chains:
                handle.write("chain %s %s %s %s\n" % (chain.name, chain.in_port, chain.out_port, chain.clock))
                for name in chain.flops:
                    handle.write(name + "\n")
    return netlist_path, chain_path


# CHECK
def pin_directions(sources):
    directions = {}
    for path in sources:
        directions.update(netlist.read_port_directions(path))
    return directions


def load_design(path, expected_module=None):
    if not os.path.exists(path):
        raise CheckError("missing netlist %s" % path)
    try:
        modules, _ = netlist.read_netlist(path)
    except netlist.NetlistError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    instantiated = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in instantiated]
    if expected_module:
        if expected_module not in modules:
            raise CheckError("%s does not define %s" % (path, expected_module))
        module = modules[expected_module]
    elif len(tops) == 1:
        module = modules[tops[0]]
    else:
        raise CheckError("%s has %d top modules" % (path, len(tops)))
    if len(modules) > 1:
        raise CheckError("%s defines %d modules; the check reads flat netlists" % (path, len(modules)))
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in module.ports:
            raise CheckError("%s has no port %s" % (module.name, port))
    for name in module.port_order:
        if name not in module.ports:
            raise CheckError("port %s of %s has no direction" % (name, module.name))
    return module


def unknown_cells(module, directions):
    physical = set()
    for instance in module.instances:
        if instance.cell in directions:
            continue
        if any(bits for bits in instance.pins.values()):
            raise CheckError("no model for %s (instance %s)" % (instance.cell, instance.name))
        physical.add(instance.cell)
    return physical


def run_check(options, netlist_path, chain_path, slice_netlist_path=None, slice_chain_path=None, work=None):
    models = cells.build(os.path.join(options.build_dir, "cells"), log=log)
    sources = models + MACRO_MODELS
    for path in MACRO_MODELS:
        if not os.path.exists(path):
            raise CheckError("missing macro model %s" % path)
    directions = pin_directions(sources)
    errors = []

    top_level = slice_netlist_path is not None
    slice_module = None
    slice_chains = []
    if top_level:
        if slice_chain_path is None:
            raise CheckError("the top needs the slice's chain list as well as its netlist")
        slice_module = load_design(slice_netlist_path, SLICE_MODULE)
        directions[SLICE_MODULE] = {name: (direction, slice_module.ranges.get(name))
                                    for name, direction in slice_module.ports.items()}
        slice_chains = read_chains(slice_chain_path)
    module = load_design(netlist_path)
    chains = read_chains(chain_path)
    log("design %s: %d instances, %d chains in the list" % (module.name, len(module.instances), len(chains)))

    work = work or os.path.join(options.build_dir, module.name)
    os.makedirs(work, exist_ok=True)
    physical = unknown_cells(module, directions)
    if slice_module:
        physical |= unknown_cells(slice_module, directions)
    stubs = cells.physical_stubs(os.path.join(work, "physical_cells.v"), physical)

    # STRUCTURE
    started = time.time()
    connectivity = netlist.Connectivity(module, directions)
    check_enables(module, connectivity, errors)
    check_module_chains(module, connectivity, chains, errors)
    all_chains = list(chains)
    if top_level:
        slice_connectivity = netlist.Connectivity(slice_module, directions)
        check_enables(slice_module, slice_connectivity, errors)
        check_module_chains(slice_module, slice_connectivity, slice_chains, errors)
        check_ports(slice_module, slice_chains, errors)
        seen = check_slice_hookup(module, connectivity, slice_chains, slice_module.ranges, errors)
        for chain in seen:
            inner = next(item for item in slice_chains if item.name == chain.name)
            chain.errors.extend(inner.errors)
        all_chains = seen + chains
    check_ports(module, all_chains, errors)
    log("structure: checked in %.1f s" % (time.time() - started))
    for checked in [module] + ([slice_module] if top_level else []):
        report_off_chain(checked)

    # SHIFT
    clocks = sorted({chain.clock for chain in all_chains})
    for clock in clocks:
        if module.ports.get(clock) != "input":
            raise CheckError("chain clock %s is no input of %s" % (clock, module.name))
    netlist_sources = [netlist_path] + ([slice_netlist_path] if top_level else [])
    binary = build_simulator(work, sources + [stubs] + netlist_sources, module, clocks, top_level, options)
    longest = max(len(chain.flops) for chain in all_chains)
    cycles = 3 * longest + 16
    width = len(module.bits_of("scan_in"))
    patterns, responses = simulate(binary, work, width, cycles, options)
    for chain in all_chains:
        compare(chain, patterns, responses, width)

    # REPORT
    for chain in all_chains:
        compared, wrong, first = chain.shift
        if wrong:
            chain.errors.append("SHIFT FAIL chain %s: %d of %d bits wrong, the first at cycle %d"
                                % (chain.label(), wrong, compared, first))
    log()
    for line in errors:
        log(line)
    for chain in all_chains:
        for line in chain.errors:
            log(line)
    log()
    log("%-12s %-13s %-14s %-9s %6s  %s" % ("chain", "in", "out", "clock", "flops", "result"))
    passed = not errors
    for chain in all_chains:
        verdict = "FAIL" if chain.errors else "PASS"
        passed = passed and not chain.errors
        log("%-12s %-13s %-14s %-9s %6d  %s" % (chain.label(), chain.in_port, chain.out_port, chain.clock,
                                                 len(chain.flops), verdict))
    if errors:
        log("%d errors outside the chains" % len(errors))
    return passed


def run_cases(options):
    cases = sorted(os.path.join(options.cases, name) for name in os.listdir(options.cases)
                   if name.startswith("scan_") and not name.startswith("."))
    if not cases:
        raise CheckError("no scan_* cases under %s" % options.cases)
    log("UNEDITED INPUTS")
    baseline = run_check(options, options.netlist, options.chains, options.slice_netlist, options.slice_chains,
                         work=os.path.join(options.build_dir, "cases", "unedited"))
    log("unedited inputs: %s" % ("PASS" if baseline else "FAIL"))
    caught = 0
    for case in cases:
        name = os.path.splitext(os.path.basename(case))[0]
        expects, edits = read_case(case)
        work = os.path.join(options.build_dir, "cases", name)
        log()
        log("CASE %s" % name)
        netlist_path, chain_path = apply_edits(edits, options.netlist, options.chains, os.path.join(work, "inputs"))
        mark = len(TRANSCRIPT)
        try:
            passed = run_check(options, netlist_path, chain_path, options.slice_netlist, options.slice_chains, work=work)
        except CheckError as error:
            log("CHECK ERROR %s" % error)
            passed = False
        output = "\n".join(TRANSCRIPT[mark:])
        missing = [text for text in expects if text not in output]
        if passed:
            log("case %s: the check passed a bad input" % name)
        elif missing:
            log("case %s: failed without the expected line '%s'" % (name, missing[0]))
        else:
            log("case %s: caught (%s)" % (name, "; ".join(expects)))
            caught += 1
    log()
    log("scan shift cases: %d of %d caught, unedited inputs %s" % (caught, len(cases), "PASS" if baseline else "FAIL"))
    return baseline and caught == len(cases)


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a slice or top netlist against its chain list")
    parser.add_argument("--netlist", required=True, help="netlist of kcc_slice or kcc_top")
    parser.add_argument("--chains", required=True, help="its chain list")
    parser.add_argument("--slice-netlist", help="for the top: the slice netlist")
    parser.add_argument("--slice-chains", help="for the top: the slice chain list")
    parser.add_argument("--build-dir", default=os.path.join(REPOSITORY, "build", "netsim", "scan"))
    parser.add_argument("--cases", help="folder of scan_* cases to run instead of the plain check")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    if (options.slice_netlist is None) != (options.slice_chains is None):
        parser.error("--slice-netlist and --slice-chains go together")
    try:
        if options.cases:
            passed = run_cases(options)
        else:
            passed = run_check(options, options.netlist, options.chains, options.slice_netlist, options.slice_chains)
    except (CheckError, cells.ModelError, netlist.NetlistError) as error:
        log("CHECK ERROR %s" % error)
        passed = False
    log("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
