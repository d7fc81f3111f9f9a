import glob
import gzip
import os
import re
import subprocess

LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")

# read_liberty leaves out every cell with a statetable, the clock gates among them.
CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class ModelError(Exception):
    pass


def liberty_files():
    kit = os.environ.get("FLOW_HOME")
    if not kit:
        raise ModelError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    folder = os.path.join(kit, "platforms", "asap7", "lib", "NLDM")
    files = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            pattern = os.path.join(folder, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, threshold))
            found = sorted(glob.glob(pattern))
            if not found:
                raise ModelError("no Liberty matches %s" % pattern)
            files.append(found[-1])
    return files


def clock_gate_names(files):
    names = set()
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", line)
                if match:
                    names.add(match.group(1))
    return sorted(names)


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def build(folder, log=print):
    os.makedirs(folder, exist_ok=True)
    files = liberty_files()
    script = os.path.join(folder, "cells.ys")
    fresh = os.path.join(folder, "cells.fresh.v")
    with open(script, "w") as handle:
        for path in files:
            handle.write("read_liberty -ignore_miss_func %s\n" % path)
        # The Liberty flops have two state variables, and opt_clean drops the one no pin reads.
        handle.write("opt_clean -purge\n")
        handle.write("write_verilog -noattr %s\n" % fresh)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "cells.log"), script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(fresh):
        raise ModelError("yosys could not write the cell models:\n" + result.stdout[-2000:])
    with open(fresh) as handle:
        text = handle.read()
    os.remove(fresh)
    models = os.path.join(folder, "cells.v")
    write_if_changed(models, text)
    names = clock_gate_names(files)
    gates = os.path.join(folder, "clock_gates.v")
    write_if_changed(gates, "".join(CLOCK_GATE_MODEL.format(name=name) for name in names))
    log("cell models: %d Liberty cells, %d clock gates" % (len(re.findall(r"^module ", text, re.M)), len(names)))
    return [models, gates]


def physical_stubs(path, cells):
    # Taps, fill and decaps have no logic view and no pins.
    write_if_changed(path, "".join("module %s ();\nendmodule\n" % name for name in sorted(cells)))
    return path
