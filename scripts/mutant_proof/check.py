#!/usr/bin/env python3
"""Proofs for surviving mutants of sign-off's mutant runs, under the environment that each states.

Each proof builds the mutant from the RTL by text substitution, puts it beside the design in a miter that
compares the outputs of the module that holds it, and runs SymbiYosys on it. A proof passes only when the
engine proves the property. A counterexample, a time-out, a tool error or a substitution that does not match
exactly once fails it.

Three steps keep the models small, and none of them can turn a failing property into a passing one:

- Clock gates are read as register enables where a proof asks for it. Every register block on a gated clock
  then loads on the gate's enable or test enable, which the lemma clock_gate_enable proves for the cell model
  in scripts/mutant_proof/icg_model.v. A gate whose clock pin is inverted is read as a bypass of its register
  while the gate is enabled, which the lemma inverted_clock_gate proves for the same cell model.
- A shared signal of the mutant takes the design's value, and a share_check in the miter asserts in every
  cycle that the mutant's own value is equal, so the replacement changes nothing that the proof relies on.
- A cut replaces nets with free values, which only adds behaviours to the model.

A probe connects a miter wire to a signal inside a copy, for a check or a helper assertion. Helper assertions
are proved with the checks, in the same assertion where a proof runs k-induction.
"""
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

SLICE_PIPELINE = ["rtl/kcc_slice_csa.v", "rtl/kcc_slice_path_terms.v", "rtl/kcc_slice_decrease_rows.v",
                  "rtl/kcc_clock_gate.v", "scripts/mutant_proof/icg_model.v"]

# Each survivor, as sign-off's mutant run names it, with the edits that make it and its miter. The first edit
# is the mutation, and a case may replace its text.
PROOFS = {
    "top_16_window_state_clock": {
        "survivor": "top mutant run, survivor 16: rtl/kcc_clock_gate.v:9, u_slice0.u_window.entry[0].u_state_gate.clk "
                    "inverted at pin CLK of u_slice3.u_window.entry[1].u_state_gate.u_icg",
        "environment": "the slice's pipeline around the window (fetch_valid, update_write and state_write one, three "
                       "and four edges after enter_fetch, with their slots and connections, all cleared by the reset), "
                       "invalidate only with that pipeline empty, as the sweep starts, scan_en low; the inverted gate "
                       "is read as a bypass by the lemma inverted_clock_gate; the fetched state is compared in the "
                       "first fetch cycle out of reset, the leaving state while leave_valid marks a write-back out of "
                       "reset, every other output always",
        "compared": "kcc_slice_window",
        "sources": ["rtl/kcc_slice_window.v", "rtl/kcc_clock_gate.v", "scripts/mutant_proof/icg_model.v"],
        # The bypass is written as an exclusive or, because a mux would merge with the register's own load mux
        # and keep the mutant's register apart from the design's, which the cut needs to be one.
        "edits": [{"file": "rtl/kcc_slice_window.v", "module": "kcc_slice_window",
                   "original": "      assign state_flat[i*STATE_BITS +: STATE_BITS] = state;",
                   "mutant": "      assign state_flat[i*STATE_BITS +: STATE_BITS] = state ^ ({STATE_BITS{i == 1 &&\n"
                             "        ((state_write & state_slot[i]) | ~rst_n | scan_en)}} & (state ^ state_value));"}],
        "miter": "scripts/mutant_proof/window_state_clock_miter.sv",
        "top": "window_state_clock_miter",
        "parameters": {"PIPELINE": "1"},
        "gates": "enable",
        "share": ["next_slot", "entry_valid", "entry_pending"],
        "cut": ["w:u_*.entry?%d?.state" % entry for entry in range(8)],
        # The two copies of the wide read muxes differ only in entry 1, so a rewrite first merges the rest.
        "engine": "abc dc2; pdr",
    },
    "top_29_weight_reset": {
        "survivor": "top mutant run, survivor 29: rtl/kcc_slice_window.v:110, '~rst_n' stuck at 0, in the logic of "
                    "u_slice3.u_window.entry[6].u_weight_gate.enable",
        "environment": "each copy of the window in its own copy of the slice's fetch and state-update stages, behind "
                       "one terms stage and in front of one re-weight stage that the design's copy drives, because "
                       "only the weights and the lagged reciprocal differ between the copies and both are compared "
                       "where they are taken; the register files, the terms inputs and the configuration free, "
                       "invalidate only with the pipeline empty, as the sweep starts, scan_en low; the smoothed "
                       "weights and reciprocal free and shared, because every stage takes them only where "
                       "smooth_valid marks a load from the compared weights; the weights compared where the "
                       "re-weight stage takes them (update_valid), the lagged reciprocal where the fetch stage takes "
                       "it, the leaving weights and reciprocal while leave_valid marks a write-back, the forward "
                       "selects always",
        "compared": "kcc_slice_window in its pipeline",
        "sources": ["rtl/kcc_slice_window.v", "rtl/kcc_slice_terms.v", "rtl/kcc_slice_ecn_divider.v",
                    "rtl/kcc_slice_fetch.v", "rtl/kcc_slice_lag_product.v", "rtl/kcc_slice_update.v",
                    "rtl/kcc_slice_reweight.v", "rtl/kcc_slice_recip.v"] + SLICE_PIPELINE,
        "edits": [{"file": "rtl/kcc_slice_window.v", "module": "kcc_slice_window",
                   "original": ".enable      ((weight_write & weight_slot[i]) | ~rst_n),",
                   "mutant": ".enable      ((weight_write & weight_slot[i]) | (i == 6 ? 1'b0 : ~rst_n)),"}],
        "miter": "scripts/mutant_proof/weight_reset_miter.sv",
        "top": "weight_reset_miter",
        "parameters": {"WINDOW_COMPARE": "0"},
        "gates": "enable",
        "share": ["window.u_window.%s" % signal for signal in ("next_slot", "fetch_slot", "entry_valid", "entry_pending",
                                                            "fetch_select", "own_match", "previous_match",
                                                            "fetch_from_update", "fetch_from_window")],
        "probes": dict([("%s_entry_%s" % (copy, field), "u_%s.window.u_window.entry[6].%s" % (copy, field))
                        for copy in ("design", "mutant") for field in ("weights", "reciprocal")]
                       + [("%s_%s" % (copy, field), "u_%s.u_fetch.%s" % (copy, field))
                          for copy in ("design", "mutant") for field in ("first_weights", "fetch_weights")]
                       + [("entry_valid", "u_design.window.u_window.entry_valid"),
                          ("next_slot", "u_design.window.u_window.next_slot"),
                          ("window_slot", "u_design.window.u_window.fetch_slot"),
                          ("first_slot", "u_design.u_fetch.first_slot"),
                          ("fetch_slot", "u_design.u_fetch.fetch_slot"),
                          ("entry_conn", "u_design.window.u_window.entry[6].conn"),
                          ("fetch_select", "u_design.window.u_window.fetch_select")]
                       + [(field, "u_design.u_fetch." + field)
                          for field in ("first_valid", "first_conn", "fetch_valid", "fetch_conn")]
                       + [(field, "u_reweight." + field)
                          for field in ("valid_1", "slot_1", "conn_1", "valid_2", "slot_2", "conn_2")]),
        "cut": ["w:u_reweight.smooth_weights", "w:u_reweight.smooth_reciprocal"]
               + ["w:u_*.window.u_window.entry?%d?.%s" % (entry, field)
                  for entry in (0, 1, 2, 3, 4, 5, 7) for field in ("weights", "reciprocal")],
        # With the miter's helper assertions the checks are 10-inductive; PDR gave no verdict in 10 minutes.
        "engine": "smtbmc yices",
        "depth": 10,
    },
    "top_111_mbist_accept": {
        "survivor": "top mutant run, survivor 111: rtl/kcc_mbist.v:51, 'state == IDLE' stuck at 1 in "
                    "'(state == IDLE) & request', in the logic of u_mbist.accept",
        "environment": "a request stays low for MIN_LOW core cycles before it rises again",
        "sources": ["rtl/kcc_sync2.v", "rtl/kcc_mbist.v"],
        "edits": [{"file": "rtl/kcc_mbist.v", "module": "kcc_mbist",
                   "original": "wire accept  = (state == IDLE) & request & armed;",
                   "mutant": "wire accept  = 1'b1 & request & armed;"}],
        "miter": "scripts/mutant_proof/mbist_accept_miter.sv",
        "top": "mbist_accept_miter",
        "parameters": {"MIN_LOW": "12"},
    },
    "slice_11_back_terms": {
        "survivor": "slice mutant run, survivor 11: rtl/kcc_slice_path_terms.v:51, u_update.u_back_terms.rtt_below "
                    "stuck at 0 as the condition of 'rtt_below ? {1'b0, rtt} : {1'b0, minrtt}', in the logic of "
                    "u_update.u_back_terms.rtt_bound",
        "environment": "none; every output of the state update is compared in every cycle",
        "compared": "kcc_slice_update",
        "sources": ["rtl/kcc_slice_update.v"] + SLICE_PIPELINE,
        "edits": [{"file": "rtl/kcc_slice_path_terms.v", "module": "kcc_slice_path_terms",
                   "original": "assign rtt_bound = (rtt_below ? {1'b0, rtt}",
                   "mutant": "assign rtt_bound = (1'b0 ? {1'b0, rtt}"},
                  {"file": "rtl/kcc_slice_update.v", "module": "kcc_slice_update",
                   "original": "kcc_slice_path_terms u_back_terms (",
                   "mutant": "kcc_slice_path_terms_mutant u_back_terms ("}],
        "miter": "scripts/mutant_proof/back_terms_miter.sv",
        "top": "back_terms_miter",
        "parameters": {"BOUND_INVARIANT": "1"},
        "gates": "enable",
        "share": ["delay_hit", "update_state", "next_word", "next_active", "next_other_active", "next_removed_count",
                  "next_rejoin_reached", "next_decrease_sum", "next_decrease_carry", "next_ecn_diff", "next_rtt_diff",
                  "next_rtt_below"],
        "engine": "smtbmc yices",
        "depth": 2,
        "probes": {"design_bound": "u_design.next_rtt_bound", "mutant_bound": "u_mutant.next_rtt_bound",
                   "next_word": "u_design.next_word", "next_rtt_diff": "u_design.next_rtt_diff"},
    },
    "inverted_clock_gate": {
        "survivor": "none, a lemma for survivor 16: a register behind a clock gate with its clock pin inverted, "
                    "sampled by the next rising edge, holds the data while the gate is enabled and the enabled "
                    "register otherwise",
        "environment": "enable, test enable and data change only on rising clock edges",
        "lemma": True,
        "sources": ["rtl/kcc_clock_gate.v", "scripts/mutant_proof/icg_model.v"],
        "edits": [],
        "miter": "scripts/mutant_proof/inverted_gate_miter.sv",
        "top": "inverted_gate_miter",
        "parameters": {"BYPASS": "1"},
        "gates": "cell",
    },
    "slice_101_input_drained": {
        "survivor": "slice mutant run, survivor 101: rtl/kcc_slice_input.v:145, '~allowed' stuck at 1 in "
                    "'~allowed & ~ev_ready', in the logic of u_input.drained",
        "environment": "drained reaches only the top's quiet register, modelled as kcc_top writes it with a BIST "
                       "controller of its own; every other input of that loop is free",
        "sources": ["rtl/kcc_slice_input.v", "rtl/kcc_sync2.v", "rtl/kcc_mbist.v"],
        "edits": [{"file": "rtl/kcc_slice_input.v", "module": "kcc_slice_input",
                   "original": "drained        <= ~allowed & ~ev_ready & ~cmd_ready",
                   "mutant": "drained        <= 1'b1 & ~ev_ready & ~cmd_ready"}],
        "miter": "scripts/mutant_proof/input_drained_miter.sv",
        "top": "input_drained_miter",
        "parameters": {"DRAINED_COMPARE": "0"},
    },
    "slice_97_fetch_gate": {
        "survivor": "slice mutant run, survivor 97: rtl/kcc_slice_fetch.v:287, u_fetch.first_valid stuck at 1 in "
                    "'first_valid | ~rst_n', in the logic of u_fetch.u_second_gate.enable",
        "environment": "none on the inputs; the second register group is compared in the cycles that fetch_valid "
                       "marks, every other output in every cycle",
        "sources": ["rtl/kcc_slice_fetch.v", "rtl/kcc_slice_lag_product.v"] + SLICE_PIPELINE,
        "edits": [{"file": "rtl/kcc_slice_fetch.v", "module": "kcc_slice_fetch",
                   "original": ".enable      (first_valid | ~rst_n),",
                   "mutant": ".enable      (1'b1 | ~rst_n),"}],
        "miter": "scripts/mutant_proof/fetch_gate_miter.sv",
        "top": "fetch_gate_miter",
        "parameters": {"IDLE_COMPARE": "0"},
        "gates": "enable",
        "share": ["first_from_update"],
    },
    "slice_105_window_lag": {
        "survivor": "slice mutant run, survivor 105: rtl/kcc_slice_window.v:182, u_window.enter_fetch stuck at 1 as "
                    "the condition of 'if (enter_fetch) begin', in the logic of u_window.previous_match",
        "environment": "fetch_valid rises one edge after enter_fetch and is cleared by the reset, as the terms stage "
                       "drives them; the lagged reciprocal is compared in the cycles that fetch_valid marks, every "
                       "other output in every cycle",
        "sources": ["rtl/kcc_slice_window.v", "rtl/kcc_clock_gate.v", "scripts/mutant_proof/icg_model.v"],
        "edits": [{"file": "rtl/kcc_slice_window.v", "module": "kcc_slice_window",
                   "original": "      previous_match    <= last_hit;\n    end\n",
                   "mutant": "    end\n    previous_match    <= last_hit;\n"}],
        "miter": "scripts/mutant_proof/window_lag_miter.sv",
        "top": "window_lag_miter",
        "parameters": {"IDLE_COMPARE": "0", "FETCH_AFTER_ENTRY": "1"},
        "gates": "enable",
        "share": ["next_slot", "fetch_slot", "entry_valid", "entry_pending", "fetch_select", "fetch_from_update",
                  "fetch_from_window", "own_match"],
    },
    "slice_28_update_gate": {
        "survivor": "slice mutant run, survivor 28: rtl/kcc_slice_update.v:471, u_output.u_drop_queue.rst_n stuck at 0 "
                    "in '~rst_n', in the logic of u_update.u_update_gate.enable",
        "environment": "an event follows the one ahead of it only if that one was in fetch_valid, out of reset, one "
                       "edge earlier, as the fetch stage registers fetch_follows; the register group is compared in "
                       "the cycles that update_valid marks, update_valid in every cycle",
        "compared": "kcc_slice_update",
        "sources": ["rtl/kcc_slice_update.v"] + SLICE_PIPELINE,
        "edits": [{"file": "rtl/kcc_slice_update.v", "module": "kcc_slice_update",
                   "original": ".enable      (fetch_valid | ~rst_n),",
                   "mutant": ".enable      (fetch_valid | ~1'b0),"},
                  # Abstraction: a free load at every edge that is not an event's edge.
                  {"file": "rtl/kcc_slice_update.v", "module": "kcc_slice_update",
                   "original": "  always @(posedge update_clk) begin\n",
                   "mutant": "  always @(posedge update_clk) begin\n"
                             "    if (!(fetch_valid & rst_n)) begin\n"
                             "      {update_op, update_conn, update_path, update_group, update_slot, update_state,\n"
                             "       update_weights, update_lag, update_lag_small, update_removed, update_mask_changed,\n"
                             "       next_word, next_active, next_other_active, next_removed_count, next_rejoin_reached,\n"
                             "       next_decrease_sum, next_decrease_carry, next_ecn_diff, next_rtt_diff, next_rtt_below,\n"
                             "       next_rtt_bound} <= $anyseq;\n"
                             "    end else begin\n"},
                  {"file": "rtl/kcc_slice_update.v", "module": "kcc_slice_update",
                   "original": "    next_rtt_bound      <= next_rtt_bound_new;\n  end\n",
                   "mutant": "    next_rtt_bound      <= next_rtt_bound_new;\n    end\n  end\n"}],
        "miter": "scripts/mutant_proof/update_gate_miter.sv",
        "top": "update_gate_miter",
        "parameters": {"IDLE_COMPARE": "0", "FOLLOWS_AFTER_EVENT": "1"},
        "gates": "enable",
        "share": ["word", "words", "total", "mask", "rejoin", "counters", "active", "other_active", "removed_count",
                  "rejoin_reached", "decrease_sum", "decrease_carry", "ecn_signed", "rtt_signed", "rtt_below", "rtt_bound"],
    },
    "slice_9_terms_hold": {
        "survivor": "slice mutant run, survivor 9: rtl/kcc_slice_terms.v:133, u_terms.terms_bytes_x3[0] inverted in "
                    "'if (valid_2) begin', in the logic of u_terms.terms_bytes_x3 (the hold path of bit 0)",
        "environment": "none on the inputs; the event terms are compared in the cycles that terms_valid marks, "
                       "the valid chain, busy and the macro read in every cycle",
        "sources": ["rtl/kcc_slice_ecn_divider.v", "rtl/kcc_slice_terms.v"],
        "edits": [{"file": "rtl/kcc_slice_terms.v", "module": "kcc_slice_terms",
                   "original": "      terms_bytes_x7      <= bytes_x7_2;\n    end\n",
                   "mutant": "      terms_bytes_x7      <= bytes_x7_2;\n    end else begin\n"
                             "      terms_bytes_x3[0]   <= ~terms_bytes_x3[0];\n    end\n"}],
        "miter": "scripts/mutant_proof/terms_hold_miter.sv",
        "top": "terms_hold_miter",
        "parameters": {"IDLE_COMPARE": "0"},
    },
    "slice_106_drained_closed": {
        "contract": "rtl/kcc_slice_input.v",
        "survivor": "slice mutant run, survivor 106: rtl/kcc_slice_input.v:145, '~allowed & ~ev_ready & ~cmd_ready & "
                    "~event_taken & ~command_taken' stuck at 1 in the logic of u_input.drained; not a proof of "
                    "equivalence, since the mutant moves drained, but a port contract that the design holds and the "
                    "mutant breaks: while drained is high the slice offers no slot (ev_ready and cmd_ready low)",
        "environment": "none, every input of the input stage free, its reset among them",
        "sources": ["rtl/kcc_slice_input.v"],
        "edits": [],
        "miter": "scripts/mutant_proof/drained_closed_check.sv",
        "top": "drained_closed_check",
        "parameters": {},
    },
    "clock_gate_enable": {
        "lemma": True,
        "survivor": "none, a lemma: the clock gate cell model loads a register exactly on enable or test enable, "
                    "which the proofs that read gates as enables rely on",
        "environment": "none, every waveform of clock, enable, test enable and data",
        "sources": ["rtl/kcc_clock_gate.v", "scripts/mutant_proof/icg_model.v"],
        "edits": [],
        "miter": "scripts/mutant_proof/clock_gate_miter.sv",
        "top": "clock_gate_miter",
        "parameters": {"TEST_ENABLE_USED": "1"},
        "gates": "cell",
    },
}


class CheckError(Exception):
    pass


def log(line=""):
    print(line, flush=True)


def read_source(name):
    path = os.path.join(REPOSITORY, name)
    if not os.path.exists(path):
        raise CheckError("missing source %s" % name)
    with open(path) as handle:
        return handle.read()


GATE = re.compile(r"kcc_clock_gate\s+(\w+)\s*\(\s*\.clk\s*\(\s*(\w+)\s*\)\s*,\s*\.enable\s*\((.*?)\)\s*,"
                  r"\s*\.test_enable\s*\(\s*(\w+)\s*\)\s*,\s*\.gated_clk\s*\(\s*(\w+)\s*\)\s*\);", re.S)


def gates_as_enables(name, text):
    if "kcc_clock_gate" not in text or name.endswith("kcc_clock_gate.v"):
        return text
    gates = GATE.findall(text)
    if len(gates) != len(re.findall(r"\bkcc_clock_gate\s+\w+\s*\(", text)):
        raise CheckError("%s has a clock gate whose connections cannot be read as an enable" % name)
    for instance, clock, enable, test_enable, gated in gates:
        block = "always @(posedge %s) begin" % gated
        if text.count(block) < 1:
            raise CheckError("%s: the gated clock of %s drives no register block" % (name, instance))
        text = text.replace(block, "always @(posedge %s) if ((%s) | %s) begin" % (clock, enable, test_enable))
        if len(re.findall(r"\b%s\b" % gated, text)) != 2:
            raise CheckError("%s: the gated clock of %s has a load other than its register blocks" % (name, instance))
    return text


def mutant_sources(proof, work):
    texts = {}
    for edit in proof["edits"]:
        key = (edit["file"], edit["module"])
        text = texts.get(key) or read_source(edit["file"])
        count = text.count(edit["original"])
        if count != 1:
            raise CheckError("the text '%s' is found %d times in %s, not once" % (edit["original"], count, edit["file"]))
        texts[key] = text.replace(edit["original"], edit["mutant"])
    written = []
    for number, ((name, module), text) in enumerate(texts.items()):
        if len(re.findall(r"^module\s+%s\b" % module, text, re.M)) != 1:
            raise CheckError("module %s is not declared once in %s" % (module, name))
        text = re.sub(r"^module\s+%s\b" % module, "module %s_mutant" % module, text, flags=re.M)
        if proof.get("gates") == "enable":
            text = gates_as_enables(name, text)
        written.append("mutant%d.v" % number)
        with open(os.path.join(work, written[-1]), "w") as handle:
            handle.write(text)
    return written


def script_lines(proof, design, mutants, miter):
    # The mutants are read as formal sources, because an abstraction of one may load a free value.
    lines = ["read_verilog %s" % " ".join(design)]
    if mutants:
        lines.append("read_verilog -formal %s" % " ".join(mutants))
    lines.append("read_verilog -formal -sv %s" % miter)
    chparams = " ".join("-set %s %s" % item for item in sorted(proof["parameters"].items()))
    if chparams:
        lines.append("chparam %s %s" % (chparams, proof["top"]))
    lines += ["prep -top %s" % proof["top"], "flatten"]
    for signal in proof.get("share", []):
        check = "u_share_" + re.sub(r"\W", "_", signal)
        lines += [
            "select -assert-count 1 w:u_design.%s" % signal,
            "select -assert-count 1 w:u_mutant.%s" % signal,
            "select -assert-count 1 w:%s.design" % check,
            "expose -cut w:u_mutant.%s" % signal,
            "delete -port w:u_mutant.%s w:u_mutant.%s.i" % (signal, signal),
            "connect -set %s.design u_design.%s" % (check, signal),
            "connect -set %s.mutant u_mutant.%s" % (check, signal),
            "connect -set u_mutant.%s.i u_design.%s" % (signal, signal),
        ]
    for wire, signal in sorted(proof.get("probes", {}).items()):
        lines += ["select -assert-count 1 w:%s" % re.sub(r"[\[\]]", "?", signal), "connect -set %s %s" % (wire, signal)]
    if proof.get("share") or proof.get("probes"):
        # A share or probe of a name that only aliases the driven net would read an undriven wire.
        lines.append("check -assert")
    lines.append("opt -full")
    cuts = proof.get("cut", [])
    if cuts:
        # A cut frees the registers that drive the named wires, so aliases of a merged net are cut once.
        lines += ["select -assert-min 1 %s" % pattern for pattern in cuts]
        registers = " ".join(cuts) + " %u" * (len(cuts) - 1) + " %ci1 t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce %u %u %u %u %i"
        lines += ["select -set cut_registers %s" % registers, "select -assert-min 1 @cut_registers",
                  "cutpoint @cut_registers", "opt_clean"]
    if proof.get("gates") == "enable":
        # A register left on a gated clock would keep its gate's latch alive.
        lines.append("select -assert-none t:$dlatch")
    lines += [
        "techmap t:$shiftx",
        "opt_clean",
        # Both copies start from zeros, as sign-off's own equivalence proofs of mutants do.
        "setundef -zero",
        "setundef -zero -init",
    ]
    return lines


def run_proof(name, proof, work, timeout):
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    sources = []
    for source in proof["sources"] + [proof["miter"]] + (["scripts/mutant_proof/share_check.sv"] if proof.get("share") else []):
        text = read_source(source)
        # A case of a contract check changes the design itself.
        for edit in proof.get("design_edits", []):
            if edit["file"] == source:
                count = text.count(edit["original"])
                if count != 1:
                    raise CheckError("the text '%s' is found %d times in %s, not once" % (edit["original"], count, source))
                text = text.replace(edit["original"], edit["mutant"])
        if proof.get("gates") == "enable":
            text = gates_as_enables(source, text)
        with open(os.path.join(work, os.path.basename(source)), "w") as handle:
            handle.write(text)
        sources.append(os.path.basename(source))
    mutants = mutant_sources(proof, work)
    sources += mutants
    miter = [os.path.basename(proof["miter"])] + (["share_check.sv"] if proof.get("share") else [])
    design = [source for source in sources if source not in miter and source not in mutants]
    engine = proof.get("engine", "abc pdr")
    options = ["mode prove", "timeout %d" % timeout]
    if proof.get("gates") == "cell":
        options.append("multiclock on")
    if engine.startswith("smtbmc"):
        options.append("depth %d" % proof.get("depth", 4))
    lines = ["[options]"] + options + ["", "[engines]", engine, "", "[script]"]
    lines += script_lines(proof, design, mutants, " ".join(miter))
    lines += ["", "[files]"] + sources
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
    held = proof.get("compared") or (proof["edits"][0]["module"] if proof["edits"] else proof["top"])
    if status == "PASS" and result.returncode == 0:
        if proof.get("lemma"):
            return True, "proved: the lemma holds"
        if proof.get("contract"):
            return True, "proved: %s keeps the contract" % proof["contract"]
        return True, "proved: the mutant changes no compared output of %s" % held
    if status == "FAIL":
        if proof.get("lemma"):
            return False, "counterexample: the lemma fails (trace under %s)" % work
        if proof.get("contract"):
            return False, "counterexample: %s breaks the contract (trace under %s)" % (proof["contract"], work)
        return False, "counterexample: a compared output of %s differs (trace under %s)" % (held, work)
    return False, "no proof: sby returned %s (log %s)" % (status, os.path.join(work, "sby.log"))


def report(name, proof, work, timeout):
    log("PROOF %s" % name)
    log("  survivor: %s" % proof["survivor"])
    log("  environment: %s" % proof["environment"])
    if proof["parameters"]:
        log("  parameters: %s" % ", ".join("%s = %s" % item for item in sorted(proof["parameters"].items())))
    started = time.time()
    try:
        passed, text = run_proof(name, proof, work, proof.get("timeout", timeout))
    except CheckError as error:
        passed, text = False, "CHECK ERROR %s" % error
    log("  %s" % text)
    log("  run time: %.0f s" % (time.time() - started))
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
                elif key == "depth" and value.isdigit():
                    fields[key] = int(value)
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
        if "depth" in fields:
            if not proof.get("engine", "").startswith("smtbmc"):
                raise CheckError("%s sets a depth for a proof that runs no induction" % case)
            proof["depth"] = fields["depth"]
        if proof.get("contract") and ("original" in fields or "mutant" in fields):
            if "original" not in fields or "mutant" not in fields:
                raise CheckError("%s changes a contract check's design without both original and mutant" % case)
            proof["design_edits"] = [{"file": proof["contract"], "original": fields["original"],
                                      "mutant": fields["mutant"]}]
            fields = dict(fields)
            del fields["original"], fields["mutant"]
        for key in ("original", "mutant"):
            if key in fields:
                if not proof["edits"]:
                    raise CheckError("%s changes the mutation of a proof that has none" % case)
                proof["edits"] = [dict(proof["edits"][0], **{key: fields[key]})] + proof["edits"][1:]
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
    parser.add_argument("--only", help="run only the proofs whose names contain this text")
    options = parser.parse_args()
    try:
        if options.cases:
            passed = run_cases(options)
        else:
            passed = True
            chosen = [name for name in sorted(PROOFS) if not options.only or options.only in name]
            if not chosen:
                raise CheckError("no proof name contains '%s'" % options.only)
            for name in chosen:
                ok, _ = report(name, PROOFS[name], os.path.join(options.build_dir, name), options.timeout)
                passed = passed and ok
            log()
            log("mutant proofs: %d run" % len(chosen))
    except CheckError as error:
        log("CHECK ERROR %s" % error)
        passed = False
    log("MUTANT PROOF PASS" if passed else "MUTANT PROOF FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
